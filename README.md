# Vulpecula-TAGE

Vulpecula-TAGE is the tagged-table part of a server core's TAGE branch
predictor. It looks up one 32-byte fetch block every cycle, predicts the
direction of its four branch slots from 8 tagged tables with geometric
history lengths, and trains the tables from a 16-entry queue of retired
blocks, allocating on a mispredict (up to two entries in the ECO database). Each table is two single-port 256x64
SRAM banks. The block is built flat from SystemVerilog to layout in ASAP7 at
850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

Release 1.2 is commit c6ed72a; the commits after it change documents and
run records only. Its constraints derate the SRAM's setup and hold checks
by 10%, as the *Vulpecula-TAGE specification* (Timing budgets) states, and
the sign-off command gives SIGNOFF PASS for both databases, with the
project's own checks passing on each:

- `tage`, the original (runs/r17): laid out from an empty build folder at
  5167794 and closed by three scripted stages on the routed database
  (12c237f, 4e8fee5, 6095eb2); signed off at 6095eb2, 27 passed. No input
  of its stages has changed since.
- `tage_eco`, the two-entry allocation ECO on that original (runs/r18):
  signed off at c6ed72a, 28 passed, `eco_changed_pct` 1.0409. Its first
  run left 51 released nets open, which sign-off's LVS found; since
  9110bc8 the ECO's detail phase routes them globally and fails on any
  net left open. One M4 corner spacing that the router did not report is
  routed again by the ECO's late fix (c6ed72a).

Both sign-offs ran in one clone at the commits named, with every earlier
stage kept by its content hash, not in one `make signoff` from an empty
build folder. `make eco-paths`, which `make signoff` also runs, fails as
it did on release 1.1: 11 of the 30 worst unchanged paths moved by more
than 0.1 ps, at most 0.56 ps, so `make signoff-eco` exits with an error
(listed under Open).

Release 1.1 is commit fefe5fc, signed off under the earlier constraints,
whose SRAM checks carried no derate (run r16), and release 1.0 is commit
23c94d6 (run r13), whose ECO routed every net again.

