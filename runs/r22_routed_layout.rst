R22: the built clock tree routed, repaired and signed off
=========================================================

R22 takes R21's global route (R20's placement with lockup latches at R18's
density, the clock tree that the stage of commit 0416789 builds, and the global
route stage's repairs of commit 5073ae8) through detailed routing, the ECO, the
finishing stage, the project's own checks and a whole sign-off run. The stage
scripts ran directly with the Makefile's environment from a worktree at commit
154d7af, since the placement stamp covers ``flow/clock_tree.tcl`` and make
would have placed again. Two fixes came out of the run and are in the flow
since: the clock trunk rule at the layers' own width (commit 7e2d70e) and the
ECO's order of filler removal and estimate (commit 3f2e631). R22's database
took the first as an edit of its global route database, the second as the ECO
script of that commit.

So R22 is not a ``make`` run from a clean checkout: its placement is R20's
(flow of commit f3af9b3) and its clock tree and global route are R21's.

Clock trunk rule
----------------

The first detailed route of R21's global route ran with the trunk rule of
commit 0416789, double width and double spacing on M5 to M7. It fell from
51,385 violations after the first pass to 623 after the eleventh, but 1,122 of
the 1,498 markers after the fifth pass, and 681 of 715 after the tenth, were
``Rect Only`` on M5, on 85 trunk nets (``clock_branch_NWE_net`` 54,
``clock_repeat_NW_net`` 36, and tap nets), at the vias where the wide wires
meet their pins. The kit's layers come in fixed widths (M5's width table is
0.024, 0.12, 0.216 um and up), and the kit's deck rejects an M5 to M7 wire of
an even multiple of the layer's width (``M5.W.3``, ``M6.W.3``, ``M7.W.3``) and a
via narrower than its wire (``V4.M5.AUX.2``). The route was stopped after the
eleventh pass. The rule keeps double spacing and the layers' own width since
commit 7e2d70e. For R22 the same change was made to R21's global route
database (the rule's width on M5, M6 and M7 set from 48, 64 and 64 to 24, 32
and 32 database units; the guides stay as they were) and the router started
again.

Detailed route
--------------

``flow/route.tcl`` on 12 threads with jemalloc: the router ended by itself
with no violation after 14 passes, in 55 minutes, at a peak of 18,609 MB
(R18: 2 hours 36 minutes, 38,663 MB)::

    pass      0       1       2      3    4    5    6    7    8   9  10  11  12  13
    markers   48,263  13,287  11,499 1,693 703  469  270  161  159 64  13  4   4   0

Wire length 1,314,709 um, 1,420,768 vias.

The cluster under the south ends of banks 10 and 11 is there again. In the
first route (double width) 319 of the 376 markers other than ``Rect Only``
after the fifth pass stood at x = 380 to 400 um, y = 20 to 40 um: end-of-line
keep-outs on M2 to M4 (150), shorts on M2 and M3 (61) and spacing on M3; 35
were left there after the tenth pass. A census of R21's global route database by
a scratch script, not committed (cell centres in the box, fill and taps left
out), compares it with other boxes of the same size:

====================== ======= =========== ========= =============================================
Box (um)               Cells   Utilization Pins/um2  Most common cells
====================== ======= =========== ========= =============================================
x 375-405, y 18-38     1,629   39.6%       10.4      BUFx6f 365, OA222x2 349, OA22x2 160, AND3x1 148
x 200-230, y 18-38     2,165   45.8%       12.8      AO21x1 216, BUFx2 191, INVx1 167, SDFHx1 161
x 100-130, y 18-38     1,383   43.6%        8.2      BUFx6f 264, SDFHx1 200, OA222x2 105
x 375-405, y 62-82     1,439   33.1%        9.0      OA222x2 279, BUFx2 224, HB4xp67 92
====================== ======= =========== ========= =============================================

