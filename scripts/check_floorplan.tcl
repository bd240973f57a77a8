set failures 0

proc item {name target body} {
  set code [catch {uplevel 1 $body} result]
  if {$code == 1} {
    set ok 0
    set value "not evaluated: [lindex [split $result \n] 0]"
  } else {
    lassign $result ok value
  }
  if {$ok} {
    puts "PASS $name $value"
  } else {
    puts "FAIL $name $value ($target)"
    incr ::failures
  }
}

proc figure {name value} {
  puts "FIGURE $name $value"
}

proc note {text} {
  puts "NOTE $text"
}

proc finish {} {
  if {$::failures > 0} {
    puts "floorplan check: $::failures failed"
    exit 1
  }
  puts "floorplan check: all passed"
  exit 0
}

proc um {dbu} {
  format %.3f [expr {double($dbu) / $::micron}]
}

proc few {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "and [expr {[llength $names] - 5}] more"
  }
  join $shown ", "
}

# flow settings
proc read_settings {config names} {
  set targets {}
  foreach name $names {
    lappend targets print-$name
  }
  set output [exec make --no-print-directory -s -f $::env(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=[file normalize $config] {*}$::env(FLOORPLAN_VARS) {*}$targets 2>@1]
  set settings {}
  foreach line [split $output \n] {
    if {[regexp {^([A-Z_0-9]+): ?(.*)$} $line -> name value]} {
      dict set settings $name [string trim $value]
    }
  }
  return $settings
}

proc setting {name} {
  if {![dict exists $::settings $name]} {
    error "flow setting $name not read"
  }
  dict get $::settings $name
}

set setting_names {CORE_UTILIZATION CORE_AREA MIN_ROUTING_LAYER MAX_ROUTING_LAYER ADDITIONAL_LEFS FOOTPRINT_TCL
  POST_GLOBAL_PLACE_TCL}
set settings {}
if {[catch {set settings [read_settings $env(FLOORPLAN_CONFIG) $setting_names]} message]} {
  puts "FAIL flow_settings $env(FLOORPLAN_CONFIG) unreadable: [lindex [split $message \n] 0] (the flow's config.mk)"
  incr failures
}

# layout: the kit's own LEFs, then the flow's and the caller's
set lef_dir $env(FLOW_HOME)/platforms/asap7/lef
set lef_files [list $lef_dir/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
  lappend lef_files $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[dict exists $settings ADDITIONAL_LEFS]} {
  lappend lef_files {*}[dict get $settings ADDITIONAL_LEFS]
}
if {[info exists env(FLOORPLAN_LEFS)]} {
  lappend lef_files {*}$env(FLOORPLAN_LEFS)
}
set read_files {}
foreach file $lef_files {
  set file [file normalize $file]
  if {$file in $read_files} {
    continue
  }
  lappend read_files $file
  if {[catch {read_lef $file} message]} {
    puts "FAIL lef $file unreadable: [lindex [split $message \n] 0] (every LEF of the layout)"
    incr failures
    finish
  }
}
if {[catch {read_def $env(FLOORPLAN_DEF)} message]} {
  puts "FAIL placed_def $env(FLOORPLAN_DEF) unreadable: [lindex [split $message \n] 0] (a placed DEF)"
  incr failures
  finish
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [$block getDbUnitsPerMicron]
set design [$block getName]
set die [$block getDieArea]
set core [$block getCoreArea]
set row [lindex [$block getRows] 0]
if {$row eq ""} {
  puts "FAIL placed_def $env(FLOORPLAN_DEF) has no rows (a placed DEF)"
  incr failures
  finish
}
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]

# cell classes
proc master_name {inst} {
  [$inst getMaster] getName
}

proc is_scan_flop {inst} {
  regexp {^SDF[HL]x} [master_name $inst]
}

proc is_storage {inst} {
  regexp {^(DFF|SDF|DHL|DLL)} [master_name $inst]
}

proc is_clock_gate {inst} {
  regexp {^ICG} [master_name $inst]
}

proc is_repeater {inst} {
  regexp {^(BUF|HB|INV|CKINV)} [master_name $inst]
}

proc is_inverter {inst} {
  regexp {^(INV|CKINV)} [master_name $inst]
}

proc is_hard_block {inst} {
  [$inst getMaster] isBlock
}

# Synchronizer and reset-synchronizer stages may stay out of scan. They are
# known by the wrappers' leaf instance names, which survive flattening.
proc is_synchronizer {inst} {
  set name [string map {\\ ""} [$inst getName]]
  expr {[regexp {(^|[./])u_(first|second)$} $name] && [regexp {^DFF} [master_name $inst]]}
}

# Spare cells carry the prefix that the chain stitchers skip.
proc is_spare {inst} {
  string match spare_* [$inst getName]
}

proc is_first_stage {inst} {
  regexp {(^|[./])u_first$} [string map {\\ ""} [$inst getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# geometry
proc overlap_area {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  set dx [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
  set dy [expr {min($ay2, $by2) - max($ay1, $by1)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0
  }
  expr {wide($dx) * $dy}
}

proc box_area {area} {
  overlap_area $area $area
}

proc rect {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc covered_area {area rects} {
  lassign $area x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  foreach r $rects {
    lassign $r rx1 ry1 rx2 ry2
    foreach x [list $rx1 $rx2] {
      if {$x > $x1 && $x < $x2} {
        lappend xs $x
      }
    }
    foreach y [list $ry1 $ry2] {
      if {$y > $y1 && $y < $y2} {
        lappend ys $y
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set covered 0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set cell [list [lindex $xs $i] [lindex $ys $j] [lindex $xs $i+1] [lindex $ys $j+1]]
      foreach r $rects {
        if {[overlap_area $cell $r] == [box_area $cell]} {
          set covered [expr {$covered + [box_area $cell]}]
          break
        }
      }
    }
  }
  return $covered
}

# pin sides: the die edge a pin's shapes touch
proc pin_edges {bterm} {
  set edges {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMin] <= [$::die yMin]} {
        lappend edges south
      }
      if {[$box yMax] >= [$::die yMax]} {
        lappend edges north
      }
      if {[$box xMin] <= [$::die xMin]} {
        lappend edges west
      }
      if {[$box xMax] >= [$::die xMax]} {
        lappend edges east
      }
    }
  }
  lsort -unique $edges
}

proc pin_layers {bterm} {
  set layers {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  lsort -unique $layers
}

proc pin_centre_x {bterm} {
  set sum 0
  set count 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "pin [$bterm getName] has no shape"
  }
  expr {$sum / $count}
}

proc signal_bterms {} {
  set bterms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

proc supply_bterms {} {
  set bterms {}
  foreach bterm [$::block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

proc pins_on_edge {bterms edge} {
  set wrong {}
  foreach bterm $bterms {
    if {[pin_edges $bterm] ne [list $edge]} {
      lappend wrong [$bterm getName]
    }
  }
  if {[llength $bterms] == 0} {
    return [list 0 "no pins"]
  }
  if {[llength $wrong] > 0} {
    return [list 0 "[llength $wrong] of [llength $bterms] off the $edge edge: [few $wrong]"]
  }
  list 1 "[llength $bterms] on the $edge edge"
}

proc bterms_matching {pattern} {
  set bterms {}
  foreach bterm [signal_bterms] {
    if {[regexp $pattern [$bterm getName]]} {
      lappend bterms $bterm
    }
  }
  return $bterms
}

# routing layers
proc routing_level {name} {
  set layer [$::tech findLayer $name]
  if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
    error "$name is not a routing layer"
  }
  $layer getRoutingLevel
}

proc layer_setting {min max} {
  set low [setting MIN_ROUTING_LAYER]
  set high [setting MAX_ROUTING_LAYER]
  set ok [expr {$high eq $max && [routing_level $low] >= [routing_level $min] \
    && [routing_level $low] <= [routing_level $high]}]
  list $ok "MIN_ROUTING_LAYER $low, MAX_ROUTING_LAYER $high"
}

proc highest_signal_wire {} {
  set highest 0
  set routed 0
  set decoder [odb::dbWireDecoder]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr routed
      $decoder begin $wire
      set op [$decoder next]
      while {$op != $odb::dbWireDecoder_END_DECODE} {
        if {$op == $odb::dbWireDecoder_TECH_VIA} {
          set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$op == $odb::dbWireDecoder_VIA} {
          set layer [[$decoder getVia] getTopLayer]
        } else {
          set layer [$decoder getLayer]
        }
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
        }
        set op [$decoder next]
      }
    }
    foreach swire [$net getSWires] {
      incr routed
      foreach box [$swire getWires] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
          set highest [$layer getRoutingLevel]
        }
      }
    }
  }
  list $routed $highest
}

proc wires_below {max} {
  lassign [highest_signal_wire] routed highest
  if {$routed == 0} {
    return [list 1 "no signal net routed yet"]
  }
  set name [[$::tech findRoutingLayer $highest] getName]
  list [expr {$highest <= [routing_level $max]}] "$routed nets routed, highest layer $name"
}

proc pins_below {max} {
  set wrong {}
  foreach bterm [signal_bterms] {
    foreach layer [pin_layers $bterm] {
      if {[routing_level $layer] > [routing_level $max]} {
        lappend wrong "[$bterm getName] $layer"
      }
    }
  }
  if {[llength $wrong] > 0} {
    return [list 0 "[llength $wrong] pins above $max: [few $wrong]"]
  }
  list 1 "[llength [signal_bterms]] pins at or below $max"
}

# scan tracing

# every chain element reached from a net through buffers and inverters:
# scan flop SI pins, hard-block scan_in pins and scan_out ports
proc chain_sinks {net} {
  set sinks {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_repeater $inst]} {
        lappend queue [output_net $inst]
      } elseif {[is_scan_flop $inst] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[is_hard_block $inst] && [regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        lappend sinks [list block $inst $bit]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> bit]} {
        lappend sinks [list port $bit]
      }
    }
  }
  return $sinks
}

