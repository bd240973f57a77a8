# Spare-cell islands for metal-only changes, after global placement and
# before the clock tree.
#
# Spare flops stay free of dont_touch and hang on the level's main clock net,
# so that the tree builder balances them. Their data, scan enable and scan input
# are tied, and the chain stitchers skip the prefix spare_. Gates are tied,
# unloaded and dont_touch. Every island stands FIRM at legal sites, so that
# later legalisation moves the logic round it.
#
# SPARE_GRIDS holds grids of "core columns rows", "wide columns rows" (the
# rows that run 90% of the core's width) or "x1 y1 x2 y2 columns rows" in um.
# SPARE_DENSE_PREFIXES and SPARE_DENSE_GRID add a denser grid over the cells
# of the named units.

# the flow sources this file inside a proc, and the procs below read these
global env block db micron spare_mix tie_master island_rows rows row_spans occupied
global site_width row_height island_width clock island_count spare_area

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

set spare_mix {
  flop  SDFHx1_ASAP7_75t_R
  flop  SDFHx1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  nor2  NOR2x1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  inv   INVx1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2  XOR2x1_ASAP7_75t_R
  buf   BUFx2_ASAP7_75t_R
}
set tie_master TIELOx1_ASAP7_75t_R

# the island's two rows: flops and tie in the first, gates in the second
set island_rows {{0 1 tie} {2 3 4 5 6 7 8 9 10 11}}

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "spares: no master $name"
  }
  return $found
}

# the clock net on which the most flop clock pins sit: the output of the
# slice's root clock gate, or the top's clk
proc clock_net {block} {
  set counts [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
      continue
    }
    dict incr counts [[$clock getNet] getName]
  }
  set best ""
  set most 0
  dict for {name count} $counts {
    if {$count > $most} {
      set best $name
      set most $count
    }
  }
  if {$best eq ""} {
    error "spares: no clocked flop found"
  }
  puts "spares: flops join clock net $best ($most flops on it)"
  return [$block findNet $best]
}

# rows by their lower edge; the occupied spans of each from fixed cells
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] \
    [[$row getSite] getHeight]]
}
set site_width [lindex [lindex $rows 0] 4]
set row_height [lindex [lindex $rows 0] 5]

set row_spans [dict create]
foreach row $rows {
  dict lappend row_spans [lindex $row 0] [list [lindex $row 1] [lindex $row 2]]
}

set occupied [dict create]
proc occupy {y x1 x2} {
  dict lappend ::occupied $y [list $x1 $x2]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      occupy $y [$box xMin] [$box xMax]
    }
  }
}

proc span_free {y x1 x2} {
  if {![dict exists $::row_spans $y]} {
    return 0
  }
  set inside 0
  foreach span [dict get $::row_spans $y] {
    lassign $span a b
    if {$x1 >= $a && $x2 <= $b} {
      set inside 1
      break
    }
  }
  if {!$inside} {
    return 0
  }
  if {[dict exists $::occupied $y]} {
    foreach span [dict get $::occupied $y] {
      lassign $span a b
      if {$x1 < $b && $x2 > $a} {
        return 0
      }
    }
  }
  return 1
}

proc row_orient {y} {
  foreach row $::rows {
    if {[lindex $row 0] == $y} {
      return [lindex $row 3]
    }
  }
  error "spares: no row at $y"
}

# widths of the island's two rows
proc row_width {members} {
  set width 0
  foreach member $members {
    if {$member eq "tie"} {
      set name $::tie_master
    } else {
      set name [lindex $::spare_mix [expr {2 * $member + 1}]]
    }
    incr width [[master $name] getWidth]
  }
  return $width
}
set island_width 0
foreach members $island_rows {
  set island_width [expr {max($island_width, [row_width $members])}]
}

# the legal two-row place nearest a point, searched outwards
proc island_place {x y} {
  set best {}
  set best_distance -1
  set row_ys [lsort -integer [dict keys $::row_spans]]
  set by_distance [lsort -integer -index 1 [lmap row_y $row_ys {list $row_y [expr {abs($row_y - $y)}]}]]
  foreach entry $by_distance {
    lassign $entry row_y dy
    if {$best_distance >= 0 && $dy >= $best_distance} {
      break
    }
    set upper [expr {$row_y + $::row_height}]
    if {![dict exists $::row_spans $upper]} {
      continue
    }
    set start [expr {($x - $::island_width / 2) / $::site_width * $::site_width}]
    set stride [expr {4 * $::site_width}]
    for {set step 0} {$step < 2000} {incr step} {
      if {$best_distance >= 0 && $dy + $step * $stride >= $best_distance} {
        break
      }
      foreach sign {1 -1} {
        set x1 [expr {$start + $sign * $step * $stride}]
        set x2 [expr {$x1 + $::island_width}]
        if {[span_free $row_y $x1 $x2] && [span_free $upper $x1 $x2]} {
          set distance [expr {$dy + abs($x1 + $::island_width / 2 - $x)}]
          if {$best_distance < 0 || $distance < $best_distance} {
            set best [list $x1 $row_y]
            set best_distance $distance
          }
        }
      }
    }
  }
  return $best
}

