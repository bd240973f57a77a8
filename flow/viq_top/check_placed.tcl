# placed top against the floorplan and the scan plan; exits 1 on a failure
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {ok text} {
  global failures
  puts "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  expr {$value / $dbu}
}

# slices: rows, orientation and channels
set die [$block getDieArea]
set columns {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_slice$index]
  if {$inst eq "NULL"} {
    verdict 0 "u_slice$index is missing"
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set expected [expr {$index < 4 ? "R0" : "MX"}]
  verdict [expr {$orient eq $expected && [$inst isFixed]}] \
    "u_slice$index is $orient, [string tolower [$inst getPlacementStatus]], at [format "%.3f %.3f" [microns [$box xMin]] [microns [$box yMin]]]"
  dict lappend columns [expr {$index % 4}] [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]]]
}
for {set column 0} {$column < 4} {incr column} {
  lassign [dict get $columns $column] north south
  verdict [expr {abs([lindex $north 0] - [lindex $south 0]) < 0.001 && [lindex $north 2] > [lindex $south 2]}] \
    "column $column: slice $column above slice [expr {$column + 4}]"
  if {$column > 0} {
    set channel [expr {[lindex $north 0] - [lindex [lindex [dict get $columns [expr {$column - 1}]] 0] 1]}]
    verdict [expr {$channel <= 12.0}] [format "channel west of column %d: %.3f um, at most 12" $column $channel]
  }
}

# pins: edge and span
proc pin_place {name} {
  global block
  set term [$block findBTerm $name]
  set box [[lindex [$term getBPins] 0] getBBox]
  set layer [[[lindex [[lindex [$term getBPins] 0] getBoxes] 0] getTechLayer] getName]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] $layer
}

# ranges come from the plan's figures, which place_macro moves by up to a
# track or two, so they are read with 1 um to spare
proc check_pins {label names edge west east} {
  global die
  set west [expr {$west - 1.0}]
  set east [expr {$east + 1.0}]
  set wrong {}
  foreach name $names {
    lassign [pin_place $name] x y layer
    switch $edge {
      north { set ok [expr {abs($y - [microns [$die yMax]]) < 1.0 && $x >= $west && $x <= $east}] }
      south { set ok [expr {abs($y - [microns [$die yMin]]) < 1.0 && $x >= $west && $x <= $east}] }
      west { set ok [expr {abs($x - [microns [$die xMin]]) < 1.0}] }
    }
    if {!$ok} {
      lappend wrong $name
    }
  }
  verdict [expr {[llength $names] > 0 && [llength $wrong] == 0}] \
    [format "%d pins %s on the %s edge%s" [llength $names] $label $edge [expr {[llength $wrong] ? ", not: [lrange $wrong 0 4]" : ""}]]
}

proc port_names {pattern} {
  lmap port [get_ports $pattern] {get_full_name $port}
}

set north_west [lindex [lindex [dict get $columns 0] 0] 0]
set north_east [lindex [lindex [dict get $columns 3] 0] 1]
check_pins disp_* [port_names disp_*] north $north_west $north_east
set centre [expr {([lindex [lindex [dict get $columns 1] 0] 1] + [lindex [lindex [dict get $columns 2] 0] 0]) / 2.0}]
check_pins cmpl_* [port_names cmpl_*] south [expr {$centre - 12.0}] [expr {$centre + 12.0}]
for {set slice 0} {$slice < 8} {incr slice} {
  lassign [lindex [dict get $columns [expr {$slice % 4}]] 0] west east
  set names [list "issue_valid\[$slice\]"]
  for {set bit [expr {72 * $slice}]} {$bit < 72 * ($slice + 1)} {incr bit} {
    lappend names "issue_op\[$bit\]"
  }
  check_pins "of issue port $slice" $names south $west $east
}
check_pins "of the register port, flush, reset, clock and scan" \
  [concat [port_names flush_*] [port_names reg_*] [port_names scan_*] clk rst_n] west 0 0

# routing layers: no signal pin above M7
set high {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  set layer [lindex [pin_place [$term getName]] 2]
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > 7} {
    lappend high [$term getName]
  }
}
verdict [expr {[llength $high] == 0}] "signal pins at most on M7[expr {[llength $high] ? ", not: [lrange $high 0 4]" : ""}]"

# scan chains: from each top scan input through SI and QN to its output,
# across the buffers and inverters that placement and repair put in
proc passes_through {inst} {
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  expr {[llength $cell] > 0 && ([get_property [lindex $cell 0] is_buffer] || [get_property [lindex $cell 0] is_inverter])}
}

proc reach {net} {
  set inputs {}
  set ports [$net getBTerms]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend inputs $inst
    } elseif {[passes_through $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [reach [$output getNet]] more_inputs more_ports
          lappend inputs {*}$more_inputs
          lappend ports {*}$more_ports
        }
      }
    }
  }
  list $inputs $ports
}

proc clock_name {inst} {
  lsort -unique [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
}

set chained {}
foreach {chain clock} {16 clk 17 clk 18 reg_clk} {
  lassign [reach [[$block findBTerm "scan_in\[$chain\]"] getNet]] next ports
  set order {}
  while {[llength $next] == 1 && [lsearch -exact $order [lindex $next 0]] < 0} {
    set flop [lindex $next 0]
    lappend order $flop
    lassign [reach [[$flop findITerm QN] getNet]] next ports
  }
  set ends_on_port [expr {[lsearch -exact [lmap port $ports {$port getName}] "scan_out\[$chain\]"] >= 0}]
  set domains [lsort -unique [concat {*}[lmap flop $order {clock_name $flop}]]]
  set last [expr {[llength $order] ? [[lindex $order end] getName] : ""}]
  verdict [expr {[llength $order] > 0 && [llength $next] == 0 && $ends_on_port && $domains eq [list $clock] && ![string match *u_first $last]}] \
    "scan chain $chain: [llength $order] flops on $domains, ends on $last"
  lappend chained {*}$order
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
verdict [expr {$scan_flops == [llength $chained] && [llength [lsort -unique $chained]] == $scan_flops}] \
  "$scan_flops scan flops, [llength $chained] in the chains"

# rows: utilization of the free rows
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts [format "rows %.0f um2, cells %.0f um2, utilization %.1f%%" $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]

if {$failures} {
  puts "$failures checks failed"
  exit 1
}
puts "all checks passed"
