R13: first full pass to GDS
===========================

``make final`` (THREADS = 8) from an empty build folder with the flow of
commit d20b32e and the RTL of commit e7d9523, then ``make signoff``. The
detailed router's pass limit and the ECO stage's utilization cap were changed
during the run, before those stages started, and are committed with this
record.

Placement
---------

Every cell is now padded by one site on each side, and the placer's target
density is 10 points above the padded share of the free rows::

    Cells 12601.7 um2 (15132.1 um2 padded) on 34946.2 um2 of rows (36.1%, 43.3% padded), density 0.53
    [INFO RSZ-0038] Inserted 18998 buffers in 8058 nets.
    Worst setup slack at SS: -22.1 ps, report in build/civet_xpb/reports/4_place_timing.rpt
    Utilization 55.9%: cells and taps 15228.1 um2, macros 11986.0 um2, core 48652.1 um2

The cells now fill the strip to both ends (picture below, against
the R10 picture in the README of commit 281b6ad), at the cost of 18 ps of setup slack and
2,600 more slew buffers than R10.

.. image:: r13_place.png

Clock tree
----------

::

    Clock tree of the registers: 9304 sinks at SS, insertion 341.2 to 429.5 ps (mean 369.9), global skew 88.3 ps
    Clock tree after the tree: 16085 sinks at SS, insertion 355.4 to 480.5 ps (mean 395.6), global skew 125.1 ps
    Clock tree: worst setup slack before repair -393.6 ps, worst hold slack -158.0 ps
    [INFO RSZ-0046] Found 11781 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    Clock tree after repair: 16085 sinks at SS, insertion 356.1 to 475.8 ps (mean 393.5), global skew 119.7 ps
    Clock tree: worst setup slack -43.8 ps, worst hold slack -98.5 ps

The spread placement lengthened the tree by about 40 ps, and skew is as in
R11. The worst setup path before repair ended at the enable of a clock gate
that the tree builder had cloned, and setup repair stopped at -43.8 ps.

Hold repair may now use the kit's HB delay cells. The database holds 12,122
hold buffers, 11,338 of them HB4xp67, against 15,817 plain buffers in R11.
The resizer printed "Inserted 409 hold buffers", which is not the number in
the database. The repair stopped at -98.5 ps with 564 endpoints failing, all
input pin registers and scan inputs. A separate session on the same database,
with the cap raised from 70% to 90%, cleared all 564 with 27 more buffers::

    hold violators: 564 worst -98.35
    Design area 29146 um^2 60% utilization.
    after: hold violators: 0 worst 2.75

The cells fill 60% of the core, so the stage's 70% cap was reached only with
the legalizer's padding counted. The ECO stage's repairs now run under an 85%
cap. The clock tree stage keeps its 70% in this run.

The reference register of the port budgets is clocked at 320.0 ps, against a
register mean of 393.5 ps, although the SDC was read again after the wire
estimate. The input pin registers of link 3 are clocked at up to 448.6 ps.

Global route
------------

::

    Total          7797109       2231111           28.61%             0 /  0 /  0
    Routing: global routing has no overflow
    Routing: after global routing, worst setup slack -173.7 ps, worst hold slack -105.7 ps

Detailed route
--------------

The first attempt was stopped at 80% of its first pass::

    Completing 80% with 41813 violations.
    elapsed time = 00:24:35, memory = 39527.34 (MB).

It was on course for the memory limit that stopped R12. A second attempt with
glibc's heap settings changed (blocks of 128 KB and more mapped directly, four
heaps) used the same memory at 10% of the pass (15.8 GB) and ran 20% slower,
so the memory is held by the router and not lost to the heap. The router now
stops after its first pass.

The kept run stopped after iteration 0, in 37 minutes on 8 threads, with a
peak of 42.5 GB::

    Completing 100% with 50830 violations.
    elapsed time = 00:37:16, memory = 41240.75 (MB).
    [INFO DRT-0199]   Number of violations = 59336.
    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    EOL                  0      0   3775      0    818      0    663      0     67      0     47      0      5
    Metal Spacing      240      0   1685      0   3211      0   1623      0    242      0    413      0     12
    Short                0      2   6500    289   1796     48   2340     52    281     38    716      7     15
    eolKeepOut           0      0  17901      0   2756      0   3328      0    361      0    216      0     15
    Total wire length = 1301582 um.
    Routing: 43111 DRC violations, report in build/civet_xpb/reports/6_route_drc.rpt

