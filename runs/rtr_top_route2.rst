Top route 2
===========

This run took the top from synthesis through placement, the clock tree and
global routing into detailed routing, on the views of the final slice
of commit 643845f, whose crossbar pins sit on the south half of its east
edge. The RTL and the placement flow were those of 643845f; the tree's
early write clocks for the Z macros and the route stage's second setup
repair were added during the run and committed in a23a873. The commands
were::

  make -f flow/rtr_top.mk RTR_TOP_SLICE_VIEWS=build/slice \
    RTR_TOP_SLICE_GDS=build/slice/6_final.gds THREADS=8 place
  make -f flow/rtr_top.mk -o build/rtr_top/3_place.odb ... THREADS=8 cts
  make -f flow/rtr_top.mk -o build/rtr_top/3_place.odb -o build/rtr_top/4_cts.odb ... THREADS=8 route

Detailed routing did not finish within the session and was stopped, so
there is no routed database, fill, GDS or sign-off run.

``build/slice`` holds copies of the slice's ``rtr_slice.lef``,
``rtr_slice_{ss,tt,ff}.lib`` (written from its ``6_final.odb``, one corner a
session) and ``6_final.gds``. The slice view gives its clock pin a clock
tree path of 170 to 246 ps at SS and 108 to 166 ps at FF. The tree stage was
started from the written ``3_place.odb`` while the placement's trial route
was still running. Every figure through the register files rests on their
typical-only view, so it is an estimate.

.. image:: rtr_top_route2.png

The picture shows the placement of the globally routed database
(``5_1_grt.odb``).

Changes to the flow
-------------------

The Z macros' write clocks were hung on a copy of the leaf buffer of the
nearest ungated register, placed at the macro. Their writers sit behind
clock gates, so in route 1 the write clock came 40 to 100 ps after them and
hold repair stopped at -50 ps on ``wdata_in``. Short and long paths to a
data pin share their last gate there, so buffers cannot go in without
costing setup. ``flow/common/cts.tcl`` now moves such a copy up the tree one
branch at a time, halfway between the branch driver and the macro, while
hold on the macro's write pins is missed, and takes a step back when it
leaves setup negative and worse. The pins and their data are named in
``cts_macro_early_pins`` in ``flow/rtr_top/clock.tcl``, which the slice
does not set.

In this run both ``u_queue_0`` write clocks moved to the root nets of the
register tree (hold +3.7 and +9.9 ps, setup +197 and +296 ps before
repair). Both ``u_queue_1`` macros took their step back, because their
write data also comes through a chain of XOR gates of about 820 ps at SS
(seen on the database of route 1), and the first step left setup at -47 ps.
Four of the eight receive macros moved one branch, one took its step back
and three stayed on their leaves.

``flow/common/route.tcl`` repairs setup a second time after the incremental
route when ``route_setup_repair_again`` is set (``flow/rtr_top/setup.tcl``).
Hold buffers and legalization had taken setup from -24.2 back to -28.7 ps,
and the second repair brought it to -16.0 ps after its own incremental route.
It keeps buffers in place (``-skip_buffer_removal``), so hold buffers stay.

Results
-------

Timing after placement and the tree uses placement parasitics, and at global
route the router's. Slack is in ps.

==========================================  ==========================================
Figure                                      Value
==========================================  ==========================================
Synthesis                                   53,746 cells, 11,221 um2 without slices and PHY
Placed cells                                71,018 (12,050 flops), 58.3% of the core
LVT, RVT, SLVT after placement              46.1, 52.1, 1.8%
Setup after placement, SS / TT / FF         -0.2 / +181.7 / +260.4
Trial route overflow at placement           0 (3 extra passes, 7 min 55 s)
Cells after the tree                        85,268, 59.7% (12,664 hold buffers)
Setup after the tree, SS / TT / FF          -43.5 (TNS -100.1) / +156.4 / +229.8
Hold after the tree, SS / TT / FF           +10.6 / +7.5 / -4.0 (TNS -13.1)
Global route overflow                       0 (3 extra passes, 1 min 42 s)
Setup at global route, before repair        -57.4 (TNS -3,474)
Setup after first repair, hold repair       -24.2, then -28.7 (43 ends)
Setup at global route, final                -16.0 (TNS -25.0, 4 ends)
Hold at global route, SS / TT / FF          +1.9 / -0.3 / -4.5 (TNS -13.1)
Cells at global route                       85,788, 59.7%
Detailed route, 0th iteration               27,701 violations (32 min 56 s)
Detailed route, 1st iteration when stopped  20,913 at 30% (11 min 47 s)
==========================================  ==========================================

