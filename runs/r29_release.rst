R29: release run of the mended tile
===================================

R29 is ``make signoff THREADS=10 ROUTE_THREADS=12 SIGNOFF_ARGS=--record``
from a clean clone of commit 961891b into an empty build folder, with
``TMPDIR=/tmp``. Every stage, the views, the project's own checks and the
sign-off run came from that one command. Its RTL is the admission repair with
two timing changes that keep its behaviour: 53195e1 (the raise check, the drop
gain and the write-edge hold) and 961891b (the drop gain and the threshold test
take the leave count late).

Cause and fix before the run
----------------------------

In trial R28 (53195e1 through global route) the worst paths ran from
``late_leave_queue`` through the 32-queue leave decode, 180 ps of wire
buffers and the excess subtraction into ``settle_dip`` (-120.3 ps) and
``threshold_fits`` (-82.8 ps). Commit 961891b tests each queue's excess after
zero to three leaves straight from the register, so that the late leave count
only selects one result for the drop gain, and the threshold test decodes the
leaves of the next input's eight queues itself. A Yosys equivalence check of
the unit against the one before (every register matched) proved all 6,346
equivalence cells, and ``make admission-equivalence`` passed its 2,000,000
cycles.

Stages
------

Figures are at ``SS`` on each stage's own wire estimate, from its log.
Minutes are wall-clock from the logs' times.

===================== ======== ================================================ ================================
Stage                 Minutes  R29 (961891b)                                    R28 (53195e1, trial)
===================== ======== ================================================ ================================
Synthesis             2        88,430 cells, 16,389 flip-flops                  88,068 cells, 16,389 flip-flops
Placement             42       7,339 synthesized buffers stripped; -445.2 ps    -472.5 ps, -47.0 ps
                               before repair, -54.9 ps after, 58.7% placed
Clock tree            16       -194.6 ps before repair, -71.1 ps after; hold    -219.4 ps, -97.0 ps, hold
                               -65.8 ps before, +10.9 ps after, 4,332 hold      -17.2 ps
                               buffers
Global route          31       no overflow, 32.2% of the tracks; -63.8 ps       -110.0 ps, -120.3 ps after
                               before repairs, -93.8 ps after, hold -3.5 ps     repairs, hold +3.1 ps
Detailed route        101      10 violations after 30 passes (8 M2 shorts at    not run
                               x = 128 to 136 um, y = 20 to 24 um, and 2 M3
                               spacings to VDD), peak 19,346 MB
Routed extraction              -131.1 ps, hold -9.0 ps, 1,924 slew pins         not run
ECO round 1 repair    11       449 slew buffers, 320 resized and 46 buffers     not run
                               for setup (-110.0 ps on its estimates); 920
                               new or resized cells, 1,806 changed nets and
                               2,171 beside them to route again
ECO round 1 route     64       11 violations after 30 passes (17,689 after the  not run
                               first), peak 20,107 MB
ECO round 2 measure   5        -120.1 ps, hold +4.7 ps, 134 slew pins           not run
Finishing             10       -120.1 ps setup, +4.7 ps hold on extracted       not run
                               wires
===================== ======== ================================================ ================================

ECO stopped by hand
-------------------

Round 1 improved both setup and slew, so the round driver started round 2.
Round 1's route alone had taken 64 minutes, and two more rounds could not have
ended in time for the views, the project's checks and the sign-off in this
session, so the ``make`` process was stopped in round 2's setup repair. Round
1's database was copied to ``7_eco.odb``, which is what the driver takes when
a round does not improve, and ``make signoff`` with the same settings was
started again in the same clone and build folder. Its content stamps were
unchanged, so it went on from the finishing stage. No stage before the
finishing stage ran twice. Whether round 2 would have gained more is not
known.

The finished layout's worst path runs from the pointer manager's queue 2
``failed`` flag across the strip into the admission unit and on to
``held[6][3]`` (-120.1 ps). Its launch clock arrives at 330.8 ps and its
capture clock at 236.8 ps, with 8.8 ps of common path credit, and the path
crosses the strip twice: four BUFx12f repeaters from the pointer manager,
then the chain of 12 BUFx12f above. The router's violations of the routing
and ECO stages lie in one spot of about 5 x 2 um (x = 131.8 to 133.8 um, y =
19.6 to 21.8 um) on M2 to M6 around ``crossbar.lane[0].west_word[41]``, and
one M3 spacing to ``VDD`` at x = 137.7 um.

At global route neither ``settle_dip`` nor ``threshold_fits`` is among the 40
worst endpoints, which all read -30.4 ps or worse. From the clock tree on,
the worst endpoints are the admission unit's counts of input 0's queues 6 and
7 (``held[6]``, ``held[7]``, then ``sent`` and ``excess``), reached from the
pointer manager's queue ``failed`` flags after the clock tree and in the
finished layout, and from a register that synthesis left unnamed
(``_156431_``) at global route. On those paths one net of the unit's logic
reaches the registers through a chain of 12 BUFx12f repeaters that runs from
x = 180 um to 283 um, back to 160 um and on to 295 um, about 360 um of wire for
a span of 135 um. Those repeaters come from the resizer's wire
length repairs (instance names wire and max_length).

