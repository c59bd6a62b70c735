# Vulpecula-TAGE

Vulpecula-TAGE is the tagged-table part of a server core's TAGE branch
predictor. It looks up one 32-byte fetch block every cycle, predicts the
direction of its four branch slots from 8 tagged tables with geometric
history lengths, and trains the tables from a 16-entry queue of retired
blocks, allocating on a mispredict. Each table is two single-port 256x64
SRAM banks. The block is built flat from SystemVerilog to layout in ASAP7 at
850 MHz (1.176 ns) at the SS corner (0.63 V, 100 C).

The design is **not signed off**, and release 1.0 is not declared. The
closure run r11 rebuilt the layout from an empty build folder with every
fix of the r10 misses in its stages. On its routed database, with the
repair stage's threshold-voltage swaps and before that stage's ECO round,
the sign-off command passes 25 checks, among them setup (+4.0 ps at SS),
slew, capacitance, port buffers, port-register skew (41.1 ps against
58.8 ps), routing, DRC, LVS, grid and IR (2.08%). One class still misses:
hold by 8.7 ps at the fast corner on the paths from three scan_in ports to
their chains' first flops, which read about 14 ps worse extracted than on
global-route parasitics. The repair stage's ECO round puts delay cells on
them on the extraction and routes them incrementally; its first two
attempts are in runs/r11. The two-entry allocation ECO is scripted and its
function passes on the patched copy, but it has not yet been applied to
the closure database or signed off.

![Routed layout, run r11](runs/routed_r11.png)

## Targets

All layout figures are from the sign-off command on the r11 routed
database (commit 110a04c, repair-stage swaps only), unless a row says
otherwise.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Clock | 1.176 ns at SS, 35 ps setup uncertainty, 5% OCV | WNS +4.0 ps, TNS 0 (sign-off, both modes, extracted) | r11 | 110a04c |
| Hold | 8 ps uncertainty | -8.7 ps at FF on 5 scan_in endpoints (pending); 3,288 delay cells (83 placement, 2,878 clock tree, 327 global route) | r11 | 110a04c |
| Slew and capacitance | Liberty limits (320 ps) | no pin over | r11 | 110a04c |
| Port buffers | a buffer at every switching port | every port | r11 | 110a04c |
| Port-register clock arrival | within 58.8 ps of the mean at every corner | 41.1 ps worst | r11 | 110a04c |
| Register skew | none stated | 107.3 ps at SS, mean insertion 368.4 ps | r11 | 110a04c |
| Lookup latency | at most 6 cycles | 5 cycles in every bench run | bench | d3c29fb |
| Update throughput | one update in 3 cycles under full lookup load | 2.20 cycles (workload); streams 1.42 to 3.00 | bench | d3c29fb |
| Size | about 48,000 cells | 51,168 cells (synthesis), 55,009 placed, 16 SRAMs at 8 tables | r11 | 110a04c |
| Outline | 1.5:1, long side north, 53% starting utilization | 231.12 x 153.36 um (35,444.6 um2), 53.3% at the start, 57.2% final | r11 | 110a04c |
| Vt mix | SLVT at most 25% of cells | 17.3% of 55,009 cells (layout checker) | r11 | 110a04c |
| Scan | full scan, at most 400 flops a chain | 32 chains of 252 to 253 flops | r11 | 110a04c |
| Pins | wide ports on the north edge in the fetch unit's order | 184 pins in order on M5, 68 on the west edge on M4 | r11 | 110a04c |
| Layers | M1 to M7 for signals | 55,492 wired nets at or below M7, no overflow, no router marker, no antenna violation | r11 | 110a04c |
| DRC and LVS | the flow's deck, pins traced | both pass | r11 | 110a04c |
| Static IR drop | 2.5% per rail, bump-fed, 1.5 mW per SRAM | 2.08% worst rail (14.6 mV) | r11 | 110a04c |
| Power | none stated | 65.7 mW at TT | r11 | 110a04c |
| Coverage | 90% of lines and branches | 98.2% lines, 96.4% branches | r11 | 110a04c |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; the survivor is proved equivalent (tests/formal) | r11 | 110a04c |
| ECO size | at most 3% of instances added or resized | not yet applied to r11; 578 added and 3 resized of about 55,000 (about 1.1%) in a trial on r10, stopped in detailed routing | ECO trial on r10 (runs/r11) | 019bd59 with the ECO stage's later edits, committed in d26f25b |

