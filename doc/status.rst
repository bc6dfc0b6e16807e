Known weaknesses of Civet-XPB
=============================

These are the weaknesses found by runs, probes and reasoning that are not items
of ``signoff/pending``. The open sign-off items themselves, with their figures,
causes and attempts, are in the README and in ``signoff/pending``.

Flow
----

- The ECO's step that buffers a bare port has two weaknesses, neither of which
  acted in R23, whose placement stage left no port bare. The port's own net
  keeps its extracted values, which still count the loads that moved behind
  the buffer, so the ECO times it slow. E24 and R22d both read -13.7 to
  -13.8 ps of hold at FF on ``deq1_queue[1]`` after the ECO had met hold on its
  estimates, which this likely explains (not tested). In a scratch session, a
  net that the SPEF read after the estimate did not name was left with no wire
  capacitance, so the step's new nets are likely timed without wire until a
  repair touches them.
- The ECO repairs on the extracted values of the nets that it leaves alone and
  on placement estimates for the nets that it changes, which read about 40 ps
  early on setup over long buffer chains (R22, E24).
- The router's slow corner under the south ends of banks 10 and 11 (x = 380 to
  400 um, y = 20 to 40 um) held most of the late violations in R18 to R22,
  where a census showed 349 seven-pin OA222x2 selects beside 365 BUFx6f.
  Placement padding there is untried.
- The lockup latches took most scan shifts off the hold repair. A clock gate's
  copies, which the clock tree stage cuts after the chains are stitched, get no
  latch between them, and their shifts are left to the hold repair.
- Spreading the cells over the whole strip (R19) cost about 80 ps of setup
  after the clock tree stage and 140 ps at the global route, so it was not
  kept.
- The scan enable tree misses the 100 ps data transition limit in shift mode
  on R24's finished layout, which the sign-off cannot see because its shift
  constraints hold ``scan_en`` at 1. ``make scan-enable-slew`` found 35 of
  18,018 tree pins above the limit at ``SS``, worst 137.3 ps (E32). The worst
  are repeater chains that the resizer put below three north branch buffers,
  each driving 114 to 135 um, and the rest are flop buffers with 32 loads at
  up to 101.3 ps. No fix has been tried.
- The register copies were first placed only in global placement mode (P25).
  On R25's routed extraction the dequeue request's copies start at +26.0 ps
  and the arrival queue's at +108.5 ps, but the read engines' pending copies
  reach the pointer manager's bank ports at -60.8 ps, so that copy does not
  stand beside all of its loads (R25).
