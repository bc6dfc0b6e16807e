# Civet-XPB

Civet-XPB is the shared crosspoint buffer tile of the 32-port carrier fabric
switch. Each tile takes 128-byte cells from four 64-bit input links, keeps them
in one pool of 256 cells shared by 32 queues (one for each input and output),
and sends them to eight 64-bit output links when each output's arbiter asks.
The pool is sixteen 256x64 SRAM banks written and read in a fixed rotation, and
two 256x34 link banks with SEC-DED hold the queue links. The tile is one flat
level, `civet_xpb`, on ASAP7 at 1.0 GHz under the 15-year long-life grade.

![Finished tile, run R23](doc/layout_final.png)

The picture is the finished tile of run R23, drawn by `flow/layout_image.py`
in its finishing stage: the 18 SRAMs in one row on the centre line (blue),
scan flip-flops (red) and other cells and fill (green), 506.25 x 101.25 um.

**The tile is not signed off, and release 1.0 has not been made.** The RTL is
complete and its testbench passes. It was frozen at commit e7d9523 and changed
twice since, each time for a recorded reason: the credit drain (commit
7828eaa, a failing port test) and the configuration unit's input registers
(commit 44ef2c8, R14's worst setup path).

Run R22 is the latest finished layout (`runs/r22_routed_layout.rst`). Its
detailed route and its ECO route both ended by themselves with no violation,
and its whole sign-off run passes DRC, LVS, routing, the RTL comparison,
equivalence, clocks (skew, port skew and clock slew), IR drop, power and
every check of the design and its testbench. What fails is setup at SS
(-42.5 ps at 395 endpoints), hold on one port path (-0.9 ps at FF_aged), and
electrical (slew above 100 ps at 296 pins at SS, and 8 ports without a
buffer); `signoff/pending` lists each with its figure and cause, and the
recorded run ends in SIGNOFF OPEN (below).

R22 is not a `make` run from a clean checkout: it took R20's placement (flow
of commit f3af9b3) and R21's clock tree and global route (commits 0416789
and 5073ae8), and ran the later stage scripts of commit 154d7af with two
fixes that it found (commits 7e2d70e and 3f2e631). Later changes, port
buffers at placement (commit 995de4b, tried up to placement in P23) and in
the ECO (commit 191ce7b), have not been through a whole flow. The flow from
an empty build folder to a sign-off verdict takes about 6.5
hours on this machine (placement 35 minutes, clock tree stage 85, global
route with its repairs 46, detailed route 55, ECO 36, finishing 9, views and
own checks 25, sign-off 55), so `make signoff` from a clean checkout and the
release run for version 1.0 have not yet been run.

## Targets and results

