R14: second pass, with the clock gates split and the ECO
=======================================================

``make final`` (THREADS = 8) with the flow of commit 3b85bcc on the RTL of
commit e7d9523, from the clock tree stage on (the synthesis, floorplan, power
grid and placement of R13 were unchanged), then ``make signoff
SIGNOFF_ARGS=--record``. The clock tree, routing and ECO stages ran with the
changes of commits a0f60f4, d0cd1ce, f334cbb and 3b85bcc, none of which had
run before.

Clock tree
----------

The first start of the stage held the clock gates in place during the tree
build (commit f334cbb), so the tree builder cloned none. It was stopped after
the hang rounds: the west write gate of each input link then served registers
in two groups about 185 um apart, and one group of registers was still 341 ps
behind the free registers with its gate fed from the root::

    Clock tree: 104 clock gates held in place, 0 cloned
    Clock tree: hang round 1, register mean 376.3 ps, group means 7.2 to 459.1 ps off it, 120 groups moved
    Clock tree: hang round 7, register mean 415.2 ps, group means -31.7 to 341.8 ps off it, 9 groups moved

The tree builder would have cloned those gates itself (R13) but builds no tree
under a clone, since only the nets named in ``-clk_nets`` get one. Commit
3b85bcc therefore splits a gate whose registers, sorted along the strip, have
a gap of 30 um or more, into copies at each group's centre, each with a net of
its own in ``-clk_nets``. The restarted stage made seven copies::

    Clock tree: 30 registers of ingress\[3\].link.west_gate.gate moved to ingress\[3\].link.west_gate.gate_split_0 at 169, 60 um
    Clock tree: 13 registers of ingress\[3\].link.west_gate.gate moved to ingress\[3\].link.west_gate.gate_split_1 at 376, 63 um
    Clock tree: 64 registers of ingress\[2\].link.west_gate.gate moved to ingress\[2\].link.west_gate.gate_split_0 at 170, 61 um
    Clock tree: 8 registers of ingress\[1\].link.west_gate.gate moved to ingress\[1\].link.west_gate.gate_split_1 at 353, 78 um
    Clock tree: 60 registers of ingress\[1\].link.east_gate.gate moved to ingress\[1\].link.east_gate.gate_split_1 at 363, 64 um
    Clock tree: 8 registers of ingress\[0\].link.west_gate.gate moved to ingress\[0\].link.west_gate.gate_split_1 at 354, 79 um
    Clock tree: 67 registers of ingress\[0\].link.east_gate.gate moved to ingress\[0\].link.east_gate.gate_split_1 at 328, 64 um
    Clock tree: 111 clock gates held in place, 0 cloned
    Clock tree of the registers: 9304 sinks at SS, insertion 341.2 to 429.5 ps (mean 369.9), global skew 88.3 ps
    Clock tree: hang round 8, register mean 414.6 ps, group means -60.0 to 79.0 ps off it, 9 groups moved
    Clock tree after the tree: 16085 sinks at SS, insertion 383.9 to 502.6 ps (mean 421.1), global skew 118.7 ps
    Clock tree: worst setup slack before repair -329.5 ps, worst hold slack -149.7 ps
    Clock tree after repair: 16085 sinks at SS, insertion 381.7 to 501.7 ps (mean 419.1), global skew 120.0 ps
    Clock tree: worst setup slack -44.8 ps, worst hold slack -104.0 ps, report in build/civet_xpb/reports/5_cts_timing.rpt

Every gated register now has a tree, but skew (120 ps) and insertion (up to
502 ps) are as far from the targets as in R13. Hold repair stopped at
-104.0 ps, as in R13, on input pin registers (RSZ-0064).

Global and detailed routing
---------------------------

The reductions of commit a0f60f4 (M2 0.45, M3 0.3) were routed in detail for
the first time. Global routing ended without overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              716449        402342           56.16%             0 /  0 /  0
    M3             1244476        558641           44.89%             0 /  0 /  0
    M4             1406432        649763           46.20%             0 /  0 /  0
    M5             1425650        190116           13.34%             0 /  0 /  0
    M6             1238284        469903           37.95%             0 /  0 /  0
    M7             1247980          9945            0.80%             0 /  0 /  0
    Total          7279271       2280710           31.33%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 1532407 um
    Routing: after global routing, worst setup slack -273.9 ps, worst hold slack -138.3 ps

