# Revision D on revision B's routed top: the register port's reset guard.
# The cells that the new netlist needs beyond revision B's routed one
# (eco_cone_routed.py) are created, the access register is rewired to them
# and the logic it leaves without a load is removed. Every cell of the start
# database stays where it is: new cells are placed around locked neighbours,
# and only the nets that changed are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design revd_start.odb revd_start.sdc
source $::env(ECO_CONE)

set db [ord::get_db]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set start_insts [lmap inst [$block getInsts] {$inst getName}]

proc find_inst {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc find_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

# a net of the cone: new, an existing cell's output, or a port
proc cone_net {reference} {
  set block [ord::get_db_block]
  switch [lindex $reference 0] {
    new {
      set net [$block findNet [lindex $reference 1]]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [lindex $reference 1]]
      }
      return $net
    }
    pin {
      lassign $reference kind inst_name pin net_name
      set inst [find_inst $inst_name]
      if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
        return [[$inst findITerm $pin] getNet]
      }
      set net [find_net $net_name]
      if {$net eq "NULL"} {
        error "eco: the start database has neither $inst_name/$pin nor net $net_name"
      }
      return $net
    }
    port {
      # past the port's input buffer, whose input net is kept as it is
      set net [[$block findBTerm [lindex $reference 1]] getNet]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        foreach iterm [[[lindex $loads 0] getInst] getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
      return $net
    }
  }
  error "eco: unknown reference $reference"
}

proc join_pin {inst pin reference} {
  set net [cone_net $reference]
  if {[catch {[$inst findITerm $pin] connect $net} message]} {
    error "eco: [$inst getName]/$pin to [$net getName] ($reference): $message"
  }
}

# the clock source behind a clock pin, through the tree's buffers
proc clock_source {net} {
  while {1} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|CLKBUF|INV|HB)} [$master getName]]} {
      return [[$driver getInst] getName]
    }
    set input NULL
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "NULL"} {
      return none
    }
    set net $input
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# New registers: the guard's two synchronizer flops, non-scan like every
# synchronizer stage, in the cell that synthesis gave them.
set new_insts {}
set new_registers {}
foreach entry $eco_registers {
  lassign $entry name cell pins
  if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_(R|L|SL)$} $cell]} {
    error "eco: $name is $cell, not a plain flop"
  }
  if {![string match u_regport.u_port_sync.* $name]} {
    error "eco: new register $name is not one of the guard's synchronizer flops"
  }
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  dict for {pin reference} $pins {
    if {$pin ne "CLK"} {
      join_pin $inst $pin $reference
    }
  }
  dict set new_registers [$inst getName] [lindex [dict get $pins CLK] 1]
  lappend new_insts $inst
}
if {[dict size $new_registers] != 2} {
  error "eco: [dict size $new_registers] new registers, where the guard has two"
}

# copied cells
foreach entry $eco_cells {
  lassign $entry name cell pins origin
  set inst [odb::dbInst_create $block [$db findMaster $cell] $name]
  dict for {pin reference} $pins {
    join_pin $inst $pin $reference
  }
  lappend new_insts $inst
}

# changed registers take the new logic
set released {}
set rewired {}
foreach entry $eco_rewired {
  lassign $entry name pin reference
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $reference]
  lappend rewired [[$iterm getNet] getName]
  if {$old ne "NULL"} {
    lappend released $old
  }
}

# logic left without a load goes, back to the registers and ports
set removed {}
set touched {}
proc remove_unloaded {net} {
  upvar #0 removed removed touched touched
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      return
    }
    # a cell with a second output that still has loads stays
    foreach iterm [$inst getITerms] {
      set other [$iterm getNet]
      if {![$iterm isOutputSignal] || $other eq "NULL" || $other eq $net} {
        continue
      }
      foreach load [$other getITerms] {
        if {[$load isInputSignal]} {
          return
        }
      }
      if {[llength [$other getBTerms]] > 0} {
        return
      }
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    lappend touched [$input getName]
    remove_unloaded $input
  }
}
foreach net [lsort -unique $released] {
  remove_unloaded $net
}

# An output of a kept cell whose loads all went is left open, as synthesis
# leaves unused outputs, so that the netlist holds no net without a load.
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
    }
    odb::dbNet_destroy $net
  }
}
set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
puts "eco: [llength $new_insts] cells added, [llength $removed] removed, [llength $eco_rewired] register inputs rewired"

# The flops start beside the register port's clk-side request
# synchronizer; the gates at the centre of what they connect to, the flops
# included, and detailed placement then takes the nearest free sites.
set request_first [find_inst u_regport.u_request_sync.u_first]
set request_second [find_inst u_regport.u_request_sync.u_second]
if {$request_first eq "NULL" || $request_second eq "NULL"} {
  error "eco: the start database has no u_regport.u_request_sync"
}
set places [dict create]
lassign [centre $request_second] rx ry
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set offset 0
foreach name [lsort [dict keys $new_registers]] {
  dict set places $name [list $rx [expr {$ry + ($offset + 1) * $row_height}]]
  incr offset
}
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $new_insts {
    if {[dict exists $new_registers [$inst getName]]} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $places [$neighbour getName]]} {
          lassign [dict get $places [$neighbour getName]] x y
        } elseif {[$neighbour isPlaced] && [lsearch -exact $new_insts $neighbour] < 0} {
          lassign [centre $neighbour] x y
        } else {
          continue
        }
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
        [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $places [$inst getName]]} {
    error "eco: no place for [$inst getName]"
  }
  $inst setLocation {*}[dict get $places [$inst getName]]
  $inst setPlacementStatus PLACED
}

# Both flops join the net that clocks the request synchronizer: a leaf of
# clk that no clock gate drives, so that the guard sees every edge after
# rst_n (Vilaine-IQ plan, Revision D).
set clock_net [[$request_first findITerm CLK] getNet]
if {$clock_net ne [[$request_second findITerm CLK] getNet]} {
  error "eco: the request synchronizer's flops are on two clock nets"
}
if {[clock_source $clock_net] ne "clk"} {
  error "eco: [$clock_net getName] is driven from [clock_source $clock_net], not ungated from clk"
}
dict for {name source} $new_registers {
  if {$source ne "clk"} {
    error "eco: $name is clocked from $source in the new netlist, not clk"
  }
  [[find_inst $name] findITerm CLK] connect $clock_net
  puts "eco clock: $name on [$clock_net getName], with u_regport.u_request_sync"
}
set clock_nets [list [$clock_net getName]]
set chain_nets {}
puts "eco scan: the synchronizer flops are non-scan, the chains are unchanged"

# legal places for the new cells, with every start cell locked
remove_fillers
set statuses [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    dict set locations [$inst getName] [$inst getLocation]
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
set moved 0
dict for {name status} $statuses {
  set inst [$block findInst $name]
  $inst setPlacementStatus $status
  if {[$inst getLocation] ne [dict get $locations $name]} {
    incr moved
  }
}
puts "eco: $moved start cells moved by legalizing"

# every net of a new cell, and those that lost a pin
set nets $touched
lappend nets {*}$rewired {*}$clock_nets
foreach net $chain_nets {
  lappend nets [$net getName]
}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getNet] getName]
    }
  }
}
set nets [lsort -unique $nets]
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $nets] nets routed again"
detailed_route -output_drc $::env(REPORTS_DIR)/5_revd_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

set report [open $::env(RESULTS_DIR)/revd_changes.txt w]
puts $report "added [lmap inst $new_insts {$inst getName}]"
puts $report "removed $removed"
puts $report "rerouted $nets"
close $report
write_db $::env(RESULTS_DIR)/5_1_revd.odb
