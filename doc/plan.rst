Civet-XPB design plan
=====================

Civet-XPB is one tile of the 32-tile carrier fabric. It buffers 128-byte cells
from four input links for eight output links in one pool of 256 cells, which the
32 queues (one for each input and output) share. The tile is a crosspoint buffer
in which one memory serves several inputs and is allocated to cells as they
arrive, the organisation described in *Architecture design and performance
analysis of practical buffered-crossbar packet switches* (abstract, the switch
with dynamic memory allocation and crosspoint buffers common to several inputs).
Where that design gives the memory a speedup, this tile gets the bandwidth of
all twelve links from sixteen single-port banks used in a fixed rotation.

The tile is built flat as one level, ``civet_xpb``, on ASAP7 at 1.0 GHz under
the 15-year long-life grade. Port behaviour, latencies and registers are
specified in the Civet-XPB interface specification, and the signals between
units in the Civet-XPB unit specification. All figures are for ``NUM_BANKS``
= 16 unless a table gives another value.

Data flow
---------

Twelve links share the sixteen data banks: four input write slots and eight
output read slots. At edge n, link k uses bank (n + offset(k)) mod 16, and the
offsets in the interface specification (section Rotation) are distinct, so no
two links ever meet on a bank and a single-port SRAM serves each bank. Four of
the sixteen slots are idle.

A cell is written in 16 consecutive cycles, beat k into bank k. The ingress
holds each cell until its write slot reaches bank 0, in an alignment buffer of
at most 15 beats. For back-to-back cells the hold is the same for every cell, so
it adds latency and never costs throughput. Because every cell starts in bank 0,
an output can read cells that came from different inputs back to back.

Every beat of a cell uses the same row in its bank, and that row number is the
cell's address. The allocator gives each input a free address before its next
first beat. The address stays taken until the last beat has been read, or, for
an aborted cell, until the edge at which the cell would have joined its queue. A
cell joins its queue only after its last beat is written, so a read never
overtakes a write.

Each output has a read engine that holds one dequeue request. At the output's
dequeue phase the engine asks the pointer manager for the head of the named
queue, and two edges later its read slot is at bank 0, so it reads the 16 beats
on consecutive edges. An engine passes at most one dequeue to the pointer
manager in each rotation.

The pipelines are short and fixed:

======== ============================================= ==========================================
Edge     Write path (first beat sampled at a)          Read path (read from S)
======== ============================================= ==========================================
a        Input pin register
a + 1    Ingress register (framing, alignment buffer)
a + 2    Half-strip write register
a + 3    Earliest SRAM write (edge W)
S                                                      SRAM read
S + 1                                                  Bank read register
S + 2                                                  Half-strip select register (first level)
S + 3                                                  Output pin register (second level)
======== ============================================= ==========================================

The first beat is visible after S + 3, so ``first_beat_cycles`` is 4 against the
specification's limit of 8.

Throughput follows from the rotation. An input link carries at most one beat per
cycle, which is one cell per rotation, and its write slot takes one beat per
cycle, so an input never stalls. An output's read slot also visits banks 0 to 15
in order, one beat per cycle. With a request transferred before every dequeue
phase an output therefore sends one cell per rotation, back to back, whichever
inputs its cells came from. Both rates equal the link rate, so the sustained
workload must show 100% of the offered input beats accepted.

Units
-----

======================== ===== ==============================================================
Unit                     Count Contents
======================== ===== ==============================================================
``xpb_ingress``          4     Pin registers, framing and error checks, alignment buffer,
                               write slot, enqueue request. Input 0 also passes configuration
                               cells on.
``xpb_bank``             16    One 256x64 SRAM, its address and write-data select from the
                               twelve slots, and its read register
``xpb_read_xbar``        1     Two registered levels, an 8-to-1 select per output in each
                               half and then a 2-to-1 select beside the output pins
``xpb_read_engine``      8     Request register, slot wait, beat sequencing, release, output
                               framing. Engine 0 also sends configuration responses.
``xpb_pointer_manager``  1     Queue registers, two 256x34 link SRAMs with SEC-DED, free
                               bitmap and allocator
``xpb_admission``        1     Dynamic threshold, reserves, held credits, credit return for
                               each input
``xpb_config``           1     Command decode, registers, counters, responses
``xpb_reset_sync``       1     Wrapper for the reset synchronizer
``xpb_reset_copy``       33    Reset distribution register, one for each unit
``xpb_phase_counter``    38    Rotation counter, one for each unit and crossbar lane
``xpb_clock_gate``             Wrapper for the ICG cell
``xpb_sram_*``           18    Wrappers for the SRAM macros
======================== ===== ==============================================================

Queues and link banks
---------------------

Each queue has a head, a tail, a length, the type of its head cell and a failed
bit. A link entry belongs to a cell and holds the address and the 19-bit type of
the next cell in the queue, 27 bits in all. Six Hamming bits cover 27 data bits
(2^6 >= 27 + 6 + 1) and one overall parity bit adds double error detection, so
the 34-bit SRAM word is filled exactly. Link bank 0 holds the entries of the
queues of inputs 0 and 1, and link bank 1 those of inputs 2 and 3, each at the
cell's address, so either bank can hold all 256 entries.

Each queue also keeps its head cell's link entry in a register with a valid bit,
so a dequeue moves the head without reading an SRAM. The pointer manager takes
one enqueue and one dequeue in every cycle, on the same queue or on different
ones, and completes both at that edge. The following rules keep the head link
register right:

- An enqueue writes the old tail's link entry with the new cell's address and
  type. An enqueue onto an empty queue writes no entry and makes the cell the
  head.
- A dequeue takes the head, moves the head to the address and type in the head
  link register, and clears the valid bit.
- A refill read of the new head's entry is made only when the new head
  already had a successor before this edge. A successor that is linked at the
  same edge is forwarded instead, as the next rule says.
