Civet-XPB interface
===================

Civet-XPB is the crosspoint buffer tile of the 32-port carrier fabric. It takes
128-byte cells from four input links, keeps them in a shared pool of 256 cells
and sends each cell to one of eight output links when that output's arbiter
asks for it. This document specifies what you see at the ports and in the
registers. It is complete enough to build a testbench and a reference model
from, and it fixes every latency that a testbench can observe.

The tile is built with ``NUM_BANKS`` = 16, so a cell is 16 beats of 64 bits.
The outline is fixed at 506.25 x 101.25 um. A change to the behaviour
specified here needs a reason from a report, a review or a failing test.

Conventions
-----------

Every port is synchronous to the rising edge of ``clk``. An input is sampled
at a rising edge, and an output changes only just after a rising edge. Every
input and every output has its own register at the pin.

Edges are numbered from the end of reset. Edge 0 is the first rising edge at
which the tile is out of reset, which is the 44th rising edge after
``rst_n`` rises (see `Reset`_). A statement such as "sampled at edge a" means that the
testbench drives the value after edge a-1 and the tile captures it at edge a.
A statement such as "visible after edge a" means that the testbench sees the
value when it samples at edge a+1.

The rotation phase of edge n is n mod 16.

Ports
-----

Input links (north edge, ``i`` = 0 to 3):

=================== ===== ========= ===============================================================
Port                Width Direction Meaning
=================== ===== ========= ===============================================================
``in{i}_valid``     1     in        A beat is present
``in{i}_sop``       1     in        The beat is the first of a cell
``in{i}_type``      19    in        Cell type, read on the first beat only
``in{i}_data``      64    in        Beat data
``credit{i}_valid`` 1     out       One credit is returned for queue (i, ``credit{i}_queue``)
``credit{i}_queue`` 3     out       Output number of the returned credit, zero while no credit is
                                    returned
``credit{i}_reset`` 1     out       High while the tile is in reset
=================== ===== ========= ===============================================================

Output links (south edge, ``j`` = 0 to 7):

==================== ===== ========= ================================================
Port                 Width Direction Meaning
==================== ===== ========= ================================================
``out{j}_valid``     1     out       A beat is present
``out{j}_sop``       1     out       The beat is the first of a cell
``out{j}_type``      19    out       Type of the cell, held on all 16 beats
``out{j}_data``      64    out       Beat data
``deq{j}_valid``     1     in        The arbiter requests one cell
``deq{j}_queue``     2     in        Input number of the requested queue (i, j)
``deq{j}_ready``     1     out       The read engine can take a request
``nonempty{j}``      4     out       Bit i is high while queue (i, j) holds a cell
==================== ===== ========= ================================================

Clock, reset and scan:

============== ===== ========= ====================================================
Port           Width Direction Meaning
============== ===== ========= ====================================================
``clk``        1     in        Core clock, 1.0 GHz (100 MHz in scan shift)
``rst_n``      1     in        Reset, active low, synchronized in the tile
``scan_en``    1     in        Scan shift enable, also the clock-gate test enable
``scan_mode``  1     in        Scan test mode, bypasses the reset synchronizer
``scan_in``    8     in        Scan chain inputs
``scan_out``   8     out       Scan chain outputs
============== ===== ========= ====================================================

A queue is named (i, j) for input i and output j. Its number is q = 8i + j.

Cell type
---------

The type field is 19 bits. Bits 2 to 0 give the destination output. Bit 3
marks a configuration cell on input 0. On inputs 1 to 3 bit 3 has no meaning
and passes through like the upper bits. The tile stores the whole 19-bit type
and drives it unchanged on ``out{j}_type``.

Rotation
--------

The sixteen data banks are shared by twelve links in a fixed rotation. At edge
n, link k uses bank (n + offset(k)) mod 16.

=========== ========= ============= =============================
Link        offset(k) Bank 0 phase  Enqueue, dequeue phase
=========== ========= ============= =============================
Input 0     0         0             enqueue at phase 0
Input 1     4         12            enqueue at phase 12
Input 2     8         8             enqueue at phase 8
Input 3     12        4             enqueue at phase 4
Output 0    1         15            dequeue at phase 13
Output 1    2         14            dequeue at phase 12
Output 2    3         13            dequeue at phase 11
Output 3    5         11            dequeue at phase 9
Output 4    6         10            dequeue at phase 8
Output 5    7         9             dequeue at phase 7
Output 6    9         7             dequeue at phase 5
Output 7    10        6             dequeue at phase 4
=========== ========= ============= =============================

