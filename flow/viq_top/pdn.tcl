# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M7 straps across the whole core, M8 and M9 mesh for the bumps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.48 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# The stacks' landings on M4 and M6 sit on the routing tracks. Off them, the
# stacks under every M7 strap took more of the spine's horizontal tracks, and
# all of the global router's overflow lay at the straps. On M3 and M5 they
# stay where they are, since a shifted landing there bends the layer.
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08} -ongrid {M4 M6}
add_pdn_connect -grid core -layers {M7 M8}
# wider V8 pitch than pdngen's default, which the GDS check of the kit rejects
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# slices: the core's M7 straps land on their M6 supply pins
set slice_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch $slice_masters [$master getName]] < 0} {
    lappend slice_masters [$master getName]
  }
}
define_pdn_grid -name slices -macro -cells $slice_masters -voltage_domains CORE -halo {0 0 0 0}
# V6 arrays at pdngen's default 34 nm spacing break the kit's 45 nm rule
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.34 0.08}
