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
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  return $places
}

# Hold on a short branch. Where a path ends in a gate whose other inputs carry
# the setup-critical paths (a completion valid into the AND with its parity
# tree), delay at the endpoint would cost those paths setup, and hold repair,
# keeping the setup margin, leaves the end short. Delay cells then go before
# the load pin nearest the endpoint whose own setup slack can take them, one
# at a time until the end meets the margin at every corner. They keep setup
# at 0 in this repair's view, which times the clk inputs' setup
# ECO_INPUT_SETUP_MARGIN later than the top's own constraints do; the setup
# margin of hold repair itself would leave the completion parity's ends short
# (the 1 GHz base, release 1.4: up to 2.7 ps under 0 at the fast corner).
proc end_hold {end_pin} {
  set worst 1e9
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -to $end_pin -group_path_count 1 -endpoint_path_count 1] {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

proc short_branch_hold {margin keep} {
  set added 0
  set ends {}
  foreach corner $::env(CORNERS) {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 200 -endpoint_path_count 1 -slack_max $margin] {
      dict set ends [get_full_name [get_property $path endpoint]] $path
    }
  }
  dict for {name path} $ends {
    set end_pin [get_property $path endpoint]
    set branch ""
    foreach point [lreverse [lrange [get_property $path points] 0 end-1]] {
      set pin [get_property $point pin]
      set pin_name [get_full_name $pin]
      if {[string first / $pin_name] < 0 || [get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin slack_max] >= $keep + 16.0} {
        set branch $pin_name
        break
      }
    }
    if {$branch eq ""} {
      puts "eco hold: $name has no branch with setup to spare"
      continue
    }
    # each cell beside its load, and only while the branch keeps setup for one
    # more: a delay cell takes about 32 ps at the slow corner, a buffer 16
    set block [ord::get_db_block]
    set micron [expr {double([$block getDbUnitsPerMicron])}]
    set inst [$block findInst [string range $branch 0 [expr {[string last / $branch] - 1}]]]
    if {$inst eq "NULL"} {
      puts "eco hold: $name, no instance found for $branch"
      continue
    }
    lassign [$inst getLocation] x y
    set place [list [expr {$x / $micron}] [expr {$y / $micron}]]
    set cells 0
    while {[end_hold $end_pin] < $margin && $cells < 4} {
      set room [expr {[get_property [get_pins $branch] slack_max] - $keep}]
      set cell ""
      foreach {candidate delay} {HB1xp67_ASAP7_75t_R 32.0 BUFx2_ASAP7_75t_R 16.0} {
        if {$room >= $delay} {
          set cell $candidate
          break
        }
      }
      if {$cell eq ""} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [get_pins $branch] -location $place \
        -buffer_name hold_branch -net_name hold_branch
      incr cells
    }
    incr added $cells
    puts [format "eco hold: %s, %d delay cells before %s, hold %.1f ps" $name $cells $branch [end_hold $end_pin]]
  }
  return $added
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

# Flat timing takes the port budgets from the mean clock arrival over every
# register, the slices' included, and found its reference 5.8 ps later than
# the top's own (the 1 GHz base with spares: cmpl_tag[27] to u_complete, flat
# -3.4 ps against the top's +2.4 ps). Where ECO_INPUT_SETUP_MARGIN is set, the
# clk inputs' setup is timed that much later in this repair. The completion
# parity's ends then have a window too narrow for both setup and hold: their
# long paths are first repaired to ECO_INPUT_SETUP_REPAIR of setup, so that
# delay on their short branches fits, and hold repair then keeps setup.
set input_margin [expr {[info exists ::env(ECO_INPUT_SETUP_MARGIN)] ? $::env(ECO_INPUT_SETUP_MARGIN) : 0}]
if {$input_margin > 0} {
  set_input_delay -max [expr {530 + $input_margin}] {*}[at_mean_arrival clk] [get_ports {disp_valid* disp_op* flush_ack}]
  set_input_delay -max [expr {590 + $input_margin}] {*}[at_mean_arrival clk] [get_ports {cmpl_valid* cmpl_tag*}]
  puts "eco hold: clk inputs' setup timed $input_margin ps later"
}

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
  if {$round == 1 && $input_margin > 0} {
    repair_timing -setup -setup_margin $::env(ECO_INPUT_SETUP_REPAIR) -skip_buffer_removal -skip_gate_cloning
    hold_report "after input setup repair"
  }
  repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
  puts "eco hold: [short_branch_hold $margin $setup_margin] delay cells on short branches"
  detailed_placement

  # nets of every cell that is new, resized or that legalizing moved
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
