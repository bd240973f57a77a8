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
    # spare flops (named spare_*) stay out of every chain until an ECO uses one
    if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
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

# The clock gate that drives a flop's clock pin, or the clock net itself.
# Chains that keep each gate's flops together shift between flops of one
# branch of the tree, whose skew is small; interleaved by place, the shift
# paths crossed between gated branches at every step and took 838 hold
# cells in placement trials.
proc clock_branch {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]
    }
  }
  return [$net getName]
}

# branches in order along the spine, each by place along it, turning at
# every branch so that one branch ends where the next begins
proc branch_order {flops} {
  set branches [dict create]
  foreach flop $flops {
    dict lappend branches [clock_branch $flop] $flop
  }
  set keyed {}
  dict for {branch members} $branches {
    set xs [lmap inst $members {lindex [centre $inst] 0}]
    lappend keyed [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $members]
  }
  set order {}
  set direction -increasing
  foreach entry [lsort -real -index 0 $keyed] {
    set points [lsort -integer $direction -index 1 [lmap inst [lindex $entry 1] {list $inst {*}[centre $inst]}]]
    lappend order {*}[lmap point $points {lindex $point 0}]
    set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
  }
  puts "scan branches: [dict size $branches] clock branches among [llength $flops] flops"
  return $order
}

set core_flops [scan_flops [clock_of_port clk]]
set register_flops [scan_flops [clock_of_port reg_clk]]

# chains 16 and 17 share clk, split at the middle of the order; chain 18
# takes reg_clk
set order [branch_order $core_flops]
set half [expr {[llength $order] / 2}]
stitch $block 16 [lrange $order 0 [expr {$half - 1}]]
stitch $block 17 [lrange $order $half end]
stitch $block 18 [branch_order $register_flops]
