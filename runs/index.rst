Civet-XPB runs
==============

Each row is one run that decided something. The record of each run gives the
tool lines, the diagnosis and what followed. WNS and TNS are setup at SS with
the specification's derates and 30 ps of uncertainty, before a clock tree
(ideal clocks). Cell area is the standard-cell area after the run, without
macros.

===== ======== ================================== ========= =========== ====== ========== ===== ==========
Run   Commit   Stage reached                      WNS (ps)  TNS (ps)    Hold   Overflow   DRC   Cell area
===== ======== ================================== ========= =========== ====== ========== ===== ==========
R01   33ac8ce  synthesis                          n/a       n/a         n/a    n/a        n/a   10,659 um2
R02   33ac8ce  global placement, slew repair      -789.9    -946,344    n/a    n/a        n/a   12,446 um2
R03   33ac8ce  as R02, control units in a region  -882.7    -1,664,438  n/a    n/a        n/a   n/a
R04   e258b7d  placement, reset copies added      -165.2    -240,922    n/a    n/a        n/a   14,616 um2
R05   c6c8a36  placement                          -3.3      -4.0        n/a    n/a        n/a   14,848 um2
R06   f942d42  placement                          -1.7      -3.5        n/a    see R07    n/a   14,876 um2
R07   f942d42  global-route trial, not finished   n/a       n/a         n/a    772, R12   n/a   n/a
R08   b78a37b  clock tree, repair not finished    -132.6    n/a         -175.2 n/a        n/a   n/a
R09   f942d42  clock tree trials, scratch         -64.0     n/a         -112.2 n/a        n/a   n/a
R10   e7d9523  placement                          -4.1      see record  n/a    n/a        n/a   14,880 um2
R11   e7d9523  clock tree with repair             -0.5      -0.5        -119.7 n/a        n/a   see record
R12   3835de6  detailed route stopped, pass 2     -225.2    n/a         -137.7 0          75673 n/a
R13   cd67a12  GDS and sign-off, without the ECO  -280.1    see record  -100.9 0          59336 see record
R14   3b85bcc  GDS, ECO and sign-off              -141.1    -32,453.4   -11.2  0          48122 see record
R15   502a7c0  routed, ECO not finished           -82.8     see record  -70.9  0          49474 see record
R16   871d912  detailed route, pass 49 running    n/a       n/a         n/a    0          1     see record
R17   996944d  global route, trial on 4 threads   -92.5     see record  -60.9  0          n/a   see record
R18   03b4d15  routed to its end, ECO stopped     -137.6    see record  -19.9  0          0     see record
R19   03b4d15  global route, spread placement     -244.8    n/a         -59.8  0          n/a   see record
R20   f3af9b3  clock tree stage, stopped          -110.3    -25,387.0   n/a    n/a        n/a   see record
R21   0416789  global route, built clock tree     -38.4     see record  6.4    0          n/a   see record
R21   5073ae8  global route with its repairs      -11.6     see record  -3.4   0          n/a   see record
R22   3f2e631  finished layout, sign-off          -42.5     -4,351.9    -0.9   0          0     16,479 um2
R22b  3f2e631  second ECO round on R22            -52.9     see record  4.9    0          135   see record
R22d  92a12c5  ECO with port buffers and margins   -44.8     see record  -13.7  0          0     see record
P23   b94bc1f  placement with port buffers        -6.1      see record  n/a    n/a        n/a   see record
R23   2992274  release, make signoff, clean clone -62.0     -8,432.6    6.0    0          0     16,615 um2
R23r  45a2666  R23 again, route killed            -42.8     see record  5.4    0          n/a   see record
R24   e3a9c29  finished layout; ECO route 4421552  -73.0     see record  6.7    0          0     see record
E24   2992274  ECO with calibrated wires on R22   -42.2     see record  -13.8  0          0     see record
P24   acdcf05  placement, admission selects       +2.3      0.0         n/a    n/a        n/a   see record
P25   17cfada  global placement, register copies  n/a       n/a         n/a    n/a        n/a   see record
P26   e3a9c29  placement, buffer trees stripped   -1066.4   see record  n/a    n/a        n/a   see record
E26   2992274  clock-only route, strap clearance  n/a       n/a         n/a    n/a        2,970 n/a
E27   e3a9c29  clock tree trials, tap/twig loads  n/a       n/a         n/a    n/a        n/a   n/a
E28   0937520  wire estimates, R24 final layout   -73.0     see record  n/a    0          n/a   n/a
E29   f7d7d49  global route, four runs on R24     -32.9     n/a         -2.7   0          n/a   n/a
E30   48fedc1  clock tree, tap and twig loads     +4.8      0.0         10.4   n/a        n/a   n/a
E31   e3a9c29  trunk nets first, three passes     n/a       n/a         n/a    n/a        5562  n/a
E32   4421552  scan enable slew check on R24      n/a       n/a         n/a    n/a        n/a   n/a
R25   d59acdc  clean clone; route from 8473fd9    -82.6     -9,693      5.6    0          1     see record
R26   f736b15  admission repair; stopped in CTS   -109.8    see record  n/a    n/a        n/a   see record
R27   817c51f  finished layout, sign-off groups   -296.9    see record  7.1    0          1     see record
R28   53195e1  global route trial, 3 threads      -120.3    see record  3.1    0          n/a   see record
R29   961891b  release run, make signoff          -118.4    -11,180     4.8    0          11    17,784 um2
E34   961891b  global route repairs on R29's tree -81.8     see record  15.0   0          n/a   n/a
E35   961891b  R29 paths by start; GR trials      -120.1    see record  n/a    n/a        n/a   n/a
R30   d877679  trial, finished layout, no signoff -57.5     see record  6.3    0          0     see record
R31   f85de22  release run, stopped in ECO route  -79.5     see record  10.9   0          8     see record
===== ======== ================================== ========= =========== ====== ========== ===== ==========

