set level $env(CENSUS_LEVEL)
set mode $env(CENSUS_MODE)
set corner $env(CENSUS_CORNER)
set out_dir [file normalize $env(CENSUS_OUT)]
set check_name path_census_$level

proc stop {text} {
  puts "FAIL $::check_name $::mode $::corner: $text"
  exit 1
}

# Every path is put in the first class whose rule matches, in this order.
# Names are those of the RTL as synthesis keeps them: a register instance is
# its signal with the bit index and a cell suffix (ready[3]$_SDFF_PP0_).
#   clock_gate  the endpoint is the enable (ENA) of an ICG cell
#   broadcast   at the slice level, from the ports wake_tag and wake_valid
#   steering    at the slice level, from the ports wr_*
#   port        from an input port or to an output port
#   broadcast   C1: from the top's wakeup registers u_complete.wake_tag and
#               u_complete.wake_valid into a slice
#   steering    D1: from or into a register of u_dispatch or u_board, the
#               dispatch pipeline, the steering and the scoreboard
#   crossing    from a slice into the top, or from the top into a slice
#   select_loop inside one slice, from the entry state (ready, valid,
#               payload, u_age.older, halt) through request, grant, tag mux
#               and compare into a register that the grant feeds (ready,
#               valid, iss_valid, iss_op, stat_occupancy, halt, err_*, arm_*)
#   other       everything else
# The slice's wakeup and write ports carry its share of the broadcast and the
# steering, so they are counted there and not as ports.
set classes {select_loop broadcast steering port clock_gate crossing other}
set loop_starts {ready valid payload u_age.older halt}
set loop_ends {ready valid iss_valid iss_op stat_occupancy halt err_* arm_*}

# place of a pin: a top-level port, the top, or a slice, with the register's
# signal name; at the slice level the slice is the whole design
proc locate {name} {
  set name [string map {\\ {}} $name]
  if {$name eq ""} {
    return ""
  }
  set slice ""
  if {$::level eq "slice"} {
    set slice u_slice
  } elseif {[regexp {^(u_slice\d+)/(.+)$} $name -> slice name]} {
  }
  if {[string first / $name] < 0} {
    set place [expr {$slice eq "" || $::level eq "slice" ? "port" : "slice"}]
    set instance $name
  } else {
    set place [expr {$slice eq "" ? "top" : "slice"}]
    set instance [file dirname $name]
  }
  if {![regexp {^([^\[$]+)} $instance -> signal]} {
    return ""
  }
  list $place $slice $signal
}

proc member {signal patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $signal]} {
      return 1
    }
  }
  return 0
}

proc classify {start end} {
  set from [locate $start]
  set to [locate $end]
  if {$from eq "" || $to eq ""} {
    stop "path not understood: $start to $end"
  }
  lassign $from start_place start_slice start_signal
  lassign $to end_place end_slice end_signal
  set dispatch {u_dispatch.* u_board.*}

  if {[string match */ENA [string map {\\ {}} $end]]} {
    return clock_gate
  }
  if {$::level eq "slice" && $start_place eq "port"} {
    if {[member $start_signal {wake_tag wake_valid}]} {
      return broadcast
    }
    if {[member $start_signal {wr_*}]} {
      return steering
    }
  }
  if {$start_place eq "port" || $end_place eq "port"} {
    return port
  }
  if {$start_place eq "top" && [member $start_signal {u_complete.wake_tag u_complete.wake_valid}] && $end_place eq "slice"} {
    return broadcast
  }
  if {($start_place eq "top" && [member $start_signal $dispatch]) || ($end_place eq "top" && [member $end_signal $dispatch])} {
    return steering
  }
  if {$start_place ne $end_place || $start_slice ne $end_slice} {
    return crossing
  }
  if {$start_place eq "slice" && [member $start_signal $::loop_starts] && [member $end_signal $::loop_ends]} {
    return select_loop
  }
  return other
}

# endpoints as {check slack end start}, worst path of each
set endpoints {}
set worst_reported {}
set path_ends {}
if {$level eq "flat"} {
  set load_only 1
  set env(FLAT_MODE) $mode
  set env(FLAT_CORNER) $corner
  set env(FLAT_OUT) $out_dir
  source [file join [file dirname [info script]] flat_timing.tcl]
  foreach {side check} {max setup min hold} {
    dict set worst_reported $check [worst_slack -$side]
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
      set start [get_full_name [get_property $path startpoint]]
      set end [get_full_name [get_property $path endpoint]]
      lappend endpoints [list $check [get_property $path slack] $end $start]
      dict set path_ends $check,$end [list [get_property $path startpoint] [get_property $path endpoint]]
    }
  }
} else {
  set facts [file join $env(CENSUS_RUN) timing $mode $corner sta.tsv]
  if {![file readable $facts] || [file size $facts] == 0} {
    stop "input $facts missing or empty"
  }
  set channel [open $facts]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    set fields [split $line \t]
    switch -- [lindex $fields 0] {
      slack {
        if {[llength $fields] != 7} {
          stop "$facts line $number: [llength $fields] fields in a slack line"
        }
        lassign $fields - side role port slack end start
        if {$side ni {max min} || ![string is double -strict $slack] || $end eq "" || $start eq ""} {
          stop "$facts line $number: slack line not understood"
        }
        lappend endpoints [list [expr {$side eq "max" ? "setup" : "hold"}] $slack $end $start]
      }
      worst {
        lassign $fields - side slack
        if {$side ni {max min} || ![string is double -strict $slack]} {
          stop "$facts line $number: worst line not understood"
        }
        dict set worst_reported [expr {$side eq "max" ? "setup" : "hold"}] $slack
      }
    }
  }
  close $channel
}

