Civet-XPB integration notes
===========================

Civet-XPB is one flat block, ``civet_xpb``, placed 32 times in the fabric. The
ingress processors abut its north edge, and the output links and their
arbiters meet its south edge. The tile is laid out but not signed off, so
the figures here are planned, and the hand-off views below will supersede
this page once the tile is signed off.

Outline and pins
----------------

The tile is a 5:1 rectangle of 506.25 x 101.25 um, fixed at RTL freeze.
It routes its signals on M1 to M7 and uses M8 and M9 for power only, so chip
signals must not cross it.

================ ============================================== ===== ===== ==============
Edge             Pins                                           Count Layer Pitch (about)
================ ============================================== ===== ===== ==============
North (long)     Input links, credit returns, ``clk``           361   M5    1.25 um
South (long)     Output links, dequeue requests, queue flags    744   M5    0.61 um
West end         ``rst_n``, ``scan_en``, ``scan_mode``,         11    M4
                 ``scan_in[7:0]``
East end         ``scan_out[7:0]``                              8     M4
================ ============================================== ===== ===== ==============

The pins of each long edge are spread evenly over each half of the edge. The
north edge holds inputs 0 and 1 in the west half and inputs 2 and 3 in the
east half, each link with its credit return, and ``clk`` at the midpoint. The
south edge holds outputs 0 to 3 in the west half and outputs 4 to 7 in the
east half, each output's link, dequeue request and flags together (93 pins).

Within a group the pins run from west to east in the order of their names,
with the bits of a bus from the lowest. An input group is
``credit{i}_queue[2:0]``, ``credit{i}_reset``, ``credit{i}_valid``,
``in{i}_data[63:0]``, ``in{i}_sop``, ``in{i}_type[18:0]`` and ``in{i}_valid``.
An output group is ``deq{j}_queue[1:0]``, ``deq{j}_ready``, ``deq{j}_valid``,
``nonempty{j}[3:0]``, ``out{j}_data[63:0]``, ``out{j}_sop``,
``out{j}_type[18:0]`` and ``out{j}_valid``.

At the ends, ``scan_in[c]`` and ``scan_out[c]`` sit at the height of the c-th
of eight equal bands, counted from the south, close to where chain c runs.
``rst_n``, ``scan_en`` and ``scan_mode`` sit near the middle of the west end.
The pin placement in the hand-off LEF is the final reference.

Port budgets
------------

Every port is registered at the pin inside the tile. Budgets count from the
mean clock arrival at the tile's registers, so the chip clock must reach the
neighbours' registers at that same mean arrival. Minimum delays are 0 ps on
every port. The functional-mode budgets are as follows, and the time left
inside the tile is before the 30 ps setup uncertainty.

==================================== ====================== ====================
Ports                                External delay         Left inside the tile
==================================== ====================== ====================
``in{i}_*``                          350 ps input delay     650 ps
``deq{j}_valid``, ``deq{j}_queue``   450 ps input delay     550 ps
``out{j}_*``, ``deq{j}_ready``       400 ps output delay    600 ps
``nonempty{j}``                      400 ps output delay    600 ps
``credit{i}_*``                      500 ps output delay    500 ps
==================================== ====================== ====================

The credit returns get the longer external delay because they travel to the
far input counters. In functional mode the reset and scan ports fall under
the 350 ps and 400 ps budgets. Every input is assumed to be driven by a
``BUFx4_ASAP7_75t_R``, and every output to carry a 5 fF load, so a neighbour
must not load an output pin with more than 5 fF. In shift mode (100 MHz) the
input budgets are 35% and the output budgets 40% of the 10 ns period.

Reset and credit reset
----------------------

``rst_n`` is active low and asynchronous to ``clk``. Both its edges are
sampled inside the tile by a two-stage synchronizer, so you can drive it from
any reset source. Hold it low for at least two cycles of ``clk``. A hold
counter then keeps the tile in reset until the 44th rising edge of ``clk``
after ``rst_n`` rises (edge 0), so every reset lasts at least 40 cycles. The
tile can be reset alone while the fabric carries traffic.

From the fourth rising edge after ``rst_n`` falls until edge 0, the tile
accepts no input beat and no dequeue request, ``credit{i}_reset`` is high, and
``credit{i}_valid``, ``out{j}_valid``, ``deq{j}_ready`` and ``nonempty{j}``
are low. Every cell inside the tile or in flight is lost.

An ingress processor that sees ``credit{i}_reset`` high must clear its credit
counts for this tile and drop any partial cell that it is sending. The link
round trip, from a credit or ``credit{i}_reset`` leaving the tile to the first
beat sent in reply reaching it, must be at most 23 cycles. Beats sent
while the signal is high are not accepted. ``credit{i}_reset`` falls
after edge 0, and each input then receives its 16 reserve credits, one per
cycle, so the sender holds two credits for every queue within 17 cycles. A
configuration cell on input 0 needs no credit and is accepted from edge 0.
The output arbiters can transfer their first request at edge 1.

A request that was outstanding when the tile went into reset is cancelled, and
a cell cut by the reset leaves ``out{j}`` with fewer than 16 beats. The output
arbiter sees both from the ports, by the rule in the interface specification
(section Output link): a request whose cell does not start exactly five edges
after ``deq{j}_ready`` rises again delivered nothing, and a short cell must be
dropped.

Scan
----

The tile has eight scan chains from ``scan_in[c]`` at the west end to
``scan_out[c]`` at the east end, shifted at up to 100 MHz with ``scan_en`` and
``scan_mode`` both high. In functional mode both must be low. ``scan_mode``
bypasses the reset synchronizer, so ``rst_n`` acts directly during test. The two
synchronizer flip-flops are not on a chain and the SRAMs are not tested by scan.
Chains 0 to 6 hold 2,008 flip-flops and chain 7 holds 2,009 (run R13). The
scan flip-flops have an inverting output, so a chain of odd length inverts the
shifted data.

Supply
------

The supply pins are the tile's M9 straps, ``VDD`` and ``VSS``, which run
north to south across the tile. Connect the chip grid to them on M9. The
tile's own static IR drop must stay within 3% on each rail from those pins, so
the chip grid's drop adds to it and must be budgeted separately. The 18 SRAM
macros draw about 50.7 mW at 1 GHz by their Liberty, an estimate from a
typical-only model. No figure for the standard cells exists yet.

Hand-off views
--------------

``make final`` builds these views in ``build/civet_xpb/views`` from the routed
database. They were first built in run R13, from a layout that is not signed
off, so treat them as previews.

=================== =================================================== =========
View                Contents                                            Status
=================== =================================================== =========
GDS                 Layout of the tile, SRAM macros as black boxes       Preview
LEF                 Outline, pins, obstructions, M9 supply pins          Preview
Liberty             Port timing of the tile at ``SS``, ``TT``, ``FF``    Preview
                    and ``FF_aged``
Netlist             Final Verilog netlist with the scan chains           Preview
SPEF                Extracted parasitics of the routed tile              Preview
SDC                 ``func`` and ``shift`` constraints with the port     Preview
                    budgets above
=================== =================================================== =========