Cell area from R04 on includes the tap and end cap cells. Hold is not judged
before the clock tree. The R08 figures are before the clock tree stage's
repairs, and the R09 figures are those of the trial kept for the flow, before
its repairs. From R11 on, WNS and TNS are with the built tree. The R12 figures
are at global route, and its DRC count is the router's after its first pass.
The R13 figures are on extracted wires of the routed database, which the
failed ECO left unrepaired, and its DRC count is the router's after iteration 0.
The R14 figures are on extracted wires of the finished layout, after the ECO,
and its DRC count is the ECO router's after iteration 0 (the routing stage's
first pass left 46,575).
The R15 figures are on extracted wires of the routed database before the ECO,
whose setup repair was cut short by the end of the session.
R16 routes R15's clock tree database, and its DRC count is the router's after
its latest finished pass. The R17 figures are at global route. R18 is the flow
and RTL of its commit from synthesis on, in the default build folder, with no
record in ``r18_route_converged.rst``. It was started again from synthesis
at commit 03b4d15, on a new machine with an empty build folder. Its WNS and
hold are on the extracted wires of the routed database before the ECO's
repairs, and its DRC count is the router's at its own end (pass 14). R19 is a
trial on R18's floorplan, with figures at global route. The R20 figures are
at the clock tree stage before its repairs, in which it was stopped. The R21
figures are at global route. R22 routes R21's global route with the clock
trunk rule at the layers' own width (commit 7e2d70e, applied to the database)
through the ECO of commit 3f2e631 and the finishing stage; its WNS, TNS and
hold are the finishing stage's and the sign-off's on extracted wires, its hold
the sign-off's worst (FF_aged), and its DRC count the ECO router's and the
sign-off's. R22b is a second ECO round on R22's finished database; its figures
are its finishing stage's, and its DRC count its router's after 30 passes.
R22d is the ECO again on R22's routed database with port buffers and
margins (the margins were taken out in the commit named); its figures are its
finishing stage's. P23 is a placement trial on R21's power grid database, with
figures at the placement stage after its repairs.
R23 is ``make signoff`` from a clean clone of its commit into an empty build
folder, the run of release 1.0; its figures are the sign-off's on extracted
wires (hold at FF_aged), and its DRC count the ECO router's and the
sign-off's. E24 is the ECO of R23's commit with a calibrated signal wire
model, on R22's routed database; its figures are its finishing stage's. E31
routes R24's global route with the clock trunk nets first, and its DRC
count is the router's after three passes of the other nets.
E28 fits the wire values on R24's finished layout and times its endpoints on
each estimate; its WNS is the extraction's at SS, and its overflow the global
route's on that layout.
E32 checks the scan enable tree's slew on R24's finished layout, with no
stage run.
R25 is ``make signoff`` from a clean clone of d59acdc, whose routing stage was
stopped and run again at 8473fd9 in the same clone and build folder; its
figures are the sign-off's on extracted wires (hold at FF_aged), and its DRC
count the ECO router's, where the sign-off's DRC passed.
R29 is ``make signoff`` from a clean clone of 961891b (``r29_release.rst``),
whose ECO was stopped by hand after its first round; its figures are the
sign-off's on extracted wires (hold at FF_aged), and its DRC count the ECO
router's and the sign-off routing check's. E34 runs the global route stage of
961891b on R29's clock tree database with a second round of its repairs, and
its figures are that round's at global route.
E35 times R29's final database and extraction again with the flow's set-up
and lists the 500 worst endpoints by start point; its WNS is that timing's.
Its two global route trials on R29's clock tree (repeater removal through a
cell collection, and the resizer's buffer removal with the port buffers held)
stopped on tool errors and gave no figures (``r30_trial.rst``). R30 is a trial
of d877679 from global route on the placement and clock tree of a clean clone
of 227c35d, in the same build folder (``r30_trial.rst``); its WNS and hold are
the flow's on extracted wires at SS, its DRC count the ECO router's, and its
sign-off did not run.
R31 is ``make signoff`` from a clean clone of f85de22 into an empty build
folder (``r31_release.rst``), which the end of the working session stopped in
its ECO's route; its WNS and hold are the flow's on the routed extraction at
SS, before the ECO, and its DRC count the routing stage's router's.
R26 to R28 are clean clones of the admission repair's commits
(``r27_mended_tile.rst``). R26's figure is placement's, where it was judged
and stopped. R27's WNS and hold are its sign-off's (logic, layout and timing groups),
and its DRC count the sign-off routing check's. R28 is a trial through global route, and its
figures are at global route after the repairs.
E30 is the clock tree stage of its commit on R24's placement, and its figures
are the stage's after its repairs, on placement estimates.
E29 runs R24's global route stage four times on R24's clock tree database,
and its figures are at global route after the repairs, the same in every run.
P26 places R24's netlist with uncommitted versions of the placement script
between 6ffdfca and a6bc674; its figures are its placement stage's.
P25 places the synthesis of its commit in global placement mode, without the
repairs, so it has no timing figures.

