set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# scan_mode only selects the reset bypasses, which the functional sign-off
# mode holds off as well
set_case_analysis 0 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc
source $viq_root/constraints/viq_top_func.sdc
