set block [ord::get_db_block]

proc clock_of_port {port_name} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $port_name} {
        return $clock
      }
    }
  }
  error "no clock on port $port_name"
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[$inst findITerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# split by height: out along the upper half to the east, back along the lower
# half, so that a chain starts and ends near its ports on the west edge
proc loop_order {flops} {
  set points [lsort -integer -index 2 [lmap inst $flops {list $inst {*}[centre $inst]}]]
  set half [expr {[llength $points] / 2}]
  set order {}
  foreach point [lsort -integer -index 1 [lrange $points $half end]] {
    lappend order [lindex $point 0]
  }
  foreach point [lsort -integer -decreasing -index 1 [lrange $points 0 [expr {$half - 1}]]] {
    lappend order [lindex $point 0]
  }
  return $order
}

# a net that feeds nothing loses its driver, and so on backwards
proc remove_unloaded {net} {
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
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] {
    remove_unloaded $input
  }
}

proc stitch {block chain order} {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $in_port connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_[$flop getName]_qn"]
      $output connect $net
    }
  }

  # the port's placeholder driver goes
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set old [$out_port getNet]
  $out_port disconnect
  $out_port connect $net
  if {$old ne "NULL"} {
    remove_unloaded $old
  }
  puts "scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

set core_flops [scan_flops [clock_of_port clk]]
set register_flops [scan_flops [clock_of_port reg_clk]]

# chains 16 and 17 share clk, split by height; chain 18 takes reg_clk
set points [lsort -integer -index 2 [lmap inst $core_flops {list $inst {*}[centre $inst]}]]
set half [expr {[llength $points] / 2}]
set lower [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
set upper [lmap point [lrange $points $half end] {lindex $point 0}]

stitch $block 16 [loop_order $upper]
stitch $block 17 [loop_order $lower]
stitch $block 18 [loop_order $register_flops]