- When an enqueue writes the entry of the cell that is, or becomes, the head
  at that edge, the entry is forwarded into the head link register and sets
  the valid bit. Any refill of that entry still in flight is discarded.
- When a queue holds one cell and an enqueue and a dequeue land on it at the
  same edge, the dequeue takes the old cell and the new cell becomes the head
  directly, so the length stays at one.
- A dequeue on a queue of length 2 or more whose valid bit is clear, or one
  that needs a refill while its link bank's wait queue is full, waits for the
  next rotation.

These rules mean that a refill never reads an entry that has not been written
since reset, which is why the link banks need no clearing.

Each link bank is a single-port SRAM. An entry write takes the port in the cycle
after its enqueue, ahead of any read. Refill reads wait in the bank's wait
queue, which has two entries, and are served in arrival order. The rates bound
the load. An input enqueues at most one cell per rotation, at the edge W + 16,
whose phase is its bank 0 phase: 0, 12, 8 and 4 for inputs 0 to 3. Link bank 0
therefore sees at most two writes per rotation (phases 0 and 12) and link bank 1
at most two (phases 8 and 4). An output dequeues at most once per rotation, at
phases 13, 12, 11, 9, 8, 7, 5 and 4 for outputs 0 to 7, and in the worst case
all eight refills go to one bank. A request that joins the queue at edge e can
reach the SRAM at edge e + 1 at the earliest. The worst rotation then runs as
follows (R is a refill read, W an entry write):

===== ============ =========== ============= ============ =========== =============
Phase Bank 0 joins Bank 0 port Reads waiting Bank 1 joins Bank 1 port Reads waiting
===== ============ =========== ============= ============ =========== =============
4     R                        1             W, R                     1
5     R            R (4)       1             R            W (4)       2
6                  R (5)       0                          R (4)       1
7     R                        1             R            R (5)       1
8     R            R (7)       1             W, R         R (7)       1
9     R            R (8)       1             R            W (8)       2
10                 R (9)       0                          R (8)       1
11    R                        1             R            R (9)       1
12    W, R         R (11)      1             R            R (11)      1
13    R            W (12)      2             R            R (12)      1
14                 R (12)      1                          R (13)      0
15                 R (13)      0                                      0
0     W                        0                                      0
1                  W (0)       0                                      0
===== ============ =========== ============= ============ =========== =============

The number in brackets is the phase at which the access joined, and the waiting
columns count the refill reads left in the wait queue after the edge. Both banks
are idle at phases 2 and 3, so every rotation starts with an empty queue and the
table holds for every rotation. Fewer requests can only shorten the waits. At
most two reads ever wait, so the queue never refuses a refill at a dequeue
phase, and a read waits at most one cycle beyond its earliest access.

The refill of a dequeue at edge P joins the wait queue at P. Its SRAM read is at
edge X = P + 1, or P + 2 after a wait. The SRAM wrapper registers the code word
at X + 1, and the entry is checked, corrected and written into the queue's head
link register at X + 2. The longest refill is therefore 4 cycles, within the 6
cycles that the interface specification allows, and far shorter than a rotation.
Because a queue is dequeued only by its own output, and that engine passes at
most one dequeue per rotation, the next dequeue of the same queue comes at P +
16 at the earliest. With these rates the head link is always valid by then, and
the wait outcome remains as a guard.

A single-bit error is corrected on the way into the head link register and
counted. A double-bit error is counted and sets the queue's failed bit, and the
rest of the tile keeps running. Only reset clears a failed queue.

The free bitmap holds one bit per address. At most one read engine releases an
address at any edge (the release edges S + 17 fall on distinct phases), and at
most one aborted cell returns its address, so the bitmap takes at most two frees
and gives at most one new ready address per edge.

The pointer manager's pipeline, with these rules and the wait queue, and the
credit rules below are the block's protocol, and each has a Murphi model. ``make
model`` runs both outside CI. This plan does not yet include their results.

Admission
---------

Each input holds one ready address at all times, so four addresses are always
taken without belonging to any queue. That leaves 256 - 4 = 252 addresses for
cells, the constant in the credit rules of the interface specification (section
Credits). The rules keep this invariant at every edge:

    sum over q of A(q) <= 252, where A(q) = Q(q) + C(q).

The invariant holds because A(q) only rises when a credit leaves:

- An arriving first beat moves one from C(q) to Q(q), so A(q) is unchanged.
  Releases and discards only lower Q(q), and a cell dropped for a failed queue
  only lowers C(q).
- A credit that leaves within the reserve raises A(q) to at most r(q), so the
  promised space, the sum of max(A(q), r(q)), does not change. It may leave
  only while the unpromised space S, which is 252 minus the promised space,
  is at least 0.
- A credit that leaves under the threshold raises the promised space by one,
  and it may leave only while S >= 1.

After every departure S >= 0, so the sum of A(q) is at most the promised space,
which is at most 252. A raise of r(q) by d is accepted only while the shared
space as admission counts it, which is never above S, covers d, so S never
falls below zero through a raise. A lowered reserve never raises A(q).

Taken addresses are 4 + sum of Q(q) <= 256, so the pool cannot overflow. When an
input uses its ready address, the other three ready addresses and the queued
cells take at most 3 + 252 = 255 addresses, so the allocator always finds a free
one. Because S counts every queue at no less than its reserve, a queue below its
reserve always gets its freed credits back. A reserve write that would take the
sum of reserves above 252 is refused, so the reserves alone never overcommit the
pool.

Sizing
------

The bank count N (``NUM_BANKS``) sets the cell size (8N bytes), the width of the
read crossbar (an N/2-to-1 select per output in each half) and the SRAM count (N
data banks and two link banks). It is 16, which gives 128-byte cells and 18
SRAMs. After the first synthesis, N is set to the value that comes nearest
50,000 placed cells, from 12 to 20, but this floorplan accepts only 14, 16 and
18. An odd N leaves a data bank without a partner. The other limits come from
the outline, sized as under `Floorplan`_ with the cell area scaled by N/16
(estimates):

