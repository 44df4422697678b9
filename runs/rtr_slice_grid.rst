Slice grid and repair changes
=============================

These runs judged the changes of commit c0ba21e on the slice of 643845f,
built with ``make -f flow/rtr_slice.mk THREADS=4`` through the clock tree and
the global route part of the route stage. The slice was not taken through
the flow's detailed route and final stage with these changes, so no sign-off
figure below is from a complete run. The changes were reverted in the next commit,
because their repair settings placed the slice at 54.6% of the core, outside
the specification's 54% target, and the outline has not yet been resized for
them.

Static drop
-----------

Sign-off cannot run power or ir on a globally routed database, so the drop
was measured on a scratch detailed route of the new floorplan (two router
iterations, 1,343 markers left), made outside the flow from the global route
database, with ``signoff run signoff/rtr_slice.toml --only power,ir``.

=============  ===========  ==========================================
Rail           643845f      new grid (scratch route)
=============  ===========  ==========================================
VSS            7.6%         0.56% (3.9 mV)
VDD            5.2%         0.79% (5.5 mV)
=============  ===========  ==========================================

Power was 49.1 mW. Over the macros the drop is now 1.6 mV on the rail whose
strap runs over the macro's centre and about 3.2 mV on the other. The worst
cells are the macro clock buffers at x = 31.75 um, where the channel rows
start beside the macro halo and reach the nearest M5 strap through about
1.5 um of M1 and M2 rail. Extra M5 straps at the channel edges are the next
step; they have not been tried.

Timing
------

================================  ===========  ===========================
Stage                             Setup SS     Hold FF
================================  ===========  ===========================
placement                         0.0 ps       n/a
clock tree                        -18.0 ps     +2.6 ps (2,552 hold buffers)
global route, before repair       -78.4 ps     n/a
global route, after both passes   -75.8 ps     -22.8 ps
================================  ===========  ===========================

The second repair pass brought setup from -87.6 to -75.8 ps. The misses at
global route follow the clock tree: with placement parasitics the registers'
arrival spreads over 31 ps at SS with the macro clocks 10 ps after the mean,
and with global-route parasitics over 58 ps with the macro clocks 37 ps late.
That costs the paths from the macros to the request ports and puts input
hold at -22.8 ps at FF. The cause of the jump has not been found. A rerun of
the route stage with locked legalization kept hold at +5.9 ps at FF.
