M01: mutants
============

The first mutant run (V02, ``signoff run signoff/civet_xpb.toml --only
mutants,coverage -j 4`` at commit ad5c2e7) caught 23 of 30 mutants over all
modules and 13 of 20 in control logic, against 26 and 14 needed::

    fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
    fail control: 65 % (at least 70), 13 of 20 caught (1 others proved equivalent)

The survivors sat in cases that the bench reached on one queue or one input
only, while mutants are drawn per instance: the upper half of the free pool,
double link errors read back by a refill, same-edge enqueue and dequeue on
queues other than the one tested, superseded cells on inputs 1 and 3, reserve
debt on other queues, and the ``scan_mode`` bypass of the reset synchronizer.

The bench then gained a full-pool check at the end of every test (reserves
raised until no shared space is left, all 252 cells queued, ``POOL_HIGH_WATER``
read as 256), a ``links`` test that arms single and double link errors for
every queue, sweeps over every queue and input in the ``queue`` and
``protocol`` tests, a reset with ``scan_mode`` high, and a third random seed.

V03 (``make test`` at commit c6c8a36)::

    PASS  mutants      2 of 2 items passed, 569 s
        all: 100 % (at least 85), 30 of 30 caught
        control: 90 % (at least 70), 18 of 20 caught

Two control mutants survive:

- ``u_bank[2].west.data.read_issued`` stuck at 1 opens the read register's
  clock gate in every cycle. The register then loads when no read was made,
  but its value is only used in the cycle after a read, so no port sees the
  change. It is a power-saving enable.
- ``g_queue[4].u_queue.forward_if_dequeue`` with its condition inverted. Queue
  4 (input 0, output 4) joins at phase 0 and is dequeued at phase 8, so an
  enqueue and a dequeue never meet on it at one edge and the condition cannot
  be reached from the ports. Only queues 9, 20 and 31 can meet that way, and
  the ``queue`` test covers them.

On another draw (``--seed 2``, with the bench of commit c6c8a36 on the RTL of
commit e258b7d) the bench caught 26 of 30 and 17 of 20. Of those survivors,
one (a configuration command buffer bit) could be caught by a write of a
value with bit 8 set, which the bench does not make yet.

V06 (``make test`` at commit c0b6bd8, with the reset and reserve changes and
the bench's new review cases)::

    PASS  mutants      2 of 2 items passed, 676 s
    note: survivor 26 (all): rtl/xpb_ingress.sv:350: ingress[3].link.slot_owed[30] stuck at 0
    note: survivor 90 (control): rtl/xpb_bank.sv:74: u_bank[2].west.data.read_issued stuck at 1
    note: survivor 107 (control): rtl/xpb_pm_queue.sv:62: pointer_manager.g_queue[4].u_queue.can_take inverted

Survivors 90 and 107 are the two described above. Survivor 26 is the 4s bit of
the count of superseded cells on queue (3, 7) whose leave from Q(q) is owed to
one write slot. The bench's chains of aborted cells started at any phase, so a
slot boundary split them into groups of three or fewer and the bit was never
set. The ``protocol`` run now sends, on all four inputs at once and for every
queue, a chain of as many cells as the queue's reserve, all but the last cut at
beat 1 by a new start of cell, starting at the first edge of one write window.
It then raises one reserve by exactly the remaining shared space, and every
queue must reach its reserve within 200 cycles. With the mutation applied by
hand to a copy of the RTL, that run fails::

    protocol: raising the reserve of (0,0) by the 8 cells of shared space at edge 5404
    ERROR edge 5674: shared space: sender holds 7 credits for (0,0), reserve 15

Writing that case showed that an input drains at most three owed leaves in a
rotation, so with more than three superseded cells in one window the later
ones stop counting in Q(q) a rotation or more after edge W + 16. The
specification says at most 4 cycles after it. Credits then return later than
specified, never earlier. No port test checks this timing yet, and the
README lists it as open.
