set block [ord::get_db_block]
set db [ord::get_db]
set port_net [[$block findBTerm scan_en] getNet]

# The placement repair buffers scan_en for slew and fanout alone, in up to
# nine levels. scan_en has a single-cycle budget, the scan flops' enable and
# the clock gates' test enable set up late, and the clock gates take the clock
# early, so the tree is planned again here from the loads' places.

# present tree
set port_buffer {}
set old_cells {}
set loads {}
set nets [list [list $port_net 0]]
while {[llength $nets] > 0} {
  set next {}
  foreach item $nets {
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName] kind]} {
        if {$inverted} {
          error "scan_en reaches [$inst getName]/[[$iterm getMTerm] getName] inverted"
        }
        lappend loads $iterm
        continue
      }
      if {$net eq $port_net && $kind eq "BUF" && $port_buffer eq ""} {
        set port_buffer $inst
      } else {
        lappend old_cells $inst
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
        }
      }
    }
  }
  set nets $next
}
if {$port_buffer eq ""} {
  error "scan_en has no port buffer"
}
set tree_net [[$port_buffer findITerm Y] getNet]

# The root clock gate takes the clock a whole tree ahead of the registers
# behind it, so its test enable gets a port buffer of its own beside it, on
# the port's net ahead of the tree's port buffer.
set root_gate [$block findInst u_clock_gate.u_icg]
set root_buffer [odb::dbInst_create $block [$db findMaster BUFx4f_ASAP7_75t_SL] scan_en_root]
set root_net [odb::dbNet_create $block scan_en_root_out]
[$root_buffer findITerm A] connect $port_net
[$root_buffer findITerm Y] connect $root_net
$root_buffer setLocation {*}[$root_gate getLocation]
$root_buffer setPlacementStatus PLACED

set gate_loads {}
set flop_loads {}
foreach iterm $loads {
  $iterm disconnect
  set inst [$iterm getInst]
  if {$inst eq $root_gate} {
    $iterm connect $root_net
  } elseif {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gate_loads $iterm
  } else {
    lappend flop_loads $iterm
  }
}
foreach inst $old_cells {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && $net ne $tree_net} {
    odb::dbNet_destroy $net
  }
  odb::dbInst_destroy $inst
}

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# halves across the longer side, until a group is small enough
proc split_in_halves {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  concat [split_in_halves [lrange $points 0 [expr {$half - 1}]] $size] \
    [split_in_halves [lrange $points $half end] $size]
}

# Each level splits its loads into groups and drives each group from a new
# buffer at the group's centre; the port buffer drives the last level.
proc build_tree {block tree_net loads levels} {
  set points [lmap iterm $loads {list $iterm {*}[centre [$iterm getInst]]}]
  foreach {name size master} $levels {
    set next {}
    foreach group [split_in_halves $points $size] {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_[llength $next]]
      set net [odb::dbNet_create $block ${name}_[llength $next]_out]
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / double([llength $group]))}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm Y] connect $net
      foreach point $group {
        [lindex $point 0] disconnect
        [lindex $point 0] connect $net
      }
      lappend next [list [$buffer findITerm A] $x $y]
    }
    puts "scan_en tree: [llength $next] $name buffers"
    set points $next
  }
  foreach point $points {
    [lindex $point 0] connect $tree_net
  }
}

# The clock gates stand a level nearer the port than the flops, because they
# take the clock 50 to 90 ps before the registers behind them.
$port_buffer swapMaster [$db findMaster BUFx24_ASAP7_75t_SL]
build_tree $block $tree_net $gate_loads {
  scan_en_gate_branch 48 BUFx16f_ASAP7_75t_SL
}
build_tree $block $tree_net $flop_loads {
  scan_en_leaf 24 BUFx12f_ASAP7_75t_SL
  scan_en_middle 8 BUFx16f_ASAP7_75t_SL
  scan_en_branch 4 BUFx16f_ASAP7_75t_SL
}

global_connect

# Repair would buffer the tree again level by level, so it is kept as built.
$port_net setDoNotTouch 1
foreach inst [$block getInsts] {
  if {$inst eq $port_buffer || [string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "scan_en tree: [llength $old_cells] buffers and inverters replaced, [llength $gate_loads] clock gates\
  and [llength $flop_loads] flops, the root gate on a port buffer of its own"
