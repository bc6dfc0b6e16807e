Civet-XPB units
===============

This document gives the units of the tile and the signals between them. The
port-level behaviour is in the interface specification. Parameters and the
rotation offsets are in ``rtl/xpb_pkg.sv``.

Every unit uses ``clk`` and the synchronous reset ``reset`` (active high),
which comes from ``xpb_reset_sync``. Every signal between units is driven
from a register unless the table says otherwise. A pulse is high for one cycle.

Edge numbers below follow the interface specification. The rotation counter
``phase`` is a 4-bit register in the top that is 0 during reset and counts
every edge, so in the cycle before edge n it holds n mod 16. Every unit that
needs it takes it as an input.

Pointer manager
---------------

``xpb_pointer_manager`` holds the 32 queues, the free bitmap, the allocator
and the two link banks. It takes at most one enqueue and one dequeue in each
cycle and completes both, on the same queue or on different ones, at that
edge.

====================== ===== === ==================================================
Signal                 Width Dir Meaning
====================== ===== === ==================================================
``enqueue_valid``      1     in  A cell has been written (or aborted), pulse
``enqueue_discard``    1     in  The cell was aborted: free its address only
``enqueue_queue``      5     in  Queue number q = 8i + j
``enqueue_address``    8     in  Cell address
``enqueue_type``       19    in  Cell type
``dequeue_valid``      1     in  A read engine asks for the head of a queue, pulse
``dequeue_queue``      5     in  Queue number
``dequeue_taken``      1     out Registered at the dequeue edge: the head was taken
``dequeue_refused``    1     out Registered: the queue was empty or failed
``dequeue_wait``       1     out Registered: the head link was not valid
``dequeue_address``    8     out Registered: address of the cell taken
``dequeue_type``       19    out Registered: type of the cell taken
``release_valid``      1     in  A cell's last beat has been read, pulse
``release_address``    8     in  Its address
``ready_address``      4x8   out Address held ready for each input
``ready_taken``        4     in  Input i has used its ready address, pulse
``queue_nonempty``     32    out Length above zero and not failed
``queue_failed``       32    out Set by an uncorrectable link entry
``queue_length``       32x9  out Length of each queue, for the high-water marks
``addresses_taken``    9     out Addresses not in the free bitmap
``inject_single``      1     in  Flip bit 0 of the next link entry written
``inject_double``      1     in  Flip bits 0 and 1 of the next link entry written
``inject_done``        1     out The injection has been applied, pulse
``ecc_corrected``      1     out A refill corrected one bit, pulse
``ecc_uncorrectable``  1     out A refill found two bits in error, pulse
====================== ===== === ==================================================

A dequeue request is presented in the cycle before the dequeue edge P, from the
read engine's registers, and the three outcome bits and the cell are
registered at P. The read engine captures them at P + 1.

After ``ready_taken[i]``, a new ready address is given to input i within 15
cycles. ``enqueue_discard`` and ``release_valid`` can both be high in one cycle.

Admission
---------

``xpb_admission`` holds Q(q), C(q), H(q), the debt for lowered reserves and
the reserves, and drives the credit ports. The rules are those of the
interface specification.

====================== ===== === ==================================================
Signal                 Width Dir Meaning
====================== ===== === ==================================================
``arrive_valid``       4     in  Input i accepted the first beat of a pool cell
``drop_valid``         4     in  Input i dropped the first beat of a pool cell for a failed queue
                                 that had a credit, which uses the credit
``arrive_output``      4x3   in  Output number of the arrival or the drop
``leave_valid``        2     in  A cell gave up its address (release, discard)
``leave_queue``        2x5   in  Its queue number
``leave_double``       1     in  The discard on ``leave_valid[1]`` is two leaves
``credit_available``   32    out C(q) > 0, for the ingress check
``queue_failed``       32    in  From the pointer manager
``alpha_code``         3     in  ``ALPHA`` register
``reserve_write``      1     in  Write request from the configuration unit, pulse
``reserve_queue``      5     in  Queue number
``reserve_value``      8     in  New reserve
``reserve_accepted``   1     out The write was applied, pulse three cycles after the request
``reserve_refused``    1     out The write was refused, pulse three cycles after the request
``reserve``            32x8  out Present reserves
``reserve_sum``        9     out Sum of the reserves
``credit_valid``       4     out To the ports ``credit{i}_valid`` (pin registers)
``credit_queue``       4x3   out To the ports ``credit{i}_queue``
``credit_reset``       4     out To the ports ``credit{i}_reset``
====================== ===== === ==================================================

``leave_valid[0]`` comes from the read engines' releases and ``leave_valid[1]``
from the ingress discards, through the top. ``leave_double`` goes with
``leave_valid[1]`` and takes two cells of the queue off Q(q) at once.

A reserve write is checked at the third edge after its request and, if it is
accepted, applied at that edge, and the written difference moves into H(q) at
the edge after that. The check refuses a write that takes the sum of reserves
above the budget, or a raise that the shared space does not cover. It adds to
the space register a margin formed a cycle early (``check_margin``), which puts
back the value that each of the two writes before took off the space and
charges them as the interface specification states (section Credits). No credit
under the threshold is chosen at the check edge, because ``threshold_fits`` is
cleared by the request, nor at the edge after it (``threshold_hold``). A
dropped cell lowers C(q) and A(q) at the edge after ``drop_valid``, and the
space that it frees joins the space register one edge later (``drop_gain``),
away from the credit choice.

The written queue number is decoded into one bit per queue a cycle ahead, and
the staged counts are kept in one copy for each input's eight queues, so that
each queue's update reads only its own flags and a copy placed near it.
The queue counts are the same at every edge as with a single staged copy, which
``make admission-equivalence`` checks against release 1.0's unit with the same
drop and raise check added.