proc element_name {element} {
  switch [lindex $element 0] {
    flop {return [[lindex $element 1] getName]}
    block {return "[[lindex $element 1] getName]/scan_in\[[lindex $element 2]\]"}
    port {return "scan_out\[[lindex $element 1]\]"}
  }
}

# walks scan_in[bit] to its scan_out port; returns the flops and blocks in order
proc walk_chain {bit} {
  set start [$::block findBTerm "scan_in\[$bit\]"]
  if {$start eq "NULL"} {
    error "no port scan_in\[$bit\]"
  }
  set net [$start getNet]
  set flops {}
  set blocks {}
  set last "scan_in\[$bit\]"
  set seen {}
  while 1 {
    set sinks [chain_sinks $net]
    if {[llength $sinks] == 0} {
      error "broken after $last"
    }
    if {[llength $sinks] > 1} {
      set names {}
      foreach sink $sinks {
        lappend names [element_name $sink]
      }
      error "forks after $last into [few $names]"
    }
    set sink [lindex $sinks 0]
    switch [lindex $sink 0] {
      port {
        if {[lindex $sink 1] != $bit} {
          error "ends at scan_out\[[lindex $sink 1]\]"
        }
        return [list $flops $blocks]
      }
      flop {
        set inst [lindex $sink 1]
        if {[dict exists $seen $inst]} {
          error "loops at [$inst getName]"
        }
        dict set seen $inst 1
        lappend flops $inst
        set net [output_net $inst]
      }
      block {
        lassign $sink kind inst block_bit
        lappend blocks "[$inst getName] $block_bit"
        set net [pin_net $inst "scan_out\[$block_bit\]"]
      }
    }
    set last [element_name $sink]
  }
}