Runs are recorded in `runs/`, and `runs/index.rst` lists them. Figures marked
R22 come from `runs/r22_routed_layout.rst`; "R22 sign-off" means its recorded
sign-off run (`runs/signoff.csv`). Earlier runs are named where a figure was
not measured again.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained throughput | 100% of offered input beats | 100% | R22 sign-off (bench) |
| First beat after the slot reaches bank 0 | at most 8 cycles | 4 cycles | R22 sign-off |
| Bench runs | every run passes | 15 of 15 items pass | R22 sign-off |
| Mutants, all modules | 85% | 100% (30 of 30) | V14, `make test` |
| Mutants, control logic | 70% | 95% (19 of 20), the survivor unobservable at the ports | V14; R22 sign-off passes 2 of 2 |
| RTL coverage, lines and branches | 90% | passed, 3 of 3 items | R22 sign-off |
| Protocol models | no error, under 5 minutes | no error, 15 s and 122 s | V04, `make model` (33ac8ce) |
| Size | about 50,000 placed cells, at most 100,000 | 82,812 cells after synthesis, 111,219 logic cells in the layout | R22 sign-off, `vt_share.tcl` |
| Outline | 5:1 at 48% starting utilization | 506.25 x 101.25 um, 48.2% | R22, `check_floorplan.tcl` |
| Die area | at most 51,258 um2 | 51,257.8 um2, fixed in the floorplan script | R22 sign-off |
| Utilization of the finished layout | at most 70% | 58.9% | R22, `vt_share.tcl` |
| Setup at SS, 5% OCV, 6% aging, 30 ps uncertainty | 0 ps at sign-off | -42.5 ps on extracted wires, 395 endpoints | R22 sign-off |
| Hold at FF, FF_aged and SS | 0 ps | -0.9 ps at FF_aged on one port path | R22 sign-off |
| Clock skew and insertion at SS with aging | 80 ps and 350 ps | 54.4 ps and 333.9 ps | R22, `clock_report.tcl` |
| Clock pin slew, port skew | 50 ps, 50 ps | 32.6 ps at TT, 17.6 ps | R22 sign-off |
| Clock nets above the last buffer on M5 to M7 | all | 252 wires on 111 nets below M5 beyond pin access (R14: 475) | R22, `clock_report.tcl` |
| SLVT share | at most 35% | 8.5% | R22, `vt_share.tcl` |
| Pin sides and clock pin | as planned | all 1,124 signal ports on their edges, `clk` 0.01 um from the north midpoint | R22, `vt_share.tcl` |
| Global route | no overflow | no overflow, 30.6% of the tracks | R21 (R22's global route) |
| Detailed routing | no violation | 0 violations, the router's own end after 14 passes in 55 minutes (peak 18,609 MB on 12 threads); ECO route 0 | R22 |
| DRC and LVS | no error beyond a stock block's | DRC 0 in 113 of 561 windows; LVS 0 shorts, 0 opens | R22 sign-off |
| Scan | full scan, 8 chains | 8 chains of 2,018 or 2,019 flip-flops with 520 lockup latches, shift simulation passes | R22, `check_floorplan.tcl`, `scan_shift.sh` |
| No unknown control output after reset (Icarus) | none | none in 182 cycles | `make xcheck`, CI (V17) |
| Static IR drop | 3% per rail | 0.85% on VDD, 0.92% on VSS | R22 sign-off |
| Power on the workload at TT | no limit set | 99.9 mW | R22 sign-off |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF OPEN: 26 checks pass, slack and electrical open | R22 sign-off |

R22's recorded sign-off run (`signoff run signoff/civet_xpb.toml -j 12
--record`, both modes and four corners, 50 minutes, with `signoff/pending`
listing what fails on R22) ended:

    SIGNOFF OPEN civet_xpb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passed: lock, size, structure, design, placement, crossings, lvs, coverage,
bench, gatesim, drc, equiv, mutants, rtl, grid, parasitics, corners, macros,
power, exceptions, constrained, clocks, sdc, ir, routing and goals. Open under
`signoff/pending`: slack (setup -42.5 ps at SS, hold -0.9 ps at FF_aged) and
electrical (slew at 296 pins at SS, 8 ports without a buffer). An earlier run
on the same layout, before `signoff/pending` was rewritten, ended in SIGNOFF
FAIL only on rows written for R14 that nothing failed under any more and on
R14's recorded figures. `runs/r22_routed_layout.rst` gives each check's line,
and `runs/signoff.csv` holds the recorded run's main figures.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`),
the review table (`doc/design_review.rst`, rows R1 to R18), the two Murphi
models, the reference model and the self-checking testbench, the complete RTL
at full size, the constraints for both modes, the grade script, and a flow
that runs from synthesis to the GDS, the hand-off views, the pin orders and
the hand-over reports under `make`. The outline is fixed at 506.25 x
101.25 um, within the die area limit of 51,258 um2. On R22's layout the
detailed router and the ECO's router both end with no violation, and the
sign-off's DRC, LVS, routing, RTL comparison, clock and IR checks pass.

Open:

