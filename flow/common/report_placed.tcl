source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement
set block [ord::get_db_block]
set report $::env(REPORTS_DIR)/3_placed_timing.rpt
set faults {}

# slack by corner
foreach corner {slow fast} {
  puts "corner $corner: setup wns [format %.1f [worst_slack -max -corner $corner]] ps,\
    tns [format %.1f [total_negative_slack -max -corner $corner]] ps,\
    hold wns [format %.1f [worst_slack -min -corner $corner]] ps"
}
report_checks -corner slow -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -corner slow -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 >> $report
report_checks -corner fast -path_delay min -group_path_count 3 -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 >> $report

# unconstrained and unclocked endpoints
set setup_report $::env(REPORTS_DIR)/3_placed_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock > $setup_report
set file [open $setup_report]
foreach line [split [read $file] \n] {
  if {[string match "Warning: There*" $line]} {
    lappend faults $line
  }
}
close $file

# supplies and placement
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend faults "power grid $net: $message"
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend faults "placement: $message"
}

# scan enable tree, from the port through buffers and inverters
set nets [list [[$block findBTerm scan_en] getNet]]
set levels 0
set buffers 0
set sinks 0
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        incr sinks
        continue
      }
      incr buffers
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $next] > 0} {
    incr levels
  }
  set nets $next
}
puts "scan_en: $buffers buffers and inverters in $levels levels, $sinks loads"

# cells by threshold voltage
set counts {R 0 L 0 SL 0}
set total 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_75t_(R|L|SL)$} $master -> vt] && ![string match TAPCELL* $master]} {
    dict incr counts $vt
    incr total
  }
}
dict for {vt count} $counts {
  puts [format "cells %-3s %6d (%.1f%%)" $vt $count [expr {100.0 * $count / $total}]]
}
report_design_area

foreach fault $faults {
  puts "fault: $fault"
}
if {[llength $faults] > 0} {
  exit 1
}
