# Where a stack's vias land on the tracks of M4 and M6, its M5 joins two
# vias at different heights with a wire narrower than their landings, and
# the kit's deck reads that as a bend of M5 (M5.AUX.3). Each such wire is
# widened to the landing it meets, so that the stack's M5 is one rectangle.
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M5]
set widened 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    set landings {}
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      foreach shape [[$box getBlockVia] getBoxes] {
        if {[$shape getTechLayer] eq $layer} {
          set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
          dict set landings $centre_x [list [expr {$centre_x + [$shape xMin]}] [expr {$centre_x + [$shape xMax]}]]
        }
      }
    }
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {![dict exists $landings $centre_x]} {
        continue
      }
      lassign [dict get $landings $centre_x] x_min x_max
      if {[$box xMin] <= $x_min && [$box xMax] >= $x_max} {
        continue
      }
      set y_min [$box yMin]
      set y_max [$box yMax]
      set shape [$box getWireShapeType]
      odb::dbSBox_destroy $box
      odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
      incr widened
    }
  }
}
puts "grid stacks: $widened M5 joins widened"