==== ===== ====== ========= ============= ========= ======================================
N    Cell  SRAMs  Row (um)  Die (um)      Band (um) Result
==== ===== ====== ========= ============= ========= ======================================
12   96 B  14     316.5     394 x 79      18.4      About 470 usable tracks in the south
                                                    band, fewer than the 512 crossbar wires
14   112 B 16     363.9     424 x 85      21.4      Fits, about 550 usable tracks
16   128 B 18     411.4     455 x 91      24.5      Fits, the plan
18   144 B 20     458.8     478 x 96      26.8      Fits, about 19 um of centre width
20   160 B 22     506.3     503 x 101     29.3      The row is wider than the die
==== ===== ====== ========= ============= ========= ======================================

If you set N to any other value, you need a new floorplan and a new rotation
table in the interface specification.

Floorplan
---------

The tile is a 5:1 strip. The banks stand upright in one row along its centre
line, between a north band and a south band.

========================= =========== =============== ===== ============
Macro                     Use         Size (um)       Count Area (um2)
========================= =========== =============== ===== ============
``fakeram_256x64``        Data bank   16.72 x 42.00   16    11,235.8
``fakeram7_256x34``       Link bank   8.93 x 42.00    2     750.1
Total                                                 18    11,986.0
========================= =========== =============== ===== ============

Every signal pin of both macros is on the west side, which is a 42 um side, on
M4. The macros block M1 to M4 and leave M5 to M7 free apart from the power
straps. The banks therefore stand in pairs, one in R0 and one in MY, whose pin
sides face each other across a 14 um channel. The channel holds each bank's
address and write-data select and its read register. The backs of neighbouring
pairs abut. A data pair is 2 x 16.72 + 14 = 47.44 um wide and the link pair 2 x
8.93 + 14 = 31.86 um, so eight data pairs and the link pair make a row of 8 x
47.44 + 31.86 = 411.4 um.

The outline is sized from both area and row length. The standard cells are
estimated at 7,600 um2 for about 50,000 cells, so with the macros the tile holds
19,586 um2. At 48% utilization that is 40,800 um2, or 452 x 90 um as a 5:1
rectangle. The die is rounded up to 455 x 91 um (41,405 um2, 47.3% with the
estimate), which leaves 43.6 um of the strip's length beside the row. The row is
42 um tall, so the north and south bands are (91 - 42) / 2 = 24.5 um each. The
standard cells get 29,419 um2 (the two bands, the nine channels and the centre),
so their own density starts near 26%, because the crossbar is wire-bound. The
floorplan script repeats this sizing with the synthesized cell area and a 2.16
um core margin, and the outline frozen at RTL freeze is the one it gives.

The RTL was frozen at commit e7d9523, after the first full pass to GDS (run
R13). With the synthesized cell area the floorplan script gives a starting
utilization of 47.8% on the outline below, which stands from RTL freeze on.

================ =====================================
Die              506.25 x 101.25 um (51,257.8 um2)
Core             501.93 x 96.93 um (48,652.1 um2)
Macros           11,986.0 um2
Utilization      47.8% at start, synthesized cells and macros over the core
================ =====================================

The outline is set in the floorplan script as these fixed figures, and the
sizing above is printed beside them for comparison only, since the synthesized
cell area moves with synthesis settings. The die area limit of the sign-off is
51,258 um2.

Utilization rises through the flow, and each stage is held to its own bound.
At the floorplan it is 48% within 2 points. Scan flops and the placement's
repair buffers add a few points, so a placed database must stand between 46
and 60%. The clock tree, the hold buffers and the ECO add more, and the
finished layout may reach 70%, the target for the finished layout, which the
Vt share check also applies. The floorplan check applies the placement bound
to the placed database and the 70% bound to the finished one.

A later RTL change needs a reason from a report, a review or a failing test,
and is recorded in the runs folder with that reason.

From west to east the row holds the data pairs of banks 0 and 1, 2 and 3, 4 and
5, and 6 and 7 against the west end, then the link pair at the centre, then the
pairs of banks 8 to 15 against the east end. The width that the row leaves,
about 40 um after the core margin, is at the centre on both sides of the link
pair, below the clock pin. The pointer manager, admission and configuration
logic are placed there and spread into both bands.

The north band holds the input pin registers, the ingress units with their
alignment buffers, and the write broadcast. Each ingress drives one half-strip
write register for banks 0 to 7 and one for banks 8 to 15, placed at the inner
end of that half, and a bus of 292 wires (four inputs' data, addresses and
enables) runs outward along each half. The south band holds the read engines,
the crossbar's second level and the output pin registers. The crossbar's
first-level select registers are placed near the quarter points, about 114 um
from each end.

The north edge carries four input links of 85 pins, four credit returns of 5
pins and the clock, 361 pins in all. The south edge carries eight output groups
of 93 pins (output link, dequeue request and flags), 744 pins. The west end has
the 11 reset and scan-in pins and the east end the 8 scan-out pins. Pins on the
long edges are on M5 and those at the ends on M4.

The pins of each long edge are spread evenly over each half of the edge. On the
north edge the input links and their credit returns are grouped by link around
the clock pin, inputs 0 and 1 in the west half and 2 and 3 in the east half,
which gives a pitch of about 1.25 um (26 M5 tracks). On the south edge outputs 0
to 3 are in the west half and 4 to 7 in the east half, at a pitch of about 0.61
um (12 to 13 tracks). The integration notes give you the pin orders.

