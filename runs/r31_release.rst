R31: release run of the repeater rebuild, not finished
======================================================

R31 is ``make signoff THREADS=10 ROUTE_THREADS=14 ECO_ROUNDS=1
SIGNOFF_ARGS=--record`` from a clean clone of commit f85de22 into an empty
build folder under ``/var/cache``, with ``TMPDIR=/tmp``, started once and not
touched by hand. ``ECO_ROUNDS=1`` bounds the ECO to one round, as the make
setting. Its RTL, constraints and flow are those of d877679, which the trial
R30 ran from global route; f85de22 changes only documents and run records.
It ran on a new machine of the same kind (15 cores, 48 GiB).

R31 had not finished when the working session had to end: its ECO's route
was not converging, and the run was stopped in it, so it has no finished
layout, no own checks and no sign-off. Its figures below are the flow's own, from its logs.

Stages
------

Figures are at ``SS`` on each stage's own wire estimate, from its log.
Minutes are wall-clock from the logs' and databases' times.

===================== ======== ================================================ ================================
Stage                 Minutes  R31 (f85de22)                                    R30 (trial, d877679)
===================== ======== ================================================ ================================
Synthesis             2        88,430 cells, 16,389 flip-flops                  the same (R29's synthesis)
Placement             54       -445.2 ps before repair, -54.9 ps after          the same, 30 minutes
Clock tree            23       -194.6 ps before repair, -71.1 ps after; hold    the same, 14 minutes
                               -65.8 ps before, +10.9 ps after, 4,331 hold
                               buffers
Global route          69       340 repeaters removed (-71.1 ps to -177.9 ps     the same removal; -66.8 ps
                               on the placement estimate); -61.8 ps before      before repairs, -46.9 ps after
                               repairs, -64.8 ps after the first round (hold    the first round, -39.1 ps
                               +5.1 ps), -63.8 ps after the second (hold        after the second, 59 minutes
                               +14.6 ps), no overflow
Detailed route        134      8 violations after 30 passes (3 shorts on M2     2 violations, the same spot,
                               and M4, 2 M3 spacings to VDD and VSS, 3 M4 end   123 minutes
                               of line), all within x = 137.5 to 138.3 um,
                               y = 18.3 to 19.6 um; peak 19,616 MB
Routed extraction              -79.5 ps, hold +10.9 ps, 52 setup endpoints,     -64.8 ps, hold +6.2 ps,
                               1,764 slew pins                                  1,811 slew pins
ECO round 1 repair    7        420 slew buffers in 235 nets, 24 resized; setup  437 slew buffers, 6 minutes
                               repair 19 buffers and 68 resized, -79.5 ps to
                               -100.3 ps on its estimates; 507 new or resized
                               cells, 868 changed nets and 1,245 beside them
ECO round 1 route              attempt 1 stopped after 4 minutes on a pin       0 violations, 23 minutes
                               without an access point (DRT-1231,
                               ``ingress[1].link.buffer[1].word[41]``'s SE
                               pin); attempt 2, every signal net's wires
                               dropped and routed again from the guides, had
                               3,578 violations after 16 passes in 80
                               minutes (the routing stage: 85), 1,816 of
                               them shorts on M2 to M7 and their vias; it
                               was stopped there, at the session's end
===================== ======== ================================================ ================================

What the figures show
---------------------

- The placement and clock tree stages repeated R30's figures exactly (R29's
  too, but for one hold buffer), and took 1.6 to 1.8 times as long as in R30
  on this machine. The
  global route stage, with the same database and script as R30's, read
  -61.8 ps before its repairs where R30 read -66.8 ps, and -63.8 ps after
  them where R30 read -39.1 ps. The cause of the difference was not traced;
  the thread count was the same.
- From the global route on, the worst endpoint is
  ``ingress[0].link.enqueue_queue[1]``. On the routed extraction, timed again
  at ``SS`` with the flow's set-up on the routing stage's database (an
  analysis session outside the flow), 44 of the 52 failing endpoints start at
  the pointer manager's queue ``failed`` flags, as in R29: queue 1's reaches
  ``ingress[0].link.enqueue_queue[1]`` at -79.5 ps (35 endpoints) and queue
  2's reaches ``admission.held[6][3]`` at -72.3 ps (9). The other 8 are
  within -9.1 ps. On the worst path the launch clock arrives at the flag at
  305.4 ps and the capture clock at 238.9 ps, and 917 ps of data path holds
  19 wire and length repeaters.
- The detailed router's last 8 violations lie in the spot where R29 left its
  shorts and R30 its two M3 spacings (x = 132 to 138 um, y = 18 to 22 um),
  beside the supply rails.
- The ECO's setup repair ended at -100.3 ps on its own timing, which takes
  the extracted values for the nets that it leaves alone and placement
  estimates for those that it changes (``doc/status.rst``). What the routed
  result reads was not measured.
- The ECO route's second attempt routes every signal net again from the
  guides, with the clock nets' wires kept. Its violations fell from 60,252
  after the first pass to 4,245 after the seventh, and then by about 100 a
  pass, to 3,578 after the sixteenth, where the routing stage had 85: its
  30 passes could not end clean. The report of its violations is written
  only at its end, so which nets they lie on was not seen. The cause is not
  known; the routing stage routed the same nets with the clock nets beside
  them from the start.
- The whole ``make signoff`` of this tile needs more than one working
  session on this machine: 4 hours 45 minutes to the ECO, and by R29's and
  R30's stage times an estimated 2 hours more for an ECO whose route needs no
  second attempt, the finishing stage and the views, and 1.3 hours for the
  own checks and the sign-off.

What was not run
----------------

The ECO's route, the finishing stage, the views, the project's own checks,
the scan shift check, the hand-over reports and the sign-off command did not
run to their end. R31 has no verdict, and none of its figures are in the
README's results table or in ``runs/signoff.csv``, which stay R29's.
