Review cases DR10 and DR11 against the design
=============================================

Both cases of the second reading of the plan were already covered by the
specification when the RTL was written: the wait count includes U5 stall
cycles, and a steal cycle takes the lookup off every bank (DR10), and an
update waits at U2 while an older update of the same word is in U3 or U4
(DR11). The bench run ``directed`` holds a scenario for each, and it passes
on the design (commit d3c29fb).

To see that the scenarios would show the faults, each rule was removed in a
scratch copy of ``tage_update_engine`` and the ``directed`` run was repeated
with ``signoff run --only design,bench``. Both copies fail:

=====================================  ===================================================
Change in the scratch copy             Result of the ``directed`` run
=====================================  ===================================================
Same-word hazard never set (DR11)      ``MISMATCH cycle 678 (directed): upd_ready 1
                                       expected 0``, BENCH FAIL
U5 stall not counted as waiting        ``MISMATCH cycle 1547 (directed): ...``, responses
(DR10)                                 differ from the model, BENCH FAIL
=====================================  ===================================================

The copies were not kept. Only the ``directed`` run was repeated for each.