Hold before repair at the tree was -121.8 ps on 5,277 endpoints. Most of
the 12,664 buffers went on paths into ``u_net_port`` (4,561, mostly from
``net_in_*``), ``u_outer_stage`` (1,809), ``u_inner_xbar`` (1,123) and
``u_inner_alloc`` (465). The input budgets count from the registers' mean
arrival, and some leaves of the register tree come up to 100 ps later: a
port register on ``clkbuf_leaf_164`` in the south middle was clocked at
358.8 ps against a reference of 262.4 ps at FF. 128 buffers went on the Z
macros' write data, and 109 on the PHY's transmit data. Hold repair at global
route found 474 endpoints at -25.6 ps and added 481 buffers.

The worst setup path at global route is the grant loop, from
``u_slice_ym/xbar_req_port[1]`` (367 ps clock-to-output at SS) through the
allocator to ``u_slice_xp/xbar_grant`` (-16.0 ps), followed by the grants of
``u_slice_yp`` (-7.7) and ``u_slice_xm`` (-1.0) and
``u_net_port.pending[30]`` (-0.3). In a separate session on the same
database with placement parasitics the worst hold ends at FF were
``u_phy/tx_data_p[59]`` (-3.6) and ``u_z_tx_p.u_queue_1.u_macro/wdata_in[20]``
(-2.6), so the macros' write data is now within a few ps.

Clock arrival from the stages' ``report_clock_arrival`` (mean of early and
late arrival, ps), after the tree with placement parasitics and at global
route with the router's:

==========================================  ================  ================  ================  ================
Pins                                        Tree, SS          Tree, FF          Route, SS         Route, FF
==========================================  ================  ================  ================  ================
All registers, min / mean / max             72 / 443 / 554    52 / 269 / 356    62 / 460 / 572    39 / 280 / 370
Port registers (all clocks)                 106 / 442 / 535   62 / 270 / 339    108 / 455 / 564   63 / 280 / 366
Slice clock pins (four)                     237 to 251        154 to 167        251 to 263        166 to 176
PHY tx_clk                                  85                57                90                62
PHY rx_clk_p                                84                61                70                44
PHY rx_clk_m                                72                52                62                39
Z macro clock pins                          151 to 554        95 to 356         141 to 572        83 to 370
==========================================  ================  ================  ================  ================

A separate session with placement parasitics gave the core_clk port
registers 405 / 504 / 534 ps at SS and 245 / 308 / 339 ps at FF, against a
mean over all core_clk registers of 471 and 285 ps. That spread is wider
than in route 1 (298 / 307 ps mean / max at FF), and sign-off's clocks
check may fail it.

Detailed routing
----------------

Pin access took 4 min 43 s. The 0th iteration ended with 27,701
violations, most on M2 (7,872 end-of-line keep-out, 3,819 to recheck,
2,813 shorts), and a peak of 32.7 GB. The slice's own 0th iteration had left
7,656, which fell to none in six more iterations. The 1st iteration had
reached 30% with 20,913 after 12 minutes when it was stopped for the end of
the session, so whether the top converges is not known, and no DRC report
was written.

Failing or unchecked
--------------------

- No routed database: detailed routing was stopped in its 1st iteration.
  A full route of this top needs well over an hour on 8 threads.

- Setup at SS on the grant loop, -16.0 ps at global route.
- Hold at FF, -4.5 ps at global route on a few ends, after the second setup
  repair, which does not look at hold.
- The register tree's leaves spread about 100 ps at FF, so port registers
  lie up to 54 ps from the mean, and hold repair needed 12,664 buffers.
- Not run: fill, GDS merge, extraction, flat timing and sign-off (no
  routed database by the time set for it).
