# One corner a session: with both loaded, the fast view would take the slow
# corner's clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

# port budgets from the mean arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]

puts "view $::env(VIEW_NAME): setup wns [format %.1f [worst_slack -max]] ps,\
  hold wns [format %.1f [worst_slack -min]] ps"
write_timing_model -library_name $::env(VIEW_NAME) -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)
# Mean clock arrival at the port registers (those behind the write, wakeup,
# hold and flush inputs and ahead of the issue outputs), midway between early
# and late, which the top balances its own port registers against
if {[info exists ::env(VIEW_INSERTION)]} {
  set arrival {}
  foreach pin [all_registers -clock [get_clocks clk] -edge_triggered -clock_pins] {
    dict set arrival [get_full_name [get_cells -of_objects $pin]] \
      [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  set port_registers {}
  foreach pin [concat \
      [get_fanout -from [get_ports {wr_* wake_* cfg_hold cfg_flush}] -flat -endpoints_only] \
      [get_fanin -to [get_ports iss_*] -flat -startpoints_only]] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $arrival $name]} {
      dict set port_registers $name [dict get $arrival $name]
    }
  }
  if {[dict size $port_registers] == 0} {
    error "no port register on clk"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $port_registers]] / [dict size $port_registers]}]
  set channel [open $::env(VIEW_INSERTION) w]
  puts $channel [format "%.2f %d" $mean [dict size $port_registers]]
  close $channel
  puts [format "view $::env(VIEW_NAME): port registers' clock at %.1f ps, %d registers" $mean [dict size $port_registers]]
}
if {[info exists ::env(VIEW_LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
