# threshold voltages, RVT first: it gives the taps, ties, fill and the
# flow's hold and clock buffers, and matches the wrappers' instantiated cells
ASAP7_USE_VT = RVT LVT SLVT

# The platform bars SDF* and ICG*, which the scan flops and the clock gates
# need, so this list replaces its own. DFFHQx4 has no scan twin.
VIQ_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# The slice's layout keeps off the DC clock gates, whose test enable needs
# about twice the setup of the others at SS (75 against 36 ps in SLVT), which
# scan_en cannot give inside the slice.
VIQ_SLICE_DONT_USE = $(VIQ_DONT_USE) ICG*DC_ASAP7*
