# Civet-XPB

Civet-XPB is the shared crosspoint buffer tile of the 32-port carrier fabric
switch. Each tile takes 128-byte cells from four 64-bit input links, keeps them
in one pool of 256 cells shared by 32 queues (one for each input and output),
and sends them to eight 64-bit output links when each output's arbiter asks.
The pool is sixteen 256x64 SRAM banks written and read in a fixed rotation, and
two 256x34 link banks with SEC-DED hold the queue links. The tile is one flat
level, `civet_xpb`, on ASAP7 at 1.0 GHz under the 15-year long-life grade.

![Finished tile, run R29](doc/layout_final.png)

The picture is the finished tile of run R29 (506.25 x 101.25 um): the 18
SRAMs in one row on the centre line (blue), scan flip-flops (red), and other
cells and fill (green).

## Status

**The tile is not signed off.** The release layout is that of run R29,
`make signoff` from a clean clone of commit 961891b
(`runs/r29_release.rst`). Its sign-off run on the finished layout ended
`SIGNOFF FAIL civet_xpb (not signed off): 22 passed; failed: routing, drc,
lvs; open: slack, electrical`. Setup at SS is -118.4 ps, far worse than the
-62.0 ps of release 1.0, and the router left 11 violations (10 of them shorts
in one spot), which fail the routing and LVS checks, so this layout cannot be
released.

Commits after 961891b change the global route stage and the ECO driver, not
the RTL: the global route stage removes the earlier repairs' repeaters from
the paths that fail on the placement estimate and rebuilds those nets, then
repairs setup and hold a second time, and `ECO_ROUNDS` bounds the ECO's rounds
(`doc/build.rst`). The trial R30 ran that flow (d877679) from global route on
R29's placement and clock tree and reached a finished layout with -57.5 ps of
setup at SS on the flow's own extracted timing, hold +6.3 ps, 59 slew pins, no
router violation after one ECO round, clock insertion 343.0 ps, 273 trunk wires
below M5, 25 clock pins and 11 scan enable pins over their limits
(`runs/r30_trial.rst`). Its sign-off did not run, so R30 is not a release
and the table below stays R29's.

The release run R31, `make signoff` of f85de22 (the flow of d877679) from a
clean clone into an empty build folder, was stopped by the end of the working
session in its ECO's route (`runs/r31_release.rst`). It reached a routed
layout with -79.5 ps of setup at SS on the flow's own extracted timing before
the ECO, and its router left 8 violations in the spot where R29's lie. The
ECO's router stopped on a pin without an access point, and its second
attempt, which routes every signal net again, still had 3,578 violations
after 16 passes. On this machine its stages to the ECO took 4 hours 45
minutes, and the whole run needs more than one working session. R29 (961891b) stays the last
finished layout and the table below stays its.

The RTL is release 1.0's with the admission repair. A cell dropped for a
failed queue uses the credit that its sender spent, and a reserve raise is
refused unless the shared space covers it (interface specification, sections
Input link and Credits). Release 1.0 (commit 45a2666, run R23,
`runs/r23_release.rst`) lacks that repair: a failed queue there keeps its
share of the shared space until reset, and an uncovered raise can stop every
within-reserve credit of the tile.

No ECO script or metal-change patch lies outside the flow. R29's ECO was
stopped by hand after its first round for lack of time, and its first round's
database taken as the ECO's result (`runs/r29_release.rst`). Every other step
of R29 ran under `make`.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained throughput | 100% of offered input beats | 100% | R29 sign-off, 961891b |
| First beat after the slot reaches bank 0 | at most 8 cycles | 4 cycles | R29 sign-off, 961891b |
| Testbench runs | every run passes | 12 of 12 runs, 15 of 15 items | R29 sign-off, 961891b |
| Mutants, all modules and control logic | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | R29 sign-off, 961891b |
| RTL coverage, lines and branches | 90% | 99.7% and 98.0% | R29 sign-off, 961891b |
| Size | about 50,000 placed cells, at most 100,000 | 88,430 cells after synthesis | R29, 961891b |
| Die area | at most 51,258 um2 | 51,257.8 um2 (506.25 x 101.25 um) | R29, 961891b |
| Utilization of the finished layout | at most 70% | 61.6% | R29 `vt_share.tcl`, 961891b |
| Setup at SS, 5% OCV, aging, 30 ps uncertainty | 0 ps | -118.4 ps, 479 of 34,682 endpoints | R29 sign-off, 961891b |
| Hold at FF, FF_aged and SS | 0 ps | +4.8 ps at FF_aged | R29 sign-off, 961891b |
| Clock skew and insertion at SS | 80 ps and 350 ps | 70.2 ps and 360.8 ps | R29 `clock_report.tcl`, 961891b |
| Clock pin slew at TT (sign-off) | 50 ps | 39.8 ps | R29 sign-off, 961891b |
| Clock pin slew at SS (own check) | 50 ps | 33 of 20,208 pins above, worst 79.4 ps | R29 `clock_pin_slew.tcl`, 961891b |
| Clock nets above the last buffer on M5 to M7 | all | 294 wires below M5 on 395 trunk nets | R29 `clock_report.tcl`, 961891b |
| Data slew at SS | 100 ps | 125 pins over, worst 119.3 ps | R29 sign-off, 961891b |
| Scan enable slew at SS in shift mode (own check) | 100 ps | 67 of 18,277 pins above, worst 120.4 ps | R29 `scan_enable_slew.tcl`, 961891b |
| Capacitance, fanout, port buffers | no miss | no miss | R29 sign-off, 961891b |
| SLVT share | at most 35% | 10.7% | R29 `vt_share.tcl`, 961891b |
| DRC and LVS | no error beyond a stock block's | DRC 1 (V1.S.2 at 102.17, 87.65 um), LVS 6 shorts | R29 sign-off, 961891b |
| Routing | no violation | 11 violations (10 shorts) | R29 sign-off, 961891b |
| Scan | 8 chains, shift passes | 8 chains, 513 lockup latches, SCAN PASS | R29 `scan_shift.sh`, 961891b |
| No unknown control output after reset | none | none | R29 `make xcheck`, 961891b |
| Static IR drop | 3% per rail | 0.81% on VDD, 0.84% on VSS | R29 sign-off, 961891b |
| Power on the workload at TT | no limit | 103.4 mW, 51.0 mW in the SRAMs (estimate) | R29 sign-off, 961891b |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 22 passed | R29 sign-off, 961891b |