Configuration
-------------

``xpb_config`` receives configuration cells from input 0, runs their commands,
holds the registers that are not in the other units, and supplies the response
cell to read engine 0.

====================== ===== === ==================================================
Signal                 Width Dir Meaning
====================== ===== === ==================================================
``request_valid``      1     in  A beat of a configuration cell, from ingress 0
``request_sop``        1     in  Its first beat
``request_last``       1     in  Its sixteenth beat, the cell is complete
``request_abort``      1     in  The cell was aborted
``request_type``       19    in  Type of the cell
``request_data``       64    in  Beat data
``busy``               1     out A configuration cell is outstanding
``response_ready``     1     out The response can be sent
``response_type``      19    out Type of the response cell
``response_start``     1     in  Engine 0 has committed a slot to the response, pulse
``response_beat``      4     in  Beat index wanted in this cycle
``response_data``      64    out Beat selected by ``response_beat``, combinational
``response_done``      1     in  The last beat has been sent, pulse
``protocol_error``     4     in  One pulse per input protocol error
``config_error``       1     out Protocol error of a second configuration cell, pulse
``refused_dequeue``    1     in  From the pointer manager, pulse
``ecc_corrected``      1     in  Pulse
``ecc_uncorrectable``  1     in  Pulse
``queue_failed``       32    in  Failed queues
``queue_length``       32x9  in  Queue lengths
``addresses_taken``    9     in  Pool use
``alpha_code``         3     out ``ALPHA`` register
``inject_single``      1     out ``ECC_INJECT`` bit 0
``inject_double``      1     out ``ECC_INJECT`` bit 1
``inject_done``        1     in  Clears ``ECC_INJECT``
``reserve_*``                    Write port and read values of the admission unit
====================== ===== === ==================================================

``busy`` is high from the first beat of an accepted configuration cell until
``response_done``, or until ``request_abort`` when the cell is aborted. A cell
whose first beat comes with the abort of the one before is accepted at once.
Ingress 0 keeps the same state from its own starts, aborts and
``response_done``, counts a configuration cell that starts while it is set as a
protocol error on its ``protocol_error`` and drops it, so ``busy`` and
``config_error`` have no load in the top.

The event and status inputs ``protocol_error``, ``refused_dequeue``,
``ecc_corrected``, ``ecc_uncorrectable``, ``queue_failed`` and
``addresses_taken`` are registered once at the unit's boundary, before any
logic, because their sources lie far along the strip from the counters and the
answer registers (the worst setup path of the R14 layout ran from the east
ingress's ``protocol_error`` through the protocol counter). A pulse that its
source drives after edge e is added to its counter at edge e + 2, and a level
that changes at edge e reaches the pool high-water mark and the
``FAILED_QUEUES`` answer at edge e + 2. ``queue_length`` enters without a
register: its 288 bits come from the pointer manager beside the unit, and the
queue high-water marks follow it at edge e + 1.

Each command runs in the cycle before its step edge s, at which its answer is
registered. A read of a counter shows the pulses driven after edge s - 3 or
earlier. A clearing write at step edge s drops those pulses, and the pulse
driven after edge s - 2, which reaches the counter in the clear's own cycle, is
counted after the clear and shows in the write's answer. No pulse is lost or
counted twice. A pool high-water write restarts the mark from the pool use
that its source drove after edge s - 2, and a queue high-water write from the
length driven after edge s - 1.

``inject_done``, the request and response signals and the reserve values from
admission enter without a new register. They take part in the injection
handshake and in the fixed timing of the commands and the response, which one
more cycle would change.

Ingress, banks, crossbar and read engines
-----------------------------------------

``xpb_ingress`` (four) registers the input pins, frames cells, checks
``credit_available`` and ``queue_failed``, keeps the 16-beat alignment
buffer, and drives its write slot through one register stage in each half of
the strip (``write_valid``, ``write_address``, ``write_data`` for banks 0 to 7
and for banks 8 to 15). It pulses ``arrive_valid`` at the edge after the first
beat of an accepted pool cell is sampled, and ``drop_valid`` instead for a pool
cell whose queue has failed while ``credit_available`` is high, which it drops
without an address. ``arrive_output`` carries the output number with either
pulse. The cell's enqueue (or discard) takes place at edge W + 16.

An aborted cell that passes its address to the next cell of its input owes
its leave to that cell's slot. The ingress adds the slot's owed leaves to a
count for each output at edge W + 14. It sends them on ``leave_valid[1]`` in
the four cycles before edges W + 16 to W + 19, which belong to that input
alone, after the discard of the slot's own cell. Each pulse carries the owed
leaves of the lowest output that has any, one leave or, when ``leave_double`` is
high, two of that queue, and the leaves that the four pulses do not carry wait
for the input's next rotation. The limit that this sets on aborted cells is
stated in the interface specification (section Input link). The inputs' cycles
never meet, so the top merges their leaves with an OR.

``xpb_bank`` (sixteen) selects the address, write enable and data for its SRAM
from the four write slots and eight read slots by the phase, and registers the
SRAM's read data at once.

``xpb_read_xbar`` selects, for each output, the bank read register of the bank
that the output's slot read two edges before, first within each half of the
strip (registered) and then between the halves, and loads the output pin
registers.

``xpb_read_engine`` (eight) holds the request register and ``deq{j}_ready``,
presents the dequeue at its phase, holds the cell's address for the 16 read
slots, frames the output cell, and pulses ``release_valid`` at edge S + 17.
Engine 0 also sends the configuration response.
