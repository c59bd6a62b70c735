Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with the functional constraints, 5% OCV and 35 ps setup
uncertainty. Before the clock tree the clocks are ideal, so hold and skew are
not yet meaningful there. Routing overflow and DRC counts start at global and
detailed routing, which the runs from r07 on reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Tables
     - Cells
     - Std-cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - Hold WNS, fast (ps)
     - Overflow
     - DRC
   * - :doc:`r01_first_synthesis`
     - 59d2131
     - synthesis
     - 10
     - 63,135
     - not recorded
     - not timed
     - not timed
     - not timed
     - not reached
     - not reached
   * - :doc:`r02_trial_placement_10_tables`
     - 2b73dc1 at ``NUM_TABLES = 10``
     - detailed placement
     - 10
     - 60,647 (synthesis), 59,323 (placed)
     - 7,992 (synthesis)
     - +2.6
     - 0
     - +2.1 after 81 hold cells
     - not reached
     - not reached
   * - :doc:`r03_placement_8_tables`
     - 9fe81e7
     - detailed placement
     - 8
     - 51,168 (synthesis), 49,248 (placed)
     - 6,774 (synthesis)
     - +44.8
     - 0
     - +2.3 after 83 hold cells
     - not reached
     - not reached
   * - :doc:`r05_scan_enable_and_clock_tree`, first tree
     - 638332d
     - clock tree
     - 8
     - 56,076 placed
     - not recorded
     - +5.8
     - 0
     - -13.3 (one endpoint), 4,427 hold cells
     - not reached
     - not reached
   * - :doc:`r05_scan_enable_and_clock_tree`, gates moved
     - 215aaa7
     - clock tree
     - 8
     - 54,400 placed
     - not recorded
     - +1.5
     - 0
     - +4.8, 2,875 hold cells
     - not reached
     - not reached
   * - :doc:`r07_routing`, :doc:`r08_first_routed_layout`
     - 215aaa7
     - detailed route and finish, repair stage failed
     - 8
     - as above, 408 more hold cells
     - not recorded
     - -40.7 (extracted)
     - -837.5
     - -0.2 (fast)
     - 0
     - 0 router markers
   * - :doc:`r09_repair_stages`
     - 09393de
     - repair trials on the r08 database
     - 8
     - as r08
     - not recorded
     - -40.7 to -2.9 (swaps)
     - not recorded
     - -0.2 to +0.6 (fast)
     - 0
     - one trial at 947,290 router violations, stopped
   * - :doc:`r10_rebuilt_layout`
     - 5af1241
     - GDS and whole sign-off, SIGNOFF FAIL
     - 8
     - 54,990 placed
     - 7,990.9 (sign-off)
     - +13.5 (extracted)
     - 0
     - -10.4 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
   * - :doc:`r11_closure`
     - 0909bef to 110a04c
     - route and repair-stage swaps, whole sign-off (FAIL on three stale pending rows, hold open); the repair stage's ECO route did not finish
     - 8
     - 55,009 placed
     - 7,995.6 (sign-off)
     - +4.0 (extracted)
     - 0
     - -8.7 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
   * - :doc:`r12_release`
     - 24b1f2b to 1f8655d
     - repair stage by swaps, final database, whole sign-off: SIGNOFF PASS; the first repair attempt's incremental ECO route stopped on DRT-1231
     - 8
     - 55,009 placed
     - 7,995.6 (sign-off)
     - +4.0 (extracted)
     - 0
     - +1.1 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
   * - :doc:`r12_release`, ECO
     - 635bb22 to f4cc8e8
     - two-entry allocation ECO on the r12 database, routed again from the guides, whole sign-off: SIGNOFF FAIL (setup, hold, slew)
     - 8
     - 55,295 placed (460 added, 174 removed)
     - 8,020.2 (sign-off)
     - -616.7 (sign-off)
     - -20,180 (sign-off)
     - -7.6 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass
   * - :doc:`r12_release`, second ECO
     - 0404350 to f5e6de7
     - ECO with setup, slew and hold repair before routing; met setup and hold at global route; detailed route held 21 violations and was stopped before its end, no sign-off
     - 8
     - 460 added, 32 resized (stage report)
     - not reached
     - +4.8 (global route)
     - 0 (global route)
     - +3.0 (global route, FF)
     - 0
     - 21 router violations (M1, M2) when stopped
   * - :doc:`r13_eco_and_release`, third ECO
     - 50ea062
     - ECO routed to no marker after the delay-cell names were fixed; final stage only, no sign-off
     - 8
     - 468 added, 32 resized (stage report)
     - not recorded
     - -57.4 (final stage)
     - -482.4 (final stage)
     - -1.6 (final stage, FF)
     - 0
     - 0 router markers
   * - :doc:`r13_eco_and_release`, ECO repair
     - 23c94d6
     - two passes of the route stage's swap repair on the third ECO (``make eco-final``); signed off in the release row
     - 8
     - 55,295 placed (468 added, 129 resized, 182 removed)
     - not recorded
     - +6.2 (final stage)
     - 0 (final stage)
     - +1.2 (final stage, FF)
     - 0
     - 0 router markers
   * - :doc:`r13_eco_and_release`, release
     - 23c94d6
     - one ``make signoff`` in a fresh clone, stages kept by content: SIGNOFF PASS for ``tage`` and ``tage_eco``
     - 8
     - 55,009 and 55,295 placed
     - 7,995.6 and 8,024.9 (sign-off)
     - +4.0 and +6.2 (sign-off)
     - 0 and 0 (sign-off)
     - +1.1 and +1.2 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

   * - :doc:`r13_eco_and_release`, empty-folder rebuild
     - 50ea062, 26edc1e
     - original rebuilt from an empty folder (route stopped once by the out-of-memory killer, then finished); every database equal to r12's; SIGNOFF PASS
     - 8
     - 55,009 placed
     - 7,995.6 (sign-off)
     - +4.0 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

   * - :doc:`r14_incremental_eco`
     - 41efa37, 76786c0, c88dea8
     - null ECO routed with no marker and every wire kept; original's repair stage again (byte-identical) and SIGNOFF PASS at c88dea8; ECO route stopped in detailed routing on DRT-1231
     - 8
     - 55,009 placed; ECO 514 added, 1 resized, 174 removed
     - not recorded
     - +4.0 (original, final stage); ECO -10.9 at global route
     - 0 (original); ECO -23.8 at global route
     - +1.1 (original, final stage, FF)
     - 0
     - null ECO 0 markers; ECO 373 after the second pass, then DRT-1231

   * - :doc:`r15_incremental_route`
     - 1b444c7, dcc8893, 697c29b, 860509b
     - ECO routed incrementally with every kept wire held (three attempts, 37 nets released), repaired, one late fix of two nets; SIGNOFF PASS for ``tage_eco`` in the clean clone; unchanged-path check fails (clock root coupling)
     - 8
     - ECO 55,361 placed (526 added, 532 resized, 174 removed)
     - 8,031.3 (sign-off)
     - +4.0 (sign-off); -113.0 before repair
     - 0 (sign-off)
     - +0.7 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

   * - :doc:`r16_release_1_1`
     - fefe5fc (release 1.1), ccc4388
     - release run from an empty build folder: SIGNOFF PASS for ``tage`` and ``tage_eco``, both databases byte-identical to those signed off before; unchanged-path check fails (2.36 ps); tree nets' rule spacing kept in the ECO route at ccc4388 (0.73 ps)
     - 8
     - 55,009 placed; ECO 55,361 (526 added, 532 resized, 174 removed)
     - 8,031.3 (ECO, sign-off)
     - +4.0 (sign-off, both)
     - 0 (sign-off)
     - +1.1 original, +0.7 ECO (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

   * - :doc:`r17_sram_check_derate`
     - 5167794 (layout from an empty build folder), 12c237f, 4e8fee5, 6095eb2
     - the original laid out again under the SRAM check derate; sign-off failed it on clock slew at TT, then on a short inside the resized clock gate and one M3 corner spacing, each fixed by a scripted stage on the routed database; SIGNOFF PASS for ``tage`` at 6095eb2; the ECO not run
     - 8
     - 54,858 placed (sign-off)
     - not recorded
     - +11.4 (sign-off)
     - 0 (sign-off)
     - +0.8 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

   * - :doc:`r18_eco_on_derated_original`
     - d51543c, 9110bc8, c6ed72a (release 1.2)
     - the two-entry allocation ECO on r17's original: the first left 51 released nets open (sign-off's LVS), fixed in the detail phase; one M4 corner spacing routed again by the late fix; SIGNOFF PASS for ``tage_eco``; unchanged-path check fails (0.56 ps); throughput over 20 seeds; views of both databases
     - 8
     - ECO 55,166 (482 added, 89 resized, 174 removed)
     - 8,004.2 (ECO, sign-off)
     - +7.1 (sign-off)
     - 0 (sign-off)
     - +1.1 (sign-off, FF)
     - 0
     - 0 router markers, DRC and LVS pass

The cell counts leave out the SRAM macros. The placed count is the flow's
``logic_cells`` figure, without taps and fill.

:doc:`r04_review_cases` records the bench runs that back the review cases
DR10 and DR11. :doc:`r10_review` reads the r10 layout for the review findings
on the clock report, the tree's skew and the channel density.
