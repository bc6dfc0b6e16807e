# Civet-XPB

Civet-XPB is the shared crosspoint buffer tile of the 32-port carrier fabric
switch. Each tile takes 128-byte cells from four 64-bit input links, keeps them
in one pool of 256 cells shared by 32 queues (one for each input and output),
and sends them to eight 64-bit output links when each output's arbiter asks.
The pool is sixteen 256x64 SRAM banks written and read in a fixed rotation, and
two 256x34 link banks with SEC-DED hold the queue links. The tile is one flat
level, `civet_xpb`, on ASAP7 at 1.0 GHz under the 15-year long-life grade.

![Finished tile, run R23](doc/layout_final.png)

The picture is the finished tile of run R23 (506.25 x 101.25 um): the 18
SRAMs in one row on the centre line (blue), scan flip-flops (red), and other
cells and fill (green).

## Status

**The tile is not signed off.** Release 1.0 (commit 45a2666) is the layout of
run R23, which is `make signoff` from a clean clone of commit 2992274. Its
release sign-off run ended `SIGNOFF FAIL civet_xpb (not signed off): 27
passed; failed: slack, electrical`.

Release 1.0's admission unit has two defects that the present RTL mends. A
cell dropped for a failed queue kept the credit that its sender had spent, so
the failed queue held its share of the shared space until reset. A reserve
raise was accepted while the shared space was short, which stopped every
within-reserve credit of the tile until cells drained, and until reset where
the space was held by a failed queue or by credits that a sender never spent.
In the mended tile a cell for a failed queue uses its credit, and a raise is
refused unless the shared space covers it (interface specification, sections
Input link and Credits). The mend is commit f736b15. Commit 817c51f shortens
the raise check by charging the two writes before a raise their full raise,
which the interface states, and 53195e1 restructures the check and the space
update for timing with no change of behaviour (`make admission-equivalence`).

Run R27 is `make signoff` from a clean clone of 817c51f on 10 threads (12 for
the router), the layout of the mended tile (`runs/r27_mended_tile.rst`). Its
detailed route ended with no violation. Its one ECO round took slew from
2,565 to 268 pins at SS but setup from -224.6 to -297.5 ps, and left one
routing violation. The sign-off command on its finished layout, run with
`--only` for the logic, layout and timing groups (the bench groups ran in
`make test`), ended `SIGNOFF FAIL civet_xpb (not signed off): 18 passed;
failed: routing; open: slack, electrical`: setup -296.9 ps at SS (1,656
endpoints), hold +7.1 ps, slew over at 262 pins at SS, routing failing on one
M2 spacing at bank 4's SRAM left by the ECO's router, and DRC, LVS, equivalence,
clocks and IR drop passing (`runs/r27_mended_tile.rst`). Its setup is held back by the
raise check's margin register, which read -194.5 ps after the clock tree and
-215.6 ps at global route. Commit 53195e1 takes that path apart
with no change of behaviour, and trial R28 (53195e1 through global route)
read -97.0 ps after the clock tree and -120.3 ps at global route, where the
drop gain into `settle_dip` is now the worst path. R26, a clean clone of
f736b15, was stopped after placement, which read -109.8 ps at SS on the first
form of that margin register.