# A cut or stale report shows as a worst slack that no endpoint reaches. The
# flat session lists failing endpoints only, so there a positive worst slack
# needs none.
foreach check {setup hold} {
  if {![dict exists $worst_reported $check]} {
    stop "no worst $check slack reported"
  }
  set lowest ""
  foreach endpoint $endpoints {
    lassign $endpoint kind slack
    if {$kind eq $check && ($lowest eq "" || $slack < $lowest)} {
      set lowest $slack
    }
  }
  set reported [dict get $worst_reported $check]
  if {$level eq "flat" && $reported >= 0 && $lowest eq ""} {
    continue
  }
  if {$lowest eq "" || abs($lowest - $reported) > 1e-6} {
    stop "worst $check slack $reported ns, but the worst endpoint read is [expr {$lowest eq "" ? "none" : $lowest}] ns"
  }
}

# failing endpoints by class
file mkdir $out_dir
set list_file $out_dir/${level}_${mode}_${corner}.tsv
set channel [open $list_file.tmp w]
foreach check {setup hold} {
  foreach class $classes {
    set class_count($check,$class) 0
    set class_worst($check,$class) ""
  }
}
foreach endpoint [lsort -real -index 1 $endpoints] {
  lassign $endpoint check slack end start
  if {$slack >= 0} {
    continue
  }
  set class [classify $start $end]
  incr class_count($check,$class)
  if {$class_worst($check,$class) eq ""} {
    set class_worst($check,$class) $slack
    set worst_path($check,$class) [list $start $end]
  }
  puts $channel [join [list $check $class [format %.4f $slack] $end $start] \t]
}
close $channel
file rename -force $list_file.tmp $list_file

foreach check {setup hold} {
  foreach class $classes {
    set figure [expr {$class_worst($check,$class) eq "" ? "-" : [format %.1f [expr {$class_worst($check,$class) * 1000}]]}]
    puts [format "CENSUS %-6s %-5s %-2s %-5s %-12s %6d %8s" $level $mode $corner $check $class $class_count($check,$class) $figure]
  }
}

# worst path of each class, from a flat session only
if {$level eq "flat"} {
  set report $out_dir/${level}_${mode}_${corner}_classes.rpt
  file delete $report
  foreach {side check} {max setup min hold} {
    foreach class $classes {
      if {[info exists worst_path($check,$class)]} {
        lassign [dict get $path_ends $check,[lindex $worst_path($check,$class) 1]] start end
        set channel [open $report a]
        puts $channel "path_census: worst $check path of $class"
        close $channel
        report_checks -path_delay $side -from $start -to $end \
          -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
      }
    }
  }
}

# The table above counts an endpoint once, by its worst path, and the write
# valid's path through the wakeup isolation is the worst into every ready
# bit. In a flat session the loop, the broadcast and the steering are
# therefore queried again from their own start registers, whatever else ends
# on the same endpoints.
if {$level eq "flat" && $mode eq "func"} {
  set queries [list \
    select_loop [list slice $loop_starts] \
    broadcast {top {u_complete.wake_tag u_complete.wake_valid}} \
    steering {top {u_dispatch.* u_board.*}}]
  foreach class [dict keys $queries] {
    set from($class) {}
  }
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set where [locate [get_full_name $pin]]
    if {$where eq ""} {
      stop "register pin not understood: [get_full_name $pin]"
    }
    lassign $where place - signal
    dict for {class rule} $queries {
      lassign $rule wanted patterns
      if {$place eq $wanted && [member $signal $patterns]} {
        lappend from($class) $pin
      }
    }
  }
  set from_file $out_dir/${level}_${mode}_${corner}_from.tsv
  set report $out_dir/${level}_${mode}_${corner}_from.rpt
  file delete $report
  set channel [open $from_file.tmp w]
  foreach {side check} {max setup min hold} {
    foreach class [dict keys $queries] {
      if {![llength $from($class)]} {
        stop "no start register of $class found"
      }
      set found 0
      set lowest ""
      foreach path [find_timing_paths -path_delay $side -from $from($class) -slack_max 0 \
                      -group_path_count 100000000 -endpoint_path_count 1] {
        set end [get_full_name [get_property $path endpoint]]
        lassign [locate $end] place - signal
        if {$class ne "steering" && $place ne "slice"} {
          continue
        }
        if {$class eq "select_loop" && ![member $signal $loop_ends]} {
          continue
        }
        set slack [get_property $path slack]
        incr found
        if {$lowest eq "" || $slack < $lowest} {
          set lowest $slack
          set lowest_path [list [get_property $path startpoint] [get_property $path endpoint]]
        }
        puts $channel [join [list $check $class [format %.4f $slack] $end [get_full_name [get_property $path startpoint]]] \t]
      }
      if {$lowest ne ""} {
        set report_channel [open $report a]
        puts $report_channel "path_census: worst $check path from the start registers of $class"
        close $report_channel
        report_checks -path_delay $side -from [lindex $lowest_path 0] -to [lindex $lowest_path 1] \
          -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $report
      }
      set figure [expr {$lowest eq "" ? "-" : [format %.1f [expr {$lowest * 1000}]]}]
      puts [format "FROM   %-6s %-5s %-2s %-5s %-12s %6d %8s" $level $mode $corner $check $class $found $figure]
    }
  }
  close $channel
  file rename -force $from_file.tmp $from_file
}

puts "path census $level $mode $corner: [llength $endpoints] endpoints read, list in $list_file"