Global route repairs (E34)
--------------------------

E34 runs the global route stage of 961891b on R29's clock tree database on 3
threads, with the slack printed after each step and a second round of the
same repairs on the global route's own estimates. Its first round repeated
R29's figures exactly::

    Routing: after global routing, worst setup slack -63.8 ps, worst hold slack -4.0 ps
    Trial: after repair_wires, worst setup slack -132.0 ps, worst hold slack -4.0 ps
    Trial: after setup repair, worst setup slack -49.5 ps, worst hold slack -4.0 ps
    Trial: after hold repair, worst setup slack -49.5 ps, worst hold slack 15.0 ps
    Trial: after incremental route, worst setup slack -93.8 ps, worst hold slack -3.5 ps
    Trial: second setup repair, worst setup slack -77.5 ps, worst hold slack -3.5 ps
    Trial: second incremental route, worst setup slack -81.8 ps, worst hold slack 15.0 ps

The wire length repair (1,574 buffers, 1,398 of them at the 63 um pass) costs
68 ps before the setup repair, and the setup repair's result reads 44 ps
worse once the global router has routed the changed nets. A second round on
the routed estimates took 110 buffers, 600 resizes and 321 hold buffers in 17
minutes and ended 12 ps better, with hold met, but the admission paths of
queues 6 and 7 stayed at -78 to -82 ps. The flow was not changed, since
R29 was already routing with the stage as committed.

Own checks and sign-off
-----------------------

The project's checks on the finished layout, from the same ``make`` run::

    check_floorplan: all checks passed
    FAIL clock_insertion: 360.8 ps, limit 350.0 ps
    PASS clock_skew: 70.2 ps over every sink, limit 80.0 ps
    FAIL clock_trunk_layers: 294 trunk wires outside M5-M7 beyond pin access
    FAIL clock_pin_slew: 33 of 20208 clock pins above 50.0 ps at SS, worst 79.4 ps at clock_repeat_SE/A
    FAIL scan_enable_slew: 67 of 18277 scan enable pins above 100.0 ps at SS in shift mode, worst 120.4 ps
    PASS slvt_share: 10.7% of cells are SLVT, limit 35.0%
    PASS utilization: 61.6% of the core, limit 70.0%
    XCHECK PASS
    SCAN PASS

The sign-off command ran on 10 threads with ``--record`` in 71 minutes and
ended ``SIGNOFF FAIL civet_xpb (not signed off): 22 passed; failed: routing,
drc, lvs; open: slack, electrical; not applicable: lock, frozen, antenna,
rebuilt, levels, faults, record``. The lock check had nothing to compare from
the clone's folder, and passes in the project's own checkout. The failing
items::

    slack setup/func/SS fail -0.11841 ns, pointer_manager.g_queue[2].u_queue.failed to admission.held[6][3]; 479 of 34682 endpoints miss
    electrical slew/func/SS fail 125 pins over; worst wire34011/A 0.1193 ns
    electrical slew/func/TT fail 4 pins over; FF and FF_aged 3, the same in shift mode
    routing rules/Short/M2 fail 7, and one each on M3, M5 and M6, near crossbar.lane[0].west_word[41]
    routing rules/Metal_Spacing/M3 fail 1, VDD and _031972_ at 137.698 19.170 um
    routing shorts fail 10 shorts
    lvs shorts fail 6 shorts
    drc rule/V1.S.2 fail 1 at (102.17, 87.65) in civet_xpb; stock blocks have none

Setup in shift mode and at TT (+165.7 ps), FF and FF_aged passes, and so does
hold (+4.8 ps at FF_aged, +27.6 ps at SS), capacitance, port buffers, the clock
checks (clock slew 39.8 ps at TT, port skew 26.5 ps at SS), IR drop (0.81% on
VDD, 0.84% on VSS), power (103.4 mW on the workload at TT), bench (12 runs,
throughput 100%, first beat 4 cycles), coverage (99.7% and 98.0%), mutants (29
of 30 and 19 of 20) and the rest. ``runs/signoff.csv`` holds this run's
recorded figures.

What failed or went unchecked
-----------------------------

- Setup at SS is 56.4 ps worse than release 1.0's -62.0 ps, and the routing,
  DRC and LVS checks fail, so this layout is not a release.
- The ECO ran one round of the three that its driver allows. Round 2's effect
  is not known.
- The pending rows were rewritten from this report after the run, with routing,
  DRC and LVS rows added. The sign-off was not run again with them.
