# Clock tree

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir
read_db $build_dir/4_place.odb
load_constraints
set block [ord::get_db_block]
set db [ord::get_db]
set_clock_wire_rc

# Find the clock gates
# Each gate drives one register group of 64 to 72 flops, which gets a small tree of its own.
set site [[lindex [$block getRows] 0] getSite]
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set gated_nets {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set output [[$inst findITerm GCLK] getNet]
    if {$output ne "NULL"} {
      lappend gated_nets [$output getName]
    }
  }
}

# Split the clock gates whose registers lie in groups far apart
# The west write registers of each input link stand in two groups about 185 um apart (R14 trial):
# one gate's tree over both reached its registers 340 ps after the others. Sorted along the
# strip, a gate's registers split wherever two neighbours are 30 um or more apart. The group
# nearest the gate keeps it, and each other group gets a copy of the gate, with the same enable
# and test pins, at the group's centre and on a clock net of its own. The tree builder would make
# such copies itself, but builds no tree under them (see below).
set dbu [$block getDbUnitsPerMicron]
set split_gap [expr {30 * $dbu}]
set split_count 0
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {![is_clock_gate $inst]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set sinks {}
  foreach term [$output getITerms] {
    if {[$term isInputSignal]} {
      lassign [$term getAvgXY] found x y
      lappend sinks [list $x $y $term]
    }
  }
  set groups {}
  set group {}
  set last ""
  foreach sink [lsort -integer -index 0 $sinks] {
    if {$last ne "" && [lindex $sink 0] - $last >= $split_gap} {
      lappend groups $group
      set group {}
    }
    lappend group $sink
    set last [lindex $sink 0]
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  lassign [[$inst findITerm GCLK] getAvgXY] found gate_x gate_y
  set centres {}
  set kept 0
  set best ""
  foreach group $groups {
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set kept [llength $centres]
    }
    lappend centres [list $x $y]
  }
  set number 0
  foreach group $groups centre $centres {
    if {$number == $kept} {
      incr number
      continue
    }
    set name "[$inst getName]_split_$number"
    set copy [odb::dbInst_create $block [$inst getMaster] $name]
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
        [$copy findITerm [[$term getMTerm] getName]] connect [$term getNet]
      }
    }
    set copy_net [odb::dbNet_create $block "[$output getName]_split_$number"]
    $copy_net setSigType CLOCK
    [$copy findITerm GCLK] connect $copy_net
    foreach sink $group {
      set term [lindex $sink 2]
      $term disconnect
      $term connect $copy_net
    }
    lassign $centre x y
    $copy setLocation [expr {$x - $x % [$site getWidth]}] [expr {$y - $y % [$site getHeight]}]
    $copy setPlacementStatus PLACED
    lappend gated_nets [$copy_net getName]
    puts "Clock tree: [llength $group] registers of [$inst getName] moved to $name at [expr {$x / $dbu}], [expr {$y / $dbu}] um"
    incr split_count
    incr number
  }
}
puts "Clock tree: $split_count clock gate copies for register groups far from their gate"

# Use fast clock gates
# The RTL instantiates the kit's smallest RVT gate. Driving the tree under it, that gate made its
# registers so late that 25 of the gates were still 27 to 86 ps behind the free registers when fed
# from the root net (trial on the R14 placement). Each gate becomes the SLVT gate of three times
# the drive, which has the same pins and function. In the same trial the clock then reached the
# registers at 308 to 404 ps (skew 96 ps), against 336 to 455 ps with the RTL's gates.
set gate_master [$db findMaster ICGx3_ASAP7_75t_SL]
set swapped 0
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [$inst getMaster] ne $gate_master} {
    $inst swapMaster $gate_master
    incr swapped
  }
}
puts "Clock tree: $swapped clock gates now [$gate_master getName]"

# Take the gates and SRAMs off the clock
# The tree builder would put both on a tree of their own, clocked well ahead of the flops, and
# then pad the register tree to match. They are hung on the register tree once it is built.
set hung_pins {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || [is_clock_gate $inst]} {
    lappend hung_pins $iterm
  }
}
foreach iterm $hung_pins {
  $iterm disconnect
}
puts "Clock tree: [llength $gated_nets] gated nets, [llength $hung_pins] gate and SRAM clock pins taken off [$clock_net getName]"

