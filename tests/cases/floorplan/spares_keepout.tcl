# expect spare_keepout
set box [[lindex [$block getBlockages] 0] getBBox]
set inst [$block findInst spare_00_xor2_1]
$inst setPlacementStatus PLACED
$inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] + [dbu 2.7]}]
