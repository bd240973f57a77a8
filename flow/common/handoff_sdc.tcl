# The mode's constraints set port delays from the mean clock arrival of the
# built tree, so they are read on the routed design with the slow corner's
# parasitics and written out with those figures resolved.
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODE_SDC)
set_propagated_clock [all_clocks]
puts "handoff sdc $::env(HANDOFF_MODE): setup wns [format %.1f [worst_slack -max]] ps, hold wns [format %.1f [worst_slack -min]] ps"
write_sdc $::env(HANDOFF_SDC)