# clock port behind a flop's clock pin, through buffers and clock gates
proc clock_source {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    if {[is_clock_gate $driver]} {
      set net [pin_net $driver CLK]
    } elseif {[is_repeater $driver]} {
      set net [input_net $driver]
    } else {
      return [$driver getName]
    }
  }
  return none
}

proc chain_items {chains} {
  foreach bit $chains {
    item scan_chain_$bit "scan_in\[$bit\] to scan_out\[$bit\] through SI and QN" {
      if {[catch {walk_chain $bit} chain]} {
        return [list 0 $chain]
      }
      lassign $chain flops blocks
      dict set ::walked $bit [list $flops $blocks]
      set parts {}
      if {[llength $flops] > 0 || [llength $blocks] == 0} {
        lappend parts "[llength $flops] flops"
      }
      foreach block $blocks {
        lappend parts "[lindex $block 0] chain [lindex $block 1]"
      }
      list 1 [join $parts ", "]
    }
  }
}

proc scan_flop_items {} {
  item scan_coverage "every scan flop in exactly one chain" {
    set count {}
    dict for {bit chain} $::walked {
      foreach inst [lindex $chain 0] {
        dict incr count $inst
      }
    }
    set missing {}
    set repeated {}
    set total 0
    set spares 0
    foreach inst [$::block getInsts] {
      if {![is_scan_flop $inst]} {
        continue
      }
      if {[is_spare $inst] && ![dict exists $count $inst]} {
        incr spares
        continue
      }
      incr total
      if {![dict exists $count $inst]} {
        lappend missing [$inst getName]
      } elseif {[dict get $count $inst] > 1} {
        lappend repeated [$inst getName]
      }
    }
    if {[llength $missing] > 0 || [llength $repeated] > 0} {
      list 0 "[llength $missing] of $total outside every chain ([few $missing]), [llength $repeated] in two chains"
    } else {
      list 1 "$total of $total[expr {$spares ? ", $spares unused spare flops exempt" : ""}]"
    }
  }

  item non_scan_flops "none but synchronizer stages" {
    set wrong {}
    set exempt 0
    foreach inst [$::block getInsts] {
      if {![is_storage $inst] || [is_scan_flop $inst]} {
        continue
      }
      if {[is_synchronizer $inst]} {
        incr exempt
      } else {
        lappend wrong "[$inst getName] ([master_name $inst])"
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong]: [few $wrong]"
    } else {
      list 1 "none, $exempt synchronizer stages exempt"
    }
  }

  item scan_enable "scan_en reaching every SE pin, not inverted" {
    set start [$::block findBTerm scan_en]
    if {$start eq "NULL"} {
      error "no port scan_en"
    }
    set reached {}
    set queue [list [list [$start getNet] 0]]
    set seen {}
    while {[llength $queue] > 0} {
      set queue [lassign $queue entry]
      lassign $entry net inverted
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
          lappend queue [list [output_net $inst] [expr {$inverted ^ [is_inverter $inst]}]]
        } elseif {!$inverted} {
          dict set reached $iterm 1
        }
      }
    }
    set chained {}
    dict for {bit chain} $::walked {
      foreach inst [lindex $chain 0] {
        dict set chained $inst 1
      }
    }
    set missing {}
    set total 0
    set spares 0
    foreach inst [$::block getInsts] {
      if {[is_scan_flop $inst] || [is_clock_gate $inst]} {
        set pin SE
      } elseif {[is_hard_block $inst]} {
        set pin scan_en
      } else {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        continue
      }
      # unused spare flops have SE tied low
      if {[is_spare $inst] && ![dict exists $chained $inst]} {
        incr spares
        continue
      }
      incr total
      if {![dict exists $reached $iterm]} {
        lappend missing "[$inst getName]/$pin"
      }
    }
    if {[llength $missing] > 0} {
      list 0 "[llength $missing] of $total not reached: [few $missing]"
    } else {
      list 1 "$total of $total[expr {$spares ? ", $spares unused spare flops exempt" : ""}]"
    }
  }
}

