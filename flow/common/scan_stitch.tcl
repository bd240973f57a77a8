# The flow places no cell before this point when every pin is fixed, so a
# plain global placement gives the locations that the chains follow.
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) \
  -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# One column climbs in bands from the south edge and the other comes back
# down, so that a chain starts and ends near its ports. Within a band the
# direction alternates.
proc column_order {flops band upwards} {
  set points {}
  foreach inst $flops {
    lassign [centre $inst] x y
    set row [expr {$y / $band}]
    lappend points [list $inst $row [expr {$row % 2 == 0 ? $x : -$x}]]
  }
  set points [lsort -integer -index 2 $points]
  set points [lsort -integer -index 1 [expr {$upwards ? "-increasing" : "-decreasing"}] $points]
  lmap point $points {lindex $point 0}
}

proc chain_order {flops centre_x band} {
  set points [lsort -integer -index 1 [lmap inst $flops {list $inst [expr {abs([lindex [centre $inst] 0] - $centre_x)}]}]]
  set half [expr {[llength $points] / 2}]
  set inner [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 0}]
  set outer [lmap point [lrange $points $half end] {lindex $point 0}]
  concat [column_order $inner $band 1] [column_order $outer $band 0]
}

proc stitch {block chain order} {
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$chain"]
    $input connect $net
  }
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $net
    }
  }

  # the tie that the RTL puts on the output goes
  set output [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads [lmap iterm [$tie_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  puts "scan chain $chain: [llength $order] flops, from [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

set flops {}
# spare flops (named spare_*) stay out of every chain until an ECO uses one
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops $inst
  }
}

# chain 0 takes the west half of the flops, chain 1 the east half
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set by_x [lsort -integer -index 1 [lmap inst $flops {list $inst [lindex [centre $inst] 0]}]]
set half [expr {[llength $by_x] / 2}]
set west [lmap point [lrange $by_x 0 [expr {$half - 1}]] {lindex $point 0}]
set east [lmap point [lrange $by_x $half end] {lindex $point 0}]
stitch $block 0 [chain_order $west $centre_x $band]
stitch $block 1 [chain_order $east $centre_x $band]
