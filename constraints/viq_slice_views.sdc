set viq_root [expr {[info exists ::env(VIQ_ROOT)] ? $::env(VIQ_ROOT) : "."}]

# functional mode, as for sign-off, but with no outside drive: a driving cell
# on clk would be counted into every arc of the written timing views. scan_en
# stays free, so that the views carry its setup and hold arcs to clk.
set_case_analysis 0 [get_ports scan_mode]

source $viq_root/constraints/viq_slice_func.sdc