proc scan_ports_item {count} {
  item scan_ports "scan_in and scan_out \[0..[expr {$count - 1}]\]" {
    set ports {in {} out {}}
    foreach bterm [signal_bterms] {
      if {[regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> kind bit]} {
        dict lappend ports $kind $bit
      }
    }
    set expected {}
    for {set bit 0} {$bit < $count} {incr bit} {
      lappend expected $bit
    }
    set inputs [lsort -integer [dict get $ports in]]
    set outputs [lsort -integer [dict get $ports out]]
    list [expr {$inputs eq $expected && $outputs eq $expected}] \
      "[llength $inputs] scan_in and [llength $outputs] scan_out bits"
  }
}

# pin order: the flow's floorplan script keeps it in pin_groups, a list of
# groups of glob patterns from west to east, each pattern's bits ascending.
# Only that one command is run, in a safe interpreter.
proc written_pin_groups {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} {
      continue
    }
    if {[regexp {^\s*set\s+pin_groups\s} $command]} {
      set reader [interp create -safe]
      set groups [$reader eval $command]
      interp delete $reader
      return $groups
    }
    set command ""
  }
  return ""
}

proc pin_order_item {file} {
  if {[catch {written_pin_groups $file} groups]} {
    item pin_order "a pin order that can be read" [list error $groups]
    return
  }
  if {[llength $groups] == 0} {
    note "pin_order not checked: $file sets no pin_groups, so only sides and layers are held"
    return
  }
  item pin_order "every pin in the written order, west to east" {
    set names [lmap bterm [signal_bterms] {$bterm getName}]
    set order {}
    foreach group $groups {
      foreach pattern $group {
        foreach name [lsort -dictionary [lsearch -all -inline -glob $names $pattern]] {
          if {$name ni $order} {
            lappend order $name
          }
        }
      }
    }
    set wrong {}
    set previous {}
    foreach name $order {
      set x [pin_centre_x [$::block findBTerm $name]]
      if {$previous ne "" && $x <= [lindex $previous 1]} {
        lappend wrong "$name west of [lindex $previous 0]"
      }
      set previous [list $name $x]
    }
    foreach name $names {
      if {$name ni $order} {
        lappend wrong "$name unlisted"
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "[llength $wrong] out of order: [few $wrong]"
    } else {
      list 1 "[llength $order] pins as written in $file"
    }
  }
}

proc netlist_area {file} {
  set handle [open $file]
  set area 0
  set cells 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(} $line -> cell]} {
      set master [[ord::get_db] findMaster $cell]
      if {$master ne "NULL"} {
        set area [expr {$area + wide([$master getWidth]) * [$master getHeight]}]
        incr cells
      }
    }
  }
  close $handle
  if {$cells == 0} {
    error "no library cell in $file"
  }
  return $area
}

# spare islands
proc spares_planned {} {
  if {![dict exists $::settings POST_GLOBAL_PLACE_TCL]} {
    return 0
  }
  foreach script [dict get $::settings POST_GLOBAL_PLACE_TCL] {
    if {[regexp {(^|/)spares\.tcl$} $script]} {
      return 1
    }
  }
  return 0
}

proc cell_area {inst} {
  set master [$inst getMaster]
  expr {wide([$master getWidth]) * [$master getHeight]}
}

# Every island holds this mix, at x1 or x2 drive. Masters are compared
# without their threshold suffix, which the next item holds.
set spare_mix {
  flop_1 SDFHx1 flop_2 SDFHx1 nand2_1 NAND2x1 nand2_2 NAND2x1 nor2_1 NOR2x1 nor2_2 NOR2x1
  inv_1 INVx1 inv_2 INVx1 aoi22_1 AOI22x1 oai22_1 OAI22x1 xor2_1 XOR2x1 buf_1 BUFx2 tie TIELOx1
}

