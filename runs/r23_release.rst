R23: release run, ``make signoff`` from a clean checkout
========================================================

R23 is the first run of the whole flow under ``make`` from a clean checkout:
a fresh clone of commit 2992274 with ``build/`` linked to an empty folder,
``make signoff SIGNOFF_ARGS=--record`` with the default thread counts (8, and
12 for the detailed router and the ECO's router), and ``TMPDIR=/tmp``. Every
stage, the views, the project's own checks, the hand-over reports and the
sign-off run came from that one command. It is the run of release 1.0. The
release sign-off (``signoff run signoff/civet_xpb.toml --release``) ran on
the same build folder from the same checkout.

Stages
------

The synthesis and the floorplan came out byte for byte as R21's (the same
SHA-256 for ``synth.v`` and ``2_floorplan.odb``), and the placement repeated
P23's figures, so the stages are deterministic at a fixed thread count.

============================ ======== ===================================================================
Stage                        Minutes  Figures from its log
============================ ======== ===================================================================
Grade, synthesis, floorplan  3        82,830 cells (18 macros, 16,150 flip-flops, 104 clock gates), outline 506.25 x 101.25 um
Power grid                   1        at least 10 straps of each net on M5 over every macro
Placement                    26       373 input and 748 output port buffers, 520 lockup latches, 603 scan enable buffers, -448.5 ps before repair, -6.1 ps after, 56.5% placed
Clock tree                   29       insertion 301.0 to 351.1 ps at SS, skew 50.1 ps on estimates, 1,663 hold buffers, -22.0 ps setup, +12.5 ps hold
Global route and repairs     29       no overflow, 30.6% of the tracks, -55.2 ps before the repairs and -44.0 ps after, 391 hold buffers
Detailed route               40       0 violations after 22 passes
ECO                          39       -73.5 ps before, -43.0 ps on estimates after (RSZ-0062), 950 slew buffers, 2 hold buffers, ECO route 0 violations
Finishing                    8        -62.0 ps setup, +6.0 ps hold on extracted wires
Views and own checks         27       views, pin orders, own checks and hand-over reports (below)
Sign-off                     55       ``make``'s own run, beside the release run (below)
============================ ======== ===================================================================

Detailed route
--------------

``flow/route.tcl`` on 12 threads with jemalloc ended by itself with no
violation in 38.5 minutes at a peak of 18,684 MB (R22: 14 passes in 55
minutes, 18,609 MB)::

    pass      0      1      2      3     4   5   6   7   8   9  10 11 12-20  21
    markers   48,045 13,084 11,429 1,382 527 340 207 168 142 98 14 14 4 to 1 0

    [INFO DRT-0267] cpu time = 05:32:06, elapsed time = 00:38:27, memory = 4128.36 (MB), peak = 18683.64 (MB)
    Routing: 0 DRC violations, report in build/civet_xpb/reports/6_route_drc.rpt

Total via count 1,426,891.

ECO
---

``flow/eco.tcl`` read the extraction of the detailed route and found no port
without a buffer, since the placement stage had buffered them all::

    ECO before: worst setup slack -73.5 ps, worst hold slack 10.7 ps; violations: 716 setup, 0 hold, 4742 slew, 0 capacitance
    ECO: 0 ports meet the tile with no buffer:
    [INFO RSZ-0034] Found 666 slew violations.
    [INFO RSZ-0038] Inserted 950 buffers in 666 nets.
    [INFO RSZ-0094] Found 690 endpoints with setup violations.
        final |       0 |     474 |       29 |      3 |   101 |    +0.0% |  -42.997 |    -4740.3 |    -3169.1 |    200 | admission.held_any\[8\]$_SDFF_PP1_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO RSZ-0032] Inserted 2 hold buffers.
    ECO: 1595 new or resized cells, 3286 changed nets and 3044 nets beside them to route again

Unlike R22's ECO, which reached +0.04 ps on its estimates, this one stopped
at -43.0 ps with 200 endpoints left, all in the admission unit. The repairs
took 10 minutes. The ECO route of the 6,330 nets ended with no violation
after 14 passes (26,918 after the first) in 28 minutes at a peak of
19,485 MB.

Finishing stage
---------------

``flow/final.tcl``, on the extracted final wires::

    Final: worst setup slack -62.0 ps, worst hold slack 6.0 ps on extracted wires, report in build/civet_xpb/reports/8_final_timing.rpt