# Hold the clock gates in place while the tree is built
# The tree builder clones a gate whose registers lie a long wire apart and gives each clone a new
# output net, but builds a tree only under the nets that -clk_nets names. In R13 it cloned the
# west write gates of the four input links, and the clones' registers got no tree (670 ps of clock
# slew at sign-off). It neither clones nor moves a gate whose placement is fixed.
set held_gates {}
foreach inst [$block getInsts] {
  if {[is_clock_gate $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held_gates $inst
  }
}

# Build the register tree and the trees under the gates
# The builder's top levels split the strip east and west from the root along the centre line, so
# they form the spine, and its lower levels tap it for each cluster of registers. SLVT buffers
# only: with LVT ones the registers were clocked at 421 ps on average at SS, with SLVT at 372 ps,
# and the skew stayed at 118 ps (trial on the R14 placement). The tree's 1,404 buffers and the
# 129 taps join the SLVT share. Leaf clusters of at most 16 registers within 25 um cut the free
# registers' skew from 82 to 63 ps, and the whole tree's from 96 to 80 ps (trials on the R14
# placement with the gates below); -balance_levels changed nothing.
# The net names go over as a plain string, since a Tcl list would escape the generated names.
clock_tree_synthesis \
  -clk_nets [join [concat [list [$clock_net getName]] $gated_nets]] \
  -root_buf BUFx24_ASAP7_75t_SL \
  -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 25 \
  -repair_clock_nets
foreach inst $held_gates {
  $inst setPlacementStatus PLACED
}
set clones [lmap inst [$block getInsts] {if {[is_clock_gate $inst] && [string match clone_* [$inst getName]]} {$inst getName} else continue}]
puts "Clock tree: [llength $held_gates] clock gates held in place, [llength $clones] cloned"
if {[llength $clones] > 0} {
  error "Clock tree: the tree builder cloned clock gates ($clones), whose outputs it leaves without a tree"
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree_figures "of the registers" $report_dir/5_cts_clock.rpt

# Hang each gate and SRAM on the register tree
# A hung pin gets a small tap buffer of its own, placed beside the driver of the tree net that
# feeds it, so the tree sees one small input pin and the wire to the pin hangs on the tap. A
# gate's tap starts two levels above the leaf buffer nearest to it, since the gate and its own
# tree stand in for two levels, and an SRAM's tap one level above, in place of a leaf buffer.
# Each round moves a group whose mean arrival is more than 15 ps off the free registers' mean by
# about one level for each 40 ps, and the level closest to the mean is kept at the end.
set leaf_buffers [find_leaf_buffers [list $clock_net]]
set tap_master [$db findMaster BUFx4f_ASAP7_75t_SL]

set hung [dict create]
foreach iterm $hung_pins {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set nearest ""
  foreach buffer $leaf_buffers {
    lassign [[$buffer findITerm A] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $buffer
      set best $distance
    }
  }
  set chain [list [list [[$nearest findITerm Y] getNet] $nearest]]
  set net [[$nearest findITerm A] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    lappend chain [list $net $driver]
    if {![is_clock_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  set inst [$iterm getInst]
  if {[is_clock_gate $inst]} {
    set sinks [tree_sinks [[$inst findITerm GCLK] getNet]]
    set level [expr {min(2, [llength $chain] - 1)}]
  } else {
    set sinks [list $iterm]
    set level 1
  }
  set tap [odb::dbInst_create $block $tap_master clock_hang_[$inst getId]]
  set tap_net [odb::dbNet_create $block clock_hang_[$inst getId]_net]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  $iterm connect $tap_net
  dict set hung $tap [list $chain $level $sinks $level 1e9]
}

# Feed a tap from a level of its chain and place it beside that level's driver
proc feed_tap {tap chain level} {
  lassign [lindex $chain $level] net driver
  set input [$tap findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  set box [$driver getBBox]
  $tap setLocation [expr {[$box xMax] - [$box xMax] % [$::site getWidth]}] [expr {[$box yMin] - [$box yMin] % [$::site getHeight]}]
  $tap setPlacementStatus PLACED
}
dict for {tap entry} $hung {
  feed_tap $tap [lindex $entry 0] [lindex $entry 1]
}
global_connect
estimate_parasitics -placement
set free_sinks {}
foreach buffer $leaf_buffers {
  lappend free_sinks {*}[lmap term [[[$buffer findITerm Y] getNet] getITerms] {if {[$term isInputSignal]} {set term} else continue}]
}
for {set round 1} {$round <= 8} {incr round} {
  set arrivals [sink_arrivals SS]
  set values [lmap term $free_sinks {if {[dict exists $arrivals $term]} {dict get $arrivals $term} else continue}]
  set target [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set moved 0
  set offsets {}
  dict for {tap entry} $hung {
    lassign $entry chain level sinks best_level best_offset
    set values [lmap term $sinks {if {[dict exists $arrivals $term]} {dict get $arrivals $term} else continue}]
    if {[llength $values] == 0} {
      continue
    }
    set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $target}]
    lappend offsets $offset
    if {abs($offset) < abs($best_offset)} {
      set best_level $level
      set best_offset $offset
    }
    set step [expr {max(1, int(round(abs($offset) / 40.0)))}]
    if {$round == 8 || abs($offset) <= 15.0} {
      set next $best_level
    } elseif {$offset > 0} {
      set next [expr {min($level + $step, [llength $chain] - 1)}]
    } else {
      set next [expr {max($level - $step, 0)}]
    }
    if {$next != $level} {
      feed_tap $tap $chain $next
      incr moved
    }
    dict set hung $tap [list $chain $next $sinks $best_level $best_offset]
  }
  puts [format "Clock tree: hang round %d, register mean %.1f ps, group means %.1f to %.1f ps off it, %d groups moved" \
    $round $target [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] $moved]
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
puts "Clock tree: [dict size $hung] gates and SRAMs hung on taps beside [llength $leaf_buffers] leaf buffers"

# Stop on a register left without a clock
set unclocked 0
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {![dict exists $arrivals $iterm]} {
    incr unclocked
    set net [$iterm getNet]
    puts "Clock tree: no clock at [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
  }
}
if {$unclocked > 0} {
  error "Clock tree: $unclocked register or SRAM clock pins have no clock arrival"
}

# Legalize the tree
pad_cells
detailed_placement
estimate_parasitics -placement

# Time against the built tree
# The SDC is read again with the tree built, so the port budgets count from the registers' mean
# clock arrival. It is sourced once more after the wires are estimated with the clock settings:
# read straight after the platform's wire settings, it chose a reference register clocked at
# 286 ps against a mean of 360 ps (R11), and every input pin register then missed hold.
set ::clock_tree_built 1
load_constraints
set_clock_wire_rc
estimate_parasitics -placement
source_sdc
report_clock_tree_figures "after the tree" $report_dir/5_cts_clock.rpt
write_db $build_dir/5_cts_tree.odb

# Repair setup at SS
# The margin covers the drop from placement estimates to extracted wires.
puts [format "Clock tree: worst setup slack before repair %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
# The resizer counts the legalizer's padding as area, so its cap is 85% where the cells fill
# about 60% of the core. At 70% the hold repair stopped with 564 endpoints failing (R13).
repair_timing -setup -setup_margin 10 -max_utilization 85

# Repair hold at SS and FF
# The session carries SS's derates, so FF here is the aged fast corner, which bounds the fresh one.
# The margin leaves room for the flat timing of the top.
# A hold repair that runs out of buffers leaves the rest to the routed stages and the ECO.
hold_cells 1
if {[catch {repair_timing -hold -hold_margin 15 -max_utilization 85} message]} {
  puts "Clock tree: hold repair stopped early: $message"
}
hold_cells 0

# Legalize the repairs
pad_cells
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Write the tree
write_db $build_dir/5_cts.odb
puts "Wrote $build_dir/5_cts.odb"

# Report the tree and slack
report_clock_tree_figures "after repair" $report_dir/5_cts_clock.rpt
set report $report_dir/5_cts_timing.rpt
report_worst_slack -max -digits 1 > $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [format "Clock tree: worst setup slack %.1f ps, worst hold slack %.1f ps, report in %s" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] $report]
