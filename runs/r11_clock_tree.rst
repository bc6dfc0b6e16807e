R11: clock tree of commit e7d9523
=================================

``make cts`` (THREADS = 8) on the R10 placement, with the clock tree stage of
commit e7d9523: the stock builder on the free registers and on each clock
gate's own group, then the gates and SRAMs hung on the register tree through
tap buffers (see R09).

::

    Clock tree: 104 gated nets, 122 gate and SRAM clock pins taken off clk
    Clock tree of the registers: 9304 sinks at SS, insertion 311.2 to 402.7 ps (mean 332.2), global skew 91.5 ps
    Clock tree: hang round 8, register mean 362.0 ps, group means -43.1 to 92.7 ps off it, 28 groups moved
    Clock tree: 125 gates and SRAMs hung on taps beside 389 leaf buffers
    Clock tree after the tree: 16085 sinks at SS, insertion 316.3 to 437.6 ps (mean 363.3), global skew 121.2 ps
    Clock tree: worst setup slack before repair -185.8 ps, worst hold slack -144.2 ps
    [INFO RSZ-0046] Found 12472 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15817 hold buffers.
    Clock tree after repair: 16085 sinks at SS, insertion 311.4 to 434.9 ps (mean 360.1), global skew 123.5 ps
    Clock tree: worst setup slack -0.5 ps, worst hold slack -119.7 ps

The tree builder cloned three clock gates to split their loads while their
clock inputs were off the clock, which left 44 flops unclocked in the first
attempt of this run. The stage now hangs every gate whose clock input is open,
and stops on any register without a clock arrival.

Timing before repair, by the pin kind of the hold endpoints at ``SS``:

============================== ======
Endpoint                       Count
============================== ======
Scan input (SI)                5,483
SRAM data, address and enable  1,020
Data input (D)                 625
============================== ======

Most hold misses are scan paths between neighbouring flops of a chain that
hang on different branches, and the SRAM inputs, whose Liberty asks for about
50 ps of hold. Setup repair reached +10 ps and hold repair added 15,817
buffers, 4.2% of the cell area.

What is wrong, and what follows:

- Skew of 123.5 ps and insertion of up to 434.9 ps miss the targets of 80 and
  350 ps. The register tree alone spreads 91.5 ps on this placement.
- The last hold misses, up to -119.7 ps, are the input pin registers. The
  SDC picks the register nearest the mean clock arrival as the reference of
  the port budgets when it is sourced. The stage sources it right after the
  platform's wire settings are read again, so the choice was made on a stale
  wire estimate, and the register chosen is clocked at 286.4 ps against a
  mean of about 360 ps. The routing, ECO and finishing stages now estimate or
  read wires before they source the SDC again, which has not yet been checked
  to cure it. The clock tree stage keeps the fault in this run.
- 584 pins break the slew limit, among them the clock pins of several SRAMs
  and the inputs of three leaf buffers at up to 155 ps, where the tap buffers
  load tree nets. Clock nets have a 50 ps limit.
