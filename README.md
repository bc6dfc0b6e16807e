# Civet-XPB

Civet-XPB is the shared crosspoint buffer tile of the 32-port carrier fabric
switch. Each tile takes 128-byte cells from four 64-bit input links, keeps them
in one pool of 256 cells shared by 32 queues (one for each input and output),
and sends them to eight 64-bit output links when each output's arbiter asks.
The pool is sixteen 256x64 SRAM banks written and read in a fixed rotation, and
two 256x34 link banks with SEC-DED hold the queue links. The tile is one flat
level, `civet_xpb`, on ASAP7 at 1.0 GHz under the 15-year long-life grade.

![Placed tile, run R10](doc/layout_place.png)

The picture is the placed tile of run R10 (commit e7d9523), drawn by
`flow/layout_image.py` at the end of `make place`: the 18 SRAMs in one row on
the centre line (blue), scan flip-flops (red) and other cells (green),
506.25 x 101.25 um.

**The tile is not signed off.** The RTL is complete and its testbench passes.
The tile is placed, has a clock tree and routes globally without overflow,
but the tree misses its skew and insertion targets, the first detailed route
was stopped with 63,570 violations left in its second pass, and the GDS and
the whole sign-off run are still open. The figures below say which run and commit gave each.

## Targets and results

Runs are recorded in `runs/`. The RTL of commit e7d9523 is the one placed,
clocked and routed. Later commits changed the bench, the documents and the
scripts of the later stages.

| Target | Specification | Result | Run |
|---|---|---|---|
| Sustained throughput | 100% of offered input beats | 100% | V06, `make test` (c0b6bd8) |
| First beat after the slot reaches bank 0 | at most 8 cycles | 4 cycles | V06 |
| Bench runs | every run passes | 12 of 12 pass | V06 |
| Mutants, all modules | 85% | 100% (30 of 30) | V08, `make test` |
| Mutants, control logic | 70% | 90% (18 of 20), the two survivors unobservable at the ports | V08 |
| RTL coverage, lines and branches | 90% | passed, 3 of 3 items | V07, CI on a clean clone (3c78548) |
| Protocol models | no error, under 5 minutes | no error, 15 s and 122 s | V04, `make model` (33ac8ce) |
| Size | about 50,000 placed cells, at most 100,000 | 80,639 cells after synthesis | R10 (e7d9523) |
| Outline | 5:1 at 48% starting utilization | 506.25 x 101.25 um, 47.8% | R10 |
| Setup at SS, 5% OCV, 6% aging, 30 ps uncertainty | 0 ps at sign-off | -0.5 ps after the clock tree, on placement wires | R11 (e7d9523) |
| Hold at FF, FF_aged and SS | 0 ps | -119.7 ps after the clock tree's repair, at input pin registers | R11 |
| Clock skew and insertion at SS with aging | 80 ps and 350 ps | 123.5 ps and 311.4 to 434.9 ps | R11 |
| Max transition | 100 ps data, 50 ps clock | 584 pins over the limit after the clock tree, up to 155 ps | R11 |
| Crossbar tracks at global route (review R8) | no overflow | no overflow | R12 (3835de6) |
| Detailed routing | no violation | 75,673 violations after the first pass, 63,570 at 40% of the second, stopped at 45 GB of memory | R12 |
| Constraints, taps, exceptions (early sign-off) | pass | pass | V07, `make early` in CI |
| Floorplan and scan targets | pass | pass | V07, `make check-floorplan` in CI |
| Scan | full scan, 8 chains | 8 chains of 2,008 or 2,009 flip-flops | R10 |
| Scan shift simulation | every chain shifts | all 8 chains pass on the clock tree database, 96 bits each | V09, on R11 |
| No unknown control output after reset (Icarus) | none | none in 182 cycles | `make xcheck` in CI, V07 |
| Clock nets above the last buffer on M5 to M7 | all | not yet measured | |
| SLVT share | at most 35% | not yet measured | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/units.rst`),
the review table (`doc/design_review.rst`, rows R1 to R18), the two Murphi
models, the reference model and the self-checking testbench, the complete RTL
at full size, the constraints for both modes, the grade script, synthesis, the
floorplan, power grid and placement with scan, the four-state reset check,
and global routing without overflow.

Open:

- Detailed routing. The first pass of R12 left 75,673 violations, nearly half
  of them on M2, and the run was stopped in its second pass when the router
  reached 45 GB of memory. Most cells sit between x = 100 and 420 um, and the
  ends of the strip are nearly empty (see the picture), so the centre carries
  most wires. `runs/r12_routing.rst` lists what the next attempt changes.
- The ECO stage, the GDS, the hand-off views and the whole sign-off run, and
  with them hold, IR, DRC, LVS, the clock-layer report and the SLVT share.
- The clock tree misses skew (123.5 ps) and insertion (434.9 ps). The builder's
  register tree alone spreads 91.5 ps on this placement, and hanging the 104
  clock gates and 18 SRAMs on it adds the rest (R09, R11). Clock slew reaches
  155 ps where tap buffers load tree nets.
- In the clock tree stage the SDC chose its reference register for the mean
  clock arrival while the wire estimate was stale, so the port budgets counted
  from a register clocked 74 ps before the mean (R11). The routing, ECO and
  finishing stages now estimate or read wires before they source the SDC
  again; whether that is enough has not been checked.
- Timing repair at global route was dropped after it ran over half an hour
  (R12). Timing is repaired once, in the ECO stage, on extracted wires.
- An input drains at most three owed leaves of aborted cells in a rotation,
  so with more than three superseded cells in one write window the later ones
  stop counting in Q(q) later than the specification's 4 cycles. Credits then
  return late, never early. No port test covers this timing (found while
  writing the mutant test, `runs/m01_mutants.rst`).
- RTL freeze has not been declared, since no whole sign-off run has been made.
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
run. It passed on a clean clone at commit 0c7209a in 25 minutes.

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