The detailed router's first pass took 42 minutes on 8 threads with a peak of
42.4 GB, and left a fifth fewer violations than in R13 (59,336)::

    [INFO DRT-0199]   Number of violations = 46575.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    554      0    417      0    326      0     81      0
    EOL                  0      0   2333      0    468      0    570      0     74      0     77      0      9
    Metal Spacing      272      0   1021      0   2511      0   1617      0    302      0    497      0     18
    Recheck             32      0   4671      0   2672      0    660      0    258      0    101      0      4
    Short                0      2   3263    114    893     37   2399     80    391     55   1005      7     18
    eolKeepOut           0      0  13300      0   1577      0   3149      0    382      0    327      0     30
    [INFO DRT-0267] cpu time = 05:22:05, elapsed time = 00:42:07, memory = 40726.64 (MB), peak = 42357.76 (MB)
    Total wire length = 1320938 um.
    Total wire length on LAYER M2 = 224909 um.

M2 still holds 53% of the violations and 71% of the end-of-line keep-outs. The strip is five times as
wide as it is tall, so the horizontal layers carry most of the wire (M2, M4
and M6: 47%, 46% and 38% of their tracks at global route) while M5 and M7 are
nearly empty.

ECO
---

The ECO stage extracted the routed wires and repaired at ``SS`` and ``FF``::

    ECO before: worst setup slack -283.5 ps, worst hold slack -113.6 ps; violations: 1326 setup, 1980 hold, 6930 slew, 0 capacitance
    [INFO RSZ-0038] Inserted 1383 buffers in 1212 nets.
        final |       0 |     771 |        0 |      0 |    61 |    +0.0% |   -1.557 |       -1.6 |       -1.6 |      1 | admission.held_any\[4\]$_SDFF_PP1_/D
        final |       0 |     284 |            0 |    +1.0% |   5.005 |   0.000 | bank_data[186]$_DFF_P_/SI
    ECO: 10237 nets to route again
    Wrote build/civet_xpb/7_eco_repaired.odb

The hold repair printed ``no estimated parasitics. Using wire load models``
(EST-0027) for the nets that the slew and setup repairs had changed, so its
+5.0 ps is an estimate on those nets.

The ECO's router dropped every signal wire and routed from the global routes,
up to iteration 0, in its own session::

    [INFO DRT-0199]   Number of violations = 48122.
    ECO: 39380 DRC violations, report in build/civet_xpb/reports/7_eco_drc.rpt

So for the first time the flow ran from the clock tree to the GDS without a
step by hand.

Finishing
---------

::

    Final: renamed 0 nets that share an instance's name
    stream: wrote build/civet_xpb/8_final.gds with 190 cells
    Final: worst setup slack -141.1 ps, worst hold slack -11.2 ps on extracted wires, report in build/civet_xpb/reports/8_final_timing.rpt

The tap nets now have names of their own, so no net shared an instance's name.
The layout holds 14,617 HB hold buffers. Against R13 (-187.1 ps and
-107.8 ps, without an ECO) setup gained 46 ps and hold 97 ps, but the ECO's
-1.6 ps setup on the first route's wires became -141.1 ps on the new route's.

The worst setup path is launched 99 ps after it is captured: its start
register stands in the east part of the strip (444, 75 um), where the tree
clocks the registers later than in the middle (up to 35 ps after the mean in
the trials below), and it is captured by a register clocked 346 ps after the
edge. Two BUFx2 wire buffers on it drive 30 and 23 fF with slews over
100 ps::

    Startpoint: ingress[3].link.protocol_error$_SDFF_PP0_
    Endpoint: configuration.answer_held[13]$_SDFF_PP0_
                          445.0  445.0   clock network delay (propagated)
         1   30.4  131.7   63.4  605.4 v wire32898/Y (BUFx2_ASAP7_75t_SL)
         1   22.9  104.8  107.4  712.9 v wire32897/Y (BUFx2_ASAP7_75t_SL)
                                1448.1   data arrival time
                          346.1 1346.1   clock network delay (propagated)
                                -141.1   slack (VIOLATED)

The worst hold path is a scan shift between two gated groups of the same
input link, whose clocks differ by 74 ps at FF::

    Startpoint: ingress[0].link.buffer[12].word[50]$_DFF_P_
    Endpoint: ingress[0].link.buffer[8].word[26]$_DFF_P_
                          219.5  219.5   clock network delay (propagated)
         1    1.0   15.0   37.7  286.8 v hold23589/Y (HB4xp67_ASAP7_75t_L)
                          293.3  293.3   clock network delay (propagated)
                                 -11.2   slack (VIOLATED)