The box is neither the fullest nor the one with most pins, and its nets are
local (2,463 nets with a pin in it, mean half-perimeter 20.5 um, 6 wider than
60 um; 232 nets cross it without a pin). What sets it apart is the mix: 349
seven-pin OA222x2 selects beside 365 BUFx6f, so the markers are at pin access.
The router clears it within the passes above, so it costs passes and not
violations; placement padding on the OA222x2 there is the next thing to try
and has not been tried.

ECO
---

``flow/eco.tcl`` of commit 557f525 stopped before its first repair::

    ECO before: worst setup slack -74.7 ps, worst hold slack -7.8 ps; violations: 574 setup, 3 hold, 4635 slew, 0 capacitance
    [ERROR EST-0104] inconsistent parasitics state

The fillers were removed after the placement estimate, and the resizer will
not start while a net's estimate is stale (here the supply nets of the removed
fillers). Commit 3f2e631 removes them before the estimate, and the stage ran
again on the same database, 14 minutes on 8 threads::

    ECO before: worst setup slack -74.7 ps, worst hold slack -7.8 ps; violations: 574 setup, 3 hold, 4635 slew, 0 capacitance
    [INFO RSZ-0034] Found 728 slew violations.
    [INFO RSZ-0038] Inserted 963 buffers in 719 nets.
    [INFO RSZ-0094] Found 568 endpoints with setup violations.
        final |       0 |     194 |       34 |      0 |    43 |    +0.0% |    0.037 |        0.0 |        0.0 |      0 | admission.stage_held\[4\]$_SDFF_PP0_/D
    [INFO RSZ-0032] Inserted 35 hold buffers.
    ECO: 1414 new or resized cells, 2687 changed nets and 2836 nets beside them to route again

Against R18 (-137.6 ps, -19.9 ps, 7,210 slew pins before the ECO) the
extracted route starts 63 ps closer. The ECO route of the 5,523 nets
(``flow/eco_route.tcl``, 12 threads) left 47 violations after its first pass
and none at its end, in 22 minutes at a peak of 19,465 MB (R18's: 42,884 after
the first pass of 28 minutes, stopped).

Finishing stage
---------------

``flow/final.tcl``, on the extracted final wires::

    Final: worst setup slack -42.5 ps, worst hold slack 1.1 ps on extracted wires, report in build/civet_xpb/reports/8_final_timing.rpt

The ECO read +0.037 ps on its estimates for the changed nets and the
extraction -42.5 ps, so the placement estimate of a changed net is about 40 ps
optimistic on the worst paths. The worst path runs from
``pointer_manager.g_queue[7].u_queue.failed`` across the strip to
``admission.excess[29][5]`` (-42.1 ps): 920 ps of data, of which a chain of
seven buffers on one long net (``wire1139`` to ``wire492``) takes about 260 ps.

Own checks on the final database
--------------------------------

Run on ``8_final.odb`` with the scripts of commit 154d7af:

- ``check_floorplan.tcl`` (final stage bounds): all checks pass, 58.9% of
  the core placed (final bound 46 to 70%), 8 chains of 2,018 or 2,019 flops.
- ``clock_report.tcl``: 16,688 sinks, insertion 333.9 ps (limit 350), skew
  54.4 ps (limit 80), both PASS; 380 trunk nets all routed; FAIL on layers:
  252 trunk wires outside M5 to M7 beyond pin access on 111 nets (R14: 475).
  The global route's guides of those nets lie on M5 and M6 with a pin-access
  stack at each pin; the wires below M5 are the detailed router's, mostly M4
  runs of 1 to 16 um beside pins, not yet traced to a cause (the M2 to M5
  via stacks of the power grid every 5.4 um are one candidate).
- ``vt_share.tcl``: 111,219 logic cells, 8.5% SLVT (limit 35%), 58.9%
  utilization (limit 70%), every port on its edge, ``clk`` 0.01 um from the
  north midpoint.
