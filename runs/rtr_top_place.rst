Top placement
=============

This run took the top from RTL through synthesis, floorplan, scan insertion, global placement,
repair and detailed placement with ``make -f flow/rtr_top.mk place THREADS=3``. Two inputs were
not yet the project's own, and every figure below rests on them:

- The slice views did not exist yet. The slices were an estimated abstract of 63.936 x 119.880 um
  with the slice's ports on the sides that the plan gives them and guessed arcs (120 ps clock to
  output, 100 ps setup, 420 ps setup on ``xbar_grant``), passed as ``RTR_TOP_SLICE_VIEWS``.
- ``rtl/rtr_top.sv`` passes ``TABLE_ENTRIES`` to the slices, which a block read from its Liberty
  does not have. A copy without that override was passed as ``RTR_TOP_RTL``.

Timing is at the slow corner with ideal clocks, placement parasitics, 26.7 ps of setup uncertainty
on ``core_clk`` and 5% derates (10% on the register files and the PHY). The register files have a
typical view only, so every figure through them is an estimate.

.. image:: rtr_top_place.png

The picture is drawn by ``make -f flow/rtr_top.mk rtr_top_picture``.

Results
-------

==============================  ==============================================
First synthesis                 51,808 cells: 48,473 logic, 3,316 buffers, 2 ties, 17 macros
Flops                           10,443 (13 with asynchronous reset), 96 clock gates
Synthesis area                  10,656 um2, of which 3,118 um2 are the 12 register files
Outline                         359.712 x 256.500 um, channels 11.6 um (PHY) and 8.1 um (slices)
Placed cells                    70,267 (10,430 flops, 10,154 of them scan flops)
Utilization                     58.9% of the core (cells, taps and macros, slices included)
Threshold voltages              LVT 45.2%, RVT 49.4%, SLVT 5.4%
Worst setup slack at SS         -283.1 ps (TT -165.2 ps, FF -106.2 ps)
Worst on the top's own paths    -169.3 ps (``core_clk``), -5.3 ps (``zm_rx_clk``)
Total negative slack at SS      -135.5 ns
Supply nets                     VDD and VSS connected (``check_power_grid``)
==============================  ==============================================

The plan counted the top at 18,000 cells and the review at 26,000 to 30,000. Synthesis gives
48,473 logic cells, because the top holds 10,443 flops: 3,056 in the network port (its 8-flit
ingress buffer), 2,307 in the outer stage (staging buffer and transmit flits), 1,707 in the six
crossbar output registers, 726 in the APB registers and 1,673 in the Z links. The limit of 36,000
placed cells is not met, and synthesis stays under 1.5 times it only by 5,500 cells.

From ``build/rtr_top/3_place.timing``::

  u_slice_xp/xbar_grant (rtr_slice)     442.1  725.2 -283.1 (VIOLATED)
  out_flit[577]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  825.3  994.6 -169.3 (VIOLATED)
  u_z_rx_m.u_buffer_0.u_macro/raddr_in[0] (fakeregfile_128x64)  812.1  946.1 -134.0 (VIOLATED)
  u_z_rx_m.u_buffer_3.u_macro/wdata_in[32] (fakeregfile_128x64) 1058.5 1063.8 -5.3 (VIOLATED)

The global placer ended its routability passes at a weighted congestion of 1.18 without reaching
its target. The trial global route of the stage report still had overflow after 21 of its 50
extra iterations, about 30 minutes, and was stopped there, so this run has no congestion table;
the database had been written before it. The routing resources that it counted on M6 over the
slices are too high, because the estimated abstract has no M6 obstruction. From
``build/rtr_top/3_place.congestion``::

  Layer     Direction    Resources     Resources    Reduction (%)
  M5         Vertical      1686005       1246627          26.06%
  M6         Horizontal    1656564       1139500          31.21%
  M7         Vertical      1885913       1280357          32.11%
  [INFO GRT-0101] Running extra iterations to remove overflow.

``scripts/check_floorplan_top.tcl`` passed all 22 items on this database, with all 16 chains in
one clock domain each (four of 2,264 or 2,265 flops on ``core_clk``, 277, 277, 458 and 85 on
the others). On the same database edited by ``tests/cases/floorplan_top_broken.tcl`` it failed
5 items and exited with 1.

Critical paths
--------------

All three ``core_clk`` paths below run through the inner allocator in the cycle in which the
slices request. The plan puts allocation and the crossbar in that cycle, so they need RTL work.

- Grant to the slices (``u_slice_*/xbar_grant``): ``xbar_link_up`` or ``xbar_req_vc`` of a slice,
  the credit check in ``u_inner_alloc`` (``inner_ok``), the round-robin choice, and 99 ps of wire
  to the far slice. It arrives at 725 ps. The slice's own record expects the grant at 610 ps.
- Crossbar output registers (``out_flit[*]``): the same start, the credit check and arbitration
  (about 14 levels), then the select of the 6:1 multiplexer through a tree of six buffers (about
  150 ps) to 1,536 AO22/AO221/AO21 cells, 23 levels in all. ``xbar_link_up`` enters
  ``inner_ok`` without a register.
- Z receive read address (``u_z_rx_m.u_buffer_*.u_macro/raddr_in[*]`` and ``ren_in``, with
  ``u_z_rx_*.read_count``, ``core_freed_gray`` and ``u_outer_stage.zm_rx_head_new`` behind them):
  from ``xbar_req_vc`` or ``u_inner_alloc.take_held[*]`` through the grant of crossbar input 5
  into ``u_outer_stage`` (``inner_grant``, then ``pop``), into ``u_z_rx_m`` as
  ``core_head_pop``, and through ``head_read`` and ``head_address`` to the macros' 50 ps setup,
  24 nets. On the first netlist, with no wires, it already missed by 115 ps.
- Z receive CRC result (``zm_rx_clk``): ``u_z_rx_m.u_buffer_2.wdata[*]`` through the CRC over
  the second half, its compare and an AND tree into bit 32 of ``u_buffer_3``'s write data, 15
  levels in one PHY cycle.

Runs that decided something
---------------------------

The first placements stopped making progress in the design repair of the timing-driven passes:
after 25 minutes not one report line of its first 1,000 nets. A trial on its own inserted 46,065
buffers into the first 813 nets. The PHY's Liberty was then written in ns and pF, and OpenROAD
read it ahead of the standard cells, so OpenSTA took its units from it and read the SDC's 888.8
ps as 888.8 ns and its 4 fF loads as 4 pF. The PHY's views are now in ps and fF like the cells,
and the same repair took 2,645 buffers in 1,001 nets and a few minutes.

The first early sign-off run failed ``sdc`` on the PHY: its three views carry the same figures,
so sign-off takes them as a typical view, which needs 10% of derate. The constraints now derate
the PHY as they derate the register files.

Not run
-------

Clock tree, hold repair, routing, parasitic extraction and the sign-off checks were not run on
this database, and hold was not looked at. The slack at the slice pins depends on the estimated
abstract and will move with the slice's own views.
