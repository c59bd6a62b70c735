# tage: simulation checks

VERIFY      := build/verify
DB          ?= $(PLACE_DB)
VERIFY_ENV  := FLOW_HOME=$(FLOW_HOME) REPO_ROOT=$(REPO)

.PHONY: scan-sim scan-sim-bad xcheck xcheck-rtl xcheck-netlist xcheck-bad

# Shift every chain of a database at gate level (DB=path.odb)
scan-sim:
	@$(VERIFY_ENV) $(SCRIPTS)/scan_sim.sh $(DB) $(VERIFY)/scan

# The shift simulation must fail on each case under tests/cases/scan_sim/,
# on the chain that the case names on its 'expect:' line.
scan-sim-bad:
	@mkdir -p $(VERIFY)/scan_bad
	@for case in tests/cases/scan_sim/*.tcl; do \
	    expect=$$(sed -n 's/^# expect: //p' $$case); \
	    if [[ -z $$expect ]]; then echo "$$case: no expect line"; exit 1; fi; \
	    name=$$(basename $$case .tcl); \
	    set +e; \
	    $(VERIFY_ENV) $(SCRIPTS)/scan_sim.sh $(DB) $(VERIFY)/scan_bad/$$name $$case 2>&1 | tee $(VERIFY)/scan_bad/$$name.log; \
	    rc=$${PIPESTATUS[0]}; set -e; \
	    if [[ $$rc -eq 0 ]]; then echo "$$case: the shift simulation passed a broken chain"; exit 1; fi; \
	    if ! grep -q "^FAIL $$expect:" $(VERIFY)/scan_bad/$$name.log; then \
	        echo "$$case: the shift simulation failed, but not on $$expect"; exit 1; fi; \
	    echo "$$case: failed on $$expect, as it must"; \
	done

# Reset with unknown state, on the RTL and on the synthesized netlist
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl:
	@$(VERIFY_ENV) $(SCRIPTS)/xcheck.sh rtl $(VERIFY)/xcheck_rtl

xcheck-netlist:
	@$(VERIFY_ENV) $(SCRIPTS)/xcheck.sh netlist $(VERIFY)/xcheck_netlist $(NETLIST)

# The reset simulation must fail on the RTL with each patch under
# tests/cases/xcheck/ applied.
xcheck-bad:
	@mkdir -p $(VERIFY)/xcheck_bad
	@for case in tests/cases/xcheck/*.patch; do \
	    name=$$(basename $$case .patch); \
	    set +e; \
	    $(VERIFY_ENV) $(SCRIPTS)/xcheck.sh rtl $(VERIFY)/xcheck_bad/$$name $$case 2>&1 | tee $(VERIFY)/xcheck_bad/$$name.log; \
	    rc=$${PIPESTATUS[0]}; set -e; \
	    if [[ $$rc -eq 0 ]]; then echo "$$case: the reset simulation passed a bad design"; exit 1; fi; \
	    if ! grep -q '^ERROR cycle' $(VERIFY)/xcheck_bad/$$name.log; then \
	        echo "$$case: the reset simulation failed without finding an unknown output"; exit 1; fi; \
	    echo "$$case: failed on an unknown output, as it must"; \
	done

# Update rate under full lookup load
# Several cases miss one update in 3 cycles, so these targets fail and stay
# out of ci and sign-off. throughput-eco runs the same on a patched copy.
.PHONY: throughput throughput-eco
throughput:
	@mkdir -p $(VERIFY)/throughput
	@$(VERIFY_ENV) tests/sim/throughput.sh $(VERIFY)/throughput

THROUGHPUT_COPY := build/eco/throughput_copy
throughput-eco:
	@rm -rf $(THROUGHPUT_COPY)
	@eco/apply.sh $(THROUGHPUT_COPY)
	@mkdir -p $(VERIFY)/throughput_eco
	@FLOW_HOME=$(FLOW_HOME) REPO_ROOT=$(REPO)/$(THROUGHPUT_COPY) \
	    $(THROUGHPUT_COPY)/tests/sim/throughput.sh $(VERIFY)/throughput_eco
