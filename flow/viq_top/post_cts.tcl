set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock pins of the top's registers below a net, through buffers and gates
proc register_clocks {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $pins
}

# mean of early and late rising arrival, as the port budgets count it
proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      error "no rising clk arrival at [get_full_name $pin]"
    }
    set sum [expr {$sum + ($early + $late) / 2.0}]
  }
  expr {$sum / [llength $pins]}
}

proc tap_means {} {
  set block [ord::get_db_block]
  set means {}
  for {set column 0} {$column < 4} {incr column} {
    set pins [register_clocks [$block findNet clk_tap${column}_out]]
    # a tap may feed slices alone, which the slice trim below takes care of
    if {[llength $pins] > 0} {
      dict set means $column [mean_arrival $pins slow]
    }
  }
  return $means
}

# Tap trim. Column 0 holds the scoreboard behind two levels of clock gates,
# and its tree ends over 100 ps later than those of the other columns, whose
# registers hang on one level at most. The trunk reaches every tap at the
# same time, so each earlier tap gets delay cells after it, and its slices
# move with its registers.
set trim_cell BUFx12f_ASAP7_75t_R
set micron [expr {double([$block getDbUnitsPerMicron])}]
set means [tap_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {column mean} $means {
  set tap_net [$block findNet clk_tap${column}_out]
  set pins [register_clocks $tap_net]
  lassign [[$block findInst clk_tap$column] getLocation] x y
  set step 20.0
  set cells 0
  while {$latest - $mean > $step / 2 && $cells < 20} {
    # the tap itself is not to be touched, so each cell goes before its loads
    set loads {}
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
    insert_buffer -buffer_cell $trim_cell -load_pins $loads \
      -location [list [expr {$x / $micron}] [expr {$y / $micron}]] -buffer_name clk_trim$column
    incr cells
    estimate_parasitics -placement
    set later [mean_arrival $pins slow]
    set step [expr {max(5.0, $later - $mean)}]
    set mean $later
  }
  puts [format "tap %d: %d delay cells, mean %.1f ps against %.1f" $column $cells $mean $latest]
}

# Slice trim. The tree builder delays the slices' clock pins only where they
# share a deep tree with the top's registers. Elsewhere they hung on the tap
# 28 ps before the slices of column 0, and the flat boundary skew at the
# slow corner reached 52 ps. Every slice's clock pin is brought to the latest.
set slice_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set slice_pins [$inst getName] [get_pins [$inst getName]/clk]
  }
}
set pin_arrivals [dict map {name pin} $slice_pins {mean_arrival [list $pin] slow}]
set latest [tcl::mathfunc::max {*}[dict values $pin_arrivals]]
dict for {name pin} $slice_pins {
  set arrival [dict get $pin_arrivals $name]
  set step 15.0
  set cells 0
  while {$latest - $arrival > $step / 2 && $cells < 6} {
    # a micron from the pin, out into the spine
    set outline [[$block findInst $name] getBBox]
    set box [[[$block findInst $name] findITerm clk] getBBox]
    set outward [expr {[$box yCenter] - [$outline yMin] < [$outline dy] / 2 ? -1.0 : 1.0}]
    insert_buffer -buffer_cell $trim_cell -load_pins [list $pin] -buffer_name clk_trim_$name \
      -location [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron + $outward}]]
    incr cells
    estimate_parasitics -placement
    set later [mean_arrival [list $pin] slow]
    set step [expr {max(5.0, $later - $arrival)}]
    set arrival $later
  }
  puts [format "%s clock pin: %d delay cells, %.1f ps against %.1f" $name $cells $arrival $latest]
}

# Boundary balance, where VIQ_BOUNDARY_BALANCE is 1. The slice budgets allow
# 30 ps between the top's and a slice's port registers (integration notes,
# Clocks). The slice's views give the mean clock arrival at its port
# registers behind its clock pin, at each corner; each slice's clock pin gets
# delay cells while one more brings the larger of the two corners'
# differences from the mean of the top's registers on that slice's ports
# nearer to zero.
proc view_insertion {corner} {
  set file $::env(SLICE_VIEWS)/viq_slice_$corner.insertion
  set channel [open $file]
  set words [split [string trim [read $channel]]]
  close $channel
  if {[llength $words] != 2 || ![string is double -strict [lindex $words 0]]} {
    error "$file: no insertion delay"
  }
  lindex $words 0
}