proc spare_items {has_keepout keepout} {
  if {![spares_planned]} {
    note "spares not checked: the flow's settings place none"
    return
  }

  set islands {}
  set spare_area 0
  set other_area 0
  foreach inst [$::block getInsts] {
    set type [[$inst getMaster] getType]
    if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> island member]} {
      dict set islands $island $member $inst
      set spare_area [expr {$spare_area + [cell_area $inst]}]
    } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}} {
      set other_area [expr {$other_area + [cell_area $inst]}]
    }
  }
  set square [expr {double($::micron) * $::micron}]
  figure spare_islands [dict size $islands]
  figure spare_area_um2 [format %.2f [expr {$spare_area / $square}]]
  figure spare_other_cell_area_um2 [format %.2f [expr {$other_area / $square}]]

  if {[dict size $islands] == 0} {
    foreach name {spare_islands spare_mix spare_keepout spare_vt spare_share} {
      item $name "spare islands, as the flow's settings ask" {
        list 0 "no spare_NN_ cell in the layout"
      }
    }
    return
  }

  item spare_islands "at least one island, each placed" {
    set unplaced {}
    dict for {island members} $islands {
      dict for {member inst} $members {
        if {![$inst isPlaced]} {
          lappend unplaced [$inst getName]
        }
      }
    }
    list [expr {[llength $unplaced] == 0}] \
      "[dict size $islands] islands[expr {[llength $unplaced] ? ", unplaced: [few $unplaced]" : ""}]"
  }

  item spare_mix "2 flop, 2 nand2, 2 nor2, 2 inv, aoi22, oai22, xor2, buf and tie in every island" {
    set wrong {}
    dict for {island members} $islands {
      foreach {member stem} $::spare_mix {
        if {![dict exists $members $member]} {
          lappend wrong "spare_${island}_$member missing"
        } elseif {![regexp "^${stem}_ASAP7_75t_(R|L|SL)\$" [master_name [dict get $members $member]]]} {
          lappend wrong "spare_${island}_$member is [master_name [dict get $members $member]]"
        }
      }
      foreach member [dict keys $members] {
        if {![dict exists $::spare_mix $member]} {
          lappend wrong "spare_${island}_$member unexpected"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] \
      [expr {[llength $wrong] ? "[llength $wrong] wrong: [few $wrong]" : "[dict size $islands] islands of 13 cells"}]
  }

  if {$has_keepout} {
    item spare_keepout "no spare cell over the keep-out" {
      if {$keepout eq ""} {
        error "no keep-out found"
      }
      set inside {}
      dict for {island members} $islands {
        dict for {member inst} $members {
          if {[overlap_area $keepout [rect [$inst getBBox]]] > 0} {
            lappend inside [$inst getName]
          }
        }
      }
      list [expr {[llength $inside] == 0}] "[llength $inside] inside[expr {[llength $inside] ? ": [few $inside]" : ""}]"
    }
  }

  item spare_vt "no SLVT spare" {
    set fast {}
    set count 0
    dict for {island members} $islands {
      dict for {member inst} $members {
        incr count
        if {[string match *_75t_SL [master_name $inst]]} {
          lappend fast "[$inst getName] [master_name $inst]"
        }
      }
    }
    list [expr {[llength $fast] == 0}] \
      [expr {[llength $fast] ? "[llength $fast] SLVT: [few $fast]" : "$count spare cells, none SLVT"}]
  }

  item spare_share "spares 1.5% to 2.5% of the other standard cells' area" {
    if {$other_area == 0} {
      error "no other standard cell"
    }
    set percent [expr {100.0 * $spare_area / $other_area}]
    figure spare_share_pct [format %.2f $percent]
    list [expr {$percent >= 1.5 && $percent <= 2.5}] [format "%.2f%%, %.2f of %.2f um2" $percent \
      [expr {$spare_area / $square}] [expr {$other_area / $square}]]
  }
}

# slice
proc check_slice {} {
  set core_x [$::core xMin]
  set core_y [$::core yMin]
  set core_width [$::core dx]
  set core_height [$::core dy]

  item core_aspect "at most 1.2:1" {
    set ratio [expr {double(max($core_width, $core_height)) / min($core_width, $core_height)}]
    list [expr {$ratio <= 1.2}] "[format %.3f $ratio]:1, core [um $core_width] x [um $core_height] um"
  }

  # The keep-out is the square of routing obstructions nearest the target
  # centre. The placement blockage over it may be larger, where the flow
  # keeps cells a margin clear of its corners.
  set target_x [expr {$core_x + 0.3 * $core_width}]
  set target_y [expr {$core_y + 0.5 * $core_height}]
  set keepout {}
  set best 0
  foreach obstruction [$::block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ni {M1 M2 M3 M4 M5}} {
      continue
    }
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $target_x, \
      ([$box yMin] + [$box yMax]) / 2.0 - $target_y)}]
    if {$keepout eq "" || $distance < $best} {
      set keepout [rect $box]
      set best $distance
    }
  }
  set blockage {}
  foreach candidate [$::block getBlockages] {
    if {[$candidate getInstance] ne "NULL"} {
      continue
    }
    if {$keepout eq "" || [overlap_area $keepout [rect [$candidate getBBox]]] > 0} {
      if {$blockage eq "" || [box_area [rect [$candidate getBBox]]] > [box_area [rect [$blockage getBBox]]]} {
        set blockage $candidate
      }
    }
  }
  if {$keepout eq "" && $blockage ne ""} {
    set keepout [rect [$blockage getBBox]]
  }

  # utilization, with the placement blockage taken off the core
  set core_area [expr {double($core_width) * $core_height}]
  if {$blockage ne ""} {
    set core_area [expr {$core_area - [overlap_area [rect [$blockage getBBox]] [rect $::core]]}]
  }

  item utilization_setting "52% at the start, within 1 point" {
    set value [setting CORE_UTILIZATION]
    if {$value ne ""} {
      return [list [expr {$value == 52}] "CORE_UTILIZATION $value"]
    }
    if {[setting CORE_AREA] eq ""} {
      error "neither CORE_UTILIZATION nor CORE_AREA set"
    }
    if {![info exists ::env(FLOORPLAN_NETLIST)] || $::env(FLOORPLAN_NETLIST) eq ""} {
      error "CORE_AREA set and no synthesized netlist given"
    }
    set area [netlist_area $::env(FLOORPLAN_NETLIST)]
    set percent [expr {100.0 * $area / $core_area}]
    list [expr {abs($percent - 52) <= 1}] [format "CORE_AREA gives %.1f%%, %.1f um2 of synthesized cells on %.1f um2" \
      $percent [expr {$area / $::micron / $::micron}] [expr {$core_area / $::micron / $::micron}]]
  }

  set cell_area 0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && [$inst isPlaced]} {
      set cell_area [expr {$cell_area + wide([$master getWidth]) * [$master getHeight]}]
    }
  }
  if {$cell_area == 0} {
    item placed_utilization "placed cells" {
      list 0 "no placed standard cell"
    }
  } else {
    figure placed_utilization_pct [format %.1f [expr {100.0 * $cell_area / $core_area}]]
  }

  if {$keepout eq ""} {
    foreach name {keepout_size keepout_centre keepout_routing keepout_placement keepout_cells} {
      item $name "a 10 x 10 um keep-out" {
        list 0 "no routing obstruction or placement blockage"
      }
    }
  } else {
    lassign $keepout x1 y1 x2 y2
    set size [expr {10 * $::micron}]

    item keepout_size "10 x 10 um, up to a site and a row more" {
      set ok [expr {$x2 - $x1 >= $size && $x2 - $x1 <= $size + $::site_width \
        && $y2 - $y1 >= $size && $y2 - $y1 <= $size + $::row_height}]
      list $ok "[um [expr {$x2 - $x1}]] x [um [expr {$y2 - $y1}]] um"
    }

    item keepout_centre "30% of the core width from the west edge, mid-height, within a site and a row" {
      set dx [expr {($x1 + $x2) / 2.0 - $target_x}]
      set dy [expr {($y1 + $y2) / 2.0 - $target_y}]
      set x_pct [expr {100.0 * (($x1 + $x2) / 2.0 - $core_x) / $core_width}]
      set y_pct [expr {100.0 * (($y1 + $y2) / 2.0 - $core_y) / $core_height}]
      list [expr {abs($dx) <= $::site_width && abs($dy) <= $::row_height}] \
        "centre at [format %.2f $x_pct]% x [format %.2f $y_pct]% of the core, off by [um $dx] x [um $dy] um"
    }

    # The stock flow's final report deletes every routing obstruction, so
    # this item holds only on a DEF written before that step.
    item keepout_routing "obstructions on M1 to M5 over the keep-out" {
      set uncovered {}
      foreach layer {M1 M2 M3 M4 M5} {
        set rects {}
        foreach obstruction [$::block getObstructions] {
          set box [$obstruction getBBox]
          if {[[$box getTechLayer] getName] eq $layer} {
            lappend rects [rect $box]
          }
        }
        if {[covered_area $keepout $rects] < [box_area $keepout]} {
          lappend uncovered $layer
        }
      }
      if {[llength $uncovered] > 0} {
        list 0 "[join $uncovered " "] not covered"
      } else {
        list 1 "M1 to M5 covered"
      }
    }

    item keepout_placement "a hard placement blockage over the whole keep-out" {
      if {$blockage eq ""} {
        return [list 0 "no placement blockage"]
      }
      lassign [rect [$blockage getBBox]] bx1 by1 bx2 by2
      set soft [expr {[$blockage isSoft] || [$blockage getMaxDensity] > 0}]
      set covers [expr {[overlap_area $keepout [list $bx1 $by1 $bx2 $by2]] == [box_area $keepout]}]
      set margin [expr {min($x1 - $bx1, $y1 - $by1, $bx2 - $x2, $by2 - $y2)}]
      set extent [expr {$margin < 0 ? "[um [expr {-$margin}]] um short of the keep-out" : "at least [um $margin] um beyond the keep-out"}]
      list [expr {$covers && !$soft}] \
        "[um [expr {$bx2 - $bx1}]] x [um [expr {$by2 - $by1}]] um[expr {$soft ? " partial" : ""}], $extent"
    }

    item keepout_cells "no cell inside the keep-out" {
      set inside {}
      foreach inst [$::block getInsts] {
        if {[$inst isPlaced] && [overlap_area $keepout [rect [$inst getBBox]]] > 0} {
          lappend inside [$inst getName]
        }
      }
      list [expr {[llength $inside] == 0}] "[llength $inside] cells inside[expr {[llength $inside] ? ": [few $inside]" : ""}]"
    }
  }

  spare_items 1 $keepout

  # pins
  set signals [signal_bterms]
  item pin_side "every signal and clock pin on the south edge" {
    pins_on_edge $signals south
  }

  item pin_layers "M3 or M5" {
    set wrong {}
    foreach bterm $signals {
      set layers [pin_layers $bterm]
      if {[llength $layers] == 0 || [llength [lsearch -all -inline -not -regexp $layers {^M[35]$}]] > 0} {
        lappend wrong "[$bterm getName] [join $layers /]"
      }
    }
    list [expr {[llength $wrong] == 0 && [llength $signals] > 0}] \
      "[expr {[llength $signals] - [llength $wrong]}] of [llength $signals] on M3 or M5[expr {[llength $wrong] ? ": [few $wrong]" : ""}]"
  }

  set order_file [pin_order_file]
  if {$order_file eq ""} {
    note "pin_order not checked: the flow has no floorplan script, so only sides and layers are held"
  } else {
    pin_order_item $order_file
  }

  item supply_pins "VDD and VSS pins, all on M6" {
    set wrong {}
    set kinds {}
    set supplies [supply_bterms]
    foreach bterm $supplies {
      dict set kinds [$bterm getSigType] 1
      set layers [pin_layers $bterm]
      if {$layers ne "M6"} {
        lappend wrong "[$bterm getName] [join $layers /]"
      }
    }
    if {[llength $wrong] > 0} {
      list 0 "off M6: [few $wrong]"
    } elseif {![dict exists $kinds POWER] || ![dict exists $kinds GROUND]} {
      list 0 "supply pins: [join [dict keys $kinds] " "]"
    } else {
      set names {}
      foreach bterm $supplies {
        lappend names [$bterm getName]
      }
      list 1 "[join $names " "] on M6"
    }
  }

  # routing
  item routing_setting "MAX_ROUTING_LAYER M6, MIN_ROUTING_LAYER M1 or above" {
    layer_setting M1 M6
  }

  item signal_wires "no signal wire above M6" {
    wires_below M6
  }

  item signal_pins "no signal pin above M6" {
    pins_below M6
  }

  # scan
  scan_ports_item 2
  chain_items {0 1}
  scan_flop_items
}

