set options [dict create {*}$argv]
set top [dict get $options top]
set out [dict get $options out]
file mkdir $out

# libraries
foreach lib [dict get $options libs] {
  read_liberty $lib
}
foreach lib [dict get $options macro_libs] {
  read_liberty $lib
}

# cells
# Synthesis maps every register to DFFHQN*, whose scan twin SDFH* keeps the
# inverted output, so the other flops, latches and the scan flops themselves
# are barred here. The layout's scan step swaps the flops later.
set_dont_use [concat [dict get $options dont_use] {
  DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* SDF*_ASAP7_75t_*
}]

# design
set boxes {}
foreach box [dict get $options blackboxes] {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}[dict get $options rtl]
set_thread_count [dict get $options threads]

# registers stay one to one with the RTL, so that the rtl check and the
# equivalence job can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates from the enables
set_clock_gating -min_bits 4

# constraints
read_sdc -read_dir /opt/signoff [dict get $options sdc]

# a revision is built like its base, so that the logic it leaves alone keeps
# the base's operators and the equivalence check pairs them
set like {}
if {[dict exists $options like]} {
  set like [list -like [dict get $options like]]
}
synthesize -stages $out/stages {*}$like
write_hints $out/hints
write_netlist $out/$top.v
report_choices > $out/$top.choices

# reports
report_results > $out/$top.results.rpt
report_estimate > $out/$top.estimate.rpt
report_checks -path_count 1 > $out/$top.path.rpt
report_cell_usage > $out/$top.cells.rpt

# counts by kind and threshold voltage
set kinds {cells 0 flops 0 clock_gates 0 blocks 0 RVT 0 LVT 0 SLVT 0}
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set library_cell [get_lib_cells */$master -quiet]
  if {[llength $library_cell] == 0} {
    dict incr kinds blocks
    continue
  }
  dict incr kinds cells
  set area [expr {$area + [get_property $cell area]}]
  if {[regexp {^(DFF|SDF)} $master]} {
    dict incr kinds flops
  }
  if {[string match ICG* $master]} {
    dict incr kinds clock_gates
  }
  switch -glob $master {
    *_75t_SL {dict incr kinds SLVT}
    *_75t_L {dict incr kinds LVT}
    *_75t_R {dict incr kinds RVT}
  }
}
set total [dict get $kinds cells]
set counts [open $out/$top.counts w]
puts $counts [format "%-18s %s" level $top]
foreach kind {cells flops clock_gates blocks} {
  puts $counts [format "%-18s %d" $kind [dict get $kinds $kind]]
}
foreach vt {RVT LVT SLVT} {
  set number [dict get $kinds $vt]
  puts $counts [format "%-18s %d (%.1f%%)" $vt $number [expr {100.0 * $number / max($total, 1)}]]
}
puts $counts [format "%-18s %.1f" area_um2 $area]
puts $counts [format "%-18s %.1f" unbuffered_wns_ps [worst_slack -max]]
close $counts