- ``scan_shift.sh``: SCAN PASS, 8 chains of 2,018 or 2,019 flops, 520 lockup
  latches at 519 clock group changes (chain 3 has 67 latches at 66 changes), 0 trace faults.

Hand-over reports
-----------------

``scripts/handover_reports.sh`` on R22's final database and the views that
``flow/views.tcl`` wrote from it (both with the scripts of commit 154d7af),
from its summary::

    macros fakeram7_256x34: 2 at full load, lowest 2.845 mW, floor 1.0 mW
    macros fakeram_256x64: 16 at full load, lowest 2.845 mW, floor 2.0 mW
    IR VDD: worst 14.6 mV (2.32%, within the 3.0% limit), average 2.2 mV, 161.0 mW
    IR VSS: worst 14.7 mV (2.34%, within the 3.0% limit), average 2.4 mV, 161.0 mW
    func SS setup: worst -42.5 ps, total -4351.9 ps, 394 violating endpoints
    func SS hold: worst 32.0 ps, total 0.0 ps, 0 violating endpoints
    func FF_aged hold: worst -0.9 ps, total -0.9 ps, 1 violating endpoints
    func FF hold: worst 8.1 ps, total 0.0 ps, 0 violating endpoints
    shift FF_aged hold: worst -0.9 ps, total -0.9 ps, 1 violating endpoints

The drop here is at SS with every macro at full load (161.0 mW), against the
sign-off's workload at TT (0.85% and 0.92%).

Sign-off run
------------

``signoff run signoff/civet_xpb.toml -j 8`` on R22's final database, GDS and
synthesis, both modes and four corners, beside the views and the hand-over
reports, in 55 minutes. ``signoff/pending`` was still the one written for R14
and R18, so six checks failed only on rows that nothing fails under any more,
and the record check on figures that moved since R14::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=82812 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16479 wire_length_um=1.32e+06 power_mw=99.883 period_ns=1 setup_slack_ns=-0.04254 hold_slack_ns=-0.000865 timed_endpoints=69917 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF FAIL civet_xpb (not signed off): 21 passed; failed: rtl, routing, drc, lvs, clocks, record; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

=============== ======== ==========================================================================
Check           Verdict  What failed, or the figure (R14 in brackets)
=============== ======== ==========================================================================
lock, size      pass     2 of 2 each
structure       pass     7 of 7
design          pass     14 of 14
bench           pass     15 of 15
coverage        pass     3 of 3
mutants         pass     2 of 2
equiv           pass     6 of 6, final against synthesized netlist, with scan_en and scan_mode at 0
rtl             fail     every comparison passes (2 of 51,279 points on random cycles); failed only on the pending row (3,499 registers differed)
lvs             fail     0 shorts, 0 of 112,689 nets open, every port labelled, every well tapped; failed only on the pending row (2,478 shorts)
routing         fail     0 router violations, 0 shorts, 0 of 112,687 signal nets open; failed only on the pending row (37,231 markers)
drc             fail     0 violations in 113 of 561 windows, 83,767 markers in 14 rules that stock blocks break; failed only on the pending row (19 rules)
clocks          fail     clock pin slew 32.6 ps at TT (limit 50), port skew 17.6 ps (limit 50), skew 52.3 ps, latency 275.3 ps at SS; failed only on two pending rows (111.8 ps, 115.6 ps)
placement       pass     4 of 4
gatesim         pass     24 of 24
crossings       pass     4 of 4
grid            pass     7 of 7
power           pass     99.9 mW on the workload at TT (99.9)
ir              pass     0.85% on VDD, 0.92% on VSS (2.78%, 2.89%), worst at clock tap buffers at x = 410 um
macros          pass     11 of 11
parasitics      pass     4 of 4
corners         pass     20 of 20
sdc             pass     22 of 22
slack           open     setup -42.5 ps at SS (395 endpoints); hold -0.9 ps at FF_aged and -0.1 ps in shift, one port path (-141.1, -11.2)
electrical      open     slew at 296 pins at SS (worst 170.4 ps), 32 at TT, 20 at FF; 8 ports without buffer (1,322 pins, 10 ports)
record          fail     cell area, setup slack, synthesis cells and timed endpoints moved from R14's record
goals           pass     throughput 100%, first beat 4 cycles
=============== ======== ==========================================================================