The worst paths run inside the admission unit across the strip, from
``admission.stage_queue[0]`` to ``admission.held_any[8]`` (-62.0 ps),
``held_any[7]`` (-60.5 ps), ``held_any[11]`` and ``held_any[2]``: 963 ps of
data, of which two long wires take seven and three repeaters, and a capture
clock at 230.0 ps against a launch at 299.5 ps at ``SS`` with the early and
late derates, of which clock reconvergence gives back only 24.7 ps because
the two branches share only the first part of the tree. Hold improved on R22 (+1.1 ps on the
finishing stage's figure), since no port was left for the ECO to buffer.

Own checks on the final database
--------------------------------

``make signoff`` runs each on ``8_final.odb`` and goes on when one fails:

- ``check_floorplan.tcl`` (final stage bounds): all checks pass, 59.2% of
  the core placed (final bound 46 to 70%), 8 chains of 2,018 or 2,019 flops
  holding all 16,148 scan flops, 1,126 ports on their edges.
- ``clock_report.tcl``: 16,688 sinks, insertion 335.5 ps (limit 350), skew
  59.8 ps (limit 80), both PASS; 380 trunk nets all routed; FAIL on layers:
  236 trunk wires outside M5 to M7 beyond pin access on 109 nets (R22: 252
  on 111).
- ``vt_share.tcl``: 112,558 logic cells, 8.7% SLVT (limit 35%), 59.2%
  utilization (limit 70%), every port on its edge, ``clk`` 0.01 um from the
  north midpoint.
- ``xcheck.sh``: XCHECK PASS, 182 cycles with no unknown control output.
- ``scan_shift.sh``: SCAN PASS, 8 chains of 2,018 or 2,019 flops, 520 lockup
  latches (23, 24, 46, 67, 111, 90, 77 and 82), 96 pattern bits compared on
  every chain after 2,115 shift cycles.

A scratch script sorted the 236 wires below M5 by kind, as it did for R22:
109 are jogs shorter than 1 um between two M5 tracks (87 on M4), 127 are runs
of 1 to 34 um (97 on M4), 83 of them within 2 um of a pin, and 143 of all
lie within 0.3 um of an M5 supply strap. Most end at the input of a tap or
gate buffer (BUFx12f 133, ICGx8DC 36, BUFx24 32).

Hand-over reports
-----------------

``scripts/handover_reports.sh`` on the final database and the views that
``flow/views.tcl`` wrote from it, from its summary::

    macros fakeram7_256x34: 2 at full load, lowest 2.845 mW, floor 1.0 mW
    macros fakeram_256x64: 16 at full load, lowest 2.845 mW, floor 2.0 mW
    IR VDD: worst 14.6 mV (2.32%, within the 3.0% limit), average 2.2 mV, 163.0 mW
    IR VSS: worst 14.8 mV (2.34%, within the 3.0% limit), average 2.4 mV, 163.0 mW
    func SS setup: worst -62.0 ps, total -8432.6 ps, 539 violating endpoints
    func SS hold: worst 27.0 ps, total 0.0 ps, 0 violating endpoints
    func FF_aged hold: worst 6.0 ps, total 0.0 ps, 0 violating endpoints
    func FF hold: worst 8.7 ps, total 0.0 ps, 0 violating endpoints
    shift SS hold: worst 27.0 ps, total 0.0 ps, 0 violating endpoints
    shift FF_aged hold: worst 9.3 ps, total 0.0 ps, 0 violating endpoints

The drop here is at SS with every macro at full load (163.0 mW); the
sign-off's own figure is on the workload at TT (below). The clock report in
the hand-over repeats the own check above, with its layer failure.

Sign-off runs
-------------

Three sign-off runs read R23's build folder: the release run, the one that
``make signoff`` ran at its end, and a recorded run after ``signoff/pending``
had been written for R23.

Release run
~~~~~~~~~~~

``signoff run signoff/civet_xpb.toml --release -j 6 --out build/signoff/release``
from the clean clone of commit 2992274, started as soon as the finishing stage
had written the GDS, beside the views, the own checks and ``make``'s own run,
in 55 minutes::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=82812 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16615 wire_length_um=1.3211e+06 power_mw=100.08 period_ns=1 setup_slack_ns=-0.061951 hold_slack_ns=0.006015 timed_endpoints=69917 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF FAIL civet_xpb (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=============== ======== ==========================================================================
Check           Verdict  What failed, or the figure (R22 in brackets)
=============== ======== ==========================================================================
lock, size      pass     2 of 2 each
structure       pass     7 of 7, 520 listed latches
design          pass     14 of 14
bench           pass     15 of 15
coverage        pass     3 of 3, lines 99.6%, branches 98.0%
mutants         pass     2 of 2
equiv           pass     6 of 6, with scan_en and scan_mode at 0
rtl             pass     7 of 7, 2 of 51,279 points on random cycles
lvs             pass     0 shorts, 0 of 114,028 nets open, every port labelled, every well tapped
routing         pass     0 router violations, 0 shorts, 0 of 114,026 signal nets open
drc             pass     0 violations, 83,846 markers in rules that stock blocks break (83,767)
clocks          pass     clock pin slew 32.8 ps at TT (32.6), port skew 24.0 ps (17.6), mean arrival 271.5 ps at SS (275.3)
placement       pass     4 of 4
gatesim         pass     24 of 24
crossings       pass     4 of 4
grid            pass     7 of 7
power           pass     100.1 mW on the workload at TT (99.9), 51.0 mW in the SRAMs
ir              pass     0.85% on VDD, 0.93% on VSS (0.85%, 0.92%), worst at clock tap buffers at x = 410 um
macros          pass     11 of 11
parasitics      pass     4 of 4
corners         pass     20 of 20
sdc, exceptions pass     22 of 22, 3 of 3
constrained     pass     19 of 19
record          pass     17 of 17, against R22's recorded figures
goals           pass     throughput 100%, first beat 4 cycles
slack           fail     setup -62.0 ps at SS, 539 of 34,211 endpoints (-42.5, 395); hold +6.0 ps at FF_aged (-0.9); and the pending hold row, under which nothing fails any more
electrical      fail     slew at 301 pins at SS (worst 153.2 ps), 23 at TT, 15 at FF and FF_aged (296, 32, 20); no port without a buffer (8)
=============== ======== ==========================================================================

Under the release bars an open item fails, so slack and electrical fail here
whatever ``signoff/pending`` says.

``make``'s own run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/civet_xpb.toml -j 8 --record``, the last step of
``make signoff``, after the own checks and the hand-over reports, in 55
minutes beside the release run. ``signoff/pending`` was still the one written
for R22, whose hold row nothing fails under any more::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=82812 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16615 wire_length_um=1.3211e+06 power_mw=100.08 period_ns=1 setup_slack_ns=-0.061951 hold_slack_ns=0.006015 timed_endpoints=69917 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF FAIL civet_xpb (not signed off): 26 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
    make: *** [Makefile:278: signoff] Error 1

Its figures and items equal the release run's. Slack failed only on the
stale hold row (``nothing fails under the pending row
civet_xpb:slack:hold/*: remove the row``), with setup open under its row,
and electrical was open under its row. ``runs/signoff.csv`` holds this run's
figures. ``make signoff`` also reported the clock report's failure
(``make: clock-report failed``) and exits with an error.

Recorded run with the pending rows of R23
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/civet_xpb.toml -j 7 --record --out
build/signoff/r23_pending`` from a clean clone of commit 47c7f36, whose
``signoff/pending`` holds R23's rows (setup, electrical and the clock layer
row, with the hold row gone), on the same build folder, in 52 minutes::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=82812 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16615 wire_length_um=1.3211e+06 power_mw=100.08 period_ns=1 setup_slack_ns=-0.061951 hold_slack_ns=0.006015 timed_endpoints=69917 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF OPEN civet_xpb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

So all that fails on R23 is on the pending list. Its figures equal those of
the two runs above, and the ``runs/signoff.csv`` that it wrote equals the one
from ``make``'s run.


Against the README before the release
-------------------------------------

The README of commit 2992274 gave R22's figures, from stage scripts run on
earlier databases. R23 is the same flow under ``make`` from synthesis on:

================================ ============= =============
Figure                           R22           R23
================================ ============= =============
Setup at SS (sign-off)           -42.5 ps, 395 -62.0 ps, 539
Hold (sign-off, worst corner)    -0.9 ps       +6.0 ps
Slew pins over 100 ps at SS      296           301
Ports without a buffer           8             0
Clock insertion, skew at SS      333.9, 54.4   335.5, 59.8
Clock wires below M5             252           236
Router passes, minutes           14, 55        22, 40
Logic cells, utilization         111,219, 58.9 112,558, 59.2
IR drop VDD, VSS                 0.85, 0.92%   0.85, 0.93%
Power at TT                      99.9 mW       100.1 mW
================================ ============= =============

The port buffers from placement on (commit 995de4b) left no port bare, and
R22's one hold miss, on a port path, is gone. Setup came out 19.5 ps worse: R21's global route stage
left -11.6 ps on its estimates and R23's -44.0 ps, and R23's ECO stopped at
-43.0 ps where R22's reached +0.04 ps. The port buffers add a stage on every
port path, and the worst paths moved from the pointer manager's queue status
(R22) into the admission unit; which of the two moved the global route
stage's result was not separated.

E25, the ECO with a 30 ps setup margin on R23's routed database, was stopped
during its repairs once R23's own ECO had stopped at -43.0 ps with no margin,
since a margin cannot help a repair that does not reach zero.

E24: the ECO with a calibrated wire model (trial)
--------------------------------------------------

R22's ECO repaired setup to +0.04 ps on its estimates, and the extraction read
-42.5 ps. The ECO estimates the nets that it changes with the kit's single
signal wire model (32.3 ohm/um, 0.173 fF/um). A scratch script compared that
estimate with R22's extraction on every tenth signal net of the final
database (11,106 nets), and the same for the global route's estimate on R22's
global route database against the extraction of its detailed route:

============================ ====== ====== ======= ======= ======
Half-perimeter of the net    < 2 um 2-10   10-30   30-80   > 80
============================ ====== ====== ======= ======= ======
Nets                         4,899  2,896  1,894   1,406   11
Extracted/placement estimate 0.95   1.05   1.17    1.33    1.28
Extracted/global route est.  0.53   0.87   1.03    1.19    1.17
============================ ====== ====== ======= ======= ======

Long nets carry 0.235 fF/um once routed, and their resistance is 23 ohm/um on
two-pin nets of 30 um or more. E24 ran the ECO stage of commit 2992274 on
R22's routed database (a scratch build folder) with the signal wire set to
28 ohm/um and 0.230 fF/um after each reading of the constraints, the repairs
and the router on 4 threads::

    ECO before: worst setup slack -74.7 ps, worst hold slack -7.8 ps; violations: 574 setup, 3 hold, 4635 slew, 0 capacitance
    ECO: buffered 16 ports, 0 left bare
    [INFO RSZ-0038] Inserted 1134 buffers in 727 nets.
        final |       0 |     626 |       83 |      0 |    78 |    +0.1% |    0.018 |        0.0 |        0.0 |      0 | admission.threshold_fits\[4\]\[2\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 14 hold buffers.
    ECO: 2024 new or resized cells, 3799 changed nets and 3825 nets beside them to route again
    Final: worst setup slack -42.2 ps, worst hold slack -13.8 ps on extracted wires

The ECO route ended with no violation in 46 minutes. Setup came out where R22's
did. The worst path (``admission.write_queue[0]`` to ``admission.below[22]``,
34 stages of which 22 are buffers) was timed stage by stage by a scratch
script on the ECO's repaired database with every net estimated by the
calibrated model, and on the final database with its extraction. The data
path reads 932.6 ps on the estimates and 977.1 ps extracted. The 44.5 ps are
spread over the path: 11.0 ps at ``_127334_``, whose long net the ECO split
(6.9 fF estimated, 12.5 fF extracted), 8.6 and 5.9 ps at the two long-wire
buffers that the ECO put after it (7.3 fF each estimated, 10.5 and 8.2 fF
extracted), 8.1 and 6.8 ps at two stages whose load is the same in both views
(wire resistance), and 1 to 4 ps at most other stages. Over all 1,261 nets
that the ECO created, the extraction gives 0.243 fF/um between 10 and 30 um
(other nets 0.226) and 0.295 fF/um on two-pin nets of 30 to 80 um (other nets
0.236), so new nets, routed around the finished wires, are a little longer
than the rest.

A single wire model therefore does not close the gap: it is spread thinly
over long buffer chains across the strip, a few picoseconds a stage. The worst
path is a fanout of the written queue number into all 32 queues' admission
comparisons along the strip, which the RTL could register nearer its loads.
E24's change was not kept.

Hold read -13.8 ps on ``deq1_queue[1]`` into ``engine[1].reader``, whose clock
arrives 60 ps after the registers' mean at FF: the ECO buffered the port
(the bare-port step), and the port's own net kept its extracted value, which
still counted the loads that moved behind the buffer, so the ECO timed the
path slow and hold as met. R22d showed the same path at -13.7 ps. A run
with port buffers from placement has no bare port for this step to buffer.
