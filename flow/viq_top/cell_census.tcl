# Census of the cells that layout added to the top, by the stage that
# added them and by the class of net they serve. Each stage's database is
# read in turn for its cell names; the last one is classified.
set results $::env(CENSUS_RESULTS)
set stages {3_2_place_iop 3_3_place_gp 3_4_place_resized 4_1_cts 5_1_grt 5_3_fillcell 5_route}
set stage_names {
  3_2_place_iop synthesis
  3_3_place_gp {global placement}
  3_4_place_resized {placement repair}
  4_1_cts {clock tree and post-tree repair}
  5_1_grt {global-route repair}
  5_3_fillcell {detailed route}
  5_route {routed ECO}
}

proc counted {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller]} {
    return 0
  }
  set name [$master getName]
  expr {![string match TAPCELL* $name] && ![string match DECAP* $name] && ![string match FILL* $name]}
}

# one session a stage writes that stage's cell names
if {[info exists ::env(CENSUS_STAGE)]} {
  read_db $results/$::env(CENSUS_STAGE).odb
  set out [open $::env(CENSUS_DIR)/$::env(CENSUS_STAGE).names w]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[counted $inst]} {
      puts $out [$inst getName]
    }
  }
  close $out
  exit
}

set first_stage [dict create]
foreach stage [lrange $stages 0 end-1] {
  set in [open $::env(CENSUS_DIR)/$stage.names]
  foreach name [split [read -nonewline $in] \n] {
    if {![dict exists $first_stage $name]} {
      dict set first_stage $name $stage
    }
  }
  close $in
}
read_db $results/[lindex $stages end].odb
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[counted $inst] && ![dict exists $first_stage [$inst getName]]} {
    dict set first_stage [$inst getName] [lindex $stages end]
  }
}

# inserted cells, whose names the repairs and the tree give
proc inserted {inst} {
  global first_stage
  expr {[dict exists $first_stage [$inst getName]]
    && [dict get $first_stage [$inst getName]] ne "3_2_place_iop"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the first net up a chain of inserted single-input cells
proc root_net {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "" || ![inserted [$driver getInst]]} {
      return $net
    }
    set inputs {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return $net
    }
    set net [lindex $inputs 0]
  }
  return $net
}