Verification runs
-----------------

=========== ======== ==================================================================
Run         Commit   Result
=========== ======== ==================================================================
V01         ad5c2e7  ``signoff --only lock,design,bench``: PASS, 10 runs
V02         ad5c2e7  ``--only mutants,coverage``: coverage PASS, mutants 23 of 30 and 13 of 20 (FAIL)
V03         c6c8a36  ``make test``: lock, design, bench (12 runs) and mutants PASS, 30 of 30 and 18 of 20
V04         33ac8ce  ``make model``: credit model 962,304 states in 15 s, pointer manager model 207,876 states in 122 s, no error
V05         f942d42  ``scripts/scan_shift.sh`` on the R06 database: SCAN PASS, 8 chains
V06         c0b6bd8  ``make test``: lock, design, bench (12 runs) and mutants PASS, 29 of 30 and 18 of 20
V07         3c78548  CI on a clean clone: ``make test`` with coverage, xcheck, placement, early: CI PASS in 29 minutes, coverage 3 of 3
V08         50f0df1  ``make test`` with the bench's window-chain case: bench, coverage PASS, mutants 30 of 30 and 18 of 20
V09         50f0df1  ``make scan-shift`` on the R11 database: SCAN PASS, 8 chains, and the planted tied scan enable fails
V10         61459c4  ``signoff run --only rtl`` on the floorplan database of this synthesis (scratch configuration): PASS, 7 of 7, 2 points on random cycles
V11         7828eaa  ``--only design,bench`` and ``--only mutants,coverage`` with the credit drain fix: design 14 of 14, bench 15 of 15, mutants 30 of 30 and 19 of 20, coverage 3 of 3; ``make credit-timing`` passes both chains
V12         f113f96  ``make handover`` on the R14 finished database: timing by corner and mode, every macro at 2.83 to 2.85 mW (floors 2.0 and 1.0), IR drop fed at the M9 pins 3.04% on VDD and 3.21% on VSS at SS
V13         460bbc7  CI on a clean clone, with the test command beside the flow: CI PASS in 22.5 minutes, beside R16's detailed router
V14         44ef2c8  ``--only design,bench`` and ``--only mutants,coverage`` with the configuration unit's input registers: design 14 of 14, bench 15 of 15, mutants 30 of 30 and 19 of 20, coverage 3 of 3; credit timing and xcheck pass
V15         6a2b210  CI on a clean clone: CI PASS in 19 minutes 57 seconds, beside R16's detailed router
V16         96c5f2b  CI on a clean clone with the lockup latches and the built clock tree: CI PASS in 23 minutes, beside R18's ECO and R21's clock tree stage; the floorplan check's chain walk had failed on the latches at 960e634 and was fixed
V17         f6821cb  CI on a clean clone with the global route stage's repairs and the ECO fixes: CI PASS in 20 minutes, beside the global route trial of R21
V18         d4a5072  CI on a clean clone with port buffers at placement: CI PASS in 15 minutes, beside R22's recorded sign-off run and the R22d ECO
V19         50d40be  CI on a clean clone with the ECO's port buffer step and R22's records: CI PASS in 14 minutes
V20         14079dc  CI on a clean clone with R23's records and pending rows: CI PASS in 15 minutes, the four-state check, both credit timing chains and the early sign-off run pass
V21         acdcf05  ``make mutants``: coverage 3 of 3, mutants 2 of 2 items, survivors the known bank read flag and queue 22's arrival in the admission unit's back-to-back gather
V22         5c604c0  CI on a clean clone with the admission change and its equivalence bench: CI PASS in 17 minutes; mutants 2 of 2 items with survivors the bank read flag and two in the admission unit's staged path, both killed by ``make admission-equivalence``
V23         f9a5fb1  CI on a clean clone with R24's records and the ECO route change: CI PASS in 15 minutes
V24         17cfada  ``--only bench`` with the register copies: bench 15 of 15; ``make copy-equivalence`` and its planted fault, ``admission-equivalence`` and ``xcheck`` pass
V25         1933a11  ``--only mutants,coverage -j 2``: coverage 3 of 3, mutants 2 of 2 items; survivors the bank read flag, two in the admission unit and engine 6's ``dequeue_input_copy`` D, which ``make copy-equivalence`` kills
V26         a6bc674  CI on a clean clone with the wire values, stripped buffer trees, register copies, new clock tree and ECO rounds: CI PASS in 17 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
V27         8473fd9  CI on a clean clone on a new machine, ``THREADS=3`` beside R25's ECO: CI PASS in 29 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
V28         21c3594  CI on a clean clone with R25's records, ``THREADS=6``: CI PASS in 19 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
V29         c3d82d5  CI on a clean clone, ``THREADS=4``, beside R27's sign-off run: CI PASS in 64 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
V30         961891b  CI on a clean clone, ``THREADS=4``, beside R29: CI PASS in 56 minutes; bench 15 of 15, mutants 2 of 2 (29 of 30 and 19 of 20), coverage 3 of 3
V31         ecb1f04  CI on a clean clone with R29's records and pending rows, ``THREADS=12``, on an idle machine: CI PASS in 19 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
V32         d877679  CI on a clean clone with the repeater rebuild, ``ECO_ROUNDS`` and the pending rows by item, ``THREADS=4``, beside R30: CI PASS in 68 minutes; bench 15 of 15, mutants 2 of 2, coverage 3 of 3
=========== ======== ==================================================================

``signoff.csv`` is written by ``signoff run signoff/civet_xpb.toml --record``
(``make signoff SIGNOFF_ARGS=--record``), and holds the main figures of the
last recorded whole run, R29.

The mutant record is in ``m01_mutants.rst``. V05 traced the eight chains from
``scan_in`` to ``scan_out`` through the placed netlist (2,007, 2,007, 2,008,
2,007, 2,007, 2,008, 2,007 and 2,008 flip-flops), shifted 96 bits into each
chain in Verilator with cell models written from the graded Liberty, and
found each bit at ``scan_out`` after exactly the chain's length, inverted where
the length is odd, since the SDFH cells have only an inverting output. With
one flip-flop's scan enable tied low in a copy of the netlist
(``tests/cases/scan_se_tied.sh``) the same simulation fails.
