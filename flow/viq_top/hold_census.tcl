# Hold before hold repair, on the global routes: the repairs' delay cells
# are taken out of the routed stage again, the design is routed globally
# once more, and the worst endpoints are listed with the clock latencies of
# launch and capture.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set hold_cells [get_cells hold*]
puts "hold census: [llength $hold_cells] delay cells of the hold repairs removed"
if {[llength $hold_cells] > 0} {
  remove_buffers {*}[lmap cell $hold_cells {get_full_name $cell}]
}
source $::env(VIQ_GLOBAL_ROUTE_TCL)
global_route
estimate_parasitics -global_routing

foreach corner {fast slow} {
  puts "hold census: $corner worst hold [format %.1f [worst_slack -min -corner $corner]] ps"
  with_output_to_variable text {
    report_checks -path_delay min -corner $corner -group_path_count 400 -endpoint_path_count 1 \
      -format full_clock_expanded -digits 1
  }
  set count 0
  foreach path [regexp -all -inline {Startpoint:.*?slack \([A-Z]+\)} $text] {
    regexp {Startpoint: (\S+)} $path -> start
    regexp {Endpoint: (\S+)} $path -> end
    # clock pin arrivals: the first is the launch (for a port, its reference
    # register), the last the capture
    set arrivals [regexp -all -inline -line {^\s+[-0-9.]+\s+([-0-9.]+) \^ \S+/CLK } $path]
    set launch [lindex $arrivals 1]
    set capture [lindex $arrivals end]
    set kind [expr {[string match "*input port*" $path] ? "port" : "register"}]
    regexp {([-0-9.]+)\s+slack} $path -> slack
    incr count
    if {$count <= 20} {
      puts "hold census: $corner [format %7s $slack] launch $kind [format %6s $launch] capture [format %6s $capture] $start -> $end"
    }
  }
}
