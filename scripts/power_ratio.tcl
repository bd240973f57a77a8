set top_run $::env(POWER_TOP_RUN)
set slice_run $::env(POWER_SLICE_RUN)
set saif $::env(POWER_SAIF)
set report $::env(POWER_REPORT)

# typical corner, all three threshold voltages
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*]] end]
  }
}

# final netlists, the slices linked into the top
read_verilog $top_run/layout/final.v
read_verilog $slice_run/layout/final.v
link_design viq_top

read_spef $top_run/parasitics/TT.spef
foreach slice [get_cells u_slice*] {
  read_spef -path [get_full_name $slice] $slice_run/parasitics/TT.spef
}

source constraints/viq_top.sdc
set_propagated_clock [all_clocks]

# activity
# The simulator writes one entry per net, in the scope that declares it, so
# every leaf pin on the net takes the entry's toggle count and duty. A name
# that is neither a net nor a pin means the file belongs to another netlist.
set file [open $saif]
set scope {}
set kinds {}
set entries 0
set seen {}
set with_x 0
set pinless 0
set unknown {}
set unparsed {}
while {[gets $file line] >= 0} {
  if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$} $line -> name low high unknown_time toggles]} {
    incr entries
    if {$unknown_time > 0} {
      incr with_x
    }
    set path [join [concat [lrange $scope 2 end] [list [regsub -all {\\(.)} $name {\1}]]] /]
    set net [get_nets -quiet $path]
    if {$net ne ""} {
      set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical==0"]
    } else {
      set pins [get_pins -quiet $path]
      if {$pins eq ""} {
        lappend unknown $path
        continue
      }
    }
    if {$pins eq ""} {
      incr pinless
      continue
    }
    set known [expr {$low + $high}]
    set duty [expr {$known > 0 ? double($high) / $known : 0.0}]
    dict set seen $path [list $duty $toggles]
    set_power_activity -pins $pins -density [expr {double($toggles) / $duration * $density_scale}] -duty $duty
  } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
    lappend scope [regsub -all {\\(.)} $name {\1}]
    lappend kinds instance
  } elseif {$line eq "(NET"} {
    lappend kinds net
  } elseif {$line eq ")"} {
    if {[lindex $kinds end] eq "instance"} {
      set scope [lrange $scope 0 end-1]
    }
    set kinds [lrange $kinds 0 end-1]
  } elseif {[regexp {^\(TIMESCALE (\d+) (s|ms|us|ns|ps|fs)\)$} $line -> count unit]} {
    set seconds [expr {$count * [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]}]
    set density_scale [expr {[sta::unit_scale time] / $seconds}]
  } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> duration]} {
  } elseif {[regexp {^\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|PROGRAM_NAME|DIVIDER|VENDOR|VERSION|DATE)( .*)?$} $line]} {
  } elseif {[string trim $line] ne ""} {
    lappend unparsed $line
  }
}
close $file

# report
set out [open $report w]
puts $out "window $::env(POWER_WINDOW)"
puts $out "activity $saif"
puts $out "activity entries $entries without_pins $pinless unknown [llength $unknown] unparsed [llength $unparsed] with_x $with_x"
foreach path [lrange $unknown 0 19] {
  puts $out "unknown name $path"
}
foreach line [lrange $unparsed 0 19] {
  puts $out "unparsed line $line"
}
close $out
report_activity_annotation >> $report
report_power -digits 6 >> $report
report_power -digits 6 -instances [get_cells u_slice*] >> $report

# duty and toggles of the net on a pin, as the activity file gave them
proc net_activity {pin} {
  set net [get_nets -quiet -of_objects $pin]
  # an open output (an unused spare's) has no net, which the timer gives as NULL
  if {$net eq "" || $net eq "NULL" || ![dict exists $::seen [get_full_name $net]]} {
    return {}
  }
  dict get $::seen [get_full_name $net]
}