- The global route stage's wire length repair took its setup repair's start
  from -63.8 to -132.0 ps on R29 (E34), since earlier repairs' repeaters stay
  where their cells once stood. The stage now removes the repeaters of the
  paths that fail on the placement estimate and repairs twice (R30: -39.1 ps
  at global route against R29's -93.8 ps). It picks the repeaters by the
  resizer's instance names, so a repeater named otherwise is not rebuilt, and
  it leaves every net that would have more than 32 loads as it is.
- The detailed router can leave violations that no later pass clears. On R29
  the routing stage left 10 in one spot of about 5 x 2 um near
  ``crossbar.lane[0].west_word[41]`` (x = 132 um, y = 20 um), and the ECO's
  router left 11 there, which fail the sign-off's routing check. R30's
  routing stage left 2 M3 spacings to VDD there, and R31's 8 violations at
  x = 137.5 to 138.3 um, y = 18.3 to 19.6 um. The flow has no step that
  reroutes such a spot from scratch or spreads its cells.
- R29's ECO was stopped by hand after its first round for lack of time, so
  whether further rounds would have gained is not known. ``ECO_ROUNDS`` now
  bounds the rounds as a setting; R30 ran one.
- When the ECO's router stops on a pin without an access point (DRT-1231), the
  ECO drops every signal net's wires and routes them again from the guides,
  which is as long as the routing stage (134 minutes in R31's routing
  stage). R31's ECO took that path, and did not converge: 3,578 violations
  after 16 passes, where the routing stage had 85. On R31's machine the whole
  ``make signoff`` is estimated at over 8 hours, longer than a working
  session. Dropping only the named pin's net did not converge (R24);
  dropping the nets that pass round the named pin, rather than every net, is
  untried.
- The global route stage read -63.8 ps after its repairs in R31 and -39.1 ps
  in R30, from the same clock tree database (its figures repeated R30's
  exactly) and the same script at the same thread count, on two machines of
  the same kind. The cause was not traced, so a stage's figures may not
  repeat from one machine to another.
- The clock tree stage clocks the ingress's registers behind the buffer
  entries' clock gates as early as 273.8 ps against a mean of about 330 ps
  (R25, placement estimates), so the pointer manager's paths into the
  ingress lose up to 71 ps of skew.
- With the clock trunk wires fixed, the route of the other nets ran at a
  fraction of its usual speed on R25 (10% of its first pass in 26 minutes,
  where the whole first pass takes 11 minutes without it). The cause was not
  traced.
- Moving the clock tree's cells off the M5 tracks beside the supply straps did
  not lower the clock wires below M5 in a clock-only route of R23's tree (E26),
  so the flow does not do it.

Design and verification
-----------------------

- Superseded cells beyond the limit that the interface specification states
  (section Input link) stop counting a rotation late in the credit drain. The
  credit timing bench checks the timing only for chains of three and five
  cells of one queue.
- Two mutants of the admission unit's staged path survive the locked
  testbench (CI run V22 on commit 5c604c0): queue 22's arrival inverted in the
  one-hot gather that back-to-back writes to one queue read, and input 1's
  copy of the staged held flag inverted in the queue update. The testbench
  does not build those cases. ``make
  admission-equivalence`` compares the unit with release 1.0's, with the
  admission repair applied to it, over 2 million
  random cycles with back-to-back writes to one queue, and fails on both
  mutants (the first is its planted fault, ``make
  admission-equivalence-selftest``; the second was run once by hand).
- The locked testbench does not catch the admission unit with its hold of
  credits under the threshold at a write's check edge removed. That fault was
  planted by hand and run once on 53195e1, where the other two hand-planted
  faults of the repair (the drop gain at zero, the write two steps before
  counted as no change) failed the bench. A bench step that raises a reserve
  at a chosen slot catches it in a scratch build, but the bench is locked, so
  it is not in the tree.
- The locked testbench cannot tell every register copy from its original. A
  read engine's ``dequeue_pending_copy`` reset to one failed all 12 runs
  (the stray request at the first edge after reset is refused and counted),
  but an ingress's ``pin_valid_copy`` reset to one passed all of them,
  because it acts only when a cell starts in the last cycle of a reset (P25).
  ``make copy-equivalence`` compares two read engines and two ingresses with
  release 1.0's over 1 million random cycles with a reset about every 5,000,
  and fails on both faults (the second is its planted fault, ``make
  copy-equivalence-selftest``) and on ``pin_sop_copy`` loaded from
  ``link_valid`` (run once by hand). The sign-off mutants on commit 1933a11
  (V25) left a survivor in a copy, ``deq_queue[1]`` inverted in the D of
  engine 6's ``dequeue_input_copy``, which ``make copy-equivalence`` kills
  (22 mismatches, run once by hand).
- Under Icarus the credit timing bench saw the configuration unit's
  ``response_ready`` go unknown at edge 60. The cause is in Icarus 13.0, not in
  the design: it evaluates a port expression that uses a generate loop's inline
  genvar (``engine_index == 0 ? response_ready : 1'b0`` in the read engines'
  loop) as unknown, and it also mishandles a vector whose bits are driven by an
  ``assign`` and an ``always_comb`` (``leave_valid``), which is legal
  SystemVerilog. Verilator gives the specified values, and no register is read
  before it is written, so neither the RTL nor ``make xcheck`` was changed.
- The equivalence benches compare the admission unit and the ingress with
  release 1.0's units carrying the same repair, written by hand against them
  (``tests/admission/xpb_admission_mend.patch``,
  ``tests/copies/xpb_ingress_mend.patch``), so they show that the later
  restructuring kept the behaviour, not that the repair is right. That rests
  on the testbench, its reference model and the credit Murphi model. The
  admission bench does not tie its arrivals and leaves to queue lengths or
  credits held, so some compared states cannot occur in the tile.
- The credit Murphi model has no timing, so it cannot see the slower credits
  under the threshold that a failed queue's share of the space causes. The
  pointer manager model took 197 to 217 s of its 300 s limit on this machine
  while a layout run was going.
- Known limits of the design are listed in the interface specification
  (section Credits): a credit under the threshold can leave one slot after the
  8-cycle bound near a full pool, and one slot more for each configuration
  write that holds it, and a raise
  is refused unless the shared space as admission counts it, a few edges late,
  covers it.
