Slice placement
===============

This run took the inner port slice from RTL through synthesis, floorplan, scan insertion, global
placement, repair and detailed placement with ``make -f flow/rtr_slice.mk place THREADS=6``. The
route table had 72 entries. Timing is at the slow corner with ideal clocks, 26.7 ps of setup
uncertainty and 5% derates (10% on the buffer macros). The macros have a typical view only, so
every figure that passes through them is an estimate.

.. image:: rtr_slice_place.png

The picture is ``build/rtr_slice/3_place.png`` from the place stage, reduced to 16 colours by
``make -f flow/rtr_slice.mk rtr_slice_picture``.

Results
-------

==============================  ==============================================
Synthesis                       19,965 cells, 3,837 flops, 1,252 buffers, 3,988 um2
Outline                         67.392 x 125.280 um, four macros in a 2x2 group
Placed cells                    23,829 (3,837 scan flops in two chains of 1,918 and 1,919)
Utilization                     54.3% of the core (cells, taps and macros)
Threshold voltages              LVT 37.8%, RVT 60.5%, SLVT 1.7%
Worst setup slack at SS         -4.2 ps (TT 35.1 ps, FF 56.0 ps)
Total negative slack at SS      -7.0 ps (two endpoints)
Trial global route              27.3% of the resources, no overflow
==============================  ==============================================

From ``build/rtr_slice/3_place.congestion``::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              177651         63287           35.62%             0 /  0 /  0
  M3              250144        122632           49.02%             0 /  0 /  0
  M4              191953         27394           14.27%             0 /  0 /  0
  M5              197368         26022           13.18%             0 /  0 /  0
  M6               98046         11318           11.54%             0 /  0 /  0

``scripts/check_floorplan.tcl`` passed 27 of 27 items on this database.

Critical paths
--------------

The worst path is the grant loop: ``xbar_grant`` (610 ps of input delay) through its port buffer,
the AND with ``req_valid``, a buffer, the 2:1 choice between the precomputed read states (OR2 and
OA21) and a BUFx16f to ``ren_in`` of the four macros, which arrives 4.2 ps after the macro's
50 ps setup. The last buffer drives 40 fF across the macro group, with 65 ps of wire.

The next ones have 1.5 to 3.2 ps of slack and will decide timing after the clock tree:

- ``u_select.pending[*]`` and the VC heads to ``u_select.second_hint_last``,
  ``u_select.req_entry[*]`` and the ``xbar_req_*`` registers: the next request is chosen, its
  entry selected and its hint looked up in one cycle, about 20 levels.
- ``xbar_req_*`` outputs: 178 of the 180 ps that the slice keeps. The request flops' QN outputs
  take 80 ps into their wires, and an inverter, a buffer and the port buffer follow.
- ``cfg_addr[*]`` to ``cfg_rd_data[*]``: the read-back mux over the route table.
- ``u_rx.flit_s1[*]`` to ``rx_crc_error``: the CRC over 224 bits, the compare and its reduction
  in one cycle, 15 levels.

Runs that decided something
---------------------------

The first placement read -876 ps before repair, with 3,619 failing endpoints, the worst at the
scan enable pins: ``scan_en`` was timed as an ordinary input at 400 ps and had no tree yet. It is
now held at 0 by case analysis in the functional mode and timed as an input in the shift mode.

The next one stopped in ``check_power_grid`` (PSM-0069) with every VDD rail reported unconnected.
The lowest VDD strap on M6, which is also a pin, crossed no M5 strap and so floated. The
floorplan now adds an M6 strap and its pin only where it crosses an M5 strap, and the check
passes on both nets.

ABC takes every input as arriving at the clock edge and folded the late grant into the logic
ahead of the read address mux. Keeping ``u_select.move_*`` and ``u_select.stay_*`` as its
boundaries gave, on the same RTL with 64 entries:

=====================  ===============  ===============
                       before           after
=====================  ===============  ===============
Worst slack at SS      -25.5 ps         -15.3 ps
Total negative slack   -434.6 ps        -157.8 ps
Placed cells           23,648           23,493
=====================  ===============  ===============

Not run
-------

Clock tree, hold repair, routing, parasitic extraction and the sign-off checks were not run on
this database. Hold was not looked at.