Both worst paths come from clock skew.

.. image:: ../doc/layout_final.png

The project's own checks
------------------------

Run by ``make signoff`` on ``8_final.odb``:

======================= ======== =====================================================
Check                   Result   Figures
======================= ======== =====================================================
``check_floorplan.tcl`` fail     60.9% utilization against its placement bound of 46 to 60%; 8 chains of 2,008 and 2,009
``vt_share.tcl``        pass     7.3% SLVT, 60.9% utilization (limit 70%), every port on its edge
``clock_report.tcl``    fail     insertion 564.8 ps, skew 217.1 ps, 475 trunk wires below M5
``xcheck.sh``           pass     182 cycles, no unknown control output
``scan_shift.sh``       pass     8 chains of 2,008 and 2,009, 96 bits each
======================= ======== =====================================================

The floorplan check holds the utilization to the bound expected after
placement (46 to 60%) also on the finished layout, where the hold buffers have
added a point since R13 (59.9%). The specification's limit for the finished
layout is 70%, which ``vt_share.tcl`` checks and which passes.

The clock is worse on the extracted wires than at the clock tree stage
(381.7 to 501.7 ps). A scratch session on ``8_final.odb`` with the SS
parasitics listed the latest sinks: the east write registers of the top level
(``east_write_data``, ``east_write_address``, ``bank_data``), at 560 to
565 ps against a mean of about 435 ps::

    LATE 564.8 east_write_data\[193\]$_DFF_P_ at 387.3,45.8
    LATE 560.4 east_write_address\[26\]$_DFF_P_ at 370.6,81.4
    LATE 561.0 bank_data\[961\]$_DFF_P_ at 449.2,28.7

Their gates hang on tap buffers, which the clock tree stage feeds from higher
levels of the tree the later a gate's registers are. A tap stands beside the
driver of its level, so a tap fed near the root drives a long wire to its gate:
in the layer report 76 of the 111 gates' tap nets carry more than 100 um of
wire, up to 190 um of M6 from a BUFx4f::

    clock_report: clock_hang_75680_net has 1 wires outside M5-M7: M2 0.1 um, M3 0.1 um, M4 2.2 um, M5 9.4 um, M6 190.4 um, M7 38.0 um

The stage estimates clock wires on M5, while these run on M6, and the delay of
the long taps on extracted wires is well above the estimate. A scratch rerun
of the stage with diagnostics (trials below) found the cause in the gate: the
RTL's ICGx1 RVT gate drives the tree under it so slowly that 25 gates were
still 27 to 86 ps late when fed from the root net.

Trials for the next run
-----------------------

These ran in scratch sessions beside the run and changed the flow after it
(commits 61459c4 to 502a7c0). None of them has been through routing.

RTL names in synthesis (commit 61459c4). The synth script widened the words of
register arrays, so ``admission.excess`` came out as two 144-bit words and its
registers as ``admission.excess[0][100]``, where the sign-off's reading of the
RTL has ``admission.excess[11][1]``. Mapping the arrays element by element
before synthesis (``proc; memory -nowiden``) gives 81,847 cells (80,639
before). The sign-off's RTL comparison on the floorplan database of that
netlist, with a scratch configuration naming it as the final database, passed
in 7 minutes::

    PASS  rtl          7 of 7 items passed, 413 s
            note: not a full proof: 2 of 50855 compare points rest on 20000 random cycles (ingress[0].link.pending_type[3], ingress[0].link.slot_type[3])

It has not been run on a routed netlist, where scan, the tree and the repairs
are added; ``equiv`` compares those with the synthesized netlist.

Clock tree, each trial a scratch run of the stage on the R14 placement up to
the built tree, before repair. Figures at SS with the stage's estimates:

=========================================== ======================= ====================== =========
Tree                                        Free registers (ps)     All sinks (ps)         Skew (ps)
=========================================== ======================= ====================== =========
R14: LVT buffers, the RTL's ICGx1 RVT gates 341.2 to 429.5          383.9 to 502.6         118.7
SLVT buffers (commit a35369e)               297.8 to 379.8          336.3 to 454.6         118.2
and ICGx3 SLVT gates (commit 3217915)       297.8 to 379.8          307.9 to 403.6         95.7
and -balance_levels                         297.8 to 379.8          307.9 to 403.6         95.7
and leaf clusters of 16 within 25 um        319.5 to 382.3          316.7 to 396.6         80.0
(commit 502a7c0, instead of 24 within 40)
=========================================== ======================= ====================== =========

