Civet-XPB design review
=======================

The plan was reviewed against the requirements alone by reviewers who had no
part in it, and each fault below was shown with a failing case. Rows R13 to R18
come from a second reading of the plan and the requirements, in which nothing
was run, and each has a directed test on the design as it stands. Rows R19 and
R20 come from the worst setup paths of R24's extracted route, and they change
the read engines and the ingresses. Rows R21 to R28 come from a review of that
change by a reviewer who read only the requirements and the plan. The plan was
then fixed as the fix column says, and the design plan and the interface
specification carry the fixes. The status column gives the latest result and the run that gave it, as
recorded in the runs folder.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 16 8

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - R1
     - Input 0 sends to outputs 0, 1, 0, 1 and input 1 to 1, 0, 1, 0, back to
       back. Their cells start in different banks, so each output waits for
       the next cell's first bank, drains two cells in three rotations, and the
       inputs fall to 67%.
     - High
     - Every cell starts in bank 0 after an ingress alignment buffer of up to
       15 beats. The descriptor has no first-bank field.
     - ``test=workload`` (sustained, ``throughput_pct`` = 100)
     - Passed: 100% in run V08
   * - R2
     - A queue holds A and B. Dequeuing A refills B's entry, but B is the tail
       and its entry was never written, so the refill returns power-up or
       stale contents. An enqueue onto a one-cell queue wrote only the SRAM,
       so the head link register never learned the successor.
     - High
     - A refill is made only when the new head has a successor. An enqueue
       that writes the entry of the head, or of the new head, forwards it into
       the head link register and discards any refill of it in flight.
     - Pointer-manager Murphi model, ``test=queue``
     - Model: no error (V04). Bench: passed (V08)
   * - R3
     - At alpha 8 with the outputs blocked, 252 cells are queued and each input
       holds a ready address, so no address is free. An idle queue still holds
       its two reserve credits, and its second cell has no address.
     - High
     - Admission counts taken addresses (ready addresses and cells still being
       read included) plus promised credits and keeps them at or below 256,
       which leaves 252 for cells.
     - Credit Murphi model, ``test=hotspot``
     - Model: no error (V04). Bench: passed (V08)
   * - R4
     - Queue (0, 3) holds A, B and C. Two dequeues of it one or two cycles
       apart both use the head link register before the refill returns, so B
       is sent twice and C is lost.
     - High
     - Each engine passes at most one dequeue per rotation. A valid bit per
       queue makes a dequeue wait for the refill, and the longest refill is
       shorter than a rotation.
     - Pointer-manager Murphi model, ``test=queue``
     - Model: no error (V04). Bench: passed (V08)
   * - R5
     - During a hot spot a configuration cell raises an idle queue's reserve
       from 2 to 16, or every reserve to 9. The added credits leave at once and
       the promises exceed the pool.
     - High
     - Added credits leave only while unpromised space remains. A write that
       takes the sum of reserves above 252 is refused, and so is a raise that
       the unpromised space does not cover.
     - Credit Murphi model, ``test=reserve``, and ``raise_debt`` in
       ``test=reserve,raise_debt,raise_failed`` (a raise while a sender
       holds credits beyond a lowered reserve)
     - Model: no error (V04, and on the raise check of f736b15). Bench:
       passed (V08, and on 53195e1)
   * - R6
     - The tile is reset alone in traffic. The ingress keeps its old credit
       counts (zero on a held queue, which is then dead, or more than the
       reserve, which overcommits the pool), and a partial cell continues after
       reset without a start of cell.
     - High
     - ``credit{i}_reset`` is high during reset and makes the ingress clear its
       counts and drop a partial cell. After reset the tile returns every
       reserve, one credit per cycle.
     - ``test=reset``
     - Passed (V08)
   * - R7
     - A cell with a gap in valid at beat 6 is dropped, but its address and its
       credit are never freed. Two such errors leave the queue with neither
       credits nor cells.
     - High
     - An aborted cell returns its address, and its credit is freed under the
       admission rule.
     - ``test=protocol``
     - Passed (V08)
   * - R8
     - The south band is 24.5 um tall. The crossbar's second level puts 512
       wires across every cut between the quarter points, and the first level
       adds up to 256 near them, against about 630 usable tracks.
     - High
     - The first level runs along the macro row on M6 over the macros.
       Outputs 0 to 3 are in the west half and 4 to 7 in the east half.
     - Global-route trial after placement
     - No overflow at global route on the clocked tile, 30.6% of the tracks
       used, and the detailed router and the ECO's router ended with no
       violation; the sign-off found 0 router violations, shorts or opens
       (R23, release 1.0)
   * - R9
     - The plan put the macro pins on a short side. They are all on the 42 um
       west side on M4, so pairs facing on short sides would need 882 um of
       row in a 455 um die.
     - Medium
     - Banks stand upright in R0 and MY pairs whose pin sides face across a
       14 um channel. The row is 411.4 um.
     - Floorplan script and its CI check ``scripts/check_floorplan.tcl``
     - Passed on R10 (CI run V07)
   * - R10
     - N = 20 needs a 506 um row, wider than a 5:1 die at 48% (503 um).
       N = 18 leaves little centre width, and an odd N leaves a bank without a
       partner.
     - Medium
     - N is 14, 16 or 18 for this floorplan, and any other value needs a new
       one. The outline is sized from the row length as well as from area.
     - First synthesis count, then the floorplan for the chosen N
     - N = 16 kept, 80,639 cells (R10)
   * - R11
     - The register budget of 874 ps left out the scan flip-flop setup (about
       30 ps), the clock-path derate (about 32 ps) and the skew.
     - Medium
     - The budget is 800 ps of fresh delay between nearby registers and
       750 ps between distant clock taps.
     - Placed timing at ``SS``
     - Failed: -62.0 ps at 539 endpoints on extracted wires of the finished
       tile after the ECO, the worst paths crossing the strip inside the
       admission unit (R23 release sign-off; best -42.5 ps on R22; R14:
       -141.1 ps)
   * - R12
     - The macros' Liberty gives about 2.8 mW each at 1 GHz, above the 2.0 and
       1.0 mW estimates, and a macro power setting in the power check would add
       to it rather than replace it.
     - Medium
     - No macro power is added, because the Liberty figures cover the
       estimates. The straps over each macro carry at least 4 mA.
     - Sign-off power and IR
     - Passed: 100.1 mW on the workload, 0.85% and 0.93% static drop (R23
       release sign-off; R14: 2.78% and 2.89%). The hand-over report counts
       every macro at 2.845 mW (R23)
   * - R13
     - ``rst_n`` falls just before a clock edge. The synchronizer clears
       asynchronously, so its output falls at any time into the data inputs
       of flip-flops that all have a synchronous reset, and the ports can
       enter reset in different cycles while the arbiters still run.
     - High
     - Fixed. Both edges of ``rst_n`` are sampled by the two synchronizer
       flip-flops, which have no clear. A pulse of two cycles always resets
       the tile.
     - ``test=reset`` (pulse sampled by one edge), sign-off ``crossings``
       with the synchroniser scheme on ``rst_n``
     - Fixed. ``test=reset`` passed (V06). ``crossings`` passed on the final
       netlist (R14, R22 and R23 sign-off runs)
   * - R14
     - A 1 ns pulse on ``rst_n`` in traffic gives a reset of a few cycles. A
       cell launched before the sender saw ``credit{i}_reset`` arrives after
       reset and is accepted, so the sender holds a credit more than
       admission counts and the pool can overflow.
     - High
     - Fixed. A hold counter keeps every reset at least 40 cycles long, and
       the specification limits the link round trip to 23 cycles.
     - ``test=reset`` (short pulse with a cell in flight)
     - Fixed. ``test=reset`` passed (V06)
   * - R15
     - Software writes reserve 0 for queue (0, 0). Its two credits are taken
       back, no event makes a new one, and the queue can never receive a cell.
       Reserve 1 cannot carry one cell a rotation.
     - Medium
     - Fixed. A reserve below 2 is refused. The specification gives the link
       round trip within which two credits carry one cell a rotation.
     - ``test=reserve`` (writes of 0 and 1 refused)
     - Fixed. ``test=reserve`` passed (V06)
   * - R16
     - A request is accepted and then refused after a double-bit error, or
       cancelled by a reset of the tile. No port reports it, so the arbiter
       waits for a cell that never comes, or takes the next one as its answer.
     - High
     - Already handled by the design. ``deq{j}_ready`` rises after the
       handling edge, and a cell's first beat follows exactly five edges
       later. The specification now states this rule for refused and
       cancelled requests, and that a cell cut by reset is short.
     - ``test=queue`` and ``test=reset`` (arbiter judges by the rule)
     - Already handled. ``test=queue``, ``test=ecc`` and ``test=reset`` passed (V06)
   * - R17
     - A one-cell queue waits forever for a head link that has no successor,
       and a dequeue that meets an enqueue on it can leave the head pointing
       at itself, so a cell is sent twice and the next is lost. At full rate
       queues (1, 1), (2, 4) and (3, 7) meet this in every rotation.
     - High
     - Already handled by the design. A one-cell queue needs no valid head
       link, and the enqueued cell becomes the head with its link invalid.
     - ``test=queue`` (40 rotations of coincident enqueue and dequeue)
     - Already handled. ``test=queue`` passed (V06)
   * - R18
     - A double-bit error fails queue (0, 0), but its sender keeps its credits
       and each arrival frees one, so the queue grows to most of the shared
       space and the other 31 queues share what is left until reset.
     - High
     - Fixed. A cell for a failed queue takes no address and uses the credit
       that its sender holds, so C(q) and A(q) fall by one and the freed
       credit is held until reset. Once those credits are used, a further
       cell is a protocol error. The failed queue then takes only its kept
       cells, or its reserve if that is more, of the shared space, and a
       reserve raise is refused unless the shared space covers it, so those
       cells cannot hold the other queues' credits.
     - Bench tests ``failed_credit`` (cells for a failed queue use their
       credits) and ``failed_space`` (the space they free reaches the other
       queues) in the run ``test=ecc,failed_credit,failed_space``, and
       ``raise_failed`` (a raise while a failed queue keeps cells) in
       ``test=reserve,raise_debt,raise_failed``; credit Murphi model
     - Fixed in the RTL (f736b15). Bench: passed on 53195e1 (``make test``),
       and each test fails on the RTL before the repair. Model: no error
   * - R19
     - A read engine's dequeue request crosses the strip in the cycle of the
       pointer manager's queue update. ``dequeue_input`` stands with the
       engine at the west end of the south band, and its request selects a
       queue's head, link and wait addresses 200 to 250 um east, so setup fails
       by 70.6 ps at ``SS`` on R24's extraction (36.1 ps from
       ``dequeue_pending``).
     - High
     - Fixed. ``dequeue_input`` and ``dequeue_pending`` each have a copy
       with the same D, reset and enable that alone drives the request to the
       pointer manager, and the placement stage puts each copy at the centre
       of its loads. The wire moves onto the copy's input from the
       ``deq{j}`` ports, which leaves a margin of 78 ps over 250 um (design
       plan, section Cross-strip register copies).
     - Locked testbench unchanged, ``make copy-equivalence`` (read engines
       against release 1.0, planted fault in a copy), copies counted in the
       synthesized netlist, copy locations after placement
     - Fixed in the RTL. The locked testbench passed all 12 runs, ``make
       copy-equivalence`` passed and failed on its planted fault, the 24
       copies stand beside their originals in the synthesized netlist, and
       each stood within 4.1 um of its first gates at the pointer manager's
       register centre (P25, global placement). Setup on a routed layout is
       not measured yet
   * - R20
     - An ingress's arrival queue (the low type bits of its pin register, at
       its link pins) selects the queue's credit and failed flags, and the
       result enables the pending and enqueue registers beside the pointer
       manager, 250 um east of input 0's pins. Setup fails by 58.8 ps at
       ``SS`` on R24's extraction.
     - High
     - Fixed. ``pin_valid``, ``pin_sop`` and the three output bits of
       ``pin_type`` each have a copy that forms the acceptance for the
       pending record beside its loads. The framing, the arrival report and
       the alignment buffer keep the originals. The wire moves onto the
       copies' inputs from the ``in{i}`` ports, which leaves a margin of
       238 ps over 250 um.
     - Locked testbench unchanged, ``make copy-equivalence`` (ingresses
       against release 1.0), copies counted in the synthesized netlist, copy
       locations after placement
     - Fixed in the RTL. The same runs passed (P25), and the 20 copies stand
       in the synthesized netlist. Input 3's type bit copies stood 93 to 113
       um from their credit and failed selects (P25, global placement). Setup on
       a routed layout is not measured yet
   * - R21
     - The copies' port budget leaves out the clock-path derate. An input path
       shares no clock path with its reference, so the copy's capture clock
       of about 350 ps takes the 5% early derate, 18 ps. The dequeue margin
       over 250 um falls from 78 to 60 ps, and ``deq0``'s 310 um to the east
       end of the queues misses by about 4 ps with BUFx4 repeaters.
     - High
     - The plan's budget table has the derate row. No RTL change: the repairs
       size the repeaters, and the copies' input paths are read in each run's
       setup report.
     - Setup report of the paths from ``deq{j}`` ports to the copies, and the
       sign-off's port budget check, in the next full run
     - Open, measured in R25
   * - R22
     - The plan's fallback of BUFx8 repeaters every 83 um breaks the flow's
       wire length limits, so it cannot be built.
     - Medium
     - The plan now keeps repeaters at most 63 um apart, the one-load limit,
       and drops the fallback.
     - Plan, section Cross-strip register copies
     - Fixed in the plan
   * - R23
     - The wire figures assume M5, but nothing puts these nets there, and the
       flow's estimate uses a higher resistance, about 5 ps more a segment.
     - Medium
     - No layer assignment is made. The plan names the fitted signal value as
       the one the repairs see.
     - Extracted setup on the copies' input paths in the next full run
     - Open, measured in R25
   * - R24
     - The acceptance read from the ingress copies also reaches the slot's
       handed flag and the reuse terms. If those registers stay at the link
       pins, the path from ``pin_type_copy`` through the credit and failed
       selects crosses the strip again in the other direction.
     - High
     - No change before measurement. The placement step moves each copy to the
       centre of the registers it reaches, so the copies stand between the
       two groups if both are read. P25 placed input 3's type bit copies 93
       to 113 um from their selects.
     - Path table of the next full run, grouped by start and end register
     - Open, measured in R25
   * - R25
     - Loads that still read the originals cross the strip: ``pending_type``,
       ``pending_output`` and the configuration bit from ``pin_type``, and the
       framing registers. The dequeue copies' own inputs (``request_valid``,
       ``request_input``, the phase decode and ``deq{j}_valid`` through
       ``transfer``) are register-to-register paths of 200 to 310 um.
     - Medium
     - No change. These paths carry a mux or a few gates and no wide select,
       so they have the wire budget of a distant register path (plan,
       section Timing budget).
     - Setup report of the paths from ``pin_*`` and to the copies in the next
       full run
     - Open, measured in R25
   * - R26
     - The copies' clock gating and scan are not stated, and the plan's DFT
       section chains a gated run where its first flop stands.
     - Low
     - The copies have no enable, so they are on the root clock and need no
       gate copy. The chains are stitched by location, and a change of clock
       group gets a lockup latch as for any flop.
     - ``make scan-shift`` on the finished layout, sign-off's scan and
       crossing checks
     - Open, measured in R25
   * - R27
     - The locked testbench cannot tell a copy from its original, synthesis
       may merge the pair, and an equivalence check may not match them.
     - Medium
     - The synthesis script keeps both registers of each pair. A bench of its
       own compares the changed units with release 1.0's cycle by cycle.
     - ``make copy-equivalence`` and its planted fault, the copies counted in
       the synthesized netlist, sign-off's equivalence on the next full run
     - The bench passed and its planted fault failed, and 44 copies survive
       synthesis (P25). The sign-off mutant run's one survivor in a copy is
       killed by the bench (V25)
   * - R28
     - Smaller risks: new short paths for hold, reset paths of 200 to 300 um
       to the copies, a copy moved onto a macro's keep-out, the input pins'
       setup times in the hand-off views, and 44 flops of area. The change is
       asked for as a new release, not as an ECO on release 1.0, so no frozen
       table applies.
     - Low
     - No change. The legalizer keeps cells off the macros, and the hand-off
       views are written from the finished layout.
     - Hold and setup reports, ``make check-final`` and the views of the next
       full run
     - Open, measured in R25
