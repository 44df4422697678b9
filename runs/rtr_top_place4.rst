Top placement 4
===============

This run took the top through synthesis, floorplan, scan stitching and
placement with::

  make -f flow/rtr_top.mk RTR_TOP_SLICE_VIEWS=build/slice-views-placed THREADS=4 place

on the RTL of commit f747db1 (the RTL of f245663) and the slice views written
from the current placed slice (abstract and one Liberty per corner in
``build/slice-views-placed``). Timing is at SS with ideal clocks, placement
parasitics, 26.7 ps of setup uncertainty and 5% derates (10% on the register
files and the PHY). Figures through the register files are estimates, and the
slice views come from a placed, unrouted slice.

.. image:: rtr_top_place4.png

Why the trial global route overflowed
-------------------------------------

The floorplan of run 3 kept the 1.4 aspect, which left 2.16 um between the
north and the south slices. Each slice has its crossbar output pins and its
configuration pins on the edge that faces this channel, so 581 nets on the
west side and 613 on the east side enter it and must leave sideways toward
the centre. At the kit's routing margin of 0.25 the channel holds about
100 horizontal tracks on M2, M4 and M6.

The router found room only because the placed slice's abstract shows M3 to
M6 as free apart from its supply straps, so it ran the buses over the slices'
inner corners on layers that the slice will fill once it is routed. The core
grid had also put the top's M5 straps across the slices. With M3 to M5 and
two M6 tracks in three reserved over the slices, an earlier global placement
of the same floorplan gave 12,725 of overflow, all at the four inner corners.

The route never converged, so the stage report ran all 50 of the router's
extra iterations, each about 25 s on its grid of 643 x 459 cells of 0.57 um.
That is why the earlier trial routes were stopped. The slices' pins were
checked and sit on the top's M4 and M5 tracks in all four orientations, and
the slice abstract's 33,000 implant rectangles lie on layers that the router
does not read, so neither was a cause.

What changed
------------

- The die is 271.08 um high instead of 261.36, so that the channel between
  north and south slices is 11.88 um, within the specification's 12 um.
  The aspect becomes 1.35.
- The rows are cut out of these channels and 10 um past their mouths, so
  the buses have them to themselves. The rows are cut instead of blocked
  because the global placer counts every placement blockage into each fence
  region and diverged with the allocator's fence.
- The core grid keeps its M5 and M6 straps off the slices and out of the
  channels.
- Obstructions over each slice reserve M3 to M5 and the two M6 tracks that
  the slice keeps, so the trial route sees the slice as it will be once
  routed. The north slices stand on 0.192 um, so that the M6 track they
  leave is one of the top's tracks.
- The allocator's cells (736, the fan-in of the four grant pins) are fenced
  in a 14.58 um square at the centre of the slices' request and grant pins.
  With the floorplan of run 3 they were spread around a point 41 um west
  and 26 um south of that centre.
- A buffer sits at each slice request pin, so the slice's output sees one
  input: its clock-to-output fell from 144.5 ps (12.7 fF) to 131.1 ps.
- The top has its own placement script, whose trial route stops after ten
  extra iterations.

Results
-------

The first column is the floorplan of run 3 on the same views and RTL.

==================================  ======================  ======================
Figure                              run 3 floorplan         this run
==================================  ======================  ======================
Die                                 366.624 x 261.360 um    366.624 x 271.080 um
Channel between north and south     2.16 um                 11.88 um
Placed cells                        70,512 (12,050 flops)   70,686 (12,050 flops)
Utilization                         60.5%                   58.3%
LVT, RVT, SLVT                      45.8, 52.1, 2.1%        45.9, 52.0, 2.1%
Worst setup slack SS, TT, FF        -23.3, +165.9, +262.9   -10.9, +160.5, +223.2
Total negative setup slack SS       -33.5 ps (3 ends)       -17.2 ps (4 ends)
Total negative setup slack TT, FF   0, 0                    0, 0
Trial route overflow, 10 passes     79 (over the slices)    89
Trial route time                    4 min 14 s              5 min 24 s
==================================  ======================  ======================

The worst path runs from ``u_slice_ym`` to ``u_slice_yp/xbar_grant``: the
slice's output 131 ps, the request wire to the allocator 112 ps, the
allocator 308 ps with its OR3x4 driver, and the grant wire 77 ps (241 ps of
slew at the pin), against 616.8 ps required. The other misses are the grants
of ``u_slice_xp`` (-4.1 ps) and ``u_slice_ym`` (-1.7 ps), and
``u_z_rx_m.u_buffer_0.u_macro/raddr_in[2]`` (-0.5 ps). Timing repair reached
0.0 ps, and the last legalization lost the rest.

From ``build/rtr_top/3_place.congestion``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1507624        309124           20.50%             1 /  0 /  4
  M3             1815420        436206           24.03%             0 /  1 /  2
  M4             1393560        358870           25.75%             2 /  0 /  7
  M5             1372467        134702            9.81%             0 /  1 /  4
  M6             1100412        215983           19.63%             1 /  0 / 28
  M7             1327857          6590            0.50%             0 /  2 / 44
  Total          8517340       1461475           17.16%             4 /  4 / 89

A first run of the same changes without the cell-free mouths gave -12.9 ps
and 97 of overflow in 85 routing cells. It also put a buffer halfway along
each grant wire, which timing repair removed again, so that step was dropped.
An earlier attempt stopped in the
power grid check: the channel guard had kept the M5 straps from reaching the
rails of two short rows beside the channels, so the guard now stops 1 um
inside each channel.

What is left
------------

The 89 of overflow lie in 83 routing cells at the inner edges of the slices,
next to the channels, and none elsewhere. 65 of these cells, with 69 of the
overflow, have no capacity at all, and the router has pushed a bus wire over
the slice there:

- The router gives M7 no capacity across any of the slice's M6 supply
  straps (every 5.376 um), so the top cannot climb over a slice to the M6
  tracks that it leaves. A trial with those straps deleted from a copy of
  the abstract had no such cells, but the abstract needs them.
- The mirrored south slices leave their free M6 track at 0.072 um in each
  0.192 um of the top's frame, between two of the top's M6 tracks, and
  within 0.024 um of the slice's own wire. With the kit's tracks (M4 at
  0.012 in 0.048, M6 at 0.016 in 0.064), no origin puts both the slice's
  M4 pins and that track on the top's grid.
- The channel itself holds about 550 tracks on M2, M4 and M6 at the kit's
  0.25 adjustment, for 581 and 613 nets.

A separate route of this placement with 25 extra passes ended at 109 after
14 minutes, so more passes do not remove it.

Moving the slice's crossbar output pins off the edge that faces the other
slice (to its east edge, beside the request pins) would remove the channel
load. The grant pin also sits 48 um along the edge from the request pins,
which costs the loop both wires.

Not run or not checked: clock trees, hold, routing and detailed routing. The
top's own M6 tracks over the slices were modelled only for the trial route.
