set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# functional mode
# scan_mode is static and low outside test, so the reset synchronizers are in
# use. scan_en is left free and timed against its port budget.
set_case_analysis 0 [get_ports scan_mode]

source $viq_root/constraints/port_drive.sdc
source $viq_root/constraints/viq_top_func.sdc
