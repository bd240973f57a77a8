# Delay on the reset ports ahead of the reset synchronizers. In shift the
# tester drives rst_n and reg_rst_n as clocked inputs, and their removal
# checks at the synchronizers, which sit late in the tree, failed sign-off by
# up to 96 ps at the slow corner. The flow's constraints leave the resets
# without a hold check, since they are asynchronous in func, so no repair
# before this step sees these checks. They are timed here with the shift
# constraints themselves.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_3_fillcell.odb
set ::clock_tree_built 1
read_sdc $::env(VIQ_ROOT)/constraints/viq_top_shift.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set delay_cell BUFx2_ASAP7_75t_R
set margin 20.0

proc removal_slack {pins} {
  estimate_parasitics -placement
  tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin slack_min}]
}

proc instance_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

remove_fillers
set before [instance_places]
global_route -start_incremental

set touched {}
foreach {port synchronizer} {rst_n u_core_reset reg_rst_n u_port_reset} {
  set pins {}
  foreach flop {u_first u_second} {
    foreach name {SETN RESETN} {
      set iterm [[$block findInst $synchronizer.$flop] findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set pin [get_pins $synchronizer.$flop/$name]
      if {$port in [lmap start [get_fanin -to $pin -startpoints_only] {get_full_name $start}]} {
        lappend pins $pin
      }
    }
  }
  set slack [removal_slack $pins]
  lassign [[$block findInst $synchronizer.u_first] getLocation] x y
  set cells 0
  while {$slack < $margin && $cells < 16} {
    # placement repair may have given the two stages' pins nets of their own
    set loads [dict create]
    foreach pin $pins {
      dict lappend loads [get_full_name [get_nets -of_objects $pin]] $pin
    }
    dict for {net net_pins} $loads {
      insert_buffer -buffer_cell $delay_cell -load_pins $net_pins \
        -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name ${synchronizer}_delay
      incr cells
    }
    set slack [removal_slack $pins]
  }
  foreach pin $pins {
    lappend touched [get_full_name [get_nets -of_objects $pin]]
  }
  puts [format "eco %s: %d delay cells, removal slack %.1f ps at %s" $port $cells $slack $synchronizer]
}

# nets of every cell that is new or that legalizing moved
detailed_placement
set after [instance_places]
dict for {name place} $after {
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
puts "eco: [llength $touched] nets routed again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/5_4_eco.odb
