R26 to R28: layouts of the admission repair
===========================================

The admission repair (commit f736b15) makes a cell for a failed queue use its
credit and refuses a reserve raise that the shared space does not cover
(interface specification, sections Input link and Credits). It adds a drop
port from each ingress, a drop term in admission's counts with a space gain
one edge later, and a check of each raise against the space register with a
margin for the two writes before it. Each run below is a clean clone into an
empty build folder on the same machine.

Runs
----

R26 is ``make signoff THREADS=8`` from a clone of f736b15. It was stopped in
its clock tree stage, because placement read -109.8 ps at ``SS`` on the raise
check's margin register (R25: -18.0 ps). That register summed the settling
write's exact change, which comes from the one-hot gather of ``promised``.

Commit 817c51f forms the margin from two short registers instead and charges
both earlier writes their full raise, which the interface states. R27 is
``make signoff THREADS=10`` (12 for the router) from a clone of 817c51f.

R27's placement still read -123.4 ps on ``check_margin``, now because the sum
waited for the staged write's outcome (``write_fits``) behind 100 ps of wire
buffers, and the clock tree stage could not repair it (-195.9 ps before its
repairs, -194.5 ps after). The space register (-96.5 ps), which took the drop
gain as a fifth operand, and ``threshold_fits`` (-88.0 ps), cleared at a write
request, were next. Commit 53195e1 moves the staged write's term to the check
itself, the drop gain into ``settle_dip`` and the write-edge hold into
``threshold_hold``, with no change of behaviour: ``make admission-equivalence``
compares it with the reference in 817c51f's structure over 2,000,000 cycles
with no mismatch. R27 went on at 817c51f so that the repaired tile gets a
finished layout and a sign-off run in this round. R28 is 53195e1 through
global route on 3 threads beside it, as a trial.

Stages
------

Figures are at ``SS`` on each stage's own wire estimate, from its log.

===================== ================================ ================================ ==============================
Stage                 R27 (817c51f)                    R28 (53195e1, trial)             R25 (RTL before the repair)
===================== ================================ ================================ ==============================
Synthesis             87,628 cells, 16,392 flip-flops  88,068 cells, 16,389 flip-flops  86,906 cells, 16,366 flip-flops
Placement             -588.3 ps before repair,         -472.5 ps, -47.0 ps              -431.1 ps, -18.0 ps
                      -123.4 ps after
Clock tree            -195.9 ps before repair,         -219.4 ps, -97.0 ps, hold        -225.7 ps, -53.1 ps, hold
                      -194.5 ps after, hold +8.1 ps,   -17.2 ps, 55 hold buffers        +10.1 ps, 2,671 hold buffers
                      2,055 hold buffers
Global route          no overflow; -183.0 ps, after    no overflow; -110.0 ps, after    -119.5 ps, -77.5 ps after,
                      repairs -215.6 ps, hold +11.5 ps repairs -120.3 ps, hold +3.1 ps  hold -23.6 ps
Detailed route        0 violations, 84 minutes         not run                          1 violation, 54 minutes
Routed extraction     -224.6 ps, hold +7.0 ps,         not run                          -72.1 ps, hold -17.1 ps,
                      2,565 slew pins                                                   1,803 slew pins
ECO round 1           1,022 cells, 1 DRC violation;    not run                          -83.9 ps, hold +5.3 ps,
                      -297.5 ps, hold +7.0 ps, 268                                      134 slew pins
                      slew pins; loop stopped
===================== ================================ ================================ ==============================

In R28 the worst paths after the clock tree run from ``late_leave_queue``
through the drop gain into ``settle_dip`` (-97.0 to -64.1 ps), and its
``TNS`` is -4,522.5 ps against R27's -40,597.2 ps. The drop gain is formed
from the excess after the edge's leaves, which lies behind the leave decode.
Taking it from the registered excess a cycle later would shorten that path
but count a dropped cell in S one edge later, which the interface would have
to state. That change is not made.

R27's ECO round took slew from 2,565 to 268 pins at ``SS`` but setup from
-224.6 to -297.5 ps, and its router left one violation, so the loop stopped
after one round with that round's database, as its rule says. The finishing
stage read -297.5 ps and +7.0 ps of hold on extracted wires.

Sign-off of R27
---------------

The hand-off views and the project's own checks were stopped, and the sign-off
command ran on the finished layout in the same clone, with ``--only`` for
every logic, layout and timing group (``-j 10``, ``--out build/signoff/r27``).
The bench, coverage and mutant groups ran in ``make test`` on 53195e1 instead.
It ended ``SIGNOFF FAIL civet_xpb (not signed off): 18 passed; failed:
routing; open: slack, electrical``::

    slack setup/func/SS fail -0.29694 ns, write_old[0] to check_margin[7]; 1656 of 34681 endpoints miss
    electrical slew/func/SS fail 262 pins over; worst _095484_/B 0.2615 ns
    electrical slew/func/TT fail 96 pins over
    electrical slew/func/FF and FF_aged fail 63 pins over
    electrical slew/shift/SS, TT, FF, FF_aged: the same pins
    fail rules/Metal_Spacing/M2: 1, u_bank[4].west.data.sram.memory and write_data[42]

Every other slack and electrical item passes, among them setup in shift mode
and at TT, FF and FF_aged, hold (+7.1 ps), capacitance, fanout and port
buffers. Size, structure, placement, crossings, equivalence, grid, LVS, DRC,
macros, RTL, power (103.65 mW), parasitics, corners, IR drop, exceptions,
constraints, clocks and SDC pass. The pending rows were narrowed to
``setup/func/SS`` and ``slew/*`` from this report; the run was not repeated
with the narrowed rows, so that the verdict under them is read from the items,
not run.

