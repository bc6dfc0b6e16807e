R10: placement of commit e7d9523
================================

``make place`` (THREADS = 8) in the project's build folder, from synthesis,
with the RTL of commit e7d9523: the reset synchronizer without a clear, its
40-cycle hold counter and the refused reserves below 2. The flow scripts of
synthesis to placement are those of that commit.

::

    synth: 80639 cells (18 macros, 16067 flip-flops, 104 clock gates) against the planned 50000 placed cells
    Die 506.250 x 101.250 um, core 501.930 x 96.930 um, starting utilization 47.8%
    Scan swap: 16065 flops to SDFH
      not scanned, reset synchronizer: reset_sync.first_stage (DFFHQNx1_ASAP7_75t_R)
      not scanned, reset synchronizer: reset_sync.second_stage (DFFHQNx1_ASAP7_75t_R)
    Chain 0: 2008 flops, scan_in[0] to scan_out[0]
    Chain 7: 2009 flops, scan_in[7] to scan_out[7]
    [INFO RSZ-0038] Inserted 16377 buffers in 7352 nets.
    Worst setup slack before timing repair: -326.2 ps
    Worst setup slack at SS: -4.1 ps, report in build/civet_xpb/reports/4_place_timing.rpt
    Utilization 55.2%: cells and taps 14879.7 um2, macros 11986.0 um2, core 48652.1 um2

The new reset logic adds six flip-flops, and the cell count falls by 243 from
R06, within the spread of synthesis. Setup at ``SS`` with ideal clocks misses
by 4.1 ps, against 1.7 ps in R06, and the placement is otherwise the same.

What is still wrong:

- ``nonempty0[1]`` has 460 ps of slew at its port, the same fault as in R06 on
  a neighbouring flag. The clock tree and routing stages repair slew again.
- The outline is unchanged, so the floorplan check and the macro row of R06
  still describe it.