The table gives release 1.0's figures, which are of the RTL before the mend,
and R25's where R23 has none. R25 (`runs/r25_release.rst`), also of the RTL
before the mend, read -82.6 ps of setup and 128 slew pins at SS at sign-off
and failed the routing check on one M2 spacing at bank 9's SRAM.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained throughput | 100% of offered input beats | 100% | R23 sign-off, 2992274 |
| First beat after the slot reaches bank 0 | at most 8 cycles | 4 cycles | R23 sign-off, 2992274 |
| Testbench runs | every run passes | 15 of 15, with the four tests of the admission repair | `make test`, 53195e1 with 7f4a2ab's bench |
| Mutants, all modules and control logic | 85% and 70% | 96.7% (29 of 30) and 95% (19 of 20) | `make test`, 53195e1 with 7f4a2ab's bench |
| RTL coverage, lines and branches | 90% | 99.7% and 98.0% | `make test`, 53195e1 with 7f4a2ab's bench |
| Size | about 50,000 placed cells, at most 100,000 | 82,812 cells after synthesis | R23 sign-off, 2992274 |
| Die area | at most 51,258 um2 | 51,257.8 um2 (506.25 x 101.25 um) | R23, 2992274 |
| Utilization of the finished layout | at most 70% | 59.2% | R23 `vt_share.tcl`, 2992274 |
| Setup at SS, 5% OCV, aging, 30 ps uncertainty | 0 ps | -62.0 ps, 539 endpoints | R23 sign-off, 2992274 |
| Hold at FF, FF_aged and SS | 0 ps | +6.0 ps at FF_aged | R23 sign-off, 2992274 |
| Clock skew and insertion at SS | 80 ps and 350 ps | 59.8 ps and 335.5 ps | R23 `clock_report.tcl`, 2992274 |
| Clock pin slew at TT (sign-off) | 50 ps | 32.8 ps | R23 sign-off, 2992274 |
| Clock pin slew at SS (own check) | 50 ps | 45 of 20,160 pins above, worst 104.5 ps | R25 `clock_pin_slew.tcl`, d59acdc / 8473fd9 |
| Clock nets above the last buffer on M5 to M7 | all | 236 wires on 109 nets below M5 | R23 `clock_report.tcl`, 2992274 |
| Data slew at SS | 100 ps | 301 pins over, worst 153.2 ps | R23 sign-off, 2992274 |
| Scan enable slew at SS in shift mode (own check) | 100 ps | 65 of 18,192 pins above, worst 133.1 ps | R25 `scan_enable_slew.tcl`, d59acdc / 8473fd9 |
| Capacitance, fanout, port buffers | no miss | no miss | R23 sign-off, 2992274 |
| SLVT share | at most 35% | 8.7% | R23 `vt_share.tcl`, 2992274 |
| DRC and LVS | no error beyond a stock block's | 0 and 0 | R23 sign-off, 2992274 |
| Scan | 8 chains, shift passes | 8 chains, 520 lockup latches, SCAN PASS | R23 `scan_shift.sh`, 2992274 |
| No unknown control output after reset | none | none | R23 `make xcheck`, 2992274 |
| Static IR drop | 3% per rail | 0.85% on VDD, 0.93% on VSS | R23 sign-off, 2992274 |
| Power on the workload at TT | no limit | 100.1 mW, 51.0 mW in the SRAMs (estimate) | R23 sign-off, 2992274 |
| Whole sign-off run | SIGNOFF PASS | SIGNOFF FAIL, 27 passed | R23 release run, 2992274 |

`runs/r23_release.rst` gives every check's line and the stage figures.

## Building and checking

The test command is:

    make test

`make signoff` builds every stage from a clean checkout to the GDS, the
hand-off views and the hand-over reports, runs the project's own checks and
then the `signoff` command, which is the project's sign-off. It took about
six hours on 8 threads (12 for the detailed router) in R25, whose ECO ran one
round. CI runs
`.ci/run`. The targets, the tools that the project needs and the thread and
memory settings are in `doc/build.rst`.

The specification is in `doc/interface.rst`, `doc/plan.rst` and
`doc/units.rst`, the review table in `doc/design_review.rst`, and the
integration guide in `doc/integration.rst`. `runs/index.rst` lists every run.

## Open

The mended tile's only finished layout is R27's, whose RTL carries the long
raise check path, so the figures below are of the RTL before the mend. The
next release run is of 53195e1 or later. The rows of `signoff/pending` cover
only the items that fail in R27's sign-off: setup in func at SS, and slew.

Each sign-off item below is in `signoff/pending` with its cause and attempts.

- Setup at SS: -62.0 ps on R23. R25's sign-off reads -82.6 ps on the pointer
  manager's queue `failed` flags to the admission unit's `excess` and `below`
  registers, whose capture clock arrives 88 ps before the launch clock; its
  ECO lost 11.8 ps of setup against its routed input.
- Data slew: 128 pins above 100 ps at SS on R25's sign-off (R23: 301), worst
  132.1 ps at a scan enable repeater; 1,803 before its ECO (R24: 6,479).
- Clock wires below M5: 236 on R23, 309 on R25. The trunk route of its own
  (E31) held them to 60 in a trial but slowed the route of the other nets too
  far to use (R25).
- Clock pin slew at SS: 45 pins above 50 ps on R25's extraction, worst 104.5
  ps on an ingress clock gate's output net (R24: 72, worst 78.2 ps).
- Clock insertion: 350.3 ps on R25 and 353.8 ps on R24 against the 350 ps
  limit (R23: 335.5 ps); the latest sinks are the east SRAM write registers.

R25 also failed the sign-off's routing check on one M2 spacing at bank 9's
SRAM that its routers left (R23 passes that check); it is listed in
`doc/status.rst`, not in `signoff/pending`, since release 1.0 does not have
it. Outside sign-off, the scan enable tree misses the 100 ps limit in shift mode:
65 pins on R25, worst 133.1 ps (R24: 35, E32), which the sign-off's shift
constraints cannot see. Other weaknesses found by runs and probes are in
`doc/status.rst`.