The report holds at most 10,000 markers of a kind (shorts and end-of-line
keep-outs reach that cap), so its 43,111 are fewer than the router's 59,336.
Against R12's first pass (75,673) the spread placement removed a fifth of the
violations, but M2 still carries 30% of them, most of them end-of-line
keep-outs. M2 holds 273 mm of the 1,302 mm of wire, while M5 holds 78 mm and
M7 3 mm, so the global router's reductions, which leave M4 to M7 whole, keep
too much on M2. The next attempt should reserve more of M2 and M3 for pin
access, now that global routing uses 28.6% of the tracks.

Timing on the global routes, read after detailed routing, is unchanged from
global route (-173.7 ps setup, -105.7 ps hold). The slew report shows 683 ps
at the clock pins of ``ingress[2].link.west_write_data``.

ECO
---

The ECO stage extracted the routed wires and timed them at ``SS`` and ``FF``
with the built tree::

    ECO before: worst setup slack -280.1 ps, worst hold slack -100.9 ps; violations: 1315 setup, 725 hold, 7698 slew, 1 capacitance
    [INFO RSZ-0038] Inserted 1553 buffers in 1228 nets.
        final |       0 |    1515 |        0 |      4 |    91 |    +0.1% |   -6.198 |      -11.1 |      -10.7 |      2 | admission.held_any\[4\]$_SDFF_PP1_/D
        final |       3 |     185 |            0 |    +0.6% |   5.009 |   0.000 | ingress[1].link.pin_type[15]$_DFF_P_/D
    ECO: 89641 nets to route again

Setup repair took 2,767 moves from -280.1 to -6.2 ps, and hold repair left no
endpoint below 5 ps. Legalizing the 1,738 new buffers with the one-site
padding moved so many neighbours that 89,641 nets lost their wires, so the
ECO's detailed route is a full route on the old guides. The next ECO should
hold every unchanged cell in place while it legalizes, so that only new and
resized cells move.

Its first run stopped on a net type test that this OpenROAD does not support,
fixed in commit e329445.

The 7,698 slew violations include the clock pins behind the clock tree's tap
buffers. The tap nets carry their buffers' names, and OpenSTA read the SPEF's
node names of those nets as pins of the buffers::

    [WARNING STA-1652] build/civet_xpb/7_eco_before.spef line 3554439, pin clock_hang_80605:44 not found.

so the parasitics of the 126 tap nets were not read as written in the ECO's
timing. The finishing stage
now renames every net that shares an instance's name before it writes the
database and the SPEF (commit cd67a12). The clock tree stage should name its
tap nets apart from their buffers in the next run.

The ECO's detailed route then stopped 7 minutes into its pass, on the pins of
flops whose nets the repairs had not touched::

    [ERROR DRT-1231] Pin pointer_manager.g_queue\[12\].u_queue.head_type\[3\]$_DFFE_PP_/D does not have access point
    Error: eco_route.tcl, 16 DRT-1231

So R13 has no ECO database. The finishing stage was run by hand on the routed
database of the routing stage, copied to ``7_eco.odb``, with the environment
that make gives it, and the project's own checks and the sign-off run were
then run by hand with the Makefile's commands. Everything below is therefore
without the ECO's repairs: the extracted timing is that of the routed database
(-280.1 ps setup, -100.9 ps hold before repair). Commit d0cd1ce changes the
ECO so that unchanged cells stay locked while it legalizes and its router
starts afresh from the global routes. That version has not run.

Finishing
---------

::

    Final: renamed 126 nets that share an instance's name
    stream: wrote build/civet_xpb/8_final.gds with 191 cells
    Final: worst setup slack -187.1 ps, worst hold slack -107.8 ps on extracted wires, report in build/civet_xpb/reports/8_final_timing.rpt

