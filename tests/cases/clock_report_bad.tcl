# Clock trunk wire on M2

set ::env(STAGE_CORNERS) SS
source flow/setup.tcl
source flow/clock_tree.tcl
read_db $::env(CASE_DB_IN)

# Pick the first clock trunk net
set trunk ""
dict for {net entry} [clock_nets] {
  if {[lindex $entry 0] eq "trunk"} {
    set trunk $net
    break
  }
}
if {$trunk eq ""} {
  error "case: no clock trunk net in $::env(CASE_DB_IN)"
}

# Route it as one 10 um run on M2 from its first pin
# Any routed wire of the net goes first, so the run stands alone on a routed database too. The
# run climbs from the pin on M1 through a via: extraction connects a wire to a pin only on the
# pin's layer, and the SPEF reader stops on a net left with no connection.
if {[$trunk getWire] ne "NULL"} {
  odb::dbWire_destroy [$trunk getWire]
}
set iterm [lindex [$trunk getITerms] 0]
lassign [$iterm getAvgXY] found x y
set tech [ord::get_db_tech]
set encoder [odb::dbWireEncoder]
$encoder begin [odb::dbWire_create $trunk]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint $x $y
$encoder addITerm $iterm
$encoder addTechVia [$tech findVia VIA12]
$encoder addPoint [expr {$x + [ord::microns_to_dbu 10.0]}] $y
$encoder end
puts "case: [$trunk getName] routed as 10 um on M2 from ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

write_db $::env(CASE_DB_OUT)
puts "case: wrote $::env(CASE_DB_OUT)"
