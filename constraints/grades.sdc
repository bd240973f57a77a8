# speed grades
# The grade comes from VIQ_GRADE, set by the flow in the environment and by
# sign-off as a mode variable. Without it the constraints are the 850 MHz
# grade's. Every port budget that is not a share of the period is the same in
# both grades, except the slice's scan budget, which is the top's 45% of the
# period plus the top's share: 300 ps of wire from the west edge at 850 MHz,
# and 200 ps at 1 GHz, where the top's scan_en tree reached the farthest
# slice in 172 ps at SS and the slice needs the rest for its own tree.
if {[info exists ::env(VIQ_GRADE)]} {
  set grade $::env(VIQ_GRADE)
} elseif {[info exists VIQ_GRADE]} {
  set grade $VIQ_GRADE
} else {
  set grade 850
}

switch -- $grade {
  850 {
    set core_period 1176
    set slice_scan_budget 850
  }
  1g {
    set core_period 1000
    set slice_scan_budget 650
  }
  default {
    error "unknown speed grade $grade"
  }
}