proc slice_port_registers {name register_clocks} {
  set names [lmap pin [get_pins -quiet $name/*] {get_full_name $pin}]
  set inputs [lsearch -all -inline -regexp $names {/(wr_|wake_|cfg_hold$|cfg_flush$)}]
  set outputs [lsearch -all -inline -regexp $names {/iss_}]
  set found {}
  foreach pin [concat [get_fanin -to [get_pins $inputs] -flat -startpoints_only] \
      [get_fanout -from [get_pins $outputs] -flat -endpoints_only]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $register_clocks $cell]} {
      dict set found $cell [dict get $register_clocks $cell]
    }
  }
  if {[dict size $found] == 0} {
    error "$name: no register of the top on its port paths"
  }
  dict values $found
}

if {[info exists ::env(VIQ_BOUNDARY_BALANCE)] && $::env(VIQ_BOUNDARY_BALANCE)} {
  set insertion [dict create slow [view_insertion slow] fast [view_insertion fast]]
  set register_clocks {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![string match u_slice* $cell]} {
      dict set register_clocks $cell $pin
    }
  }
  dict for {name pin} $slice_pins {
    set registers [slice_port_registers $name $register_clocks]
    set apart {}
    foreach corner {slow fast} {
      dict set apart $corner [expr {[mean_arrival $registers $corner] - [mean_arrival [list $pin] $corner]
        - [dict get $insertion $corner]}]
    }
    set first [dict get $apart slow]
    set step [dict create slow 15.0 fast 9.0]
    set cells 0
    while {$cells < 6} {
      set now [expr {max(abs([dict get $apart slow]), abs([dict get $apart fast]))}]
      set next [expr {max(abs([dict get $apart slow] - [dict get $step slow]),
        abs([dict get $apart fast] - [dict get $step fast]))}]
      if {$next >= $now} {
        break
      }
      set outline [[$block findInst $name] getBBox]
      set box [[[$block findInst $name] findITerm clk] getBBox]
      set outward [expr {[$box yCenter] - [$outline yMin] < [$outline dy] / 2 ? -1.0 : 1.0}]
      set before [dict create slow [mean_arrival [list $pin] slow] fast [mean_arrival [list $pin] fast]]
      insert_buffer -buffer_cell $trim_cell -load_pins [list $pin] -buffer_name clk_trim_$name \
        -location [list [expr {[$box xCenter] / $micron}] [expr {[$box yCenter] / $micron + $outward}]]
      incr cells
      estimate_parasitics -placement
      foreach corner {slow fast} {
        set later [mean_arrival [list $pin] $corner]
        dict set step $corner [expr {$later - [dict get $before $corner]}]
        dict set apart $corner [expr {[dict get $apart $corner] - [dict get $step $corner]}]
      }
    }
    puts [format "%s boundary balance: %d delay cells, port registers %.1f ps apart at slow (was %.1f),\
      %.1f ps at fast, of %d registers of the top" $name $cells [dict get $apart slow] $first \
      [dict get $apart fast] [llength $registers]]
  }
}

detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trim* [$inst getName]]} {
    set_dont_touch [$inst getName]
  }
}

# The port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(VIQ_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Every port keeps a buffer of its own, which sign-off asks for. Repair in
# placement rebuilt some input buffers into the logic, and repair at the
# global route hung gates on the ports' nets, so each port net is then left
# as it is.
set port_buffer BUFx2_ASAP7_75t_R
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
    continue
  }
  set iterms [$net getITerms]
  set buffered [expr {[llength $iterms] == 1
    && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]}]
  if {!$buffered && [$bterm getIoType] eq "INPUT"} {
    set box [$bterm getBBox]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name port_input \
      -location [list [expr {[$box xCenter] / double([$block getDbUnitsPerMicron])}] \
        [expr {[$box yCenter] / double([$block getDbUnitsPerMicron])}]]
    incr added
  }
  set_dont_touch [$net getName]
}
puts "port buffers: $added added"
estimate_parasitics -placement

# scan_mode is held at 0 in the flow's constraints, under which the timer
# gives its wires and those of the gates it holds constant no slew, so no
# repair sees them; sign-off checks their slew in every mode. They are
# repaired with the hold lifted, with a margin for routing.
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 20
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
estimate_parasitics -placement

foreach corner {slow fast} {
  puts "post-tree $corner: setup wns [format %.1f [worst_slack -max -corner $corner]] ps,\
    tns [format %.1f [total_negative_slack -max -corner $corner]] ps,\
    hold wns [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_clock_skew -digits 1