The worst setup path runs from an input link's enqueue register to a queue's
head address in the pointer manager, through 20 cells, 13 of them buffers
that the slew repair put on the long wires of the spread placement::

    Startpoint: ingress[3].link.enqueue_queue[0]$_SDFF_PP0_
    Endpoint: pointer_manager.g_queue[25].u_queue.head_address[1]$_DFFE_PP_
                          407.2  407.2   clock network delay (propagated)
                         1490.3   data arrival time
                          322.4 1322.4   clock network delay (propagated)
                         -187.1   slack (VIOLATED)

The worst hold path is a scan input behind one HB4xp67, whose capture clock
arrives 183 ps after the launch clock and whose clock pin sees 683 ps of
slew, which raises the flop's hold time to 46.4 ps::

    Startpoint: bank_data[501]$_DFF_P_
    Endpoint: ingress[2].link.west_write_data[4]$_DFF_P_
                        305.7  305.7   clock network delay (propagated)
                        488.7  488.7   clock network delay (propagated)
                         46.4  533.0   library hold time
                         -107.8   slack (VIOLATED)

The project's own checks
------------------------

Run by hand with the Makefile's commands on ``8_final.odb``:

======================= ======== =====================================================
Check                   Result   Figures
======================= ======== =====================================================
``check_floorplan.tcl`` pass     59.9% utilization, 8 chains of 2,008 and 2,009
``vt_share.tcl``        pass     6.4% SLVT, 59.9% utilization, every port on its edge
``clock_report.tcl``    fail     skew 171.9 ps, insertion 488.7 ps, 367 trunk wires below M5
``xcheck.sh``           pass     182 cycles, no unknown control output
``scan_shift.sh``       pass     8 chains of 2,008 and 2,009, 96 bits each
======================= ======== =====================================================

The floorplan check first failed at 96.5% utilization, since it counted the
fill cells, and the scan trace first stopped at the first chain's first hold
buffer, an HB4xp67, since it followed only BUF cells. Both scripts were fixed
in commit 16f7eee and run again.

The scan shift simulation traced the eight chains in the final netlist and
shifted 2,105 cycles::

    scan: lengths +chain0=2008 +chain1=2008 +chain2=2008 +chain3=2008 +chain4=2008 +chain5=2008 +chain6=2008 +chain7=2009
    SCAN PASS

and with one flip-flop's scan enable tied low (``tests/cases/scan_se_tied.sh``)
it failed as it must.

Global-route trials for the next run
------------------------------------

Two settings that reserve more of M2 and M3 were tried on the R13 clock tree
database in scratch sessions, at global route only. Demand is in the global
router's units.

=============================================== ============ ======= ======= ======= ======= ===========
Reductions, M2 / M3 / M4 to M7                  Extra rounds M2      M3      M5      M7      Wire length
=============================================== ============ ======= ======= ======= ======= ===========
0.25 / 0.15 / 0 (R13)                           10           521,190 579,491 133,169 4,369   1,491 mm
0.45 / 0.3 / 0                                  14           396,183 553,230 186,881 10,644  1,522 mm
0.5 / 0.35 / 0.1                                41           393,494 546,269 227,301 40,163  1,584 mm
=============================================== ============ ======= ======= ======= ======= ===========

Both ended without overflow. The second cuts M2's demand by a quarter for 2%
more wire, and is the setting for the next detailed route. Neither was routed
in detail.

Sign-off run
------------

``signoff run signoff/civet_xpb.toml -j 6 --record`` on the R13 files, started
while the finishing stage wrote its views, both modes and all four corners.
It took 80 minutes, most of them in the routing check, and ended::

    figures: bench_throughput_pct=100 bench_first_beat_cycles=4 synth_cells=80621 die_area_um2=51258 core_area_um2=48652 cell_area_um2=16980 wire_length_um=1.3016e+06 power_mw=98.428 period_ns=1 setup_slack_ns=-0.18705 hold_slack_ns=-0.10783 ...
    SIGNOFF FAIL civet_xpb (not signed off): 21 passed; failed: rtl, routing, drc, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff/pending`` did not exist when the run started, so the verdict is
