set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# scan_mode only selects the reset bypasses, which the functional sign-off
# mode holds off as well
set_case_analysis 0 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc
source $viq_root/constraints/viq_top_func.sdc

# scan_en is left free here, so that the clock gates pass the clock, scan_en
# gets a buffer tree and shift paths get hold repair. It changes only at the
# 10 ns shift pace, so its setup is allowed eight core cycles.
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold 7 -from [get_ports scan_en]
