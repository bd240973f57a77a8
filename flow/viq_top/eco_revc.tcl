# Revision C on the 1 GHz grade's routed top, in metal only: its logic is
# built from the spare islands, the gates whose inputs change are rewired,
# and only the nets that changed are routed again. No cell is added, moved,
# resized, removed or renamed. The cone is drawn from the base netlist's own
# structure, which is checked on the way, so a different netlist stops here.
source $::env(SCRIPTS_DIR)/load.tcl
load_design revc_start.odb revc_start.sdc

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# registers by name, without escapes
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    dict set registers [string map {\\ ""} [$inst getName]] $inst
  }
}

proc register {name} {
  set found {}
  dict for {key inst} $::registers {
    if {[string first "$name\$" $key] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] registers named $name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no driving cell"
}

proc inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

proc function {inst} {
  regsub {x[0-9p]+[a-z]*_ASAP7.*$} [[$inst getMaster] getName] "" name
  return $name
}

proc expect {inst functions what} {
  if {[function $inst] ni $functions} {
    error "eco: $what is [[$inst getMaster] getName] ([$inst getName]), not $functions"
  }
}

# the net at the start of a chain of buffers
proc root {net} {
  while {1} {
    if {![driven $net]} {
      return $net
    }
    set cell [driver $net]
    if {[function $cell] ni {BUF HB1 HB2 HB3 HB4}} {
      return $net
    }
    set net [lindex [inputs $cell] 0]
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set touched {}
proc touch {args} {
  foreach net $args {
    lappend ::touched [$net getName]
  }
}

proc move_load {iterm net} {
  touch [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# the nearest unused spare of a kind to the cells that a new gate joins
set used {}
set spare_log {}
proc nearest_spare {kind cells} {
  set xs {}
  set ys {}
  foreach cell $cells {
    lassign [centre $cell] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set best ""
  set distance 1e30
  foreach inst [$::block getInsts] {
    if {![string match "spare_*_${kind}_*" [$inst getName]] || [lsearch -exact $::used [$inst getName]] >= 0} {
      continue
    }
    lassign [centre $inst] sx sy
    set d [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$d < $distance} {
      set best $inst
      set distance $d
    }
  }
  if {$best eq ""} {
    error "eco: no spare $kind left"
  }
  lappend ::used [$best getName]
  $best setDoNotTouch 0
  return [list $best [expr {$distance / $::micron}]]
}

# A gate on a spare: its inputs leave the tie cell for the given nets, and
# the given loads move onto its output, a new net.
proc gate {kind name connections moved} {
  set cells {}
  foreach {pin net} $connections {
    lappend cells [driver $net]
  }
  foreach iterm $moved {
    lappend cells [$iterm getInst]
  }
  lassign [nearest_spare $kind $cells] inst distance
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
  }
  set output [odb::dbNet_create $::block revc_$name]
  [$inst findITerm Y] connect $output
  foreach iterm $moved {
    move_load $iterm $output
  }
  touch $output
  lappend ::spare_log [format "%-22s %-28s %5.1f um from its cells" $name [$inst getName] $distance]
  return $output
}

# the kinds of the islands
set INV inv
set NAND2 nand2
set NOR2 nor2
set AOI22 aoi22
set OAI22 oai22
set BUF buf


# lost wakeups, as captured: one register a slice, read through QN, loaded
# by an AND2 of the slice's report and the reset
set watchdog_flops {}
set watchdog_n {}
set capture_gates {}
for {set s 0} {$s < 8} {incr s} {
  set flop [register u_error.watchdog_seen\[$s\]]
  lappend watchdog_flops $flop
  lappend watchdog_n [pin_net $flop QN]
  set cell [driver [pin_net $flop D]]
  expect $cell AND2 "the D of watchdog_seen\[$s\]"
  lappend capture_gates $cell
}

# "a lost wakeup" of any slice: an AND of the kind-6 term and the reset,
# whose term is the inverse of the AND cells over the registers' QN
set kinds_6 [register u_error.error_kinds\[6\]]
set kinds_6_gate [driver [pin_net $kinds_6 D]]
expect $kinds_6_gate AND2 "the D of error_kinds\[6\]"
set any_lost ""
foreach net [inputs $kinds_6_gate] {
  set cell [driver $net]
  if {[function $cell] ne "INV"} {
    continue
  }
  foreach input [inputs [driver [lindex [inputs $cell] 0]]] {
    if {[lsearch -exact $watchdog_n $input] >= 0} {
      set any_lost $net
    }
  }
}
if {$any_lost eq ""} {
  error "eco: error_kinds\[6\] is not made from the watchdog registers"
}

# the error flags; error_flush's AND2 takes the flushing sources and the
# reset as released (high true)
set error_any [register u_error.error_any]
set error_flush [register u_error.error_flush]
set flush_gate [driver [pin_net $error_flush D]]
expect $flush_gate AND2 "the D of error_flush"

# the error request (any source, drain error, or reset) that enables the
# record's clock gates, and the flushing sources below it
set record_gate [driver [pin_net [register u_error.error_record\[0\]] CLK]]
expect $record_gate ICG "the clock of error_record"
set request [pin_net $record_gate ENA]
set any_gate [driver [pin_net $error_any D]]
expect $any_gate AND2 "the D of error_any"
if {[lsearch -exact [inputs $any_gate] $request] < 0} {
  error "eco: error_any and the record's clock gate do not share their request"
}
set request_gate [driver $request]
expect $request_gate OR2 "the error request"
set flushing ""
foreach net [inputs $request_gate] {
  if {[lsearch -exact [inputs $flush_gate] $net] >= 0} {
    set flushing $net
  }
}
if {$flushing eq ""} {
  error "eco: error_flush does not share the flushing sources with the request"
}
set released [lindex [lsearch -all -inline -not -exact [inputs $flush_gate] $flushing] 0]

# the reset as asserted (high true): the base's inverter of the released
# one, which the layout may have buffered
proc driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}
proc inverse {net} {
  set origin [root $net]
  if {[driven $origin] && [function [driver $origin]] eq "INV"} {
    return [lindex [inputs [driver $origin]] 0]
  }
  foreach inst [$::block getInsts] {
    if {[function $inst] ne "INV" || [llength [inputs $inst]] != 1 || ![driven [lindex [inputs $inst] 0]]} {
      continue
    }
    if {[root [lindex [inputs $inst] 0]] eq $origin} {
      return [pin_net $inst Y]
    }
  }
  return ""
}
set reset_n [inverse $released]
if {$reset_n eq ""} {
  error "eco: the released reset has no inverter"
}

set number_gate [driver [pin_net [register u_error.error_number\[0\]] D]]
expect $number_gate NOR2 "the D of error_number\[0\]"
set number_even ""
foreach net [inputs $number_gate] {
  if {[root $net] ne [root $reset_n]} {
    set number_even $net
  }
}
if {$number_even eq "" || [llength [inputs $number_gate]] != 2} {
  error "eco: error_number\[0\] is not a NOR of reset and the count's low bit"
}

# new registers on spare flops
proc spare_flop {name cells} {
  set flop [lindex [nearest_spare flop $cells] 0]
  set output [odb::dbNet_create $::block revc_${name}_n]
  [$flop findITerm QN] connect $output
  touch $output
  lappend ::spare_log [format "%-22s %s" $name [$flop getName]]
  return $flop
}
set report_only_flop [spare_flop report_only [list [register u_regs.wd_count\[7\]] $kinds_6]]
set report_only_n [pin_net $report_only_flop QN]
set report_only [gate $INV report_only [list A $report_only_n] {}]
set deferred_flop [spare_flop deferred [list $kinds_6 $error_any]]
set deferred_n [pin_net $deferred_flop QN]
set lost_flop [spare_flop watchdog_deferred $capture_gates]
set lost_n [pin_net $lost_flop QN]

# A lost wakeup under report_only is held out as it is captured: the
# capture gates' reset input becomes (reset and not report_only), so the
# ranking, count and flags never see it.
set capture_reset [pin_net [lindex $capture_gates 0] B]
foreach cell $capture_gates {
  if {[root [pin_net $cell B]] ne [root $capture_reset]} {
    error "eco: [$cell getName] does not take the reset on B"
  }
}
set reset_or_report [gate $NOR2 reset_or_report [list A $reset_n B $report_only] {}]
foreach cell $capture_gates {
  move_load [$cell findITerm B] $reset_or_report
}

# The deferred lost wakeup: any slice's report while report_only is set, as
# an OR tree of the capture gates' report inputs.
set reports [lmap cell $capture_gates {pin_net $cell A}]
set pairs {}
foreach {first second} $reports {
  lappend pairs [gate $NOR2 no_report_[llength $pairs] [list A $first B $second] {}]
}
set quads {}
foreach {first second} $pairs {
  lappend quads [gate $NAND2 report_[llength $quads] [list A $first B $second] {}]
}
set no_report [gate $NOR2 no_report [list A [lindex $quads 0] B [lindex $quads 1]] {}]
set report_only_reset_n [gate $NAND2 report_only_reset_n [list A $capture_reset B $report_only] {}]
set lost_d [gate $NOR2 watchdog_deferred_d [list A $no_report B $report_only_reset_n] {}]
move_load [$lost_flop findITerm D] $lost_d

# The deferred error is taken while report_only is 0, the flag is set and
# no other error is: it joins the request of error_any and the record's
# clock gates, the flush, the count's low bit, kind 6 and the record's kind.
set deferred_ready [gate $NOR2 deferred_ready [list A $deferred_n B $report_only] {}]
set deferred_ready_n [gate $INV deferred_ready_n [list A $deferred_ready] {}]
set take [gate $NOR2 deferred_take [list A $deferred_ready_n B $request] {}]
set take_n [gate $INV deferred_take_n [list A $take] {}]
set no_request [gate $INV no_request [list A $request] {}]
set request_moved [lmap iterm [loads $request] {
  expr {[$iterm getInst] eq $any_gate || [function [$iterm getInst]] eq "ICG" ? $iterm : [continue]}
}]
gate $NAND2 request_or_take [list A $no_request B $deferred_ready_n] $request_moved

set none_flushing [gate $INV none_flushing [list A $flushing] {}]
gate $NAND2 flushing_or_take [list A $none_flushing B $take_n] [list [$flush_gate findITerm [expr {
  [[$flush_gate findITerm A] getNet] eq $flushing ? "A" : "B"}]]]

set number_odd [gate $INV number_odd [list A $number_even] {}]
gate $NOR2 number_even_or_take [list A $number_odd B $take] [lmap iterm [loads $number_even] {
  expr {[$iterm getInst] eq $number_gate ? $iterm : [continue]}
}]

# kind 6: a captured lost wakeup, a deferred one, or the take
set lost_or_take [gate $NAND2 lost_or_take [list A $lost_n B $take_n] {}]
set none_lost_or_take [gate $NOR2 none_lost_or_take [list A $any_lost B $lost_or_take] {}]
gate $INV any_lost_or_take [list A $none_lost_or_take] [lmap iterm [loads $any_lost] {
  expr {[$iterm getInst] eq $kinds_6_gate ? $iterm : [continue]}
}]

# record kind 6 (bits 2 and 1) for the deferred error
foreach bit {1 2} {
  set flop [register u_error.error_record\[$bit\]]
  set data [pin_net $flop D]
  set data_n [gate $INV record_${bit}_n [list A $data] {}]
  gate $NAND2 record_${bit}_or_take [list A $data_n B $take_n] [list [$flop findITerm D]]
}

# The kinds record's bit 6 loads from kind 6 alone now. Its D gate takes
# (kind 6 and reset) in place of (kind 6 and an error taken): the pin beside
# kind 6's in the OAI22 moves from that term to the high-true reset.
set record_6 [register u_error.err_kinds\[6\]]
set record_6_gate [driver [pin_net $record_6 D]]
expect $record_6_gate OAI22 "the D of err_kinds\[6\]"
set kind_pin ""
set self_pin ""
foreach pin {A1 A2 B1 B2} {
  if {[pin_net $record_6_gate $pin] eq [pin_net $kinds_6 QN]} {
    set kind_pin $pin
  }
  if {[pin_net $record_6_gate $pin] eq [pin_net $record_6 QN]} {
    set self_pin $pin
  }
}
if {$kind_pin eq "" || $self_pin eq "" || [string index $kind_pin 0] eq [string index $self_pin 0]} {
  error "eco: err_kinds\[6\] is not the OAI22 of error_kinds\[6\] and itself"
}
set partner [string index $kind_pin 0][expr {[string index $kind_pin 1] == 1 ? 2 : 1}]
move_load [$record_6_gate findITerm $partner] $reset_n

# the deferred flag: set by a deferred lost wakeup, cleared by the flush
# that reaches the slices, by its own take and by reset; the late take is
# one gate from the D
set flush_n [pin_net [register u_flush.cfg_flush\[0\]] QN]
set flag_or_lost [gate $NAND2 flag_or_lost [list A $lost_n B $deferred_n] {}]
set flush [gate $INV slice_flush [list A $flush_n] {}]
set keep [gate $NOR2 deferred_kept [list A $reset_n B $flush] {}]
set deferred_d_n [gate $NAND2 deferred_d_n [list A $flag_or_lost B $keep] {}]
set deferred_d [gate $NOR2 deferred_d [list A $deferred_d_n B $take] {}]
move_load [$deferred_flop findITerm D] $deferred_d

# report_only: WD_COUNT's load term and hold term, and write data bit 8
set count_gate [driver [pin_net [register u_regs.wd_count\[7\]] D]]
expect $count_gate AO32 "the D of wd_count\[7\]"
set hold [pin_net $count_gate B2]
if {$hold ne [pin_net [driver [pin_net [register u_regs.wd_count\[0\]] D]] B2]} {
  error "eco: the bits of wd_count do not share a hold term"
}
# the load term, write or reset, is the base's inverter of the hold term
set write_count [inverse $hold]
if {$write_count eq ""} {
  error "eco: the hold term of wd_count has no inverter"
}
set wdata_8_n [pin_net [register u_regport.access_wdata\[8\]] QN]
set wdata_8 [gate $NOR2 wdata_8 [list A $wdata_8_n B $reset_n] {}]
set report_only_d_n [gate $AOI22 report_only_d_n [list A1 $write_count A2 $wdata_8 B1 $hold B2 $report_only] {}]
set report_only_d [gate $INV report_only_d [list A $report_only_d_n] {}]
move_load [$report_only_flop findITerm D] $report_only_d

# Read data bit 8 at WD_COUNT, for reads alone as the other bits are: the
# decode of address 0 is built from the six address registers' QN, and the
# access's write bit is the one the read mux takes, or an inverter of its QN.
set address_n [lmap bit {0 1 2 3 4 5} {pin_net [register u_regport.access_addr\[$bit\]] QN}]
set pairs_nonzero {}
foreach {first second} $address_n {
  lappend pairs_nonzero [gate $NAND2 address_pair_[llength $pairs_nonzero] [list A $first B $second] {}]
}
set low_zero [gate $NOR2 address_low_zero [list A [lindex $pairs_nonzero 0] B [lindex $pairs_nonzero 1]] {}]
set low_nonzero [gate $INV address_low_nonzero [list A $low_zero] {}]
set address_zero [gate $NOR2 address_zero [list A $low_nonzero B [lindex $pairs_nonzero 2]] {}]
set write_n [pin_net [register u_regport.access_write] QN]
set write ""
foreach iterm [loads $write_n] {
  if {[function [$iterm getInst]] eq "INV"} {
    set write [pin_net [$iterm getInst] Y]
  }
}
if {$write eq ""} {
  set write [gate $INV write [list A $write_n] {}]
}
# result[8]'s D comes from an inverter, through the layout's buffers
set result_8 [register u_regport.result\[8\]]
set read_load [$result_8 findITerm D]
set read_inverter [driver [pin_net $result_8 D]]
while {[function $read_inverter] in {BUF HB1 HB2 HB3 HB4}} {
  set read_load [$read_inverter findITerm A]
  set read_inverter [driver [$read_load getNet]]
}
expect $read_inverter INV "the D of result\[8\]"
set read_8_n [pin_net $read_inverter A]
set report_address_n [gate $NAND2 report_address_n [list A $address_zero B $report_only] {}]
set report_read [gate $NOR2 report_read [list A $report_address_n B $write] {}]
set report_read_n [gate $INV report_read_n [list A $report_read] {}]
gate $NAND2 read_8_new [list A $read_8_n B $report_read_n] [list $read_load]

# Scan: each used flop joins the chain of its own unit at the link nearest
# to it, so the chain keeps its ports and grows by one.
proc stitch {flop unit} {
  lassign [centre $flop] x y
  set link ""
  set distance 1e30
  dict for {name inst} $::registers {
    if {[string first $unit. $name] != 0 || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
      if {[[$iterm getMTerm] getName] ne "SI"} {
        continue
      }
      set next [$iterm getInst]
      if {[string first $unit. [string map {\\ ""} [$next getName]]] != 0} {
        continue
      }
      lassign [centre $inst] ox oy
      set d [expr {abs($ox - $x) + abs($oy - $y)}]
      if {$d < $distance} {
        set link [list $inst $next]
        set distance $d
      }
    }
  }
  if {$link eq ""} {
    error "eco: no scan link in $unit"
  }
  lassign $link previous following
  # The spare flop hangs on another leaf of the tree than its link, and the
  # first stitch left 1.1 ps of hold on the scan input at FF (report_only from
  # wd_count[1]): each new scan input takes a spare buffer.
  set scan_in [gate $::BUF [$flop getName]_si [list A [pin_net $previous QN]] {}]
  foreach pin {SI SE} net [list $scan_in [pin_net $following SE]] {
    set iterm [$flop findITerm $pin]
    touch [$iterm getNet] $net
    $iterm disconnect
    $iterm connect $net
  }
  move_load [$following findITerm SI] [pin_net $flop QN]
  puts [format "eco scan: %s between %s and %s, %.1f um" [$flop getName] [$previous getName] [$following getName] \
    [expr {$distance / $::micron}]]
}
stitch $report_only_flop u_regs
stitch $deferred_flop u_error
stitch $lost_flop u_error

# Only the changed nets are routed again, on M2 to M5, so that the layers
# above keep the base's wires.
set nets [lsort -unique $touched]
set_routing_layers -signal M2-M5
global_route -start_incremental
foreach name $nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "eco: [llength $nets] nets routed again, [llength $used] spares used"
detailed_route -output_drc $::env(REPORTS_DIR)/5_revc_drc.rpt -verbose 1

set report [open $::env(RESULTS_DIR)/revc_changes.txt w]
puts $report "spares [join $spare_log "\nspares "]"
puts $report "rerouted $nets"
close $report
foreach line $spare_log {
  puts "eco spare: $line"
}
write_db $::env(RESULTS_DIR)/5_route.odb
