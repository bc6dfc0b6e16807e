# Routed ECO, detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set report_dir $build_dir/reports
read_db $build_dir/7_eco_repaired.odb

# Drop every signal wire and keep the guides
# Routing only the changed nets stopped on pins of untouched flops without an access point
# (DRT-1231, R13), so the router starts afresh from the global routes and stops after its first
# pass, as in the routing stage.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set_routing_layers -signal M2-M7 -clock ${clock_trunk_bottom_layer}-${clock_trunk_top_layer}
set drc_report $report_dir/7_eco_drc.rpt
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 0 \
  -verbose 1

# Fill the rows
filler_placement [fill_masters]
global_connect
check_placement -verbose

# Count the router's violations
set violations 0
if {[file exists $drc_report]} {
  set stream [open $drc_report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}
puts "ECO: $violations DRC violations, report in $drc_report"

# Write the patched database
write_db $build_dir/7_eco.odb
puts "Wrote $build_dir/7_eco.odb"
