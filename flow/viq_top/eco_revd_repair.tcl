# Setup and hold of revision D on the routed top, from extracted wires, as
# the release's own hold step measures them. Start cells keep their size and
# place, so repair can only size the new cells and add buffers.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_revd.odb revd_start.sdc
set block [ord::get_db_block]

set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

proc extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_2_revd.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_2_revd.spef
  }
}

proc timing_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco repair %s %s: setup %.1f ps, hold %.1f ps" $label $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# port budgets from the mean arrival of the routed tree
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
source $::env(VIQ_FLOW_SDC)

# the same allowance on the clk inputs as the release's hold step
set core_inputs {}
foreach port [get_ports {disp_valid* disp_op* flush_ack cmpl_valid* cmpl_tag* scan_in*}] {
  if {[get_full_name $port] ne "scan_in\[18\]"} {
    lappend core_inputs $port
  }
}
set_input_delay -min -10 {*}[at_mean_arrival clk] $core_inputs

set_propagated_clock [all_clocks]
extracted
timing_report before

# new cells, by name
set new_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match revd_* $name] || [string match {u_regport.u_port_sync.*} $name]} {
    lappend new_cells $inst
  }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {![$inst isDoNotTouch] && [lsearch -exact $new_cells $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
puts "eco repair: [llength $new_cells] new cells free to change"

set before [instance_places]
global_route -start_incremental
repair_timing -setup -setup_margin 20

# The release's hold step ended with every end at least 8 ps clear. Repair
# runs only if the change leaves an end below that, since the repairer also
# pads ends that already meet it, which would spend the cell budget on the
# release's own paths.
set margin 8.0
set worst_hold [tcl::mathfunc::min {*}[lmap corner $::env(CORNERS) {worst_slack -min -corner $corner}]]
if {$worst_hold < $margin} {
  repair_timing -hold -hold_margin $margin -setup_margin 0
} else {
  puts [format "eco repair: hold %.1f ps clears the %.1f ps margin, no hold repair" $worst_hold $margin]
}

# only new cells move
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [lsearch -exact $new_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# nets of every cell that is new or that moved
set touched {}
dict for {name place} [instance_places] {
  if {[dict exists $before $name] && [dict get $before $name] eq $place} {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend touched [[$iterm getNet] getName]
    }
  }
}
set touched [lsort -unique $touched]
foreach name $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco repair: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_revd_repair_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
foreach inst $held {
  $inst setDoNotTouch 0
}
# no net is left without a pin
set empty 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr empty
  }
}
puts "eco repair: $empty nets without a pin removed"
extracted
timing_report after
write_db $::env(RESULTS_DIR)/5_route.odb
