R09: clock tree trials
======================

Each trial ran ``flow/cts.tcl`` as it stood in the working tree, in a scratch
folder, on the R06 placement (commit f942d42), at THREADS = 8. Figures are the
late arrival at every register and SRAM clock pin at ``SS``, with placement
parasitics and the clock wire estimated on M5. Global skew is the spread of
those arrivals. The trials were stopped once the tree was judged, so none
reached its timing repair except where the table says so.

========================================= ================== ========== ==================
Trial                                     Insertion (ps)     Skew (ps)  Setup / hold (ps)
========================================= ================== ========== ==================
R08: own spine, padded groups             615.7 to 780.7     165.0      -132.6 / -175.2
Stock builder, SRAMs hung at the leaves   388.4 to 560.1     171.7      -173.6 / -149.0
Gates and SRAMs hung on tree nets         see below          n/a        not run
Gates cloned to 16 flops, hung            see below          n/a        not run
Stock builder, gates cloned to 16 flops   335.4 to 467.7     132.3      not run
Gates cloned into each leaf cluster       367.1 to 619.4     252.3      not run
Gates on own trees, tapped by level       298.5 to 418.0     119.5      -64.0 / -112.2
========================================= ================== ========== ==================

The stock builder puts the 104 clock gates on a tree of their own, as it does
for macros, and then pads the register tree to match with four BUFx24 delay
buffers at its root (157 ps), so every free flop comes late::

    [INFO CTS-0011]  Clock net "clk" for macros has 106 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 9298 sinks.
      74.5 ^ delaybuf_23_clk/Y (BUFx24_ASAP7_75t_L)
     188.8 ^ clkbuf_regs_0_clk/Y (BUFx24_ASAP7_75t_L)

The gated groups then spread from 388 to 540 ps, and the clock gating check on
``ingress[3].link.east_gate`` missed by 173.6 ps, since that gate was clocked
at 224 ps while its enable came from a flop clocked at 486 ps.

Without the gates and SRAMs, the builder's register tree is good: 311.9 to
374.6 ps, 62.7 ps of skew. Every way of hanging the gates back on it changed
the tree under them. A pin connected straight to a tree net adds its wire to
that net, and a gate cloned to the leaf level is slower than a leaf buffer.
With the gates and SRAMs hung straight on tree nets, the free registers' mean
arrival rose from 335 to 497 ps in six rounds. With each gate cloned to drive
at most 16 flops and hung the same way, groups came up to 240 ps late and the
mean rose from 333 to 450 ps.
The trial kept for the flow gives each gate's own tree and each SRAM a small
tap buffer placed beside the driver of the tree net that feeds it, and moves
each tap up or down the tree by the group's offset from the free registers'
mean. It gave 298.5 to 418.0 ps and 119.5 ps of skew. Its last round still left
groups from -37.7 to +98.0 ps off the mean, where the chain above the nearest
leaf buffer has no level of the right arrival nearby. A variant that chose the
nearest tree net of the right arrival anywhere, in one step, ended with groups
from -155.8 to +92.3 ps off, because each move changed the arrivals it was
chosen by.

Both targets, 350 ps of insertion and 80 ps of skew, are still missed. The
register tree alone already reaches 375 ps, so the insertion target also needs
a faster trunk than seven LVT buffer levels.

Register tree alone
-------------------

Later, on the R10 placement, the register tree was built alone four ways in a
scratch session, with the gates and SRAMs off the clock, to see what the
builder's settings leave of the skew before any hanging:

============================================= ================== ==========
Builder setting                               Insertion (ps)     Skew (ps)
============================================= ================== ==========
LVT BUFx12f to BUFx24, clusters of 24, 40 um  311.2 to 403.5     92.3
LVT BUFx24 only, clusters of 32, 50 um        308.4 to 393.3     84.9
SLVT BUFx12f to BUFx24, clusters of 24, 40 um 279.3 to 363.9     84.6
LVT, buffers every 100 um on the trunk        269.2 to 368.7     99.5
============================================= ================== ==========

No setting brings the register tree alone within 80 ps, so the hanging is not
the only cause. SLVT clock buffers save about 34 ps of insertion but the plan
keeps clock buffers LVT, and the SLVT share counts them.
