# the slice's test layout with two spare islands from the flow's own script
set out_dir $env(FIXTURE_DIR)
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
read_def $out_dir/viq_slice.def

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Unconnected BUFx24 rows along the north edge stand in for the slice's
# logic, so that two islands come to about 2% of the cell area.
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set width [$master getWidth]
set row_height [expr {round(0.27 * $micron)}]
set per_row 24
for {set index 0} {$index < 408} {incr index} {
  set row [expr {$index / $per_row}]
  set inst [odb::dbInst_create $block $master u_load_$index]
  $inst setLocation [expr {[$core xMin] + ($index % $per_row) * $width}] [expr {[$core yMax] - ($row + 1) * $row_height}]
  $inst setPlacementStatus PLACED
}

# islands east of the keep-out
set env(SPARE_GRIDS) {{25 3 40 33 1 2}}
source [file normalize [file dirname [info script]]/../../..]/flow/common/spares.tcl
detailed_placement
check_placement

write_def $out_dir/viq_slice_spares.def
