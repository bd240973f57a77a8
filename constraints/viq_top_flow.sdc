set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# scan_mode only selects the reset bypasses, which the functional sign-off
# mode holds off as well
set_case_analysis 0 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc
source $viq_root/constraints/viq_top_func.sdc

# scan_en is left free here, so that the clock gates pass the clock, scan_en
# gets a buffer tree and shift paths get hold repair.
if {$grade eq "1g"} {
  # 1 GHz grade: no path from scan_en is timed, as in sign-off, whose func
  # and shift modes hold scan_en at 0 and 1 by case analysis. A multicycle
  # lost to the crossing bound of the port budgets, so that the flow saw
  # scan_en into a clock gate's enable at -12 to -20 ps, a path that sign-off
  # never times; repair chased it and it hid the flow's real worst path. The
  # shift paths from scan_in and SI stay timed, so they still get hold repair.
  set_false_path -from [get_ports scan_en]
} else {
  # 850 MHz grade, as released: scan_en changes only at the 10 ns shift pace,
  # so its setup is allowed eight core cycles.
  set_multicycle_path -setup 8 -from [get_ports scan_en]
  set_multicycle_path -hold 7 -from [get_ports scan_en]
}
