set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

source $viq_root/constraints/port_drive.sdc
source $viq_root/constraints/viq_slice_func.sdc