- Setup on extracted wires: -42.5 ps at SS on R22 (R14: -141.1 ps). The
  global route stage's repairs left -11.6 ps on their estimates, the
  extraction of the detailed route read -74.7 ps, and the ECO repaired to
  +0.04 ps on placement estimates for the nets it changed, which the
  extraction then read as -42.5 ps. A second ECO round on R22's layout
  (R22b) read exactly the sign-off's -42.5 ps before its repairs, but its
  router stopped at 135 violations after 30 passes and its setup came out at
  -52.9 ps, so rounds are not kept. Margins in the ECO (R22d: 40 ps setup,
  10 ps hold, 20% slew) made it five times larger and read -44.8 ps setup and
  -13.7 ps hold, so they are not kept either. The worst path crosses the strip
  from the pointer manager's queue status to the admission counters through a
  chain of long-wire buffers. Untried: estimates from an incremental global
  route for the ECO's changed nets, and larger margins at the global route
  stage, whose estimates read 63 ps early against R22's extraction.
- Hold: one port path (`deq2_queue[1]` into `engine[2].reader`) misses by
  0.9 ps at FF_aged on R22; the ECO repaired hold to a 5 ps margin on its
  estimates.
- Electrical: slew above 100 ps at 296 pins at SS on R22 (R14: 1,322), 32 at
  TT and 20 at FF, after an ECO that repaired slew on its estimates. Eight
  ports meet a flop or a gate with no buffer; commit 995de4b buffers every
  port at placement and keeps the buffers through the repairs, not yet run
  through a whole flow (a placement trial of it, P23, buffered 373 inputs
  and 748 outputs, left no port bare and read -6.1 ps after its repairs
  against R20's -76.6 ps), and the ECO buffers any port left bare (commit
  191ce7b, after R22d's first form of it looped the output ports back on
  themselves; the fixed step buffered 15 ports of R22's final database in a
  scratch session, not routed). A weakness of that step: the port's own net
  keeps its extracted values, which still count the loads that moved behind
  the buffer, so the ECO times it slow until it is routed again. R22d's worst
  hold path (`deq1_queue[1]`, +10 ps in the ECO, -13.7 ps extracted) runs
  through such a net; that this is the cause was not tested.
- Clock nets below M5: 252 wires on 111 nets above the last buffer level
  (R14: 475). The global route's guides of those nets are on M5 and M6 with
  pin access stacks; the lower wires are the detailed router's, mostly M4
  runs beside pins, cause not yet traced.
- The router's slow corner under the south ends of banks 10 and 11
  (x = 380 to 400 um, y = 20 to 40 um) holds most of the late violations in
  every run; R22's census shows neither more cells nor more pins there than
  elsewhere, but 349 seven-pin OA222x2 selects beside 365 BUFx6f. The router
  clears it in R22; placement padding there is untried.
- Hold buffers: the lockup latches (520 on R22) took most scan shifts off the
  hold repair; a gate's copies, which the clock tree stage cuts after the
  chains are stitched, get no latch between them, and their shifts are left
  to the hold repair.
- Placement density: spreading the cells over the whole strip (R19) cost
  about 80 ps of setup after the clock tree stage and 140 ps at the global
  route, so it was not kept.
- Run time and release: the clean-checkout `make signoff` and the release run
  (`signoff run signoff/civet_xpb.toml --release`), the release name and the
  `v1.0` tag are not done; the run takes about 6.5 hours (above).
- More than eight superseded cells of one input in one write window still
  count a rotation late in the credit drain (commit 7828eaa); the port test
  cannot build such a chain, so that case is unchecked.
