Slice grid 2
============

These runs judged the grid of commit 95be3a1 on the slice's synthesis of
that commit (19,882 cells), through placement only::

  make -f flow/rtr_slice.mk build/rtr_slice/3_place.odb THREADS=8

The drop was estimated with OpenROAD's own grid analysis
(``analyze_power_grid -source_type STRAPS`` at TT, default activity,
9.3 mW for each buffer macro, 88.9 mW in all) in a scratch script that is
not committed. Sign-off reads the workload's power (49.1 mW on routing 6)
and feeds the grid only where the top's M7 straps cross the M6 pins, so
these figures compare grids and are not sign-off figures.

==============================  ==========  ==========  ===============
Grid                            VDD         VSS         Trial overflow
==============================  ==========  ==========  ===============
routing 6 (M5 5.4, M6 5.376)    1.86%       1.81%       2
M6 2.688 and macro M6 pins      1.48%       1.53%       123
same, with M5 every 2.7 um      0.78%       0.92%       135
==============================  ==========  ==========  ===============

The worst cells of every grid lie at about (10, 86) um, between two M5
straps, so the M1 and M2 rail run to the nearest strap sets the drop. The
trial global route at placement overflows by 135 on M2 to M6 with the new
grid, where the route stage's global route has not yet been run. Setup at
placement is +1.1 ps at SS.

Not run: clock tree, routing, sign-off. The sign-off configuration's feed
points are still those of the routing 6 pins, which are a subset of the
new pins, and must be written again from the top's floorplan before the
slice's sign-off.