The read crossbar is the densest wiring, and its track budget answers finding R8
of the Civet-XPB design review. The first-level register of a half sits near its
quarter point, and each output's second level sits beside that output's pins.
The first-level results of the west half for outputs 4 to 7, and of the east
half for outputs 0 to 3, must cross the centre, so 2 x 4 x 64 = 512 wires cross
every cut between the quarter points. The first level gathers the data of the
banks to each quarter point, so near a quarter point up to 4 x 64 = 256 more
wires cross a cut.

======================================= ======= ======================================
Route                                   Wires   Tracks
======================================= ======= ======================================
Second level, any cut between quarter   512     South band: 510 on M4 and 382 on M6 in
points                                          24.5 um, about 630 usable
First level, near a quarter point       256     Over the macros on M6: 656 in 42 um,
                                                about 560 after straps
Read addresses and enables of the       72      Over the macros on M6
eight engines
======================================= ======= ======================================

Both levels in the south band would need 768 tracks there, so the first level
and the read addresses are routed on M6 over the macros, where they take about
330 of the 560 free tracks. The second level then uses about 80% of the south
band's usable tracks. In the north band a cut carries at most one write bus (292
wires) and the feeds from the ingress units to the far half's write register,
about 370 wires in all. The 70% usable share is an estimate. Read the congestion
map of the global-route trial after placement before you start detailed routing.

Power
-----

The standard-cell rows have rails on M1 and M2. Straps on M5 (vertical) and M6
(horizontal) run over the standard cells and over the SRAMs, whose supply pins
are on M4. A mesh on M7, M8 and M9 carries the supply across the strip. M8 and
M9 carry power only, and the tile's M9 straps are its supply pins. The static IR
drop must stay within the specification's 3% on each rail (VDD and VSS).

The specification estimates 2.0 mW for each 256x64 macro and 1.0 mW for each
256x34 macro at full load, 34 mW in all. The macros' Liberty charges 1.345 pJ on
each clock edge and 0.129 mW of leakage, which is 2 x 1.345 pJ x 1 GHz + 0.129
mW = 2.82 mW per macro with a free-running clock, and 50.7 mW for the 18 macros.
The Liberty figures cover the estimates, so the power check adds no macro power
of its own. The straps over each macro are sized for at least 4 mA (2.82 mW at
the Liberty's 0.7 V).

Clocking
--------

There is one clock, ``clk``. It enters at the north midpoint, where a root
inverter stands 8 um below the pin. The root feeds two hub inverters in the
channel between the pointer manager's SRAMs, 2.5 um either side of the centre
line, and each hub feeds the spine of its band, north (y = 86 um) or south
(y = 15 um). Each spine runs east and west through repeaters and branch
buffers at most 66 um apart to twig inverters, and each twig feeds the tap
points at the centres of two column pairs, so every tap point is 221 um of
trunk from its spine. A twig drives at most six tap buffers, and the taps
beyond six hang on a copy of the twig with a branch buffer of its own. Each
tap stands halfway between its tap point and the centre of the group drivers
that it feeds. The clock tree stage builds this trunk itself
and routes it with a double-spacing rule on M5 to M7, at the layers' own
width, since the kit's deck allows no wire of twice that width. Each tap
feeds at most five group drivers: clock gates (ICGx8DC), placed at the centre
of their registers and cut into copies where the registers span more than
60 um, buffers of up to 72 free registers, and a two-buffer chain at each SRAM
clock pin. Each group driver feeds leaf buffers over clusters of at most 16
registers whose width plus height is at most 60 um, so every register is
three cells below its tap. Every clock net
above the last buffer level is routed on M5 to M7. The tree uses SLVT cells,
which count toward the SLVT allowance.

Skew must stay within 80 ps and insertion delay within 350 ps, at ``SS`` with
aging.

Modes and corners
-----------------

========= ============ ==================================================
Mode      Clock        Use
========= ============ ==================================================
``func``  1.0 GHz      Functional, ``scan_en`` and ``scan_mode`` low
``shift`` 100 MHz      Scan shift, ``scan_en`` and ``scan_mode`` high
========= ============ ==================================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Derates are
set in the mode SDCs by corner. Nets get 5% early and late everywhere.

=========== =============== ====================== ==============================
Corner      Conditions      Checks                 Cell derate (early, late)
=========== =============== ====================== ==============================
``SS``      0.63 V, 100 C   Setup, hold            0.95, 1.11 (6% late aging)
``TT``      0.70 V, 25 C    Typical reference      0.95, 1.05
``FF``      0.77 V, 0 C     Hold                   0.95, 1.05
``FF_aged`` 0.77 V, 0 C     Hold                   1.01, 1.11 (6% on all cells)
=========== =============== ====================== ==============================

The SRAM macros have only a typical view, so their delays get a further 10%
early and late at every corner. Timing figures that rest on those views are
estimates.

Timing budget
-------------

A register-to-register path at ``SS`` has the following budget:

==================================================== =========== ===========
Item                                                 Nearby (ps) Distant (ps)
==================================================== =========== ===========
Clock period                                         1000        1000
Setup uncertainty                                    -30         -30
Scan flip-flop setup (about)                         -30         -30
Clock-path derate, 200 ps not in common, at 16%      -32         -32
Skew between launch and capture                      -20         -80
Left for derated cell and wire delay                 888         828
Fresh delay at 11% late derate                       800         746
==================================================== =========== ===========

A path therefore has about 800 ps of fresh cell and wire delay between nearby
registers and 750 ps between distant clock taps.

The read crossbar spans the strip, so it has two registered levels and no level
carries more than about 350 um of wire. The first level runs at most about 100
um from a bank read register to its quarter point. The second level runs at most
from a quarter point to the far end of the strip, 3/4 x 455 = 341 um. This is
the synchronous crossbar with retiming at every stage output of *Terabit Burst
Switching Progress Report (12/97-2/98)*, section 2, on timing and
synchronization in burst networks. The write data go from the input registers to
every bank through one registered stage in each half, which is at most about 210
um from the ingress that drives it and about 190 um from the farthest bank of
its half. The pointer manager's one-cycle queue update (a 32-to-1 read, the
update and the write back) is the deepest logic path. SLVT cells may make up at
most 35% of the cells.