The eight ports without a buffer are ``scan_out[3]`` to ``[7]``, driven by the
last flop of their chain, ``rst_n``, which meets the reset synchronizer and the
scan-mode reset bypass, ``deq6_ready``, whose driver also feeds the tile's own
logic, and ``deq1_queue[1]``, whose loads the hold repair split. The flow had
no port buffering of its own: the ports that had a buffer got it from the
repairs. Commit 995de4b buffers every port at placement after the scan stitch
(on R21's placement: 296 input and 748 output buffers, ``clk``, ``scan_en``
and ``scan_mode`` left alone) and keeps every buffer in the clock tree stage's
repairs; it has not been run through a whole flow.

``signoff/pending`` now lists only what fails on R22 (setup, hold, electrical,
and the clock layer row of the clock report), and the run was repeated with
``--record`` (below).

Recorded run
~~~~~~~~~~~~

``signoff run signoff/civet_xpb.toml -j 12 --record`` on the same database,
GDS and synthesis, with that ``signoff/pending``, in 50 minutes beside the
R22d ECO and a CI clone::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=82812 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16479 wire_length_um=1.32e+06 power_mw=99.883 period_ns=1 setup_slack_ns=-0.04254 hold_slack_ns=-0.000865 timed_endpoints=69917 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF OPEN civet_xpb (not signed off): 26 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check that failed only on a stale row above now passes (lvs 7 of 7,
drc 3 of 3, routing 5 of 5, rtl 7 of 7, clocks 12 of 12), and slack and
electrical are open with the figures above. ``runs/signoff.csv`` holds its
figures.

R22b: a second ECO round
------------------------

The ECO read +0.04 ps on its estimates and the extraction -42.5 ps, so a
second round of the same stage ran on R22's finished database (copied as the
routed database of a scratch build folder), with the scripts of commit
3f2e631, the repairs on 6 threads and the router on 8. Its reading before
repair equals the sign-off's figure, which confirms that the ECO's
``before`` line is the extraction's::

    ECO before: worst setup slack -42.5 ps, worst hold slack 1.1 ps; violations: 394 setup, 0 hold, 296 slew, 0 capacitance
    ECO: 171 new or resized cells, 451 changed nets and 358 nets beside them to route again

The router then stopped on a pin with no access point (``DRT-1231``, the SE
pin of ``pointer_manager.g_queue[5].u_queue.link_address[5]``), which the
script handles by dropping that net's wires: the net was a branch of the scan
enable tree (``scan_enable_2_35``), and its second attempt left 3,816
violations after the first pass and stayed at 135 or 136 from the fifth pass
to the thirtieth (M2 shorts and end-of-line keep-outs, most at x = 370 to
380 um, y = 10 to 30 um, the slow corner above). The finishing stage read::

    Final: worst setup slack -52.9 ps, worst hold slack 4.9 ps on extracted wires

So the second round made setup worse by 10 ps and left violations; ECO rounds
were not added to the flow. R22 stays the finished layout.

R22d: port buffers and margins in the ECO
-----------------------------------------