![Placed cells of the original of run r17, after the repair stage's gate resize](runs/placed_tage_r17.png)

![Placed cells of the r18 ECO, its 482 added and 89 resized cells marked](runs/placed_tage_eco_r18.png)


## Targets

The layout figures are release 1.2's, from the sign-off command unless a
row names the project's own script: the original's from run r17 at
6095eb2, the ECO's from run r18 at c6ed72a. The update throughput rows are
of the RTL at HEAD. Release 1.1's ECO is compared in the next table.

| Target | Limit | Original (`tage`) | ECO (`tage_eco`) |
|---|---|---|---|
| Clock | 1.176 ns at SS, 35 ps setup uncertainty, 5% OCV | setup WNS +11.4 ps at SS (`l0_addr[3]` to table 1's valid gate), +121.8 ps at FF (`rst_n` to `upd_ready`; +423.1 ps to registers and clock gates), TNS 0 (both modes, extracted) | +7.1 ps at SS (`g_table[5].u_tile.result_hit[0]` to `u_engine.u5_allocate[8]`), +121.8 ps at FF (+422.7 ps to registers and clock gates), TNS 0 |
| Hold | 8 ps uncertainty | WNS +0.8 ps at FF (both modes), +2.7 ps at SS, TNS 0 | +1.1 ps at FF (`u_engine.u2_slots[10]` to `u_engine.u3_slots[10]`, both modes), +1.9 ps at SS, TNS 0 |
| Slew and capacitance | Liberty limits (320 ps) | no pin over (worst 254.8 ps at SS) | no pin over (worst 312.9 ps at SS) |
| Port buffers | a buffer at every switching port | every port | every port |
| Port-register clock arrival | within 58.8 ps of the mean at every corner | 41.5 ps worst (clock report and sign-off) | 41.6 ps |
| Register skew | none stated | 104.5 ps at SS (sign-off), mean register arrival 337.2 ps (clock report) | 105.0 ps, mean arrival 337.6 ps |
| Lookup latency | at most 6 cycles | 5 cycles in every bench run | 5 cycles |
| Update throughput | one update in 3 cycles under full lookup load, at any mix of blocks on the two bank sides | **missed**: 4.49 to 4.59 cycles with every block on one side (`make throughput` at d51543c, 8 and 12 tables, seeds 1 to 20); 2.20 cycles in the bench workload (sign-off, r17 at 6095eb2) | **missed**: 4.88 to 4.95 cycles (`make throughput-eco` at d51543c); 2.17 in the bench workload (sign-off, r18 at c6ed72a) |
| Lookups with a tagged prediction | every lookup; updates take only the bank that the lookup leaves free | **missed**: 37.9% to 38.4% of lookups fall in steal cycles and report no tagged hit with every block on one side, 2.1% to 2.8% with the sides shared equally, random addresses and a writing update offered every 3 cycles; the share depends on the mispredicted slots, the blocks' indices and the offer timing | **missed**: 38.7% to 39.3%, and 2.2% to 2.8% |
| Size | about 48,000 cells | 51,168 cells (synthesis), 54,858 placed, 16 SRAMs at 8 tables | 50,940 (patched synthesis), 55,166 placed |
| Outline | 1.5:1, long side north, 53% starting utilization | 231.12 x 153.36 um (35,444.6 um2), 53.3% at the start, 57.2% final (layout checker) | unchanged, 57.3% final |
| Vt mix | SLVT at most 25% of cells | 17.4% of 54,858 cells (layout checker) | 17.6% of 55,166 |
| Scan | full scan, at most 400 flops a chain | 32 chains of 252 to 253 flops, all 32 shifted in simulation | the same, all 32 shifted |
| Pins | wide ports on the north edge in the fetch unit's order | 184 pins in order on M5, 68 on the west edge on M4 | unchanged (sign-off's frozen check) |
| Layers | M1 to M7 for signals | 55,339 wired nets at or below M7, no overflow, no router marker | 55,647 wired nets, no router marker; 54,943 untouched nets keep their wires, 51 released (wire check) |
| DRC and LVS | the flow's deck, pins traced | both pass | both pass |
| Static IR drop | 2.5% per rail, bump-fed, 1.5 mW per SRAM | 2.08% worst rail (14.6 mV) | 2.09% (14.6 mV) |
| Power | none stated | 65.6 mW at TT | 66.0 mW |
| Coverage | 90% of lines and branches | 98.2% lines, 96.4% branches | 98.2%, 96.4% (patched copy) |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent (tests/formal) | 29 of 30, 20 of 20 |
| ECO size | at most 3% of instances added or resized | | 482 added, 89 resized, 174 removed: 1.04% (goal `eco_changed_pct`) |

The SRAM timing rests on the macro's typical-only view with a 10% derate,
so every path through an SRAM is an estimate. The worst setup path at FF is
`rst_n` to `upd_ready`, the block's one port-to-port path, at +121.8 ps in
both the flow's final stage and sign-off. Sign-off lists it under
`output_setup/func/FF`; its `setup/func/FF` item, +423.1 ps on the
original, counts paths to registers, clock gates and SRAMs only.

### Release 1.2's ECO against release 1.1's

Figures from the sign-off command (release 1.1: the ECO database of runs
r15 and r16, byte-identical; release 1.2: run r18; both recorded in
`runs/signoff.csv` at their release), unless a row names the project's own
script. `make views-eco` built all nine views of each database (r15,
r18) and read them back.

| Item | Release 1.1's ECO (r15, r16) | Release 1.2's ECO (r18) |
|---|---|---|
| Setup WNS, SS | +4.0 ps (`u_engine.steal` to table 3's valid gate), TNS 0 | +7.1 ps (`g_table[5].u_tile.result_hit[0]` to `u_engine.u5_allocate[8]`), TNS 0 |
| Setup WNS, FF | +408.9 ps to registers and clock gates, +121.6 ps `rst_n` to `upd_ready` | +422.7 ps to registers and clock gates, +121.8 ps `rst_n` to `upd_ready` |
| Hold WNS | +0.7 ps at FF (`scan_in[9]` to a scan input, both modes), +4.1 ps at SS | +1.1 ps at FF (`u_engine.u2_slots[10]` to `u_engine.u3_slots[10]`, both modes), +1.9 ps at SS |
| Cells | 526 added, 532 resized, 174 removed; 1.92% added or resized (`eco_changed_pct`) | 482 added, 89 resized, 174 removed; 1.04% (`eco_changed_pct`) |
| Nets | 915 touched (215 routed again, 526 new, 174 removed), 38 untouched nets released for the router, 55,105 kept (`eco/wire_check.py`) | 867 touched (211 routed again, 482 new, 174 removed), 51 untouched nets released (50 by the detail attempts, the late fix's pair, one of them touched), 54,943 kept |
| Repair | 653 swaps (523 outside the route phase's open cells), 12 cells added | 177 swaps (84 outside the route phase's open cells), no cell added |
| Router markers, DRC, LVS | 0, pass, pass | 0 (one M4 corner spacing found by sign-off's routing check, routed again by the late fix), pass, pass |
| IR drop, power | 2.09%, 66.2 mW | 2.09%, 66.0 mW |
| Register skew, port-register arrival | 107.2 ps (mean insertion 372.2 ps), 41.0 ps (clock report) | 105.0 ps (sign-off), 41.6 ps (clock report) |
| Unchanged paths (`make eco-paths`) | 14 of 30 moved by more than 0.1 ps (at most 2.36 ps): new wires beside kept clock tree nets, `clknet_0_clk_root` +3.65 fF of 7.42 fF (runs/r16) | 11 of 30 moved by more than 0.1 ps, at most 0.56 ps, all on their own routes (the tree rule's spacing kept since ccc4388) |
| ECO route time | 47 min at 12 threads in r15 (edit, route and three detailed-route attempts), 52 min in r16 beside other runs; repair 28 min, late fix 1.5 min | 64 min at 12 threads (edit, route, three detailed-route attempts of 31, 15 and 12 min); repair 22 min, late fix 2.5 min |

![Placed cells of the r15 ECO, its 526 added and 532 resized cells marked](runs/placed_tage_eco_r15.png)

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the machine's `signoff`
command, which is the project's sign-off. Nothing in the repository
replaces or repeats a check of `signoff`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks of the original and of the patched copy, the ECO except-list, wire and path checks on their bad cases, the flow through global placement with its gates, the layout checker and its bad cases, and the early sign-off check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving its database under `build/flow/` |
| `make check`, `make check-bad` | the floorplan and scan checker, and the cases under `tests/cases/` on which it must fail |
| `make early` | `signoff run --early` on the globally placed database |
| `make cts`, `make route`, `make route-repair`, `make route-fix`, `make final` | clock tree, routing, the repair stage on the routed database (threshold-voltage swaps, then an ECO round for slew, hold and clock gates that drive many pins straight), the late fix that routes again the nets in `flow/drc_fix_nets.txt` (named by sign-off's routing check), and the final database, netlist, SDC, SPEF, GDS and picture |
| `make signoff` | `make signoff-original` (the sign-off command on the final layout, then the layout checker, the clock report, the scan shift simulation and the four-state reset simulation), then `make signoff-eco` (the same on the ECO database, in the patched copy) |
| `make scan-sim`, `make xcheck`, `make clock-report` | the project's own checks, each with a `-bad` target that shows it failing on its case |
| `make eco-bench` | the ECO's patches applied to a copy, and the sign-off command's bench, coverage and mutants run on it (also in `make ci`) |
| `make eco-synth`, `make eco`, `make eco-repair`, `make eco-fix`, `make eco-final` | the ECO on the routed database: the patched copy synthesized, the changed cones copied into the database; then, in a second session, setup, slew and hold repaired on placement and global-route parasitics with every cell and net outside the cones and their neighbours held, and only the touched nets' wires destroyed; in a third session those nets routed in detail with every other wire held as fixed special wiring and put back after. Where the router leaves markers on held wires, those nets are released (their wires destroyed, then routed globally) and the third session runs again, at most four times; it fails when a net is left without wires. `eco-repair` runs the route stage's threshold-voltage repair on the cells of the failing paths until a pass changes nothing; `eco-fix` routes again the nets listed in `eco/drc_fix_nets.txt` (named by sign-off's routing check); `eco-final` streams the result, checks the 3% bound, the except list and, by `eco/wire_check.py`, that no untouched net's wires changed but the released ones |
| `make eco-null` | the routed original taken up in a fresh session with nothing changed: every net routed globally, every wire held and released again; it must leave every wire unchanged |
| `make eco-paths` | the ten worst paths of each check that pass through no changed cell or touched net, timed on the original and on the ECO; each must keep its slack to 0.1 ps |
| `make eco-wires-bad`, `make eco-paths-bad` | the wire check and the path compare seen failing on their cases under `tests/cases/eco/` (in `make ci`) |
| `make pictures` | the placed cells by unit with the SRAMs outlined; with `PICTURE_BASE`, the cells added or resized against that database are marked |
| `make eco-except`, `make eco-except-bad` | writes the removed and moved start cells into `signoff/tage_eco.toml` (`eco/frozen_except.py`); shows that check failing on a stale list (in `make ci`) |
| `make views`, `make views-eco` | hand-off views of the original and the ECO database: GDS, abstract LEF, Liberty at the slow and the fast corner, netlist, SPEF, SDC for each mode (built, never committed) |
| `make formal` | the proof that the surviving mutant is equivalent |
| `make throughput`, `make throughput-eco` | the update rate and the share of lookups in steal cycles under full lookup load, at side mixes of 50% to 100%, trained loops of 1 to 8 blocks and balanced sides, at 8 and 12 tables and seeds 1 to 20 (the second on the patched copy); both fail on the misses above and stay out of `make ci` |
| `make pin-order` | regenerates `doc/pin_order.csv` from the final database |

Each stage is redone when the content of its inputs changes. Runs use 8
threads so that they repeat exactly.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `model/` | the cycle-accurate reference model |
| `tb/` | the self-checking testbench and the SRAM's bench model |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | ORFS synthesis settings and the project's own OpenROAD stages |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table, run records, layout pictures |
| `tests/cases/` | bad inputs that the project's own checker must reject |

## RTL freeze

The RTL is frozen as of commit 2b73dc1, the last change under `rtl/`. The
runs after it (placement, clock tree, and the sign-off command's logic and
gate-simulation checks on the clock-tree netlist) called for no RTL change.
A later change needs a reason from a report, a review finding or a failing
test. The outline that 53% starting utilization at 1.5:1 gives for the
frozen netlist is fixed from now on:

| Item | Width (um) | Height (um) | Area (um2) |
|---|---|---|---|
| Die | 231.120 | 153.360 | 35,444.6 |
| Core | 226.800 | 149.040 | 33,802.3 |

## Status

Closed:

- Specification, interface and review table, with the cases of both plan
  reviews (DR1 to DR11) and of the two-entry allocation change (DR12 to
  DR22).
- Full RTL at 8 tables, a reference model written from the specification,
  and a testbench of 12 runs that compares every port with the model every
  cycle. Its `test_mode` run shows, through the outputs alone, that no SRAM
  is read or written in shift, capture or a reset's sweep while `test_mode`
  is high, and it fails on an RTL whose bank enable ignores `test_mode`. Bench, coverage and mutants pass in the sign-off command. The one
  surviving mutant (tage_tile.sv line 393) is proved equivalent by
  `make formal`.
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing,
  the repair stage on the routed database and the final database, built by
  make in a clean clone (runs r11 and r12).
- Sign-off of the original and of the ECO: SIGNOFF PASS for both in one
  `make signoff` at 23c94d6 (run r13), with the project's own checks on
  each database: the layout checker, the clock report (the 204 port
  registers that sign-off counts, every tree pin held to 320 ps), the scan
  shift simulation through all 32 chains, and the four-state reset
  simulation. Each own check is seen to fail on a bad case under
  `tests/cases/`.
- Every miss of r10 and r11 at its cause: slew and capacitance (the
  `test_mode` net is now repaired), port buffers (every output), the
  port-register clock arrival (41.1 ps against 58.8 ps), and hold on the
  scan_in paths (threshold-voltage swaps in the repair stage, runs/r12).
- Channel density: placed at 32% to 50%, 35% to 55% on the final layout
  (runs/r10_review).
- The two-entry allocation ECO's function: the patched specification,
  model, RTL and bench pass bench, coverage and mutants on the patched
  copy (`make eco-bench`, in CI), with 2.17 cycles an update and a
  5-cycle lookup latency.
- Integration notes in `doc/integration.rst`, pin order in
  `doc/pin_order.csv`.
- The two-entry allocation ECO on the routed database (runs r12 and r13):
  the changed cones copied in and repaired on placement and global-route
  parasitics, every net routed again from the guides to no router marker,
  and two passes of the route stage's threshold-voltage repair.
- Hand-off views: `make views` built all nine views of the original in
  runs r12 and r18 (r17's database) and `make views-eco` those of the
  signed-off ECO database in runs r13 and r18, and each read the LEF and
  both Liberty models back.
- The causes of the failed incremental route. A fresh session took the
  clock nets' pin vias, laid under the default rule, for vias of the
  wider clock rule and read 1,193 spacing markers to the rails (runs/r14).
  The DRT-1231 stop came from a kept wire that meets its scan input on
  the pin's M2 bar, 72 nm from the session's access point, and a repair
  worker whose box edge fell between the two (runs/r15). The detailed
  route now holds every kept wire as fixed special wiring, so no worker
  takes one up, clears the stored access points (a mixed set crashed the
  router's write-back), and puts each held wire back from a copy.
- The incremental ECO (runs/r15): 0 router markers in three detailed-route
  attempts (37 untouched nets released), every other untouched net's
  wires unchanged by the wire check, one late fix of two nets that
  sign-off's routing check named, and SIGNOFF PASS for `tage_eco` in the
  clean clone with the layout checker, the clock report, the scan shift
  simulation, the four-state reset simulation and the null ECO passing.
- Findings on release 1.0 (runs/r14): the FF setup figure (F1), the
  layout pictures (F2), and the procedures written twice (F3).
- The SLVT moves of release 1.0's ECO: the resizer's threshold-voltage
  list ignores `set_dont_use` once it has looked at an SLVT cell of the
  same kind. The ECO's setup repair runs without that move.
- Release 1.1 (run r16): one `make signoff` at fefe5fc from an empty
  build folder gave SIGNOFF PASS for both databases with the project's
  own checks passing on both; both final databases are byte-identical to
  those signed off before (release 1.0's original, r15's ECO).
- The unchanged paths' cause (runs/r16): the ECO's held tree nets lost
  the clock rule's double spacing, and new wires ran beside them. Since
  ccc4388 the held boxes of the 376 rule nets are grown by the rule's
  extra spacing; the worst unchanged path then moves 0.72 ps, not
  2.36 ps.
- The guard for a detailed route with no net left now sits in
  `::eco::detailed_route`, which the null ECO calls (ccc4388).
- The repair stage's second pass: `route_repair.tcl` takes the setup
  misses again after its hold rounds, in passes, until a pass leaves none
  or changes nothing (the original's repair gave the same 31 swaps and a
  byte-identical database); `eco-repair` runs passes until one changes
  nothing.

- The SRAM's setup and hold checks carry the 10% derate in both modes
  (`-cell_check`, 55 ps each), and sign-off's equivalence compares
  `test_mode` free, holding `scan_en` only. The size check reads the locked
  48,000 cells: the synthesized netlists (51,168 and 50,940 cells) are
  within the 72,000 that it allows.
- The update rate under full lookup load is measured at every side mix
  (`make throughput`, `make throughput-eco`) and listed as missed below.
- Release 1.2 (runs r17 and r18): both databases laid out again under
  the derate and signed off (SIGNOFF PASS, 27 and 28 passed), with the
  layout checker (9 of 9), the clock report, the scan shift simulation
  (32 of 32 chains), the four-state reset simulation and the null ECO
  passing. The ECO's detail phase now gives released nets a global route
  and fails on any net left open (9110bc8), which sign-off's LVS had
  found on the first ECO of this original (51 open nets, runs/r18).

Open:

- Update throughput (`make throughput` fails, in `signoff/pending`): with
  every block on one bank side an update takes 4.49 to 4.59 cycles (limit
  3), and 37.9% to 38.4% of lookups fall in steal cycles and report no
  tagged hit; with the sides shared equally 2.1% to 2.8% do. Trained loops
  of 3 to 8 blocks have steal cycles at some seeds, and loops of 5 blocks
  reach up to 4.68 cycles. These figures depend on the share of
  mispredicted slots, the blocks' indices and the offer timing of each
  workload (*Vulpecula-TAGE specification*, Throughput and bounds). An
  update can read and drain only where lookups leave its side free, and
  the side steal takes a lookup's banks to bound that wait. Meeting both
  rates at every side mix needs a change of the bank organisation, which
  was not made.
- Release 1.2 was signed off across several commits in one clone, with
  stages kept by their content hash, not in one `make signoff` from an
  empty build folder (see the top of this file). The clock-tree stage
  still removes the buffers below a gate without a slew check; the repair
  stage resizes such a gate after routing. `flow/drc_fix_nets.txt` and
  `eco/drc_fix_nets.txt` name the nets of one route each.
- The ECO round of the repair stage adds buffers for slew that
  `repair_design` reads under wire-load models, since the round gives it
  no estimated parasitics (10 in r17's original).
- The bench's `reset` run checks that a word written before a reset comes
  back after the sweep with a lookup that falls in the release cycle, so
  the check runs during the sweep and cannot fail. The bench also stops a
  packet that is not taken within 174 cycles of its offer, a bound tighter
  than the specification's 184 cycles to U0.

- Unchanged paths (`make eco-paths` fails; in `signoff/pending`): in release 1.2, 11 of the
  30 worst unchanged paths moved by more than 0.1 ps, at most 0.56 ps
  (runs/r18; their nets were not read). In release 1.1, 14 moved, at most
  2.36 ps.
  Their cells and wires are the original's; every net on them that
  changed is a clock tree net, to which new wires add coupling
  (`clknet_0_clk_root` +3.65 fF of 7.42 fF). With the rule's spacing kept
  (ccc4388) 14 still move, at most 0.72 ps, through tree nets without
  the rule. Growing every tree net's held boxes broke the route and
  released 12 tree nets; growing the others on M3 and up only ended in a
  short after the fourth attempt (runs/r16). Because of this miss, `make
  signoff-eco` and `make signoff` exit with an error.
- The detailed router leaves one corner-spacing marker between a new wire
  and a held one that only sign-off's routing check finds (M3 in r15, M4
  in r16, M3 in r17's repair round on the original, M4 in r18).
  `eco/drc_fix_nets.txt` and `flow/drc_fix_nets.txt` name the nets of one
  route each, so a change that moves a route needs a sign-off run to name
  the next pair. The ECO's list names r18's pair; that of r15's route is
  in it at fefe5fc and that of r16's at e695657.
- The route phase's global-route estimate read the ECO's new buffer chain
  at `u_engine.enable_mask[7]` about 100 ps faster than the extraction
  (-10.9 ps against -113.0 ps at SS). The repair closed it with 653
  threshold-voltage swaps, 523 of them outside the route phase's open
  cells, so repair did not stay in the changed cones and the cells beside
  them. In r18 the route phase read -1.2 ps and the extraction -141.2 ps
  on 39 endpoints, closed by 177 swaps, 84 outside those cells; those
  paths were not read. The cause of the estimate's gap was not found.
- Left from reading the r15 change: `eco/drc_fix.tcl` repeats the first
  steps of `::eco::open_route`.
- The first detailed-route attempt runs its full 20 passes although its
  count never fell below 42 after the twelfth (about 12 of its 25 min).
- Register skew is 104.5 ps at SS (105.0 ps on the r18 ECO); the tree changes
  estimated in runs/r10_review were not built.
- The per-layer global-route adjustments did not shorten detailed routing
  and should go back to a flat 0.25 (runs/r11). The route stage
  (`flow/scripts/route.tcl`) keeps its own hold pass and runs the
  resizer's threshold-voltage move under `set_dont_use` of SLVT. r17's
  route was made without changing either, since its run took only the
  changes of the constraints.
