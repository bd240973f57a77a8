set input $env(SPARE_INPUT)
set limit $env(SPARE_LIMIT)
set prefixes $env(SPARE_PREFIXES)
set table_file $env(SPARE_TABLE)
set failures 0

proc stop {text} {
  puts "FAIL spare_distance $text"
  puts "spare distance: stopped"
  exit 1
}

proc result {ok name value target} {
  if {$ok} {
    puts "PASS $name $value"
  } else {
    puts "FAIL $name $value ($target)"
    incr ::failures
  }
}

# layout
if {[string match *.odb $input]} {
  if {[catch {read_db $input} message]} {
    stop "$input unreadable: [lindex [split $message \n] 0]"
  }
} else {
  foreach lef $env(SPARE_LEFS) {
    if {[catch {read_lef $lef} message]} {
      stop "$lef unreadable: [lindex [split $message \n] 0]"
    }
  }
  if {[catch {read_def $input} message]} {
    stop "$input unreadable: [lindex [split $message \n] 0]"
  }
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$input holds no design"
}
set micron [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# A spare gate is free while its output drives nothing.
proc unused {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# islands: the centre of their cells, and whether one gate is free
set islands {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_(\d+)_([a-z0-9]+)} [$inst getName] -> island kind]} {
    continue
  }
  if {![$inst isPlaced]} {
    stop "spare [$inst getName] is not placed"
  }
  dict lappend islands spare_$island [centre $inst]
  if {$kind in {nand2 nor2 inv aoi22 oai22 xor2 buf} && [unused $inst]} {
    dict set free spare_$island 1
  }
}
if {[dict size $islands] == 0} {
  stop "no spare island (spare_NN_ cells) in $input"
}
set centres {}
dict for {island points} $islands {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  dict set centres $island [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
if {![info exists free]} {
  set free {}
}
puts "FIGURE spare_islands [dict size $islands]"
puts "FIGURE spare_islands_with_free_gate [dict size $free]"

proc nearest {x y names} {
  set best ""
  set distance 0
  foreach name $names {
    lassign [dict get $::centres $name] cx cy
    set d [expr {abs($x - $cx) + abs($y - $cy)}]
    if {$best eq "" || $d < $distance} {
      set best $name
      set distance $d
    }
  }
  list $best $distance
}

# registers of the units, spares left out
set table [open $table_file w]
puts $table [format "%-56s %9s %9s %-9s %8s %-9s %8s" register x_um y_um island dist_um free dist_um]
set worst {}
foreach prefix $prefixes {
  dict set worst $prefix {0 "" 0.0 "" 0.0 ""}
}
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[string match spare_* $name] || ![regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set unit ""
  foreach prefix $prefixes {
    if {[string match $prefix* $name]} {
      set unit $prefix
      break
    }
  }
  if {$unit eq ""} {
    continue
  }
  lassign [centre $inst] x y
  lassign [nearest $x $y [dict keys $centres]] island distance
  if {[dict size $free] > 0} {
    lassign [nearest $x $y [dict keys $free]] free_island free_distance
    set shown [format %.3f $free_distance]
  } else {
    set free_island none
    set free_distance inf
    set shown -
  }
  puts $table [format "%-56s %9.3f %9.3f %-9s %8.3f %-9s %8s" $name $x $y $island $distance $free_island $shown]
  lassign [dict get $worst $unit] count far far_register free_far free_register
  incr count
  if {$far_register eq "" || $distance > $far} {
    set far $distance
    set far_register "$name to $island"
  }
  if {$free_register eq "" || $free_distance > $free_far} {
    set free_far $free_distance
    set free_register "$name to $free_island"
  }
  dict set worst $unit [list $count $far $far_register $free_far $free_register]
}
close $table

# the farthest register of each unit
dict for {unit figures} $worst {
  lassign $figures count far far_register free_far free_register
  set label [string trimright $unit .]
  puts "FIGURE spare_registers_$label $count"
  if {$count == 0} {
    result 0 spare_distance_$label "no register" "registers of $unit"
    continue
  }
  puts [format "FIGURE spare_distance_max_um_%s %.3f" $label $far]
  result [expr {$far <= $limit}] spare_distance_$label [format "%.3f um, %s" $far $far_register] \
    "every register within $limit um of an island"
  if {$free_far eq "inf"} {
    result 0 spare_free_gate_$label "no island has a free gate" "every register within $limit um of a free spare gate"
  } else {
    puts [format "FIGURE spare_free_gate_max_um_%s %.3f" $label $free_far]
    result [expr {$free_far <= $limit}] spare_free_gate_$label [format "%.3f um, %s" $free_far $free_register] \
      "every register within $limit um of a free spare gate"
  }
}

puts "spare distance: [expr {$failures ? "$failures failed" : "all passed"}]"
exit [expr {$failures > 0}]