The bank 0 phase of a link is the phase of the edges at which its slot is at
bank 0, (-offset(k)) mod 16. Slots 11, 13, 14 and 15 are idle.

Input link
----------

A cell is exactly 16 beats on consecutive edges. The first beat has
``in{i}_sop`` high and carries the type. There is no back-pressure, so the
sender must hold a credit for the cell's queue before it sends the first beat,
and each cell uses one credit. A configuration cell on input 0 needs no
credit. Cells may follow each other with no idle edge between them.

The following are protocol errors. Each one adds one to the protocol error
counter:

- A gap in ``in{i}_valid`` before the sixteenth beat. The cell is aborted.
- A beat with ``in{i}_sop`` high before the sixteenth beat of the current cell.
  The current cell is aborted, and the new beat starts a new cell.
- A beat with ``in{i}_valid`` high and ``in{i}_sop`` low outside a cell. The
  beat is dropped.
- A pool cell whose queue has no credit outstanding at the tile. The cell is
  dropped and no credit is freed.
- A configuration cell on input 0 while an earlier configuration cell has not
  had its response sent. The new cell is dropped.

A pool cell for a failed queue (see `Link errors`_) uses its credit like any
other cell and is dropped without a protocol error. It takes no address, so
C(q) and A(q) fall by one and Q(q) does not change, and its freed credit is
held until reset. Once the sender has used the credits that it held for the
failed queue, a further cell for it has no credit outstanding and is a
protocol error like any other.

An aborted pool cell is never enqueued. Its credit has already been freed, so
admission handles it as for a good cell. Its address is either returned to the
free pool at the edge W + 16 at which the cell would have joined its queue, or
kept by the input for its next cell, so no other cell can be written to it
while its write slots run.

