# Civet-XPB

Civet-XPB is the shared crosspoint buffer tile of the 32-port carrier fabric
switch. Each tile takes 128-byte cells from four 64-bit input links, keeps them
in one pool of 256 cells shared by 32 queues (one for each input and output),
and sends them to eight 64-bit output links when each output's arbiter asks.
The pool is sixteen 256x64 SRAM banks written and read in a fixed rotation, and
two 256x34 link banks with SEC-DED hold the queue links. The tile is one flat
level, `civet_xpb`, on ASAP7 at 1.0 GHz under the 15-year long-life grade.

![Finished tile, run R13](doc/layout_final.png)

The picture is the finished tile of run R13 (flow of commit cd67a12, RTL of
commit e7d9523), drawn by `flow/layout_image.py` in `make final`: the 18 SRAMs
in one row on the centre line (blue), scan flip-flops (red) and other cells
and fill (green), 506.25 x 101.25 um.

**The tile is not signed off.** The RTL is complete, frozen at commit e7d9523,
and its testbench passes. Run R13 took the tile from synthesis to GDS and ran
the whole sign-off on it, but the detailed route still has 59,336 violations
after the router's first pass, the ECO's reroute failed, so the layout has no
timing repair on extracted wires, and the clock tree misses its skew and
insertion targets. The figures below say which run and commit gave each, and
`signoff/pending` lists every failing sign-off item.

## Targets and results

Runs are recorded in `runs/`. Figures marked R13 come from the run recorded in
`runs/r13_full_pass.rst`: the flow of commit cd67a12 on the RTL of commit
e7d9523, with the finishing stage run on the routed database because the ECO
stage stopped.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained throughput | 100% of offered input beats | 100% | V06, `make test` (c0b6bd8) |
| First beat after the slot reaches bank 0 | at most 8 cycles | 4 cycles | V06 |
| Bench runs | every run passes | 12 of 12 pass | V06 |
| Mutants, all modules | 85% | 100% (30 of 30) | V08, `make test` |
| Mutants, control logic | 70% | 90% (18 of 20), the two survivors unobservable at the ports | V08 |
| RTL coverage, lines and branches | 90% | passed, 3 of 3 items | V07, CI on a clean clone (3c78548) |
| Protocol models | no error, under 5 minutes | no error, 15 s and 122 s | V04, `make model` (33ac8ce) |
| Size | about 50,000 placed cells, at most 100,000 | 80,639 cells after synthesis, 114,539 logic cells in the layout | R13 |
| Outline | 5:1 at 48% starting utilization | 506.25 x 101.25 um, 47.8% | R13 |
| Utilization of the finished layout | at most 70% | 59.9% | R13, `vt_share.tcl` |
| Setup at SS, 5% OCV, 6% aging, 30 ps uncertainty | 0 ps at sign-off | -187.1 ps on extracted wires, no ECO | R13, finishing stage |
| Hold at FF, FF_aged and SS | 0 ps | -107.8 ps on extracted wires, no ECO | R13 |
| Clock skew and insertion at SS with aging | 80 ps and 350 ps | 171.9 ps and 488.7 ps | R13, `clock_report.tcl` |
| Clock nets above the last buffer on M5 to M7 | all | 367 wires of the 380 trunk nets below M5 | R13, `clock_report.tcl` |
| SLVT share | at most 35% | 6.4% | R13, `vt_share.tcl` |
| Pin sides and clock pin | as planned | all 1,124 ports on their edges, `clk` 0.01 um from the north midpoint | R13, `vt_share.tcl` |
| Global route | no overflow | no overflow, 28.6% of the tracks | R13 |
| Detailed routing | no violation | 59,336 violations after iteration 0 | R13 |
| Scan | full scan, 8 chains | 8 chains of 2,008 or 2,009 flip-flops | R13, `check_floorplan.tcl` |
| No unknown control output after reset (Icarus) | none | none in 182 cycles | R13, `make xcheck` |
| Static IR drop | 3% per rail | 1.97% on VDD, 2.13% on VSS | R13, sign-off run |
| Whole sign-off run | SIGNOFF PASS | not signed off, see below | R13 |