Timing margins
--------------

The placement, clock tree and global route stages repair setup at ``SS`` to a
margin above zero, because their wire estimates read faster than the extracted
route. The margins come from the disagreement left after the wire values were
fitted (`Wire parasitics`_):

============== ==================== ========= =====================================
Stage          Estimate             Margin    Source
============== ==================== ========= =====================================
Placement      placement            52 ps     95th percentile of optimism, E28
Clock tree     placement            20 ps     mean optimism, E28 (19.3 ps)
Global route   global route         21 ps     95th percentile of optimism, E28
Routed ECO     extraction           0 ps      repairs on the extracted wires
============== ==================== ========= =====================================

The clock tree stage takes the mean and not the 95th percentile. The global
route stage repairs again on its closer estimate, and R24's clock tree stage
showed the price of a large margin there: at 50 ps on the platform's values it
inserted 4,754 hold buffers against R23's 1,663 without a margin. Before the
fit, the margins were 50 ps at all three stages, the mean loss from global
route to extraction of R22 and R23 (46 ps), and R24 still lost 51.7 ps from
its global route (-32.9 ps) to its extracted route (-84.6 ps).

The routed ECO repairs in rounds (``flow/eco_rounds.sh``). Each round extracts
its input, repairs setup, hold and slew on the extracted wires, and routes the
changed nets again. The nets that a repair changes are estimated with the
fitted values until the next round extracts them. Rounds go on while the worst
setup slack and the slew count both improve, three at most, and the round
result with the best worst setup slack is kept. R24's single ECO read -50.1 ps
on its estimates after the repair and -73.0 ps on the extraction.

Cross-strip register copies
---------------------------

Two groups of paths carried half the strip of wire and a deep select in one
cycle on R24's extraction. Each read engine's dequeue registers stand with the
engine in the south band, and its request selects a queue of the pointer
manager (x = 257 to 312 um) through the 32-to-1 read and the queue update. From
engine 0 at x = 105 um that is about 200 um of wire (worst -70.6 ps from
``dequeue_input`` to ``dequeue_address``, -36.1 ps from ``dequeue_pending`` to a
queue's ``wait_address``). Each ingress's type pin register stands at its link
pins in the north band, and its three low bits name the arrival queue, which
selects that queue's credit and failed flags. The result enables the pending
and enqueue registers, which stand beside the pointer manager and the allocator,
250 um east of input 0's pins (worst -58.8 ps from the type bits to
``enqueue_type``).

Each of these registers gets a copy beside its far loads. A copy has the same
D, reset and enable as its original, so the two hold the same value after every
edge. Only the far logic reads the copy, and the original keeps its local
loads. The wire then moves from the register-to-register path to the copy's
input, which comes from a port and has room for it.

========================= ================ ============================== ======================================
Register                  Unit             Read from the copy             Kept on the original
========================= ================ ============================== ======================================
``dequeue_input``         Read engine      ``dequeue_queue``              ``cell_input``
``dequeue_pending``       Read engine      ``dequeue_valid``, and the     ``ready_register``, ``presented``
                                           gate on ``dequeue_queue``
``pin_valid``             Ingress          Acceptance for the pending     Framing, ``pending_valid``, the arrival
                                           record                         report, alignment buffer
``pin_sop``               Ingress          Acceptance for the pending     Framing, ``pending_valid``, the arrival
                                           record                         report, alignment buffer
``pin_type`` bits 2 to 0  Ingress          Arrival queue for the credit   ``pending_output``, ``pending_type``,
                                           and failed selects             ``arrive_output``, the configuration
                                                                          bit (bit 3)
========================= ================ ============================== ======================================

The acceptance read from the copies chooses the new cell's address (the reuse
and ``take_ready`` terms), so it reaches ``pending_address``,
``ready_taken``, the slot's handed flag and the enqueue registers. Each copy
is named after its register with the suffix ``_copy``. The synthesis script
marks both the copy and the register that it repeats to be kept, because the
merge of equal cells keeps the marked one of an equal pair and drops the
other. With only the copy marked, the original vanished into the copy in a
trial synthesis of the read engine, and ``cell_input`` read the copy.

Placement
~~~~~~~~~

The placement stage places the design once, then holds every copy at the
centre of the registers that its fanout cone reaches (up to 16 gates deep) and
places the design again around the held copies. The copies are then released,
detailed placement legalizes them, and the scan chains take them where they
stand. A copy moved alone after the first placement left its first gates where
they were, up to 190 um away, and the placer's incremental mode skips a
design whose cells are all placed, so the second placement starts afresh
(P25). In P25 every read engine's copy stood at the centre of the pointer
manager's registers (x = 286 um, y = 29 um) within 4.1 um of its first gates.
The ingress copies stood within 23 um of their first gates, except input 3's
type bit copies, which stood with that input's records at the east end, 93 to
113 um from the credit and failed selects whose data come from the centre.

Wire on the copy's input
~~~~~~~~~~~~~~~~~~~~~~~~

A buffered wire on M5 was timed in a scratch probe (OpenSTA, graded ``SS``
Liberty, 1.11 late cell derate and 1.05 net derate as in the mode SDC) with
19.3 ohm and 0.172 fF per um, the platform's M5 values in ``setRC.tcl``. M6 is
faster in resistance (11.9 ohm per um), so M5 bounds both. A 62.5 um segment,
close to the 65 um limit of the repairs, costs:

