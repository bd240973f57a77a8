# Hold on the routed top, from extracted wires. Repair before routing pads
# hold against estimates, and the dispatch inputs' capture clock still moved
# by 10 to 20 ps between the global routes and extraction, so that sign-off
# read up to 12 ps less hold than the flow. The last misses and thin margins
# are mended here, where the wires are known.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_route.sdc
set block [ord::get_db_block]
set margin 8.0

# The platform's delay cells (HB*xp67) pad hold here alone. The flow bars
# them with every other fractional drive, and where earlier repairs could
# take them they chose them as repeaters, which took more cells.
set_dont_use $::env(DONT_USE_CELLS)
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]

proc extracted {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

proc hold_report {label} {
  foreach corner $::env(CORNERS) {
    puts [format "eco hold %s %s: worst %.1f ps, setup %.1f ps" $label $corner \
      [worst_slack -min -corner $corner] [worst_slack -max -corner $corner]]
  }
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# Port budgets from the mean arrival of the routed tree, as sign-off takes
# them, over the slow, typical and fast corners as there.
define_process_corner -ext_model_index 0 X
set ::clock_tree_built 1
source $::env(VIQ_FLOW_SDC)

# Sign-off's timer still took another register as the reference, one whose
# clock came 9 ps earlier at the fast corner, and read the dispatch inputs'
# hold that much worse than here. The clk inputs are held 10 ps longer in
# this repair alone.
set core_inputs {}
foreach port [get_ports {disp_valid* disp_op* flush_ack cmpl_valid* cmpl_tag* scan_in*}] {
  if {[get_full_name $port] ne "scan_in\[18\]"} {
    lappend core_inputs $port
  }
}
set_input_delay -min -10 {*}[at_mean_arrival clk] $core_inputs
puts "eco hold: [llength $core_inputs] clk inputs held 10 ps longer"

set_propagated_clock [all_clocks]
extracted
hold_report before

# The 1 GHz grade keeps a setup margin through hold repair: sign-off's
# extraction read the worst input path 4 ps slower than here.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]

# A round repairs on the global routes' estimates, and at 1 GHz the fast
# corner kept 1.4 ps of the 8 ps margin once the new cells were routed and
# extracted. Where any corner ends below the margin, a second round starts
# from the extracted wires.
for {set round 1} {$round <= 2} {incr round} {
  remove_fillers
  set before [instance_places]
  global_route -start_incremental
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  detailed_placement

  # nets of every cell that is new or that legalizing moved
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
  puts "eco hold: [llength $touched] nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_hold_drc.rpt -verbose 1

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement
  extracted
  hold_report [expr {$round == 1 ? "after" : "after round $round"}]

  set short 0
  foreach corner $::env(CORNERS) {
    if {[worst_slack -min -corner $corner] < $margin} {
      set short 1
    }
  }
  if {!$short} {
    break
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb
