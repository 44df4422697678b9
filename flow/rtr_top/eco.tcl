# Top repair stage settings

# Early port registers on the routed top
# The tree delays port registers from 12 ps early on its placement
# estimate (clock.tcl), but the network port's receive registers on one
# leaf read under that there and 44.6 ps early at sign-off on route 13,
# against a limit of 44.4 ps, so the routed wires add more than 30 ps on
# that leaf. The repair stage gives the leaf buffer of each port register
# more than this far ahead of the mean on the extracted wires the next
# slower threshold voltage.
set eco_port_early_ps 40

# Skew on the worst setup paths
# On route 14's global route the grant loop's worst paths started at
# allocator registers clocked about 100 ps after the registers' mean, on a
# tree buffer that drove 19 loads and 90.6 fF, and the head gate's enable
# missed once the gate was clocked one buffer earlier. The repair stage
# tries the threshold voltages of the clock buffers at both ends of the 40
# worst setup endpoints, two levels up.
set eco_skew_paths 40
set eco_skew_levels 2