# top

# the side of the instance that each pin of the master lands on
proc slice_pin_side {inst} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set sides {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box yMin] <= 0} {
          set side south
        } elseif {[$box yMax] >= $height} {
          set side north
        } else {
          set side inner
        }
        if {$orient in {MX R180} && $side ne "inner"} {
          set side [expr {$side eq "south" ? "north" : "south"}]
        } elseif {$orient ni {R0 MY}} {
          set side $orient
        }
        lappend sides $side
      }
    }
  }
  lsort -unique $sides
}

proc check_top {} {
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    set inst [$::block findInst u_slice$index]
    if {$inst ne "NULL"} {
      dict set slices $index $inst
    }
  }

  item slice_instances "u_slice0 to u_slice7 of viq_slice, placed" {
    set wrong {}
    set others {}
    for {set index 0} {$index < 8} {incr index} {
      if {![dict exists $slices $index]} {
        lappend wrong "u_slice$index absent"
      } elseif {[master_name [dict get $slices $index]] ne "viq_slice"} {
        lappend wrong "u_slice$index is [master_name [dict get $slices $index]]"
      } elseif {![[dict get $slices $index] isPlaced]} {
        lappend wrong "u_slice$index unplaced"
      }
    }
    foreach inst [$::block getInsts] {
      if {[master_name $inst] eq "viq_slice" && ![regexp {^u_slice[0-7]$} [$inst getName]]} {
        lappend others [$inst getName]
      }
    }
    if {[llength $others] > 0} {
      lappend wrong "other instances [few $others]"
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [few $wrong] : "8 placed"}]
  }
  if {[dict size $slices] != 8} {
    foreach name {slice_orientation slice_rows slice_channels slice_pins_spine} {
      item $name "eight slices" {
        list 0 "[dict size $slices] of 8 slices"
      }
    }
  } else {
    item slice_orientation "u_slice0 to 3 R0 (N), u_slice4 to 7 MX (FS)" {
      set wrong {}
      dict for {index inst} $slices {
        set expected [expr {$index < 4 ? "R0" : "MX"}]
        if {[$inst getOrient] ne $expected} {
          lappend wrong "u_slice$index [$inst getOrient]"
        }
      }
      list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [few $wrong] : "R0 north, MX south"}]
    }

    item slice_rows "two rows of four, west to east, north row above the south row" {
      set wrong {}
      foreach first {0 4} {
        set y [[[dict get $slices $first] getBBox] yMin]
        for {set index $first} {$index < $first + 4} {incr index} {
          set box [[dict get $slices $index] getBBox]
          if {[$box yMin] != $y} {
            lappend wrong "u_slice$index off its row by [um [expr {[$box yMin] - $y}]] um"
          }
          if {$index > $first && [$box xMin] <= [[[dict get $slices [expr {$index - 1}]] getBBox] xMin]} {
            lappend wrong "u_slice$index west of u_slice[expr {$index - 1}]"
          }
        }
      }
      set north [[dict get $slices 0] getBBox]
      set south [[dict get $slices 4] getBBox]
      if {[$north yMin] < [$south yMax]} {
        lappend wrong "north row not above the south row"
      }
      list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [few $wrong] : "spine [um [expr {[$north yMin] - [$south yMax]}]] um high"}]
    }

    item slice_channels "neighbouring slices 0 to 12 um apart" {
      set gaps {}
      set wrong {}
      foreach first {0 4} {
        for {set index [expr {$first + 1}]} {$index < $first + 4} {incr index} {
          set gap [expr {[[[dict get $slices $index] getBBox] xMin] - [[[dict get $slices [expr {$index - 1}]] getBBox] xMax]}]
          lappend gaps [um $gap]
          if {$gap < 0 || $gap > 12 * $::micron} {
            lappend wrong "u_slice[expr {$index - 1}] to u_slice$index [um $gap] um"
          }
        }
      }
      list [expr {[llength $wrong] == 0}] \
        [expr {[llength $wrong] ? [few $wrong] : "channels [join [lsort -unique $gaps] ", "] um"}]
    }

    item slice_pins_spine "every slice's pins on the edge facing the spine" {
      set wrong {}
      dict for {index inst} $slices {
        set expected [expr {$index < 4 ? "south" : "north"}]
        set sides [slice_pin_side $inst]
        if {$sides ne $expected} {
          lappend wrong "u_slice$index pins [join $sides /]"
        }
      }
      list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [few $wrong] : "north row south, south row north"}]
    }
  }

  spare_items 0 {}

  # pins
  set groups {
    pins_disp north {^disp_}
    pins_issue south {^issue_}
    pins_cmpl south {^cmpl_}
    pins_west west {^(flush_|reg_|scan_|clk$|rst_n$)}
  }
  set assigned {}
  foreach {name edge pattern} $groups {
    set bterms [bterms_matching $pattern]
    foreach bterm $bterms {
      dict set assigned $bterm 1
    }
    item $name "$pattern on the $edge edge" {
      pins_on_edge $bterms $edge
    }
  }
  item pins_other "no top pin outside the planned groups" {
    set others {}
    foreach bterm [signal_bterms] {
      if {![dict exists $assigned $bterm]} {
        lappend others [$bterm getName]
      }
    }
    list [expr {[llength $others] == 0}] [expr {[llength $others] ? [few $others] : "none"}]
  }

  # routing
  item routing_setting "MIN_ROUTING_LAYER M2, MAX_ROUTING_LAYER M7" {
    lassign [layer_setting M2 M7] ok value
    list [expr {$ok && [setting MIN_ROUTING_LAYER] eq "M2"}] $value
  }

  item signal_wires "no signal wire above M7" {
    wires_below M7
  }

  item signal_pins "no signal pin above M7" {
    pins_below M7
  }

  # scan
  scan_ports_item 19
  set bits {}
  for {set bit 0} {$bit < 19} {incr bit} {
    lappend bits $bit
  }
  chain_items $bits

  item slice_chains "scan_in\[0..15\] each through one slice chain and no top flop, every slice chain once" {
    set wrong {}
    set used {}
    for {set bit 0} {$bit < 16} {incr bit} {
      if {![dict exists $::walked $bit]} {
        lappend wrong "chain $bit broken"
        continue
      }
      lassign [dict get $::walked $bit] flops blocks
      if {[llength $flops] > 0 || [llength $blocks] != 1} {
        lappend wrong "chain $bit has [llength $flops] top flops and [llength $blocks] slice chains"
      }
      foreach block $blocks {
        dict incr used $block
      }
    }
    for {set index 0} {$index < 8} {incr index} {
      foreach chain {0 1} {
        if {![dict exists $used "u_slice$index $chain"]} {
          lappend wrong "u_slice$index chain $chain unused"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [few $wrong] : "16 of 16"}]
  }

  item top_chains "scan_in\[16..18\] through top flops only, 16 and 17 on clk, 18 on reg_clk" {
    set wrong {}
    foreach {bit clock} {16 clk 17 clk 18 reg_clk} {
      if {![dict exists $::walked $bit]} {
        lappend wrong "chain $bit broken"
        continue
      }
      lassign [dict get $::walked $bit] flops blocks
      if {[llength $blocks] > 0 || [llength $flops] == 0} {
        lappend wrong "chain $bit has [llength $flops] top flops and [llength $blocks] slice chains"
      }
      foreach inst $flops {
        set source [clock_source $inst]
        if {$source ne $clock} {
          lappend wrong "[$inst getName] in chain $bit on $source"
        }
      }
    }
    list [expr {[llength $wrong] == 0}] [expr {[llength $wrong] ? [few $wrong] : "clock domains as planned"}]
  }

  item chain_ends "no chain ending on a synchronizer's first stage" {
    set wrong {}
    dict for {bit chain} $::walked {
      set flops [lindex $chain 0]
      if {[llength $flops] > 0 && [is_first_stage [lindex $flops end]]} {
        lappend wrong "chain $bit ends on [[lindex $flops end] getName]"
      }
    }
    list [expr {[llength $wrong] == 0 && [dict size $::walked] > 0}] \
      [expr {[llength $wrong] ? [few $wrong] : "[dict size $::walked] chains checked"}]
  }

  scan_flop_items
}

proc pin_order_file {} {
  if {[info exists ::env(FLOORPLAN_PIN_ORDER)] && $::env(FLOORPLAN_PIN_ORDER) ne ""} {
    return $::env(FLOORPLAN_PIN_ORDER)
  }
  if {[dict exists $::settings FOOTPRINT_TCL]} {
    return [dict get $::settings FOOTPRINT_TCL]
  }
  return ""
}

set walked {}
if {$design ne $env(FLOORPLAN_LEVEL)} {
  puts "FAIL design $design ($env(FLOORPLAN_LEVEL))"
  incr failures
} elseif {$design eq "viq_slice"} {
  check_slice
} else {
  check_top
}
finish