R22 left the ECO's estimates about 40 ps early on setup and one port path
0.9 ps short on hold, with 296 slew pins and 8 bare ports. R22d ran the ECO
again on R22's routed database (a scratch build folder) with four changes
together: a buffer at each port that meets a flop, a gate or several loads,
``repair_design -slew_margin 20``, a setup margin of 40 ps and a hold margin
of 10 ps (repairs on 6 threads, router on 8)::

    ECO before: worst setup slack -74.7 ps, worst hold slack -7.8 ps; violations: 574 setup, 3 hold, 4635 slew, 0 capacitance
    ECO: 16 ports meet the tile with no buffer: credit0_reset {deq1_queue[1]} deq1_ready {deq2_queue[1]} deq5_ready deq6_ready deq7_ready rst_n {scan_out[0]} ... {scan_out[7]}
    ECO: buffered 16 ports, 0 left bare
    [INFO RSZ-0034] Found 4339 slew violations.
    [INFO RSZ-0038] Inserted 3155 buffers in 2192 nets.
        final |       0 |    1490 |      108 |      3 |   128 |    +0.1% |   14.496 |        0.0 |        0.0 |    395 | admission.excess\[20\]\[6\]$_DFFE_PP_/D
        final |       2 |       6 |            0 |    +0.1% |  10.009 |   0.000 | pointer_manager.g_queue[29].u_queue.link_address[0]$_DFFE_PP_/SI
    ECO: 7526 new or resized cells, 14242 changed nets and 10942 nets beside them to route again

The 16 ports include the 8 that the sign-off named; the script's rule (one
buffer, inverter or hold cell and nothing else) is stricter than the
sign-off's. The ECO route of 25,184 nets began like a first route (68,381
violations after its first pass) and ended with none after 13 passes, in 39
minutes at a peak of 19,358 MB. The finishing stage read::

    Final: worst setup slack -44.8 ps, worst hold slack -13.7 ps on extracted wires

Setup came out no better than R22's -42.5 ps and hold worse: the worst hold
path is ``deq1_queue[1]`` through its new port buffer into
``engine[1].reader.request_input[1]``, whose clock arrives 60 ps after the
port registers' mean at FF. The margins made the ECO five times larger
without closing the gap, so they were taken out again (commit 92a12c5),
which keeps the port buffers.

The port buffers themselves were wrong for outputs. The script moved an
output port to a new net behind its buffer, and where the old net bore the
port's name the written netlist joined the two, so the buffer drove its own
input. The own checks and a sign-off run on R22d's final database caught it
before the run was stopped: ``scan_shift.sh`` would not build its simulation
(Verilator: circular combinational logic through ``scan_out``), and the
sign-off's structure check failed with 8 combinational loops
(``port_buffer_credit0_reset`` and others) and 8 nets with drivers that can
fight (``credit0_reset``, ``deq1_ready`` and others). Commit 191ce7b keeps
each port on its own net and moves the driver and loads in front of the
buffer; with it the bare-port step on R22's final database (a scratch
session) buffered 15 ports, left none bare, and ``scan_shift.sh`` passed on
the result. R22d's database is not used further.

R22e, the ECO with estimates from a global route instead of placement for
the changed nets, stopped before its first repair with ``EST-0104``
(inconsistent parasitics state) after the bare-port step; it was not taken
further.

P23: placement with port buffers (trial)
----------------------------------------

The placement stage of commit b94bc1f (port buffers after the scan stitch,
repairs that keep every buffer) ran on R21's power grid database in a scratch
build folder, on 8 threads, in 29 minutes, to see the new step in the stage's
full mode before a whole run::

    Scan enable: 40 trunk and branch buffers over 616 loads, 520 lockup latches in all
    [INFO RSZ-0027] Inserted 373 BUFx2_ASAP7_75t_L input buffers.
    [INFO RSZ-0028] Inserted 748 BUFx2_ASAP7_75t_L output buffers.
    Worst setup slack before timing repair: -448.5 ps
    Worst setup slack at SS: -6.1 ps, report in .../reports/4_place_timing.rpt

R20, the same stage without the port buffers on the same floorplan, read
-448.5 ps before its timing repair too and -76.6 ps after it. On the trial's
database ``check_floorplan.tcl`` passes every check (56.5% placed, 8 chains of
2,018 or 2,019 flops), ``scan_shift.sh`` passes, and the ECO's bare-port rule
finds no port without a buffer. It was not taken further than placement.
