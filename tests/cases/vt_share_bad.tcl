# Planted Vt and pin faults

read_db $::env(CASE_DB_IN)
set db [ord::get_db]
set block [ord::get_db_block]

switch $::env(CASE_FAULT) {
  slvt_share {
    # Swap LVT cells to their SLVT twins until 40% of the logic cells are SLVT
    set logic_cells 0
    set slvt_cells 0
    set lvt_insts {}
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[regexp {^(FILLER|DECAP|TAPCELL)} $name] || ![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavor]} {
        continue
      }
      incr logic_cells
      if {$flavor eq "SL"} {
        incr slvt_cells
      } elseif {$flavor eq "L"} {
        lappend lvt_insts $inst
      }
    }
    set swapped 0
    foreach inst $lvt_insts {
      if {$slvt_cells > 0.4 * $logic_cells} {
        break
      }
      regexp {^(.*)_L$} [[$inst getMaster] getName] -> base
      set twin [$db findMaster ${base}_SL]
      if {$twin ne "NULL" && [$inst swapMaster $twin]} {
        incr swapped
        incr slvt_cells
      }
    }
    puts [format "case: %d cells swapped to SLVT, %d of %d logic cells now SLVT" $swapped $slvt_cells $logic_cells]
  }
  pin_sides {
    # Move out0_valid from the south edge to the north edge
    set die [$block getDieArea]
    set bterm [$block findBTerm out0_valid]
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set layer [$box getTechLayer]
    set x_min [$box xMin]
    set x_max [$box xMax]
    set height [$box getDY]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer $x_min [expr {[$die yMax] - $height}] $x_max [$die yMax]
    $bpin setPlacementStatus PLACED
    puts "case: out0_valid moved to the north edge on [$layer getName]"
  }
}

write_db $::env(CASE_DB_OUT)
puts "case: wrote $::env(CASE_DB_OUT)"
