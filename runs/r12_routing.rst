R12: routing of the R11 tree
============================

``make route`` (THREADS = 8) on the R11 clock tree database. The routing
stage routes signals on M2 to M7 and every clock net above the last buffer
level on M5 to M7, with the global-route track reductions below, and stops
before detailed routing if global routing leaves overflow.

Global route
------------

Three settings of the track reductions were tried. The first ran on the R06
placement without a tree, in a scratch session, as the R07 trial had, and this
time finished its 30 extra rounds. The other two ran on the R11 database.

=========================================== ============ ================================
Reductions, M2 / M3 / M4 / M5 / M6 / M7     Database     Result
=========================================== ============ ================================
0.5 / 0.35 / 0.25 / 0.2 / 0.15 / 0.15       R06          overflow 772 after 30 extra rounds
0.35 / 0.25 / 0.1 / 0.1 / 0.05 / 0.05       R06          no overflow after 10 extra rounds
0.35 / 0.25 / 0.1 / 0.1 / 0.05 / 0.05       R11          still iterating after 44 extra rounds, stopped
0.25 / 0.15 / 0 / 0 / 0 / 0                 R11          no overflow, 2 minutes
=========================================== ============ ================================

The congestion report of the first setting put all but 2 of its 605 overflowing
cells between x = 220 and 280 um, just east of the centre, over the full
height and on the horizontal layers (M6 461, M4 214, M2 88)::

    M4              1044871        527039           50.44%             5 /  0 / 214
    M6               957619        393470           41.09%             3 /  0 / 461
    Total           5823090       2240329           38.47%            14 /  3 / 772

All four input links enter around the clock pin at the north midpoint, and
their write data go to both halves of the strip. The crossbar's second level
also crosses the centre, where the link pair blocks M2 to M4 for the macro
row's height. The crossbar cuts of review row R8 did not overflow. The tree's
trunks and the 15,817 hold buffers of R11 added to the demand, so the kept
setting reserves tracks only on M2 and M3 for pin access::

    M2             1002898        443391           44.21%             0 /  0 /  0
    M4             1406432        516533           36.73%             0 /  0 /  0
    M6             1238284        369966           29.88%             0 /  0 /  0
    Total          7797139       2061011           26.43%             0 /  0 /  0
    Routing: global routing has no overflow
    Routing: after global routing, worst setup slack -225.2 ps, worst hold slack -137.7 ps

The stage then repaired timing on the global-route parasitics. Its setup pass
was still on its first iteration after 35 minutes (2,009 endpoints, -163.6 ps
after ``repair_design``), so it was stopped, and timing repair moved to the
ECO stage, on extracted wires. The next attempt then stopped at the detailed
router, which refuses its layer flags in this OpenROAD::

    [ERROR DRT-0509] -bottom_routing_layer is deprecated. Use set_routing_layers command instead.

Detailed route
--------------

The detailed router started on 8 threads at about 09:20. Its first pass took
43 minutes, with continuous integration sharing the machine for most of it::

    [INFO DRT-0199]   Number of violations = 75673.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0   1039      0    633      0    243      0     60      0
    EOL                  0   4286      0   1559      0    890      0    136      0     56      0      5
    Metal Spacing      300   2189      0   4257      0   1790      0    269      0    404      0     13
    Recheck             33   5079      0   3274      0    965      0    267      0     97      0      5
    Short                0   8634    486   3122     70   2905     61    495     39    706     10     23
    eolKeepOut           0  20283      0   5072      0   4886      0    729      0    287      0     15
    [INFO DRT-0267] cpu time = 05:32:54, elapsed time = 00:43:07, memory = 40212.06 (MB), peak = 41977.21 (MB)
    Total wire length = 1205700 um.

The second pass was at 40% with 63,570 violations when the router's memory
reached 45 GB of the machine's 47 GB, and the run was stopped before it could
run out of memory. It wrote no routed database, so there is no DRC report and
no routed timing.

Nearly half of the violations are on M2, most of them end-of-line keep-outs
and shorts, and M3 and M4 follow. That is where pins are reached in dense
rows. The layout picture of the placement shows most cells between x = 100
and 420 um and the ends of the strip nearly empty, so the centre carries most
of the wiring, and the 15,817 hold buffers of R11 sit in the same rows. The
next attempt should:

- spread the logic over the whole strip before the tree, with a lower target
  density or padding at the centre,
- cut the hold buffers by a tree with less skew between neighbouring flops of a
  chain, and by reading the SDC after the wire estimate in the clock tree
  stage,
- keep more of M2 for pin access at global route, and
- run the detailed router on fewer threads, or with less else on the machine,
  so that its memory stays within the machine's.