- Under Icarus the credit timing bench saw the configuration unit's
  `response_ready` go unknown at edge 60. The cause is in Icarus 13.0, not in
  the design: it evaluates a port expression that uses a generate loop's
  inline genvar (`engine_index == 0 ? response_ready : 1'b0` in the read
  engines' loop) as unknown, and it also mishandles a vector whose bits are
  driven by an `assign` and an `always_comb` (`leave_valid`), which is legal
  SystemVerilog. Verilator gives the specified values, and no register is read
  before it is written, so neither the RTL nor `make xcheck` was changed. An
  Icarus bench that reaches the configuration unit would need both spots
  written in another form first.
- Known limits of the design are listed in the interface specification
  (section Credits: a reserve raise while a failed queue holds credits above
  its reserve holds credits until reset).

## Building and testing

The test command is:

    make test

It runs the sign-off command on the lock, the design, the testbench (12 runs),
the mutants and coverage. Continuous integration runs `.ci/run`, which runs the
test command in the background and beside it the four-state reset check, the
credit timing of aborted cells, the flow through placement without the slow
repairs (on six threads), the floorplan check, the planted Vt and pin side
faults and the early sign-off run. It passed on clean clones at commits
0c7209a (25 minutes), c95a23b, 502a7c0 (28 minutes beside a sign-off run),
8ac33b2 (31 minutes beside a flow run, with the steps in sequence), 460bbc7
(22.5 minutes, the first with the test command in the background) and
6a2b210 (20 minutes, beside the end of R16's route), 96c5f2b (23 minutes,
beside R18's ECO), f6821cb (20 minutes), d4a5072 (15 minutes, with port
buffers at placement) and 50d40be (14 minutes).

| Target | What it does |
|---|---|
| `make grade` | writes the long-life copy of the kit views under `build/kit` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each saving a database in `build/civet_xpb` |
| `make cts`, `global_route`, `route`, `eco`, `final` | the later stages, each saving a database |
| `make views`, `pin-order` | the hand-off views and the pin order of each edge, from `8_final.odb` |
| `make handover` | timing for each corner and mode, macro power, IR drop per rail and the clock layer report, from `8_final.odb` and the views |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `xcheck-selftest` | the four-state reset check in Icarus, and its planted failure |
| `make credit-timing` | the credit timing of chains of three and five aborted cells at the ports; fails if either fails |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its planted failures |
| `make scan-shift`, `scan-shift-selftest` | the scan shift simulation through every chain, and its planted failures (a tied scan enable, a bypassed lockup latch) |
| `make early` | the early sign-off run on the placed database |
| `make check-final`, `clock-report`, `vt-share` | the floorplan check at the finished layout's bound, the clock report and the SLVT share on the finished layout |
| `make clock-report-selftest`, `vt-share-selftest` | planted faults for the clock layer, SLVT share and pin side checks |
| `make signoff` | every stage, the views, the own checks, the hand-over reports and the whole sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

Planted faults for the pin order and the hand-over reports are run by
`tests/cases/pin_order_bad.sh` and `tests/cases/handover_bad.sh`.

A stage reruns when the content of its inputs or its settings changes. Pin
`THREADS` (8 by default) and `ROUTE_THREADS` (12 by default, for the detailed
router in the routing stage and the ECO), since a different thread count is a
different run.
Make `build/` a link to a folder outside the checkout if you want to keep
results between checkouts. The detailed router runs on jemalloc and reached
18,609 MB at its peak on this tile (R22, 12 threads; 38,663 MB in R18), so run nothing large beside
`make route` or `make eco`. Never run `make -n signoff`: make runs a recipe
that calls `$(MAKE)` even under `-n`, and that starts the sign-off run.

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout, `jq`, jemalloc (the Debian package `libjemalloc2`, which the
detailed router is run on), and `rumur` for the models (a Debian package). The
ASAP7 platform is read from `$FLOW_HOME/platforms/asap7`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/` | the testbench, the reference model, the Murphi models and the SRAM and cell models for simulation |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | the grade script, the Yosys script and one OpenROAD script per stage |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, plan, units, review table and integration notes |
| `runs/` | the run table and records |
| `tests/` | the four-state check, the scan shift bench, and the planted faults in `tests/cases/` |