FAIL and not OPEN. Each check's result:

=============== ======== ==========================================================================
Check           Verdict  What failed, or the figure
=============== ======== ==========================================================================
lock            pass     2 of 2
size            pass     2 of 2
structure       pass     6 of 6
design          pass     14 of 14
equiv           pass     6 of 6, final against synthesized netlist, with scan_en and scan_mode at 0
lvs             fail     3,307 shorts traced in the GDS (``clk`` to net3263, VDD to VSS and others)
placement       pass     4 of 4
crossings       pass     4 of 4
grid            pass     7 of 7
coverage        pass     3 of 3
bench           pass     15 of 15
gatesim         pass     24 of 24, synthesized and final netlists
macros          pass     11 of 11
power           pass     3 of 3
parasitics      pass     4 of 4
electrical      fail     slew at 7,840 pins at SS (670 ps at clock pins behind a cloned gate), 1 load
slack           fail     setup -187.1 ps (SS), hold -107.8 ps (SS) to -62.7 ps (TT), pulse width -115.9 ps
corners         pass     20 of 20
drc             fail     18 of 21 rules broken in 113 of 561 windows, most on M4 at x = 380 to 390 um
mutants         pass     2 of 2 (30 of 30 and 18 of 20)
rtl             fail     3,489 registers unmatched by name, 9 paired wrongly, 96 macro inputs, 3 outputs
exceptions      pass     3 of 3
constrained     pass     19 of 19
clocks          fail     clock pin slew 435.6 ps at TT (limit 50), the port registers' arrivals pass
sdc             pass     22 of 22
ir              pass     2 of 2, 1.97% on VDD and 2.13% on VSS (limit 3%)
antenna         n/a      the kit has no antenna rules
routing         fail     58,917 rule markers, 9,410 shorts in the trace, 0 of 114,976 nets open
goals           pass     throughput 100%, first beat 4 cycles
levels, faults  n/a      no hardened block, no planted fault listed
record          n/a      15 figures written to ``runs/signoff.csv``
=============== ======== ==========================================================================

Every failure but ``rtl`` follows from the unfinished route, the missing ECO or
the cloned clock gates. The tree builder cloned the clock gates of the four
input links' west write registers, and the clones' outputs drive their flops
with no tree beneath them, so their clock pins see 435 to 670 ps of slew. That
raises those flops' hold times, breaks their pulse width and shows in every
slew item.

The ``rtl`` check pairs registers by name. Synthesis named some registers of
``admission.excess`` and other arrays with other indices than the check's own
reading of the RTL (``admission.excess[0][100]`` in the netlist), so 720
registers of the RTL and 512 of the netlist have no partner, and nine are
paired wrongly. The final netlist is proved equal to the synthesized one, and
the bench passes on both, but the RTL to netlist comparison is not complete
until synthesis keeps the array indices as the check reads them.

Each failing item is in ``signoff/pending`` with its reason.

ECO trial on the R13 route
--------------------------

The ECO of commit d0cd1ce, with the reductions of commit a0f60f4, was run by
hand on the R13 routed database after the sign-off run. Its repairs came out
as in the first attempt (-6.2 ps setup, +5.0 ps hold on the resizer's
estimates). With unchanged cells locked, legalization moved 6,003 um in all
(22.7 um at most), and the changed nets fell from 89,641 to 8,968::

    ECO: 8968 nets to route again
    Wrote build/civet_xpb/7_eco_repaired.odb

Its router then dropped every signal wire and routed from the global routes,
up to iteration 0, in a session of its own, and wrote ``7_eco.odb``::

    [INFO DRT-0199]   Number of violations = 58206.
    ECO: 43405 DRC violations, report in build/civet_xpb/reports/7_eco_drc.rpt
    Wrote build/civet_xpb/7_eco.odb

So the ECO now runs through, with 1.9% fewer violations than the routing
stage. The finishing stage and the sign-off run were not repeated on it, so
its extracted timing is not known, and the R13 figures above stand.