proc place_cell {inst x y} {
  $inst setOrient [row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  occupy $y [$box xMin] [$box xMax]
}

set clock [clock_net $block]
set island_count 0
set spare_area 0

proc add_island {x y} {
  global block micron spare_mix island_rows tie_master clock island_count spare_area row_height
  set place [island_place $x $y]
  if {$place eq {}} {
    puts "spares: no room for an island near [expr {double($x) / $micron}] [expr {double($y) / $micron}] um"
    return
  }
  lassign $place x1 y1
  set prefix [format "spare_%02d" $island_count]
  set tie [odb::dbInst_create $block [master $tie_master] ${prefix}_tie]
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set members {}
  set counts [dict create]
  foreach {kind name} $spare_mix {
    dict incr counts $kind
    set inst [odb::dbInst_create $block [master $name] ${prefix}_${kind}_[dict get $counts $kind]]
    lappend members $inst
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        $iterm connect $clock
      } else {
        $iterm connect $tie_net
      }
    }
  }
  set row_y $y1
  foreach row_members $island_rows {
    set cursor $x1
    foreach member $row_members {
      set inst [expr {$member eq "tie" ? $tie : [lindex $members $member]}]
      place_cell $inst $cursor $row_y
      incr cursor [[$inst getMaster] getWidth]
    }
    incr row_y $row_height
  }
  foreach inst [concat $members [list $tie]] {
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
  puts [format "spares: island %s at %.3f %.3f um" $prefix [expr {double($x1) / $micron}] [expr {double($y1) / $micron}]]
  incr island_count
}

# the regular grids: each "x1 y1 x2 y2 columns rows" in um, or "core columns rows"
set core [$block getCoreArea]
foreach grid $env(SPARE_GRIDS) {
  if {[lindex $grid 0] eq "core"} {
    lassign $grid - columns grid_rows
    set x1 [$core xMin]
    set y1 [$core yMin]
    set x2 [$core xMax]
    set y2 [$core yMax]
  } elseif {[lindex $grid 0] eq "wide"} {
    # the band of rows that run at least 90% of the core's width: the top's spine
    lassign $grid - columns grid_rows
    set wide [lsearch -all -inline -index 0 -not -exact [lmap row $rows {
      expr {[lindex $row 2] - [lindex $row 1] >= 0.9 * [$core dx] ? $row : "-"}
    }] "-"]
    if {[llength $wide] == 0} {
      error "spares: no row runs 90% of the core's width"
    }
    set x1 [tcl::mathfunc::min {*}[lmap row $wide {lindex $row 1}]]
    set x2 [tcl::mathfunc::max {*}[lmap row $wide {lindex $row 2}]]
    set y1 [tcl::mathfunc::min {*}[lmap row $wide {lindex $row 0}]]
    set y2 [expr {[tcl::mathfunc::max {*}[lmap row $wide {lindex $row 0}]] + $row_height}]
  } else {
    lassign [lmap value [lrange $grid 0 3] {expr {round($value * $micron)}}] x1 y1 x2 y2
    lassign [lrange $grid 4 5] columns grid_rows
  }
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      add_island [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / $columns)}] \
        [expr {$y1 + round(($j + 0.5) * ($y2 - $y1) / $grid_rows)}]
    }
  }
}
set regular $island_count

# the denser grid over the named units
if {[info exists env(SPARE_DENSE_PREFIXES)] && $env(SPARE_DENSE_PREFIXES) ne ""} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    foreach prefix $env(SPARE_DENSE_PREFIXES) {
      if {[string match ${prefix}* [$inst getName]]} {
        lappend xs [[$inst getBBox] xMin]
        lappend ys [[$inst getBBox] yMin]
        break
      }
    }
  }
  if {[llength $xs] == 0} {
    error "spares: no cell matches $env(SPARE_DENSE_PREFIXES)"
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  # the middle 90% of the units' cells, so that a stray cell does not stretch it
  set n [llength $xs]
  set x1 [lindex $xs [expr {int(0.05 * $n)}]]
  set x2 [lindex $xs [expr {int(0.95 * $n)}]]
  set y1 [lindex $ys [expr {int(0.05 * $n)}]]
  set y2 [lindex $ys [expr {int(0.95 * $n)}]]
  puts [format "spares: units %s span %.1f..%.1f x %.1f..%.1f um" $env(SPARE_DENSE_PREFIXES) \
    [expr {double($x1) / $micron}] [expr {double($x2) / $micron}] [expr {double($y1) / $micron}] [expr {double($y2) / $micron}]]
  lassign $env(SPARE_DENSE_GRID) columns grid_rows
  for {set j 0} {$j < $grid_rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      add_island [expr {$x1 + round(($i + 0.5) * ($x2 - $x1) / $columns)}] \
        [expr {$y1 + round(($j + 0.5) * ($y2 - $y1) / $grid_rows)}]
    }
  }
}

global_connect

set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
puts [format "spares: %d islands (%d on the grid, %d over the units), %.2f um2, %.2f%% of the other cells' %.1f um2" \
  $island_count $regular [expr {$island_count - $regular}] $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area]