# end loads below a net, through inserted cells
proc end_loads {net} {
  set loads {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend loads [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[inserted $inst]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        } elseif {[[$inst getMaster] isBlock]} {
          lappend loads [list block [[$iterm getMTerm] getName]]
        } else {
          lappend loads [list cell [[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $loads
}

proc net_class {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return clock
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set port [$bterm getName]
      switch -glob $port {
        disp_* { return "dispatch inputs" }
        cmpl_* { return "completion inputs" }
        reg_rst_n - rst_n { return reset }
        reg_* { return "register port" }
        flush_* { return "flush" }
        scan_en - scan_mode { return "scan enable" }
        scan_* { return "scan chains" }
        clk - reg_clk { return clock }
      }
      return "other inputs"
    }
  }
  set driver [driver_of $net]
  if {$driver ne "" && [[[$driver getInst] getMaster] isBlock]} {
    switch -glob [[$driver getMTerm] getName] {
      iss_* { return "issue outputs" }
      stat_* - err_* { return "status and error buses" }
      sbq_* { return "scoreboard query" }
      scan_* { return "scan chains" }
    }
  }
  set classes {}
  foreach load [end_loads $net] {
    lassign $load kind name
    if {$kind eq "block"} {
      switch -glob $name {
        wr_* { return "write buses" }
        wake_* { return "wakeup broadcast" }
        sbq_* { return "scoreboard query" }
        cfg_* { return "configuration" }
        scan_* { return "scan chains" }
        rst_n { return reset }
      }
    } elseif {$kind eq "port"} {
      switch -glob $name {
        issue_* { return "issue outputs" }
        disp_ready* { return "dispatch ready" }
        scan_* { return "scan chains" }
        flush_* { return flush }
        reg_* { return "register port" }
      }
    } elseif {$name eq "SI"} {
      lappend classes "scan chains"
    } elseif {$name eq "SE"} {
      lappend classes "scan enable"
    } else {
      lappend classes internal
    }
  }
  if {[llength $classes] > 0 && [llength [lsort -unique $classes]] == 1} {
    return [lindex $classes 0]
  }
  return internal
}

set table [dict create]
set stage_totals [dict create]
set root_class [dict create]
set root_count [dict create]
foreach inst [$block getInsts] {
  if {![counted $inst] || ![inserted $inst]} {
    continue
  }
  set stage [dict get $first_stage [$inst getName]]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output [$iterm getNet]
    }
  }
  if {[string match hold* [$inst getName]]} {
    set stage hold
  }
  if {$output eq ""} {
    set class unconnected
  } else {
    set root [root_net $output]
    if {![dict exists $root_class [$root getName]]} {
      dict set root_class [$root getName] [net_class $root]
    }
    set class [dict get $root_class [$root getName]]
    if {[$output getSigType] eq "CLOCK"} {
      set class clock
    }
  }
  dict incr table "$class|$stage"
  if {$output ne ""} {
    dict incr root_count "$class|[$root getName]"
  }
  dict incr stage_totals $stage
}

set classes [lsort -unique [lmap key [dict keys $table] {lindex [split $key |] 0}]]
set columns [concat [lrange $stages 1 end] hold]
puts "census: [format %-24s class] [join [lmap stage $columns {format %9s [string range $stage 0 8]}] { }]     total"
foreach class $classes {
  set total 0
  set line [format %-24s $class]
  foreach stage $columns {
    set count [expr {[dict exists $table "$class|$stage"] ? [dict get $table "$class|$stage"] : 0}]
    append line [format " %9d" $count]
    incr total $count
  }
  puts "census: $line [format %9d $total]"
}
set line [format %-24s total]
set total 0
foreach stage $columns {
  set count [expr {[dict exists $stage_totals $stage] ? [dict get $stage_totals $stage] : 0}]
  append line [format " %9d" $count]
  incr total $count
}
puts "census: $line [format %9d $total]"
foreach {stage name} $stage_names {
  puts "census: stage $stage is $name"
}

# nets with the most inserted cells in each class
set ranked [lsort -integer -decreasing -stride 2 -index 1 $root_count]
set shown [dict create]
foreach {key count} $ranked {
  lassign [split $key |] class net
  dict incr shown $class
  if {[dict get $shown $class] <= 4} {
    puts "census net: [format %-24s $class] [format %6d $count] $net"
  }
}

# routed length by layer of a net, in microns
proc wire_layers {net} {
  global block
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lengths
  }
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set last ""
  while {1} {
    set code [$decoder next]
    if {$code == 12} {
      break
    }
    if {$code in {0 1 2 3}} {
      set layer [[$decoder getLayer] getName]
      set last ""
    }
    if {$code in {6 7}} {
      set layer [[$decoder getLayer] getName]
    }
    if {$code in {4 5}} {
      set point [$decoder getPoint]
      if {$last ne ""} {
        set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $micron}]
        dict set lengths $layer [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] + $length : $length}]
      }
      set last [lrange $point 0 1]
    }
  }
  return $lengths
}

# a few trees of the largest classes: loads, wire by layer and cells
proc tree_nets {net} {
  set nets [list $net]
  set all {}
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      lappend all $net
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [inserted [$iterm getInst]]} {
          foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return $all
}

foreach {key count} $ranked {
  lassign [split $key |] class net
  if {$class ni {"dispatch inputs" "write buses" "wakeup broadcast" "issue outputs" "scan chains" "scan enable" "status and error buses" internal}} {
    continue
  }
  dict incr read $class
  if {[dict get $read $class] > 2} {
    continue
  }
  set root [$block findNet $net]
  set layers [dict create]
  set masters [dict create]
  foreach tree_net [tree_nets $root] {
    dict for {layer length} [wire_layers $tree_net] {
      dict set layers $layer [expr {[dict exists $layers $layer] ? [dict get $layers $layer] + $length : $length}]
    }
    set driver [driver_of $tree_net]
    if {$driver ne "" && [inserted [$driver getInst]]} {
      dict incr masters [regsub {_ASAP7_75t_} [[[$driver getInst] getMaster] getName] _]
    }
  }
  set total [tcl::mathop::+ 0 {*}[dict values $layers]]
  set split [join [lmap layer [lsort [dict keys $layers]] {format "%s %.0f" $layer [dict get $layers $layer]}] ", "]
  puts "census tree: $class, $net: [llength [end_loads $root]] loads, [format %.0f $total] um ($split), cells [dict get $masters]"
}