The bench figures come from `make bench`. The SRAM timing rests on the
macro's typical-only view with a 10% derate, so every path through an
SRAM is an estimate.

## Tools

The project needs the installed OpenROAD-flow-scripts with its ASAP7
platform (`$FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout, and the machine's `signoff`
command, which is the project's sign-off. Nothing in the repository
replaces or repeats a check of `signoff`.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks, the flow through global placement with its gates, the layout checker and its bad cases, and the early sign-off check |
| `make bench` | `signoff run --only lock,design,bench,coverage,mutants` |
| `make synth`, `make floorplan`, `make gpl`, `make place` | the flow stages, each saving its database under `build/flow/` |
| `make check`, `make check-bad` | the floorplan and scan checker, and the cases under `tests/cases/` on which it must fail |
| `make early` | `signoff run --early` on the globally placed database |
| `make cts`, `make route`, `make route-repair`, `make final` | clock tree, routing, the repair stage on the routed database, and the final database, netlist, SDC, SPEF, GDS and picture |
| `make signoff` | `make signoff-original` (the sign-off command on the final layout, then the layout checker, the clock report, the scan shift simulation and the four-state reset simulation), then `make signoff-eco` (the same on the ECO database, in the patched copy) |
| `make scan-sim`, `make xcheck`, `make clock-report` | the project's own checks, each with a `-bad` target that shows it failing on its case |
| `make eco-bench` | the ECO's patches applied to a copy, and the sign-off command's bench, coverage and mutants run on it (also in `make ci`) |
| `make eco-synth`, `make eco`, `make eco-final` | the ECO on the routed database: the patched copy synthesized, the changed cones copied into the database, placed and routed incrementally, and streamed |
| `make views`, `make views-eco` | hand-off views of the original and the ECO database: GDS, abstract LEF, Liberty at the slow and the fast corner, netlist, SPEF, SDC for each mode (built, never committed) |
| `make formal` | the proof that the surviving mutant is equivalent |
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
  and a testbench of 11 runs that compares every port with the model every
  cycle. Bench, coverage and mutants pass in the sign-off command. The one
  surviving mutant (tage_tile.sv line 393) is proved equivalent by
  `make formal`.
- Synthesis, floorplan, power grid, scan, placement, clock tree, routing
  and a repair stage on the routed database, rebuilt from an empty build
  folder in run r11.
- Every r10 miss but hold: slew and capacitance (the `test_mode` net is
  now repaired), port buffers (every output), and the port-register clock
  arrival (41.1 ps against 58.8 ps). The flow's final timing now agrees
  with sign-off's on the same database (setup +4.0 against +4.0 ps, hold
  -9.5 against -8.7 ps).
- Own checks on the r11 database: the layout checker, the clock report
  (now counting sign-off's 204 port registers, and holding every tree pin
  to 320 ps), the scan shift simulation through all 32 chains, and the
  four-state reset simulation. Each is seen to fail on a bad case under
  `tests/cases/`.
- Channel density: placed at 32% to 50%, 35% to 55% on the final layout
  (runs/r10_review).
- The two-entry allocation ECO's function: the patched specification,
  model, RTL and bench pass bench, coverage and mutants on the patched
  copy (`make eco-bench`, in CI), with 2.17 cycles an update and a
  5-cycle lookup latency.
- Hand-off views (`make views`) built and read back on the r10 database;
  integration notes in `doc/integration.rst`, pin order in
  `doc/pin_order.csv`.

Open:

- Hold: -8.7 ps at the fast corner on five scan_in endpoints (a row of
  `signoff/pending`). The repair stage's ECO round puts delay cells on them;
  its route stopped twice on DRT-1231 at the same flop's SI pin, whose
  access the new delay cell blocks (runs/r11).
- `make signoff` has not run whole: the r11 run stopped in the repair
  stage, and its sign-off was run by hand on the routed database with the
  stage's swaps.
- The ECO has not been applied to the r11 database, so `make signoff-eco`,
  `make views-eco` and release 1.0 are open.
- Register skew is 107.3 ps at SS; the tree changes estimated in
  runs/r10_review were not built.
- The per-layer global-route adjustments did not shorten detailed routing
  and should go back to a flat 0.25 at the next route (runs/r11).
