Top clock tree and global route 1
=================================

This run took the placed top of run 4 (``rtr_top_place4.rst``) through the new clock tree and
routing stages::

  make -f flow/rtr_top.mk -o build/top-be/3_place.odb RTR_TOP_BUILD=build/top-be \
    RTR_TOP_SLICE_VIEWS=build/top-be/slice-views-routed \
    RTR_TOP_SLICE_GDS=build/top-be/slice/6_final.gds THREADS=6 build/top-be/4_cts.odb
  make -f flow/rtr_top.mk -o build/top-be/3_place.odb -o build/top-be/4_cts.odb ... THREADS=5 \
    build/top-be/5_route.odb

The slice views came from a copy of the routed slice of ``rtr_slice_route.rst``, written by
``flow/rtr_slice/views.tcl`` one corner a session. The placement itself was made on the views of
the placed slice. Every figure through the register files and the PHY rests on views that carry
the same figures at each corner, so it is an estimate. The RTL was that of commit 9668811, and
the flow that committed with this record.

Runs that decided something
---------------------------

The first tree was built on the placed slice's views, as the placement was. Their ``core_clk`` pin
takes 1.45 pF, because the placed slice has no tree of its own. The leaves that drove those pins
and the clock gates clustered with them came out with several ns of slew, and the registers'
mean arrival at SS was 4,212 ps. The tree must be built on views of the routed slice, whose pin
takes 15.8 fF. The run was stopped.

On those views the tree builder reads the slice's clock tree path from the Liberty
(``max_clock_tree_path`` of 248 ps at SS) and clocks the slice pins about that much ahead of the
top's registers. It also reported ``CTS-0033 Balancing latency for clock core_clk`` with 104 delay
buffers.

The second tree hung each Z macro's write and read clock pins together on a copy of one leaf
buffer, from the first pin's clock. That joins two clocks on one net. Each macro now gets a leaf
copy for each of its clocks (``flow/common/cts.tcl``).

The tree builder clusters the 102 clock gates with the four slice pins as its macro sinks, four at
a time over 360 um, which gave an average sink wire of 288 um. With ``cts_macro_cluster_size`` 10
over 50 um it was 248 um, from 13 clusters.

The netlist of the placed top holds wires and instances of one name (``loop_request18175``), which
``insert_buffer`` makes when it is given the same name for both. Yosys stops on it, so sign-off's
logic checks could not read the netlist. ``flow/rtr_top/place.tcl`` now names the nets apart; this
run's checks read a copy with the 19 nets renamed.

Streaming the top at first placed the mirrored slices outside the die: KLayout reads the LEF
paths relative to the DEF's folder, found no slice or PHY abstract and made dummy macros.
``flow/common/final.tcl`` now passes them whole. A test of the final stage on the database of the
tree (unrouted, so extraction had nothing to read) then put all four slices in place and merged
the slice's layout.

Results
-------

Timing after the tree is from placement parasitics, and at global route from its parasitics.
Arrival is the mean of the early and late rising arrival at each clock pin, from
``report_clock_arrival`` and a session of its own on ``build/top-be/4_cts.odb``.

==========================================  ==================  ==================
Figure                                      SS                  FF
==========================================  ==================  ==================
core_clk registers, min / mean / max        444 / 492 / 531 ps  272 / 297 / 333 ps
core_clk port registers, mean / max         490 / 505 ps        298 / 307 ps
Slice clock pins (four)                     251 to 257 ps       162 to 193 ps
Slice view's clock tree path (max)          248 ps              157 ps
z_tx_clk registers, mean                    253 ps              166 ps
PHY tx_clk, rx_clk_p, rx_clk_m              85, 84, 91 ps       57, 61, 67 ps
Worst setup after the tree                  -35.4 ps            +235.6 ps
Worst hold after the tree                   -3.4 ps             -51.5 ps
PHY transmit setup / hold                   +589 ps             -1.4 ps
PHY receive setup / hold                    +479 ps             +451 ps
Worst setup at global route, before repair  -160.3 ps           +161.6 ps
Worst setup at global route, after repair   -24.1 ps (3 ends)
Worst hold at global route, before repair                       -48.1 ps (1,294 ends)
==========================================  ==================  ==================

Every top port register of core_clk lies within 30 ps of the mean at both corners. The tree stage
added 875 hold buffers and stopped with ``RSZ-0064`` at -49.7 ps; cells rose to 81,989 (59.4%
of the core). Global routing ended after its 20 extra passes with 82 of overflow::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2             1507721        322973           21.42%             1 /  0 /  5
  M4             1393560        367832           26.40%             1 /  0 /  6
  M5             1372467        157533           11.48%             0 /  1 /  5
  M6             1100412        224021           20.36%             1 /  0 / 24
  M7             1327857          7556            0.57%             0 /  2 / 42
  Total          8517437       1531495           17.98%             3 /  3 / 82

All 80 congested routing cells lie at the slices' inner edges (x near 70 and 295 um, y between
104 and 149 um), on crossbar outputs and configuration nets, as in placement 4.

Failing or unchecked
--------------------

- Overflow of 82 at global route, so the stage stops before detailed routing by design. It waits
  for the slice's crossbar pins to move to its inner vertical edge.
- Hold at FF on the Z transmit macros' ``wdata_in``: their write clock comes through a leaf copy
  placed at the macro, 40 to 60 ps after the registers that write them, and hold repair stops there.
- Setup at SS on the grant loop (``u_slice_ym/xbar_grant``, -24.1 ps at global route).
- Hold repair at global route had not ended after 19 minutes and was stopped, so
  ``5_1_grt.odb`` and its reports were not written.
- Not run: detailed routing, fill and GDS of a routed top, extraction, flat timing, and sign-off
  beyond crossings and structure (both pass on the tree's database with the renamed nets; equiv
  was not run).
