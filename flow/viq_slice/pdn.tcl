# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails follow the rows, which stop at the keep-out. The M5 and M6 straps are
# pitched so that each gap between two pairs holds the whole wakeup bus on
# that layer, and the M6 straps are the slice's supply pins, which the top's
# M7 straps cross.
define_pdn_grid -name slice -voltage_domains CORE -pins M6
add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch 8.1 -offset 1.35
add_pdn_connect -grid slice -layers {M1 M2}
# the stacks' landings on M3 and M4 sit on a track, as at the top
add_pdn_connect -grid slice -layers {M2 M5} -ongrid {M3 M4}
add_pdn_connect -grid slice -layers {M5 M6}
