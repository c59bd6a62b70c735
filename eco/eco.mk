# ECO rehearsal

.PHONY: eco-rehearsal

# Size the two-entry allocation ECO against the current layout
eco-rehearsal:
	eco/rehearse.sh
