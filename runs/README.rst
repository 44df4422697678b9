Runs
====

Each row is one run that decided something. Timing is setup at the SS corner
with ideal clocks and placement parasitics unless the row says otherwise, and
every figure through the register files rests on their typical-only view, so
it is an estimate. Hold, overflow and DRC are given once the run reaches the
stage that measures them.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cells, area
     - Commit
     - Record
   * - table size sweep
     - slice
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 19,965 cells at 72 entries
     - 91485b3
     - ``table_size.rst``
   * - slice place 1
     - slice
     - detailed placement
     - -4.2
     - -7.0
     - not run
     - none in a trial global route (27% used)
     - not run
     - 23,829 cells, 54.3% utilization
     - 6440538
     - ``rtr_slice_place.rst``
   * - top place 1
     - top
     - detailed placement
     - -283.1 (-169.3 on the top's own paths)
     - -135,517
     - not run
     - trial global route stopped with overflow
     - not run
     - 70,267 cells, 58.9% utilization
     - 25bccac (estimated slice views)
     - ``rtr_top_place.rst``
   * - top place 3
     - top
     - detailed placement
     - -26.0 (grant loop)
     - -42.4
     - not run
     - trial global route stopped
     - not run
     - 70,498 cells, 60.5% utilization
     - f245663 (slice views from before the ack guard)
     - ``rtr_top_place3.rst``
   * - top place 2
     - top
     - detailed placement
     - -99.9 (grant loop)
     - -667
     - not run
     - trial global route stopped with overflow
     - not run
     - 70,856 cells, 60.5% utilization
     - b9fb0f9 (slice views)
     - ``rtr_top_place2.rst``
   * - slice place 2
     - slice
     - detailed placement
     - -3.0
     - -4.5
     - not run
     - not run
     - not run
     - 23,347 cells, 53.9% utilization
     - b9fb0f9
     - ``rtr_top_place2.rst``
   * - bench 2
     - top
     - RTL simulation, 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.00 flit/cycle inner, 0.50 Z, 8 cycles; mutants 30 of 30 and 18 of 20
     - b9fb0f9
     - this page
   * - bench 1
     - top
     - RTL simulation, 11 runs
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 1.00 flit/cycle inner, 0.50 Z, 7 cycles
     - d8e9199
     - this page
   * - top place 4
     - top
     - detailed placement, trial global route
     - -10.9
     - -17.2
     - not run
     - 89 (10 extra passes)
     - not run
     - 70,686 cells, 58.3%
     - 9668811
     - ``rtr_top_place4.rst``
   * - slice route 1
     - slice
     - GDS, full sign-off (FAIL: slack, ir)
     - -41.6 (sign-off)
     - n/a
     - -10.7 ps at FF
     - 0
     - 0
     - 25,659 cells, 60.0%
     - 9668811
     - ``rtr_slice_route.rst``
   * - top route 1
     - top
     - clock tree, global route
     - -24.1 (global route)
     - n/a
     - -48.1 ps at FF before repair
     - 82 (20 extra passes)
     - not run
     - 81,989 cells, 59.4%
     - 9668811
     - ``rtr_top_route1.rst``
   * - slice route 2
     - slice
     - GDS, views, full sign-off (FAIL: slack, electrical, ir)
     - -90.8 (sign-off)
     - -1,367
     - -24.2 ps at FF, -24.9 ps in shift
     - 0
     - 0
     - 25,623 cells, 60.1%
     - 643845f
     - ``rtr_slice_route2.rst``
   * - slice grid
     - slice
     - global route; scratch detailed route for the drop
     - -75.8 (global route)
     - n/a
     - -22.8 ps at FF
     - 0
     - not run
     - drop 0.56% VSS, 0.79% VDD
     - c0ba21e
     - ``rtr_slice_grid.rst``
   * - top route 2
     - top
     - global route; detailed route stopped
     - -16.0 (global route)
     - -25.0 (global route)
     - -4.5 ps at FF (global route)
     - 0 (3 extra passes)
     - not finished
     - 85,788 cells, 59.7%
     - 643845f
     - ``rtr_top_route2.rst``
   * - slice route 3
     - slice
     - GDS, views, full sign-off (slack and ir open; electrical passes)
     - -54.1 (sign-off)
     - -712
     - -24.6 ps at FF, in both modes
     - 0
     - 0
     - 25,747 cells, 60.4%; drop 2.35% VSS, 2.23% VDD
     - 7084666
     - ``rtr_slice_route3.rst``
   * - slice route 4
     - slice
     - GDS, views, full sign-off (slack and ir open; clocks fails on clock slew at TT)
     - -33.9 (sign-off)
     - -418
     - -20.1 ps at FF, in both modes
     - 0
     - 0
     - 25,753 cells, 60.4%; drop 2.35% VSS, 2.23% VDD
     - 90b7628 (netlist unchanged at eaea56b)
     - ``rtr_slice_route4.rst``
   * - top route 3
     - top
     - GDS, hand-off views, full sign-off
     - -26.3 (sign-off)
     - -513
     - -6.9 ps at FF, in both modes
     - 0
     - 0 router violations; DRC passes
     - 53,059 cells synthesised, 82,895 after the tree, 59.5%
     - eaea56b
     - ``rtr_top_route3.rst``
   * - slice route 5
     - slice
     - GDS, views, full sign-off (slack and ir open)
     - -29.2 (sign-off)
     - -339
     - -2.2 ps at FF, in both modes
     - 0
     - 0
     - 26,072 cells, 60.7%; drop 2.36% VSS, 2.23% VDD
     - 74991b9 (RTL 47dcba9)
     - ``rtr_slice_route5.rst``
   * - top route 4
     - top
     - GDS, full sign-off, flat timing
     - -36.0 (sign-off)
     - -1,074
     - -7.5 ps at FF
     - 0
     - 8 router markers; DRC passes
     - 53,042 cells synthesised, 75,608 placed at sign-off, 59.9%
     - 74991b9
     - ``rtr_top_route4.rst``
   * - slice route 6
     - slice
     - GDS, views, full sign-off (slack and ir open)
     - -2.8 (sign-off)
     - -15
     - +3.6 ps at FF
     - 0
     - 0
     - 27,363 cells; drop 2.36% VSS, 2.23% VDD
     - 34cb335 (RTL 47dcba9)
     - ``rtr_slice_route6.rst``
   * - top route 5
     - top
     - GDS, full sign-off, flat timing
     - -20.8 (sign-off)
     - -21
     - -9.9 ps at FF
     - 0
     - 10 router markers; DRC passes
     - 53,042 cells synthesised, 79,331 placed at sign-off, 60.3%
     - 34cb335
     - ``rtr_top_route5.rst``
   * - slice routing 7
     - slice
     - GDS, full sign-off
     - +2.3 (sign-off)
     - 0
     - +1.1 ps at FF
     - 0
     - 0 router markers; DRC and LVS pass
     - 27,011 cells; drop 0.84% VDD, 0.70% VSS
     - 72753f8 (RTL 47dcba9)
     - ``rtr_slice_route7.rst``
   * - slice routing 8
     - slice
     - GDS, full sign-off, recorded (SIGNOFF OPEN, ir)
     - +5.4 (sign-off)
     - 0
     - +5.6 ps at FF
     - 0
     - 0 router markers; DRC and LVS pass
     - 26,740 cells; drop 0.61% VDD, 0.58% VSS
     - 90530f7 (RTL 47dcba9)
     - ``rtr_slice_route8.rst``
   * - top route 6 (stopped in the repair stage)
     - top
     - repair stage stopped (DRT-1231); no sign-off
     - -40.3 (extracted, after swaps)
     - -75
     - -4.0 ps at SS (extracted, before hold buffers)
     - 0
     - 2 router markers after the detailed route
     - 53,059 cells synthesised, 88,013 after the tree
     - 72753f8 (slice routing 7)
     - ``rtr_top_route6.rst``
   * - top route 7
     - top
     - GDS, full sign-off, recorded (SIGNOFF FAIL on a stale pending row; slack, clocks, routing, ir open)
     - -34.6 (sign-off)
     - -34.6
     - -2.2 ps at FF
     - 0
     - 2 router markers; DRC and LVS pass
     - 53,042 cells synthesised, 80,976 at sign-off
     - 43eead7 (slice routing 8, RTL 47dcba9)
     - ``rtr_top_route7.rst``
   * - top route 8
     - top
     - GDS; whole sign-off (SIGNOFF OPEN: slack, routing, ir, levels), own checks; repair stage's swaps applied alone
     - -3.7 (sign-off); flat -35.5
     - -6.7
     - -0.5 ps at FF (sign-off); flat -6.8
     - 0
     - 5 router markers (not rerouted); DRC and LVS pass
     - 53,042 cells synthesised, 87,962 after the tree
     - ecd2b9c (slice routing 8, RTL 47dcba9)
     - ``rtr_top_route8.rst``
   * - make signoff (slice routing 9, top route 9)
     - both
     - GDS and whole sign-off at both levels, own checks, from a clean clone in one command; slice SIGNOFF OPEN (ir), top SIGNOFF FAIL (lvs, record; open slack, routing, ir, levels)
     - slice +5.8, top -8.0 (sign-off); flat -37.2
     - top -19.4
     - slice +5.6, top +5.1 ps at FF (sign-off); flat +3.2
     - 0
     - slice 0; top 8 router markers, LVS 1 short; DRC passes at both
     - 53,042 cells synthesised at the top, 78,028 placed at sign-off
     - 3343e9a (RTL 47dcba9)
     - ``rtr_top_route9.rst``
   * - slice routing 10 (long pins with edge blockages, 100 ps input budget)
     - slice
     - GDS, views and whole sign-off; SIGNOFF FAIL (slack; open ir)
     - -15.0 (sign-off, ``rst_n`` under the BUFx4 drive); flow -5.9 under the budget
     - -712 (sign-off)
     - -1.0 ps at FF (sign-off and flow)
     - 0
     - 0 router markers; DRC and LVS pass
     - 19,882 cells synthesised, 27,162 placed at sign-off
     - 57e7a4f (RTL 47dcba9)
     - ``rtr_slice_route10.rst``
   * - top route 10 (slice routing 10's views: long pins, 100 ps input budget)
     - top
     - detailed route; the repair stage was stopped before it finished
     - -29.7 at global route (the grant loop)
     - -52.1 at global route
     - +10.5 ps at FF (global route)
     - 0
     - 46 router markers, all end-of-line keep-outs on M4 at the inner end of long slice pins; no short
     - 53,059 cells synthesised, 90,118 after the tree
     - 57e7a4f (slice routing 10, RTL 47dcba9)
     - ``rtr_top_route10.rst``
   * - slice routing 11 (mended RTL: request order, fatal latch, acks, flush counts)
     - slice
     - GDS, views and whole sign-off; SIGNOFF OPEN (slack, ir)
     - -6.7 (sign-off, macro read data to ``xbar_req_flit[176]``); flow -8.0
     - -18.5 (sign-off, register endpoints)
     - +2.2 ps at FF (sign-off and flow)
     - 0
     - 0 router markers; DRC and LVS pass
     - 19,952 cells synthesised, 27,139 placed at sign-off
     - d612c43 (flow 9f7c8c2 at 12 threads)
     - ``rtr_slice_route11.rst``
   * - top route 11 (mended RTL on slice routing 11's views)
     - top
     - global route; stopped in its second repair
     - -80.2 after the first repair (the grant loop; east slices' clock 65 to 100 ps late on one far leaf)
     - -519.7 after the first repair
     - -16.4 ps at FF (clock tree)
     - 0
     - not run
     - 54,103 cells synthesised, 72,356 placed, 89,855 after the tree
     - d612c43 (slice routing 11, RTL 5e328d5)
     - ``rtr_top_route11.rst``
   * - top route 12 (route 11's placement, a leaf copy beside far slice clock pins)
     - top
     - GDS and whole sign-off; SIGNOFF FAIL (clocks, electrical; open: slack, routing, ir, levels)
     - -22.7 (sign-off, the grant loop); global route -17.3
     - -59.0 (sign-off, endpoints)
     - -0.6 ps at FF (sign-off, the PHY's transmit data)
     - 0
     - 30 router markers, end-of-line keep-outs on M4 at the inner end of long slice pins; no short; DRC and LVS pass
     - 89,901 cells after the tree
     - a3ab771 (flow 1655b32, slice routing 11, RTL 5e328d5)
     - ``rtr_top_route12.rst``
   * - top route 13 (RTL of cdad3fe from synthesis; cut slice pins, long wires broken, port registers from 20 ps)
     - top
     - GDS and whole sign-off; SIGNOFF FAIL (routing and electrical on route 12's pending rows only; open: slack, clocks, ir, levels)
     - -32.4 (sign-off, the grant loop); global route -11.7
     - -58.1 (sign-off, endpoints)
     - -15.3 ps at FF (sign-off, the crossbar's scan inputs; repair stage swaps only)
     - 0
     - 0 router markers; DRC and LVS pass
     - 54,266 cells synthesised, 72,852 placed, 91,533 after the tree
     - 359fc27 flow, slice routing 11, RTL cdad3fe
     - ``rtr_top_route13.rst``