`runs/r29_release.rst` gives the stage figures and the sign-off's failing
items.

## Building and checking

The test command is:

    make test

`make signoff` builds every stage from a clean checkout to the GDS, the
hand-off views and the hand-over reports, runs the project's own checks and
then the `signoff` command, which is the project's sign-off. It took about six
and a half hours on 10 threads (12 for the detailed router) in R29, with one
ECO round. R31 took 4 hours 45 minutes to reach the ECO on a slower machine
of the same kind, where the whole run is estimated at over 8 hours. CI runs `.ci/run`. The targets, the tools that the project needs and the thread and
memory settings are in `doc/build.rst`.

The specification is in `doc/interface.rst`, `doc/plan.rst` and
`doc/units.rst`, the review table in `doc/design_review.rst`, and the
integration guide in `doc/integration.rst`. `runs/index.rst` lists every run.

## Open

Each sign-off item below is in `signoff/pending`, one row for each item that
fails on R29, with its cause and attempts. R29's sign-off ran with earlier
rows, so its verdict lists routing, DRC and LVS as failed. A release layout of
the current flow, by one `make signoff` from a clean clone into an empty
build folder with its whole sign-off, has not been made: R30 shows what that
flow reaches, without a sign-off, and R31 stopped in its ECO.

- Setup at SS: -118.4 ps on R29, from the pointer manager's queue `failed`
  flags across the strip into the admission unit's counts of queues 6 and 7,
  whose capture clock arrives 94 ps before the launch clock, through a chain
  of 12 repeaters that the wire length repair built. Release 1.0 read
  -62.0 ps. Setup in shift mode and at TT, FF and FF_aged passes. R30 read
  -57.5 ps with the current flow, without a sign-off. R31 read -79.5 ps on
  its routed extraction before the ECO, with `ingress[0].link.enqueue_queue`
  as the worst endpoint from its global route on.
- Routing, DRC and LVS: the detailed router left 10 shorts and one spacing in
  one spot of about 5 x 2 um near `crossbar.lane[0].west_word[41]` (x = 132
  um, y = 20 um), which LVS reads as 6 shorts, and the DRC deck finds one V1
  corner spacing (V1.S.2) at (102.17, 87.65) um. R30's ECO router left no
  violation; its DRC and LVS were not run. R31's routing stage left 8
  violations at x = 137.5 to 138.3 um, y = 18.3 to 19.6 um, in the same
  spot.
- Data slew: 125 pins above 100 ps at SS on R29, worst 119.3 ps at a
  repeater (4 at TT, 3 at FF and FF_aged). R30: 59 pins at SS.
- Clock insertion: 360.8 ps at SS on R29 against the 350 ps limit (R30:
  343.0 ps).
- Clock pin slew at SS: 33 of 20,208 pins above 50 ps on R29, worst 79.4 ps
  at `clock_repeat_SE/A` (R30: 25 pins, worst 63.9 ps).
- Clock wires below M5: 294 on R29's 395 trunk nets (R30: 273; release 1.0:
  236).

Outside sign-off, the scan enable tree misses the 100 ps limit in shift mode
on R29 (67 of 18,277 pins, worst 120.4 ps; R30: 11 pins, worst 122.0 ps),
which the sign-off's shift constraints cannot see. Other weaknesses found by runs and probes are in
`doc/status.rst`.
