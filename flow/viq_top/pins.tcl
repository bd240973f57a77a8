source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set master [[ord::get_db] findMaster viq_slice]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}

# M7 tracks on an edge that no power strap covers
set tech_layer [[ord::get_db_tech] findLayer M7]
set straps {}
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  if {$supply eq "NULL"} {
    continue
  }
  foreach swire [$supply getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $tech_layer} {
        lappend straps [list [expr {[$box xMin] / double($dbu) - 0.1}] [expr {[$box xMax] / double($dbu) + 0.1}]]
      }
    }
  }
}
set straps [lsort -unique $straps]
set track_xs [lmap x [[$block findTrackGrid $tech_layer] getGridX] {expr {$x / double($dbu)}}]
proc free_tracks {west east track_xs straps} {
  set tracks {}
  foreach x $track_xs {
    if {$x < $west || $x > $east} {
      continue
    }
    set covered 0
    foreach strap $straps {
      if {$x >= [lindex $strap 0] && $x <= [lindex $strap 1]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      lappend tracks $x
    }
  }
  return $tracks
}

proc spread {names tracks y} {
  set step [expr {double([llength $tracks]) / [llength $names]}]
  if {$step < 1.0} {
    error "[llength $names] pins on [llength $tracks] free tracks"
  }
  set index 0
  foreach name $names {
    set x [lindex $tracks [expr {int(($index + 0.5) * $step)}]]
    place_pin -pin_name $name -layer M7 -location [list $x $y] -force_to_die_boundary
    incr index
  }
}

proc pin_x {master name} {
  set box [[$master findMTerm $name] getBBox]
  expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}
}

set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set lanes [llength [get_ports disp_valid*]]
set op_bits [expr {[llength [get_ports disp_op*]] / $lanes}]
set west_edge [expr {[plan::column_left $core_x0 $slice_width 0] + 1.0}]
set east_edge [expr {[plan::column_left $core_x0 $slice_width 3] + $slice_width - 1.0}]

# Dispatch spreads over the whole north edge, bit by bit with the six lanes
# of a bit side by side. Each slice's steering multiplexer for a bit reads
# that bit of every lane, and the slices' write-bus pins run in bit order, so
# a bit's lane registers and multiplexers stay together. Valid and ready sit
# in the middle, over the centre channel.
set lower_bits [expr {$op_bits / 2}]
set names {}
for {set bit 0} {$bit < $op_bits} {incr bit} {
  if {$bit == $lower_bits} {
    for {set lane 0} {$lane < $lanes} {incr lane} {
      lappend names "disp_valid\[$lane\]" "disp_ready\[$lane\]"
    }
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    lappend names "disp_op\[[expr {$lane * $op_bits + $bit}]\]"
  }
}
spread $names [free_tracks $west_edge $east_edge $track_xs $straps] $die_top

# completion up the channel between the middle two columns
set channel_west [expr {[plan::column_left $core_x0 $slice_width 1] + $slice_width + 0.5}]
set channel_east [expr {[plan::column_left $core_x0 $slice_width 2] - 0.5}]
set names {}
set tag_bits [expr {[llength [get_ports cmpl_tag*]] / [llength [get_ports cmpl_valid*]]}]
for {set lane 0} {$lane < [llength [get_ports cmpl_valid*]]} {incr lane} {
  lappend names "cmpl_valid\[$lane\]"
  for {set bit 0} {$bit < $tag_bits} {incr bit} {
    lappend names "cmpl_tag\[[expr {$lane * $tag_bits + $bit}]\]"
  }
}
spread $names [free_tracks $channel_west $channel_east $track_xs $straps] 0

# Each column's issue ports lie straight below its slices' issue pins, the
# north and the south slice's bits side by side, so that the M7 wires run
# down across the south slice without a turn. Spread over the whole column,
# they turned in the spine and along the south edge, which overflowed M2, M4
# and M6 there.
set master [[ord::get_db] findMaster viq_slice]
set pin_xs [list [pin_x $master iss_valid]]
for {set bit 0} {$bit < $op_bits} {incr bit} {
  lappend pin_xs [pin_x $master "iss_op\[$bit\]"]
}
set pin_west [tcl::mathfunc::min {*}$pin_xs]
set pin_east [tcl::mathfunc::max {*}$pin_xs]
for {set column 0} {$column < 4} {incr column} {
  set left [plan::column_left $core_x0 $slice_width $column]
  set pair [list $column [expr {$column + 4}]]
  set names [lmap slice $pair {format "issue_valid\[%d\]" $slice}]
  for {set bit 0} {$bit < $op_bits} {incr bit} {
    foreach slice $pair {
      lappend names "issue_op\[[expr {$slice * $op_bits + $bit}]\]"
    }
  }
  set west [expr {$left + $pin_west}]
  set east [expr {$left + $pin_east}]
  while {[llength [free_tracks $west $east $track_xs $straps]] < [llength $names]} {
    set west [expr {$west - 0.5}]
    set east [expr {$east + 0.5}]
  }
  spread $names [free_tracks $west $east $track_xs $straps] 0
}

# clock at the spine's height so that its trunk runs straight east
set spine_centre [expr {($core_y0 + $slice_height + [plan::north_row_bottom $core_y0 $slice_height]) / 2.0}]
set_io_pin_constraint -pin_names clk \
  -region [format "left:%.3f-%.3f" [expr {$spine_centre - 1.0}] [expr {$spine_centre + 1.0}]]

set west_names [concat [port_names flush_*] [port_names reg_*] [port_names scan_*] rst_n]
set_io_pin_constraint -pin_names $west_names \
  -region [format "left:%.3f-%.3f" $core_y0 $core_y1]
