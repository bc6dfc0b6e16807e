# Routed ECO, detailed routing

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
set report_dir $build_dir/reports
read_db $build_dir/7_eco_repaired.odb

# Route the changed nets
# The router keeps every wire that the repairs left in place and stops after its first pass,
# as in the routing stage.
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
