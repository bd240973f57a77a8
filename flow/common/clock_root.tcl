set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# root clock gate and its enable register beside the clk pin
set pin_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gate [$block findInst u_clock_gate.u_icg]
set root_net [[[$gate findITerm CLK] getNet] getName]
set enable_register {}
foreach iterm [[$block findNet $root_net] getITerms] {
  set inst [$iterm getInst]
  if {$inst ne $gate && [[$inst getMaster] isSequential]} {
    lappend enable_register $inst
  }
}
if {[llength $enable_register] != 1} {
  error "root clock net $root_net: expected the gate and one enable register"
}
set enable_register [lindex $enable_register 0]

# The root gate takes the clock a whole tree ahead of the registers behind it,
# so its test enable has less time than any other load of scan_en. The same
# gate in SLVT sets up about 25 ps sooner.
set fast_gate [regsub {_75t_[A-Z]+$} [[$gate getMaster] getName] _75t_SL]
$gate swapMaster [[ord::get_db] findMaster $fast_gate]

$gate setLocation [expr {$pin_x - [[$gate getMaster] getWidth] / 2}] [$core yMin]
$enable_register setLocation [expr {$pin_x - [[$enable_register getMaster] getWidth] / 2}] \
  [expr {[$core yMin] + $row_height}]
foreach inst [list $gate $enable_register] {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [list $gate $enable_register] {
  $inst setPlacementStatus LOCKED
  puts "clock root: [$inst getName] at [expr {double([lindex [$inst getLocation] 0]) / $micron}]\
    [expr {double([lindex [$inst getLocation] 1]) / $micron}] um"
}

# The platform estimates clock wires at the average of its layers. The tree
# is routed on M4 to M6, and M5 is the closest single figure.
set_wire_rc -clock -layer M5
