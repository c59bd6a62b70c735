Bad case for ``eco/frozen_except.py --check``
=============================================

``removed.txt`` lists three swept cells. The check must fail on
``signoff/tage_eco.toml`` when its ``except`` line does not list exactly
those names; ``make eco-except-bad`` writes a copy of the configuration
whose list lacks ``_20003_`` and expects the check to fail on it, then
expects it to pass on a copy with the full list.