set out [open $report a]
set cycles [expr {$duration * $seconds / ($::env(POWER_PERIOD_NS) * 1e-9)}]
puts $out "load cycles [format %.1f $cycles]"

# Every issue and every slice write holds its valid register high for
# exactly one cycle, so the duty of a valid is that lane's ops per cycle.
set issued 0.0
foreach port [get_ports issue_valid*] {
  set name [get_full_name $port]
  if {![dict exists $seen $name]} {
    puts $out "missing activity $name"
    continue
  }
  set issued [expr {$issued + [lindex [dict get $seen $name] 0]}]
}
puts $out "load issued_per_cycle [format %.4f $issued]"
set written 0.0
foreach slice [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]] {
  set activity [net_activity [get_pins $slice/wr_valid]]
  if {$activity eq ""} {
    puts $out "missing activity $slice/wr_valid"
    continue
  }
  set written [expr {$written + [lindex $activity 0]}]
  puts $out "slice $slice writes [format %.4f [lindex $activity 0]]"
}
puts $out "load written_per_cycle [format %.4f $written]"

# root clock gates, one a slice and three in the top
set gates {}
foreach slice [lsort [lmap cell [get_cells u_slice*] { get_full_name $cell }]] {
  lappend gates $slice $slice/u_clock_gate.u_icg
}
foreach name {u_d0_gate u_write_gate u_board_gate} {
  lappend gates $name $name.u_icg
}
foreach {name gate} $gates {
  set activity [net_activity [get_pins -quiet $gate/ENA]]
  if {$activity eq ""} {
    puts $out "missing activity $gate/ENA"
  } else {
    puts $out "gate $name duty [format %.4f [lindex $activity 0]]"
  }
}

# Leaf cells of each level, sorted into the groups that report_power uses: a
# cell that drives a clock is clock, else a cell with a register is
# sequential. Leakage is kept apart from the dynamic power of each group.
set scene [sta::cmd_scene]
set register_names {}
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set levels [list top [get_cells -filter "ref_name != viq_slice" *]]
set slice_cells {}
foreach slice [get_cells u_slice*] {
  set slice_cells [concat $slice_cells [get_cells [get_full_name $slice]/*]]
}
lappend levels slices $slice_cells
set sums {}
foreach {level cells} $levels {
  foreach group {clock sequential combinational} {
    dict set sums $level $group {0.0 0.0 0.0 0.0}
  }
  set registers 0
  set register_toggles 0
  foreach cell $cells {
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set group combinational
    foreach pin $outputs {
      if {[sta::is_clock $pin]} {
        set group clock
      }
    }
    if {$group ne "clock" && [dict exists $register_names [get_full_name $cell]]} {
      set group sequential
      incr registers
      foreach pin $outputs {
        set activity [net_activity $pin]
        if {$activity ne ""} {
          set register_toggles [expr {$register_toggles + [lindex $activity 1]}]
          break
        }
      }
    }
    set power [sta::instance_power $cell $scene]
    dict set sums $level $group [lmap sum [dict get $sums $level $group] value $power { expr {$sum + $value} }]
  }
  foreach group {clock sequential combinational} {
    puts $out "group $level $group [join [lmap value [dict get $sums $level $group] { format %.6e $value }]]"
  }
  puts $out "registers $level $registers toggles $register_toggles rate [format %.5f [expr {$registers > 0 ?\
    double($register_toggles) / $registers / $cycles : 0.0}]]"
}

# the two levels must add up to the design's groups
set design [sta::design_power $scene]
foreach group {sequential combinational clock} offset {4 8 12} {
  set reported [lindex $design [expr {$offset + 3}]]
  set summed [expr {[lindex [dict get $sums top $group] 3] + [lindex [dict get $sums slices $group] 3]}]
  if {abs($summed - $reported) > 1e-3 * max(abs($reported), 1e-9)} {
    puts $out "groups differ $group levels [format %.6e $summed] design [format %.6e $reported]"
  } else {
    puts $out "groups agree $group [format %.6e $summed]"
  }
}
close $out
