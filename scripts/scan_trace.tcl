# Scan chain lengths

read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# Write the netlist for simulation, without the physical-only cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)

# Find the next chain element behind a net, through buffers only
proc next_element {net chain} {
  set pending [list $net]
  set found {}
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$current getBTerms] {
      if {[$bterm getName] eq "scan_out\[$chain\]"} { lappend found end }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# Walk each chain from its input port to its output port
for {set chain 0} {$chain < 8} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  while {1} {
    set found [next_element $net $chain]
    if {[llength $found] != 1} {
      puts "scan trace: chain $chain has [llength $found] successors after [$net getName]"
      exit 1
    }
    if {$found eq "end"} break
    incr length
    set net [[$found findITerm QN] getNet]
    if {$length > 100000} { puts "scan trace: chain $chain loops"; exit 1 }
  }
  puts "+chain$chain=$length"
}