- wire: 19.3 x 62.5 = 1,206 ohm and 0.172 x 62.5 = 10.75 fF. With the next
  ``BUFx4_ASAP7_75t_L`` input (0.53 fF) the Elmore delay is 1,206 x (10.75 / 2
  + 0.53) fF = 7.1 ps, or 7.5 ps with the net derate (the timer's reduced model
  gives 7.0 ps),
- repeater: ``BUFx4_ASAP7_75t_L`` driving 11.2 fF from a 41 ps input slew, 50.3
  ps in the table and 55.8 ps with the aging derate.

That is 63.3 ps a segment, and 4 x 63.3 = 253 ps for 250 um (the timer gives
254.1 ps over the same chain), about 1.0 ps per um. The repairs keep repeaters
at most 63 um apart (`Wire length limits`_), so longer segments with larger
buffers are not built. With the fitted signal value of `Wire parasitics`_
(36.9 ohm per um) in place of M5's, a segment's wire costs about 5 ps more. The
input delays are 450 ps
on the dequeue requests and 350 ps on the input links (*Partition hand-off:
Civet-XPB*, section Targets), and they count from the mean clock arrival:

====================================================== ============== ==============
Item                                                   Dequeue (ps)   Input link (ps)
====================================================== ============== ==============
Clock period                                           1000           1000
Input delay                                            -450           -350
Setup uncertainty                                      -30            -30
Scan flip-flop setup (about)                           -30            -30
Copy's clock against the mean arrival (half the skew)  -40            -40
Copy's clock, 350 ps at the 5% early derate            -18            -18
Port buffer (``BUFx4_ASAP7_75t_L``, derated)           -59            -59
Select or gate in front of the copy (about)            -60            0
Left for the wire                                      313            473
250 um of buffered M5 with ``BUFx4_ASAP7_75t_L``       -253           -253
Margin                                                 60             220
====================================================== ============== ==============

An input path shares no clock path with the port's reference, so the copy's
whole capture clock takes the early derate. The dequeue copies have the
smaller margin. The longest of their input wires runs from ``deq0``'s pins at
x = 3 um to the east end of the queues at x = 312 um, about 310 um in five
segments, which costs about 317 ps with ``BUFx4_ASAP7_75t_L`` and misses by 4
ps. Larger repeaters within the same spacing and the upper layers close it,
and the setup repairs choose them, so you should read the copies' input paths
in each run's setup report (design review R21). The register-to-register paths from the copies no longer carry
the 200 to 250 um of wire, about 200 to 250 ps, which is more than their worst
R24 deficit of 70.6 ps, so they should pass. The next full run measures them.

Behaviour
~~~~~~~~~

The copies change no cycle at a port or a register. ``dequeue_input_copy`` and
``dequeue_pending_copy`` are reset with their originals. ``pin_valid_copy`` is
reset as ``pin_valid`` is, and ``pin_sop_copy`` and ``pin_type_copy`` have no
reset, as their originals have none, so they equal them from the first edge.
Note that the locked testbench cannot tell every copy from its original (it
passes ``pin_valid_copy`` reset to one), so a fault in a copy alone is checked
by the equivalence of the changed units with release 1.0, as *Known
weaknesses of Civet-XPB* records. The ingress still
carries its framing registers (``in_cell``, ``cell_kind``) and the slot
records' flags across to the enqueue registers. They pass through a few gates
and no wide select, and they are the next paths to watch.

Long-life grade
---------------

A build-time script applies the 15-year grade to a copy of the installed kit
under ``build/`` and never edits the kit. It lowers the transition limits in the
Liberty files from the standard cells' 320 ps and the macros' 227 ps to 100 ps.
It also writes the clock layer rule, which keeps every clock net above the last
buffer level on M5 to M7, where the kit's default allows clock routing down to
M4. The 50 ps limit on clock nets and the aging derates are set in the mode
SDCs, as listed under `Modes and corners`_. The grade only tightens, so the
kit's DRC and LVS decks still apply.

Wire length limits
------------------

The graded limits bound how far one driver can reach. ``make max-wire-length``
runs ``scripts/max_wire_length.tcl``, which measures that reach in OpenROAD on
the graded SS Liberty. It builds a small netlist with one driver per case and
its loads at the far end of a straight wire, sets the wires as the stages do,
estimates them with ``estimate_parasitics -placement`` and bisects the length
until the timer's slew at the far pins meets the limit. Each driver's input is
held at the limit, the worst its own net may hand it. Data nets take the
fitted signal values from ``flow/wire_rc.tcl`` (36.9 ohm and 0.204 fF per um,
`Wire parasitics`_). Clock nets take the tree stage's fit from
``flow/clock_tree.tcl`` (14.6 ohm and 0.244 fF per um along the strip, 17.6
ohm and 0.159 fF across it), except the nets that end at register clock pins,
which the estimator gives the signal values, as it does in the stages. The
figures below are from the graded kit with OpenROAD 26Q2.

=========== ======================== =================== ======= =======
Case        Driver                   Far-end load        Limit   Length
=========== ======================== =================== ======= =======
Data        BUFx2_ASAP7_75t_L        1 SDFHx1 D pin      100 ps  63 um
Data        BUFx2_ASAP7_75t_L        2 SDFHx1 D pins     100 ps  60 um
Data        BUFx2_ASAP7_75t_L        4 SDFHx1 D pins     100 ps  55 um
Data        BUFx2_ASAP7_75t_L        8 SDFHx1 D pins     100 ps  45 um
Data        BUFx2_ASAP7_75t_L        16 SDFHx1 D pins    100 ps  27 um
Data        BUFx4_ASAP7_75t_L        4 SDFHx1 D pins     100 ps  77 um
Data        BUFx8_ASAP7_75t_L        4 SDFHx1 D pins     100 ps  88 um
Data        BUFx4_ASAP7_75t_SL       4 SDFHx1 D pins     100 ps  81 um
Clock leaf  BUFx12f_ASAP7_75t_SL     16 SDFHx1 CLK pins  50 ps   40 um
Clock tap   BUFx24_ASAP7_75t_SL      5 ICGx8DC CLK pins  50 ps   22 um
Clock twig  CKINVDCx16_ASAP7_75t_SL  4 BUFx24 A pins     50 ps   56 um
=========== ======================== =================== ======= =======

