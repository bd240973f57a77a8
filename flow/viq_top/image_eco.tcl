# picture of a functional ECO's cells round the register port; IMAGE_LEFS,
# IMAGE_DEF, IMAGE_PNG and IMAGE_CHANGES (the ECO's record, whose line
# "added ..." names its cells and "rerouted ..." its nets); IMAGE_WIDTH in pixels, 1600 unless given
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

set added {}
set rerouted {}
set changes [open $::env(IMAGE_CHANGES)]
while {[gets $changes line] >= 0} {
  if {[lindex $line 0] eq "added"} {
    set added [lrange $line 1 end]
  } elseif {[lindex $line 0] eq "rerouted"} {
    set rerouted [lrange $line 1 end]
  }
}
close $changes
if {[llength $added] == 0} {
  error "picture: $::env(IMAGE_CHANGES) names no added cell"
}

# the register port's own cells, for context
set port_cells {}
foreach inst [$block getInsts] {
  if {[string match u_regport.* [$inst getName]] && [lsearch -exact $added [$inst getName]] < 0} {
    lappend port_cells [$inst getName]
  }
}

# the area: the added cells and the register port, with 8 um round them
set xs {}
set ys {}
foreach name [concat $added $port_cells] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name in the layout"
  }
  set box [$inst getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set die [$block getDieArea]
set x1 [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - 8 * $micron) / $micron}]
set y1 [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - 8 * $micron) / $micron}]
set x2 [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + 8 * $micron) / $micron}]
set y2 [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + 8 * $micron) / $micron}]
set width [expr {[info exists ::env(IMAGE_WIDTH)] ? $::env(IMAGE_WIDTH) : 1600}]
puts [format "picture: %d added cells, %d register port cells, area %.1f %.1f %.1f %.1f um" \
  [llength $added] [llength $port_cells] $x1 $y1 $x2 $y2]

gui::show {
  # cells alone, with the ECO's cells and nets in one colour and the
  # register port's other cells in another
  foreach layer {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad} {
    gui::set_display_controls "Layers/$layer" visible false
  }
  gui::set_display_controls "Instances/Physical/*" visible false
  foreach name $port_cells {
    select -type Inst -name $name -highlight 5
  }
  foreach name $added {
    select -type Inst -name $name -highlight 1
  }
  foreach name $rerouted {
    if {![string match clknet* $name]} {
      select -type Net -name $name -highlight 1
    }
  }
  gui::zoom_to $x1 $y1 $x2 $y2
  save_image -area [list $x1 $y1 $x2 $y2] -width $width $::env(IMAGE_PNG)
} false