Aborted cells stop counting in Q(q) at the edges W + 17 to W + 20 of the write
slot that they belong to, one cell or two cells of one queue at each edge. The
first of these edges goes to the cell that owns the slot, if it is aborted. A
cell that a start of cell cuts before its writes begin belongs to the slot of
the cell that takes its address. Up to eight such cells of one queue (six when
the slot's own cell is also aborted) therefore stop counting by W + 20, and the
others stop counting in the input's next rotations, on the same terms at
W + 33 to W + 36 and so on.

The first beat of a cell sampled at edge a is written to bank 0 at the first
edge W >= a + 3 whose phase is the input's bank 0 phase, and beat k goes to
bank k at edge W + k. The cell joins its queue at edge W + 16, so the cell can
be dequeued from edge W + 17, and ``nonempty`` shows it after edge W + 17.

Credits
-------

Admission keeps, for each queue q:

- Q(q), the cells of q that hold an address, counted from the edge at which
  their first beat is accepted until the address returns to the free pool,
- C(q), the credits that the tile has sent and the sender has not used,
- A(q) = Q(q) + C(q),
- H(q), the credits that are freed and held,
- r(q), the reserve (2 after reset).

Four addresses are always held ready by the inputs, so 252 addresses are left
for cells. The unpromised shared space is

    S = 252 - sum over q of max(A(q), r(q)).

When the first beat of a pool cell is accepted, its credit is freed: C(q) falls
by one, Q(q) rises by one and H(q) rises by one. A cell for a failed queue also
frees its credit, but takes no address, so C(q) and A(q) fall by one (see
`Input link`_). A held credit of q can leave in a cycle when one of these
holds:

- within the reserve: A(q) + 1 <= r(q) and S >= 0,
- under the threshold: A(q) + 1 > r(q), S >= 1 and
  8 (A(q) + 1 - r(q)) < 8 alpha S.

Alpha is a power of two from 1/8 to 8, set by the ``ALPHA`` register. When a
credit leaves, C(q) and A(q) rise by one and H(q) falls by one. These rules
keep the sum of A(q) at or below 252, so the pool never overflows.

Admission changes the counts at the edges in this table. A credit that leaves
at edge n is chosen on the counts after edge n - 1, so a change lets a credit
leave from the next edge on.

================================================== ==================================
Event                                              Counts change at edge
================================================== ==================================
First beat of a pool cell sampled at edge a        a + 2
First beat of a cell for a failed queue at edge a  a + 2, and a + 3 for S
Credit leaves (``credit{i}_valid`` after edge e)   e
Address returns to the free pool at edge S + 17    S + 18, S being the read edge
Aborted pool cell                                  W + 17 to W + 20 (see `Input link`_)
================================================== ==================================

A freed credit can therefore leave from edge a + 3, and a credit that a
returned address lets leave, from edge S + 19. The test for a credit under the
threshold at edge n is made a cycle ahead, on the counts after edge n - 2 and
the returns, aborts and credits of edge n - 1. For that test the unit of S that
a dropped cell frees is added at edge a + 4, and the exact change of a
``RESERVE`` write at edge s + 6 (see below), one edge later than for credits
within the reserve. A credit under the threshold that leaves at the edge at
which returned addresses or aborted cells of its own queue take A(q) to r(q) or
below takes one unit of S more than the rules give, until the next edge.

At most one credit leaves on each ``credit{i}`` port in a cycle. Within-reserve
credits can leave on all four ports in the same cycle, while at most one
credit in a cycle leaves under the threshold, from input (n mod 4) at edge n.
A freed credit that is eligible and is the only held credit of its input
leaves within 8 cycles of the edge at which the first beat of its cell was
sampled, so the sender sees it at the latest at that edge plus 9. A credit
under the threshold can leave one slot (4 cycles) after this bound when the
change of S that makes it eligible reaches its test late, as described above
for returns, dropped cells and a credit whose own queue's address returns, or
one slot for each configuration write that holds it (see below). While the
``RESERVE`` writes of a configuration cell run, credits of both kinds can wait
longer. The order in which one input's eligible credits leave is free.

A credit that leaves the tile must come back in a cell soon enough for two
credits to carry one cell in every rotation. The sender and the links must
therefore bring the first beat of a cell to the tile within 23 cycles of the
edge after which its credit leaves (``credit{i}_valid`` high), so that a credit
is used again within 32 cycles of its last use. This limit is the link round
trip that the rest of this document assumes.

After reset, H(q) = r(q) = 2 and A(q) = 0 for every queue. From edge 0 each
input returns its 16 reserve credits, one per cycle, so the sender holds two
credits for every queue within 17 cycles.

A write to a ``RESERVE`` register with a value below 2 or above 252 is refused
and changes nothing. A write of 2 to 252 with step edge s (see
`Configuration`_) is checked by admission at edge s + 3. It is refused if it
would take the sum of reserves above 252, or if it raises r(q) by d and the
shared space that admission counts at that edge is less than d (see below).
An accepted write changes r(q) at edge s + 3 and H(q) at edge s + 4. The
reserve is the number of credits that a queue keeps in circulation, so a queue
with no reserve would never receive a credit again, and one with a single
credit could not carry a cell in every rotation. A raised reserve adds the
difference to H(q). Those credits leave under the rules above, so they leave
only while S >= 0. A lowered reserve first takes the difference from H(q). What
H(q) cannot cover is taken from the next credits of q that are freed. The
credits that queue q has in circulation, C(q) + H(q) minus what is still owed,
always equal r(q), so after traffic stops, the queues drain and the sender has
spent what it still owed, the sender holds r(q) credits for every queue that
has not failed. Until then a sender can hold up to r(q) plus the debt.

Every write of 2 to 252 acts on the credits as follows, whether it is accepted
or refused and even when it writes the present value:

- No credit leaves under the threshold at edge s + 3 or s + 4. Queue q sends
  no credit at edge s + 3, nor at s + 4 when the write is accepted.
- Admission takes the written value off S at edge s + 3 and replaces it with
  the exact change of max(A(q), r(q)) at edge s + 5. While S is below the
  written value, the within-reserve credits wait at edges s + 4 and s + 5. A
  credit under the threshold whose slot is s + 5 or s + 6 is tested on S less
  the written value, so it can wait for its next slot.

``RESERVE`` writes at consecutive step edges therefore hold the credits under the
threshold from the first write's s + 3 to the last write's s + 4. A write to
``ALPHA`` that changes alpha holds the credits under the threshold at edge s + 1,
and the new alpha governs them from edge s + 2.

The shared space that the check of a raise counts is S after edge s + 2, with
the delays given above. It includes an address that returned to the free pool
at edge s + 1 or earlier and a cell for a failed queue whose first beat was
sampled at edge s - 1 or earlier, and no later ones. A ``RESERVE`` write at step
edge s - 1 or s - 2 is counted at its full raise if it was an accepted raise,
and as no change otherwise, so a raise accepted one or two steps before is
charged its whole d even where max(A(q), r(q)) rose by less. Earlier writes are
in S at their exact change. No credit under the threshold
leaves at the check edge, so a raise never takes S below zero, and a
within-reserve credit waits only for the two-cycle dip of a written value. A
refused write sets the error bit of its response beat, and you can repeat a
refused raise once enough cells above their queues' reserves have drained.

Output link
-----------

The arbiter requests a cell from queue (i, j) by holding ``deq{j}_valid`` with
``deq{j}_queue`` = i. A request transfers at an edge where ``deq{j}_valid`` and
``deq{j}_ready`` are both high. The read engine holds one request. Its
``deq{j}_ready`` is low from the transfer until the request is handled, and it
rises just after the handling edge.

A request that transferred at edge a is handled at the first edge P >= a + 1
whose phase is output j's dequeue phase. At P the engine does one of three
things:

- It takes the head cell of the queue. The queue's length falls by one at P,
  and the cell is read from edge S = P + 2, whose phase is the output's bank 0
  phase. Beat k is read from bank k at edge S + k.
- It refuses the request if the queue is empty or has failed. The refused
  dequeue counter rises by one. An enqueue onto an empty queue at the same
  edge P does not count, so that request is refused.
- It keeps the request for the next rotation if the queue holds two or more
  cells and its head link is not yet valid (see `Queue order`_), and handles
  it again at P + 16. With the fixed enqueue and dequeue phases every refill
  ends before the queue's next dequeue phase, so this is a guard that normal
  operation never reaches.

The first beat of a cell read from edge S is visible on ``out{j}`` after edge
S + 3, so the testbench samples it at edge S + 4. This interval, from S to the
edge at which the first beat is sampled, is reported as ``first_beat_cycles``
and must be at most 8. Beats 1 to 15 follow on consecutive edges. The cell's
address returns to the free pool at edge S + 17.

With a request transferred before every dequeue phase, an output sends one
cell in every rotation, back to back.

Every transferred request ends with a rise of ``deq{j}_ready``, and the arbiter
can tell from the ports alone whether it will deliver a cell. If
``deq{j}_ready`` is sampled high at edge h after being low since the transfer,
the request was handled at edge h - 1, and its cell's first beat is sampled at
edge h + 5. If ``out{j}_sop`` is low at edge h + 5, the request delivered
nothing: it was refused, or a reset cancelled it. A configuration response on
output 0 never starts at that edge, since it takes a dequeue phase of its own
and the pending request then waits for the next one. The arbiter must then take the request as
answered and not wait for a cell.

A reset cuts a cell that is being sent: ``out{j}_valid`` falls before the
sixteenth beat. A cell with fewer than 16 beats on ``out{j}`` is incomplete and
must be dropped by the receiver.

``out{j}_valid`` is high on exactly the 16 beats of each cell, and
``out{j}_sop`` on the first. ``out{j}_type`` holds the cell's type on every
beat and is zero between cells. ``out{j}_data`` is zero between cells.

``nonempty{j}[i]`` is high after edge n when queue (i, j) holds at least one
cell after edge n-1 and has not failed. It is a view of the length and can
be a cycle behind it, so an arbiter can still have a request refused.

Queue order
-----------

Every queue delivers its cells in the order in which their first beats
arrived, and every delivered cell carries exactly the beats and type that
were sent. Cells of one input to different outputs, and cells of different
inputs to one output, are independent, so their relative order is free.

An enqueue and a dequeue can land on the same queue at the same edge. On a
queue that holds one cell, the dequeue takes that cell and the enqueued cell
becomes the head, so the length stays at one. The dequeue of a one-cell queue
needs no valid head link, since the queue's tail is its head. The enqueued cell
becomes the head with its head link invalid, and a later enqueue onto it
forwards the new link. With queues (1, 1), (2, 4) and (3, 7), whose input's
enqueue phase is their output's dequeue phase, this happens in every rotation
at full rate. On an empty queue, the dequeue is refused as above and the
enqueued cell stays.

Each queue keeps its head cell's link entry in a register. A dequeue uses it
to find the next head, so the read of the link bank is never on the dequeue's
path. The refill of that register takes at most 6 cycles, which is shorter
than one rotation, so a request on a queue with its head link invalid can
only wait one rotation.

Link errors
-----------

Link entries are stored with SEC-DED over 27 bits (7 check bits). When a refill
reads an entry with one bit in error, the entry is corrected and the
``ECC_CORRECTED`` counter rises by one. With two bits in error, the
``ECC_UNCORRECTABLE`` counter rises by one and the queue fails. A failed queue
keeps its cells and its held credits until reset, its ``nonempty`` bit stays
low, and every request to it is refused. Its bit in ``FAILED_QUEUES`` is set.
A cell whose first beat was accepted before the queue failed is written, joins
the queue and is kept until reset with the others, and a later cell for the
queue is dropped (see `Input link`_). The other queues are not affected.

The ``ECC_INJECT`` register flips bits of the next link entry written to a link
bank: bit 0 of the code word for a single error, bits 0 and 1 for a double
error. With both bits of the register set, the error is double. The register
clears itself when the entry is written. An entry that is
forwarded straight into a head link register is not read back, so the error is
seen only when that entry is later read by a refill, which needs the queue to
hold at least three cells when the entry is written.

Configuration
-------------

A configuration cell is a 16-beat cell on input 0 with type bit 3 set. Each
beat holds one command:

========= ==============================================================
Bits      Field
========= ==============================================================
63        Command present (0: the beat is ignored)
62        Write (1) or read (0)
55:48     Register address
31:0      Write data
========= ==============================================================

The commands run in beat order. The response is a 16-beat cell on output 0
with the request's type. Its beat k answers command k:

========= ==============================================================
Bits      Field
========= ==============================================================
63        Command present, copied
62        Write, copied
61        Error: unknown address, refused write or write to a read-only register
55:48     Register address, copied
31:0      Read data. After a write, the register's value after the write
========= ==============================================================

The other bits of a response beat are zero, and a beat with bit 63 clear is
answered with zero. The commands run one per cycle, in beat order, after the
whole cell has arrived, so an aborted configuration cell runs no command and
gets no response. If the last beat of the request is sampled at edge L,
command k runs at step edge s = L + k + 3. A write to ``ALPHA`` or
``ECC_INJECT`` and a clearing write take effect at s, and the effects of
``ALPHA`` and ``RESERVE`` writes on the credits are counted from s (see
`Credits`_). The response takes the first dequeue phase P of output 0 at or
after edge L + 20, ahead of any pending request, and goes out exactly like a
pool cell read from S = P + 2. A pending request of output 0 then waits for
the next rotation. Only one configuration cell can be outstanding. The next one
is accepted from the edge after the response's last beat is sampled. An aborted
configuration cell is not outstanding, so the next one is accepted, even at the
edge that aborts it.

Registers
---------

Counters are 16 bits and stop at 65535. Writing any value to a counter or
high-water register clears it (a high-water register then restarts from the
present value). ``ALPHA`` and ``RESERVE`` refuse a value outside their range,
and ``ECC_INJECT`` takes bits 1 and 0 of the data. An unknown address reads
zero.

======= ===================== ==== ======= =============================================
Address Register              Bits Reset   Meaning
======= ===================== ==== ======= =============================================
0x00    ``ALPHA``             3    3       Alpha = 2^(value - 3), 0 to 6. 7 is refused
0x01    ``ECC_INJECT``        2    0       Bit 0 single error, bit 1 double error
0x02    ``ECC_CORRECTED``     16   0       Corrected link entries
0x03    ``ECC_UNCORRECTABLE`` 16   0       Uncorrectable link entries
0x04    ``PROTOCOL_ERRORS``   16   0       Input protocol errors, all inputs
0x05    ``REFUSED_DEQUEUES``  16   0       Refused dequeue requests, all outputs
0x06    ``POOL_HIGH_WATER``   9    4       Most addresses taken at once
0x07    ``FAILED_QUEUES``     32   0       Bit q set when queue q has failed (read only)
0x08    ``RESERVE_SUM``       9    64      Sum of the reserves (read only)
0x20+q  ``RESERVE[q]``        8    2       Reserve of queue q, 2 to 252
0x40+q  ``HIGH_WATER[q]``     9    0       Longest length of queue q
======= ===================== ==== ======= =============================================

Addresses taken counts the four ready addresses, queued cells, cells being
written and cells being read. A cell whose first beat is sampled at edge a is
counted when its input takes a new ready address in its place, at edge a + 4
when no other input is waiting for one and by edge a + 16 at the latest. A
cell that takes over the address of an aborted cell adds nothing. An address
leaves the count when it returns to the free pool, at edge S + 17 after a read
from S and at edge W + 16 for an aborted cell. ``POOL_HIGH_WATER`` sees a
change of the count two edges after it. Queue length counts enqueued cells
that have not been dequeued.

Reset
-----

``rst_n`` is sampled by a two-stage synchronizer, so both its fall and its
rise act at a rising edge of ``clk``. The synchronizer's output then reaches
each unit through a register of its own. The tile has one clock and one reset,
so a reset always resets the whole tile.

The tile is in reset from the fourth rising edge after ``rst_n`` falls until
edge 0, which is the 44th rising edge after ``rst_n`` rises. A hold counter
keeps the tile in reset for 40 cycles after the synchronizer sees ``rst_n``
high again, so every reset lasts at least 40 cycles at the ports, however
short the pulse on ``rst_n``. A pulse of two cycles or more always resets the
tile. A shorter pulse resets it fully or not at all, depending on whether a
rising edge samples it.

The 40 cycles cover the link round trip of 23 cycles (see `Credits`_), so
every beat that a sender launched before it saw ``credit{i}_reset`` reaches
the tile while it is still in reset, and is ignored.

``scan_mode`` high bypasses the synchronizer and the hold counter, so
``rst_n`` then acts through the distribution register alone. The tile is then
in reset from the second rising edge after ``rst_n`` falls, and edge 0 is the
second rising edge after ``rst_n`` rises. The hold counter still runs, so
``scan_mode`` must stay high through the 42nd rising edge after ``rst_n``
rises, or the tile goes back into reset until the 44th.

While the tile is in reset:

- ``credit{i}_reset`` is high, and ``credit{i}_valid``, ``out{j}_valid``,
  ``out{j}_sop``, ``deq{j}_ready`` and ``nonempty{j}`` are low,
- no input beat and no dequeue request is accepted.

``credit{i}_reset`` tells the sender to clear its credit counts for this tile,
to drop a partial cell and to send nothing until it has new credits. Cells
inside the tile and in flight are lost. A request that was transferred on
``deq{j}`` and not yet handled is cancelled, and a cell that is being sent on
``out{j}`` is cut short (see `Output link`_).
Reset empties every queue, frees every address, clears the counters and the
failed queues, and restores every register to its reset value. SRAM contents
are not cleared, and nothing reads an entry that has not been written since
reset.

After reset, input i holds address i ready and addresses 4 to 255 are free.
``credit{i}_reset`` falls after edge 0, and the reserve credits start on
``credit{i}`` after edge 0. A configuration cell whose first beat is sampled
at edge 0 is accepted. ``deq{j}_ready`` is high after edge 0, so the first
request can transfer at edge 1.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are low, and ``scan_out``
shows the last flip-flop of each chain, which carries no meaning there. The RTL
ties ``scan_out`` low, and the flow inserts eight scan chains from ``scan_in[c]`` to
``scan_out[c]``. In shift mode ``scan_en`` and ``scan_mode`` are high, clock
gates are open and each chain shifts one bit per edge. The two reset
synchronizer flip-flops are not on a chain.