Each clock length is the shorter of the two directions. The resizer's own
figure, a buffer driving a copy of itself against its input limit, is 123 um
for BUFx2 and 151 um for BUFx4, because a copy of the buffer is a far lighter
load than registers. With the platform's values the BUFx2 lengths were 74, 71,
65, 53 and 32 um for 1, 2, 4, 8 and 16 loads.

The limit falls with the fanout, and ``repair_design -max_wire_length`` takes
one length for every net. The placement and global route repairs therefore
run it once for each BUFx2 row above, from 63 um down to 27 um
(``repair_wires`` in ``flow/setup.tcl``). Each pass sets aside the nets whose
pins' bounding box already meets their own limit, interpolated between the
measured fanouts, so that a pass splits only the nets above their own limit.
The resizer sizes each repeater up from its smallest free buffer, BUFx2, so the
BUFx2 lengths bind. It warns (RSZ-0065) that they are below its delay-optimal
length, which you can expect, since the slew limit binds first. R24 had one
limit of 65 um, derived for four loads. Its finished layout still had 125 pins
above 100 ps behind synthesized BUFx2 that drive about ten loads over 30 to 65
um, which no stage rebuilt because every repair keeps existing buffers. The
placement stage therefore removes the synthesized buffer trees of up to 16
loads before global placement (7,429 of 12,894 buffers on R24's netlist), and
its repair builds them again on placed wires. Larger trees stay, because the
resizer rebuffers nets of hundreds of loads slowly.

The clock tree takes no wire length limit. ``repair_clock_nets`` applies one
length to every clock net, and the trunk's own spans, 57 um along the strip
between its cells, sit at its drivers' reach, so the repair splits the trunk
first and every register's insertion delay grows. Trials of the tree stage on
R23's placement (``CTS_SKIP_REPAIR=1``, placement estimates) gave these
figures after the balance rounds, except at 22 um, which is taken straight
after the repair:

============= ==================== =============== =========== ================
Length limit  Buffers added        Insertion (ps)  Skew (ps)   Pins above 50 ps
============= ==================== =============== =========== ================
None          none                 301.6 to 352.6  51.0        79
22 um         372 in 183 nets      539.4 to 745.1  205.7       0
57 um         21 in 17 nets        345.0 to 421.2  76.2        47
64 um         6 in 4 nets          322.4 to 377.4  55.0        77
============= ==================== =============== =========== ================

At 57 um, 18 of the 21 buffers went into the spine, repeater and branch nets.
The pins above 50 ps are clock gate inputs on tap nets and tap buffer inputs on
twig nets. A BUFx24 tap with five ICGx8DC gates reaches only 22 um, and the
busiest twig drove 12 tap buffers, so these nets are limited by their load
and not by their length. You bring them under 50 ps by giving the taps and
twigs fewer loads, not by splitting wires.

Wire parasitics
---------------

Every repair before the detailed route works on estimated wires, and the
sign-off reads the extraction (OpenRCX with the platform's
``rcx_patterns.rules``, coupling included). ``flow/wire_rc.tcl`` holds the
values that the estimates use, in place of the platform's ``setRC.tcl``, whose
values were correlated on other designs. The clock nets keep the tree stage's
own values from ``flow/clock_tree.tcl``.

The values are a least-squares fit on R24's finished layout and its SPEF.
``make wire-correlation`` runs ``scripts/wire_correlation.tcl`` and its
script ``scripts/wire_correlation.py``. For every signal net the probe walks
the routed wire and sums the centre-line length on each layer and the vias on
each cut layer. It takes the net's total capacitance from the SPEF (ground
and coupling, which is the ``*D_NET`` total, since the SPEF carries no pin
capacitance) and the sum of its resistors. The fit then solves, over all
118,290 signal nets::

    C = sum over layers of c(layer) * length(layer)
    R = sum over layers of r(layer) * length(layer) + sum over cut layers of r(via) * vias

The resistance fit is exact to 0.8 ohm rms on a mean of 452 ohm, because the
extraction's resistance is a sheet value per layer. Without the via terms the
error grows to 137 ohm rms, and the vias make up 45% of the resistance
of the routed signal wire, so their values matter. The capacitance fit leaves
0.49 fF rms on a mean of 2.30 fF, the spread of coupling (63.5% of the
total) from net to net. A fit over only the nets of the 500 worst setup paths
at SS (2,602 nets) or of the 441 pins above 100 ps (166 nets) gives the same
resistance and capacitances within 0.03 fF/um.

======= ================= ================= ========== ===========
Layer   Platform R, C     Fitted R, C       Nets       Wire (um)
======= ================= ================= ========== ===========
M2      46.2, 0.185       29.7, 0.180       110,870    209,205
M3      36.3, 0.154       31.3, 0.172       115,241    331,398
M4      20.3, 0.189       18.0, 0.223       46,819     404,423
M5      19.3, 0.172       19.0, 0.186       19,963     109,735
M6      11.9, 0.176       11.9, 0.231       12,214     279,708
M7      12.5, 0.147       12.5, 0.166       1,889      12,342
======= ================= ================= ========== ===========

Resistance is in ohm and capacitance in fF per um. The vias fit to 17.4,
17.8 and 17.7 ohm on V1 to V3 (341,160, 724,748 and 223,057 vias), 12.3 and
12.2 ohm on V4 and V5, and 8.6 ohm on V6, against the platform's 17.2, 11.8
and 8.2 ohm. M4 and M6, which carry the long wires along the strip, are 18%
and 31% above the platform's capacitance.

