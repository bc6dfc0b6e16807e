# Routed ECO

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set report_dir $build_dir/reports
file mkdir $report_dir
set flow_dir [file dirname [info script]]
read_db $build_dir/6_route.odb
set ::clock_tree_built 1
load_constraints
set block [ord::get_db_block]

# Extract the routed wires and time each corner on them
# Extraction runs in a session of its own, because it drops the router's patches from the
# database that it reads, and this session writes its database on. ASAP7 has one set of
# extraction rules, so every corner reads the same parasitics.
proc read_routed_parasitics {odb_file spef_file} {
  exec env EXTRACT_DB=$odb_file EXTRACT_SPEF=$spef_file \
    openroad -no_init -exit $::flow_dir/extract.tcl >@ stdout 2>@ stderr
  foreach corner $::corners {
    read_spef -corner $corner $spef_file
  }
}

# Count what is left to fix
proc count_violations {} {
  return [dict create \
    setup [sta::endpoint_violation_count max] \
    hold [sta::endpoint_violation_count min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc report_violations {title counts} {
  puts [format "ECO %s: worst setup slack %.1f ps, worst hold slack %.1f ps; violations: %s" $title \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "]]
}

read_routed_parasitics $build_dir/6_route.odb $build_dir/7_eco_before.spef

# Source the SDC again on the extracted wires
# The port budgets count from the registers' mean clock arrival, which the SDC reads when it is
# sourced, so it must see the routed clock.
load_constraints
foreach corner $corners {
  read_spef -corner $corner $build_dir/7_eco_before.spef
}
set before [count_violations]
report_violations "before" $before

# Copy the database when nothing fails
if {[tcl::mathop::+ {*}[dict values $before]] == 0} {
  file copy -force $build_dir/6_route.odb $build_dir/7_eco_repaired.odb
  puts "ECO: nothing to fix, copied 6_route.odb to $build_dir/7_eco_repaired.odb"
  exit 0
}

# Record every cell and every net's pins
# A net whose pins changed, or whose cells moved or changed size, loses its wires and is routed
# again. The rest keep their detailed routes.
proc net_signature {net} {
  set terms {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend terms [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  return [lsort $terms]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set signatures [$net getName] [net_signature $net]
  }
}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# Repair on the extracted wires
# The router's layers and reductions are those of the routing stage.
set_routing_layers -signal M2-M7 -clock ${clock_trunk_bottom_layer}-${clock_trunk_top_layer}
foreach {layer reduction} {M2 0.45 M3 0.3 M4 0.0 M5 0.0 M6 0.0 M7 0.0} {
  set_global_routing_layer_adjustment $layer $reduction
}
remove_fillers
global_route -start_incremental
repair_design

# Let the repairs reach 85% of the core
# The resizer counts the legalizer's padding as area, so the clock tree stage's hold repair
# stopped at its 70% cap with 564 input and scan paths still failing, where the cells fill 60%
# of the core (R13).

# Bound the setup repair
# At global route its first pass ran over half an hour without finishing (R12), and after the
# clock tree 2,500 iterations took ten minutes (R13).
repair_timing -setup -setup_margin 0 -max_utilization 85 -max_iterations 2500
hold_cells 1
repair_timing -hold -hold_margin 5 -max_utilization 85
hold_cells 0
# Legalize only new and resized cells
# Legalizing every cell after the repairs moved enough neighbours that 89,641 nets lost their
# wires (R13), so unchanged cells are locked while the legalizer runs.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
pad_cells
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Drop the wires of every changed net
set changed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr changed
}
puts "ECO: $changed nets to route again"

# Route the changed nets globally
# The detailed router runs in a session of its own (flow/eco_route.tcl), since the parasitics
# held here and its own 42 GB would not fit in the machine together. The global routes go over
# as guides in the database.
global_route -end_incremental -congestion_report_file $report_dir/7_eco_congestion.rpt
write_db $build_dir/7_eco_repaired.odb
puts "Wrote $build_dir/7_eco_repaired.odb"