The whole sign-off run on the R13 layout (`signoff run signoff/civet_xpb.toml
-j 6 --record`, both modes, four corners) passed lock, size, structure, design,
equiv, placement, crossings, grid, coverage, bench, gatesim, macros, power,
parasitics, corners, mutants, exceptions, constrained, sdc and ir. It failed
lvs (3,307 shorts), routing (58,917 rule markers, no open net), drc,
electrical and clocks (clock pin slew behind cloned clock gates), slack (setup
-187.1 ps, hold -107.8 ps, pulse width) and rtl (registers of some arrays named
apart from the RTL), and ended in SIGNOFF FAIL. It gave 98.4 mW on its
workload. Every failing item is listed in `signoff/pending`, and
`runs/r13_full_pass.rst` gives each check's line. `runs/signoff.csv` holds the
run's main figures, written by the sign-off command's `--record`.

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`),
the review table (`doc/design_review.rst`, rows R1 to R18), the two Murphi
models, the reference model and the self-checking testbench, the complete RTL
at full size and its freeze, the constraints for both modes, the grade script,
and a flow that reaches a GDS from synthesis: floorplan, power grid, placement
with scan, clock tree, global routing without overflow, detailed routing,
finishing and hand-off views.

Open:

- Detailed routing. The router's first pass leaves 59,336 violations, 30% of
  them on M2, and its memory grows to 42.5 GB of the machine's 47 in that
  pass, so the flow stops there. M2 carries 273 mm of the 1,302 mm of wire
  while M5 and M7 carry 78 mm and 3 mm. Commit a0f60f4 reserves about half of
  M2 and a third of M3 at global route, which cut M2's demand by a quarter
  without overflow in a trial, and has not been routed in detail.
- The ECO. In R13 its repairs reached -6.2 ps setup and +5.0 ps hold on the
  resizer's estimate, but its legalization moved enough cells that 89,641
  nets lost their wires, and the reroute stopped on pins without access points
  (DRT-1231). With commit d0cd1ce, which locks unchanged cells and reroutes
  from the global routes, a trial on the R13 route changed 8,968 nets and
  wrote `7_eco.odb` with 58,206 router violations. The finishing stage and the
  sign-off run have not been repeated on it, so its extracted timing is not
  known.
- Timing on extracted wires: -187.1 ps setup, along paths of up to 20 buffers
  from the input links to the pointer manager across the strip, and -107.8 ps
  hold at scan inputs whose clock pins see 670 ps of slew.
- The clock tree misses skew (171.9 ps) and insertion (488.7 ps), and 367
  trunk wires run below M5. The spread placement lengthened the tree by about
  40 ps (R13). The tree builder cloned the clock gates of the input links'
  west write registers and left the clones without a tree, which gives the
  670 ps of clock slew, the pulse width misses and most slew items of the
  sign-off run. The register arrivals at the ports passed the sign-off's
  clocks check.
- The sign-off's RTL comparison pairs registers by name, and synthesis names
  some registers of arrays (`admission.excess`) with other indices, so 3,489
  registers are unmatched. The final netlist is proved equal to the
  synthesized one, and the bench passes on both netlists.
- An input drains at most three owed leaves of aborted cells in a rotation,
  so with more than three superseded cells in one write window the later ones
  stop counting in Q(q) later than the specification's 4 cycles. Credits then
  return late, never early. No port test covers this timing (found while
  writing the mutant test, `runs/m01_mutants.rst`).
- Known limits of the design are listed in the interface specification
  (section Credits: a reserve raise while a failed queue holds credits above
  its reserve holds credits until reset).

## Building and testing

The test command is:

    make test

It runs the sign-off command on the lock, the design, the testbench (12 runs),
the mutants and coverage. Continuous integration runs `.ci/run`, which adds the
four-state reset check, the flow through placement without the slow repairs,
the floorplan check, the planted Vt and pin side faults and the early sign-off
run. It passed on clean clones at commits 0c7209a (25 minutes) and c95a23b.

| Target | What it does |
|---|---|
| `make grade` | writes the long-life copy of the kit views under `build/kit` |
| `make synth`, `floorplan`, `pdn`, `place` | the flow stages, each saving a database in `build/civet_xpb` |
| `make cts`, `route`, `eco`, `final` | the later stages, each saving a database |
| `make model` | the Murphi models (outside CI) |
| `make xcheck`, `xcheck-selftest` | the four-state reset check in Icarus, and its planted failure |
| `make check-floorplan`, `check-floorplan-selftest` | the floorplan and scan check, and its planted failures |
| `make scan-shift`, `scan-shift-selftest` | the scan shift simulation through every chain, and its planted failure |
| `make early` | the early sign-off run on the placed database |
| `make check-final`, `clock-report`, `vt-share` | the floorplan check, the clock report and the SLVT share on the finished layout |
| `make clock-report-selftest`, `vt-share-selftest` | planted faults for the clock layer, SLVT share and pin side checks |
| `make signoff` | every stage, the own checks and the whole sign-off run (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |

A stage reruns when the content of its inputs or its settings changes. Pin
`THREADS` (8 by default), since a different thread count is a different run.
Make `build/` a link to a folder outside the checkout if you want to keep
results between checkouts. The detailed router needs about 43 GB of memory on
this tile, so run nothing large beside `make route` or `make eco`.

The project needs these installed tools: the `signoff` command (the project's
sign-off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator 5, Icarus
Verilog, KLayout, `jq`, and `rumur` for the models (a Debian package). The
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