The placement estimate has one value for every signal wire and no vias. It is
the fitted layers averaged as the wire of the 500 worst paths is layered (M2
14.8%, M3 20.2%, M4 38.4%, M5 7.4%, M6 18.1% and M7 1.1% of 35,244 um), with
the same paths' via resistance spread over their length. That gives 21.3 ohm/um
of wire and 15.6 ohm/um of vias, so 36.9 ohm and 0.204 fF per um, against the
platform's 32.3 ohm and 0.173 fF.

The probe then times the 200 worst setup endpoints of the extraction at SS on
the same database, with the placement estimate, with the global route
estimate and with the SPEF. For the global route it drops the detailed wires
in its own session and routes with the stage's layers and adjustments, which
ended without overflow. In the table, d is the estimated slack less the
extracted slack at each endpoint, so a positive d is an optimistic estimate.

============================== ========= ========= ======= ======= ========
Estimate                       Worst     Mean d    Std d   p95 d   Max d
============================== ========= ========= ======= ======= ========
Extracted (SPEF)               -73.0     n/a       n/a     n/a     n/a
Placement, platform values     -46.8     62.4      18.9    93.1    121.7
Placement, fitted values       -111.9    19.3      22.1    52.0    76.3
Global route, platform values  -43.7     13.5      18.5    44.2    68.2
Global route, fitted values    -63.6     0.6       16.9    21.1    55.9
Detailed wires, platform       -57.0     19.0      10.5    34.8    48.3
Detailed wires, fitted         -65.8     6.8       9.6     20.2    25.2
============================== ========= ========= ======= ======= ========

Slacks are in ps. The last two rows time the detailed wires themselves with
the layer values, before the probe drops them. The fitted values bring the
global route's mean onto the extraction, and its 95th percentile of optimism
from 44.2 to 21.1 ps. On the detailed wires the spread is 9.6 ps, the net to
net variation of coupling and wire shape that a per-layer value can only
average, so the rest of the global route's 16.9 ps comes from its own wire
lengths and layers. The placement estimate stays optimistic on these
endpoints, by 19.3 ps on average. Note that the endpoints are the
extraction's worst, so every estimate looks somewhat optimistic on them. The
fitted placement estimate's own worst slack (-111.9 ps) is 38.9 ps below the
extraction's, so it is pessimistic at some endpoints.

The slew count (pins above 100 ps at SS) is 441 on the extraction, 0 on the
placement estimate with the platform's values and 854 with the fitted ones.
On the global route estimate it is 4,572 with the platform's values and 4,878
with the fitted ones, so the global route estimate counts slew failures that
the extraction does not find. Most of them (3,708 of 4,947 on the detailed
wires) are scan enable pins at 100 to 110 ps, of which the extraction puts
all but 31 under the limit.

The setup margin at placement, clock tree and global route covers what the
estimate misses. From the table above you can take 21 ps at global route and
52 ps on the placement estimates, the 95th percentile of optimism with the
fitted values. The worst endpoints were 56 and 76 ps optimistic.

DFT
---

The tile has full scan with eight chains. The flow swaps every flip-flop for an
``SDFH`` scan cell and stitches the chains by location. The strip is cut into
eight horizontal bands that hold about the same number of flip-flops, and chain
c runs west to east through band c, from ``scan_in[c]`` at the west end to
``scan_out[c]`` at the east end. Within a band the flip-flops of one clock
group (the free registers, or those of one clock gate) are chained together
where the group's first flip-flop stands, and every change of clock group
along a chain passes a DLLx1 lockup latch clocked from the launching
flip-flop's clock. The latch is open while that clock is low, so the next
group captures the bit half a cycle later whatever the skew between the two
groups. ``scan_en`` reaches the flip-flops through a buffered tree: a trunk
along the centre line, a branch buffer in each half of 16 columns, and one
buffer for every 32 neighbouring flip-flops of a chain. Clock gates are ICG cells behind
``xpb_clock_gate``, with their test enable on ``scan_en``, so they are open
during shift. The two reset synchronizer flip-flops are not scanned, and
``scan_mode`` bypasses the synchronizer so that ``rst_n`` acts directly during
test. The SRAMs are not tested by scan, and the tile has no memory self-test.

Reset
-----

``rst_n`` is sampled by the two-stage synchronizer in ``xpb_reset_sync`` on
both edges, so no flip-flop ever sees the pin change between clock edges. An
asynchronous clear on the synchronizer would let its output fall at any time,
into the data inputs of flip-flops that all have a synchronous reset, and
ports could then enter reset in different cycles while their neighbours still
run. Every flip-flop has a synchronous reset, which also suits ASAP7's scan
flip-flops, since none has an asynchronous reset. A 6-bit hold counter behind
the synchronizer keeps the tile in reset for 40 cycles after the synchronizer
sees ``rst_n`` high again. Every reset therefore lasts longer than the link
round trip of 23 cycles, however short the pulse on ``rst_n``, and a cell that
a sender launched before it saw ``credit{i}_reset`` arrives while the tile
still ignores its inputs. Without the hold, a short pulse could let such a cell
in after reset and give its sender a credit more than admission counts. The
synchronizer's output reaches about 12,000 flip-flops, which one net cannot do
across the strip in one cycle (run R02 missed by 790 ps there), so
it drives one distribution register for each unit and each unit's reset tree
starts from its own register. For the same reason every unit, and every lane
of the read crossbar, keeps its own rotation counter. The counters leave reset
at the same edge and stay equal, and each is 0 during reset. The tile has one clock and one
reset, so a reset always covers the whole tile. What the ports do during and
after reset is in the interface specification (section Reset). The SRAMs are not
cleared, which is safe because no data or link entry is read before it has been
written since reset.