With the RTL's gates, 25 gated groups were 27 to 86 ps late even when fed from
the root net; with the ICGx3 SLVT gates every group is fed from a level below
the root, and the groups lie within -31 to +37 ps of the free registers. The
registers at the east end (x = 450 to 500 um) are still clocked about 25 ps
after the rest. The insertion target (350 ps) is met by none of them, and the
skew target (80 ps) only on the stage's estimates, which R14 shows to be
optimistic by about 100 ps once the tree is routed and extracted.

Sign-off run
------------

``make signoff SIGNOFF_ARGS=--record`` ran the project's own checks above and
then ``signoff run signoff/civet_xpb.toml -j 8 --record``, both modes and all
four corners, beside the start of the next run and a CI clone. It took 88
minutes and ended::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=80621 die_area_um2=51258 core_area_um2=48652 cell_area_um2=17458 wire_length_um=1.3378e+06 power_mw=99.92 period_ns=1 setup_slack_ns=-0.14113 hold_slack_ns=-0.011195 timed_endpoints=68525 exceptions=8 excepted_endpoints=72 max_delays_ns=11
    SIGNOFF FAIL civet_xpb (not signed off): 21 passed; failed: slack, clocks; open: rtl, routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The verdict is FAIL and not OPEN for two reasons that ``signoff/pending`` did
not cover: the pulse width misses of R13 are gone, so their pending row had to
be removed, and two port registers now miss the port skew. Both are dealt with
in ``signoff/pending`` at this commit. Each check's result:

=============== ======== ==========================================================================
Check           Verdict  What failed, or the figure
=============== ======== ==========================================================================
lock            pass     2 of 2
size            pass     2 of 2
structure       pass     6 of 6
design          pass     14 of 14
equiv           pass     6 of 6, final against synthesized netlist, with scan_en and scan_mode at 0
lvs             open     2,478 shorts traced in the GDS (R13: 3,307)
placement       pass     4 of 4
bench           pass     15 of 15
coverage        pass     3 of 3
gatesim         pass     24 of 24, synthesized and final netlists
crossings       pass     4 of 4
grid            pass     7 of 7
drc             open     19 of 22 rules broken in 113 of 561 windows, most on M4 at x = 380 to 390 um
mutants         pass     2 of 2 (30 of 30 and 18 of 20)
power           pass     3 of 3, 99.9 mW on the workload at TT
macros          pass     11 of 11
parasitics      pass     4 of 4
electrical      open     slew at 1,322 pins at SS (575 ps at the SE pin of a gate copy), 10 ports without buffer
slack           fail     setup -141.1 ps (SS), hold -11.2 ps (FF_aged), and the stale pulse width row
corners         pass     20 of 20
rtl             open     3,499 registers, 96 macro inputs and 3 outputs differ (array names, as in R13)
ir              pass     2 of 2, 2.78% on VDD and 2.89% on VSS (limit 3%)
exceptions      pass     3 of 3
constrained     pass     19 of 19
clocks          fail     clock pin slew 111.8 ps at TT at 82 pins (limit 50); port skew 115.6 ps at SS
sdc             pass     22 of 22
antenna         n/a      the kit has no antenna rules
routing         open     37,231 rule markers, 6,550 shorts in the trace, 0 of 119,736 nets open
goals           pass     throughput 100%, first beat 4 cycles
levels, faults  n/a      no hardened block, no planted fault listed
record          n/a      15 figures written to ``runs/signoff.csv``
=============== ======== ==========================================================================

Against R13, the split gates removed the clock slew of 435 to 670 ps and the
pulse width misses, and the ECO took hold from -107.8 to -11.2 ps and setup
from -187.1 to -141.1 ps. The static drop rose from 1.97% and 2.13% to 2.78%
and 2.89%, within the 3% limit; its worst points are two tap buffers beside
the root at the centre of the strip (``clock_hang_71490``, ``clock_hang_72205``),
where the taps that the stage moved up to the root stand together. The
electrical check now also finds 10 ports that reach logic with no buffer
between, which R13 did not report. The ECO's setup repair may remove buffers
(its move list starts with UnbufferMove), which would explain it; this has not
been checked.
