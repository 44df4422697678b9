Top placement 3
===============

This run took the top through synthesis, floorplan, scan stitching and
placement with ``make -f flow/rtr_top.mk RTR_TOP_BUILD=build/rtl-timing/top
THREADS=4 place``, on the RTL of commit f245663 (every RTL
file's hash in the stage stamp equals that commit's). The slice views were
those written at 17:17 from the slice placed before the ack guard was added;
the guard changes only the link state machine inside the slice, so its port
arcs are taken as unchanged, but this was not rerun. Timing is at SS with ideal
clocks, placement parasitics, 26.7 ps setup uncertainty and 5% derates (10% on
the register files and the PHY).

.. image:: rtr_top_place3.png

Cause and fix
-------------

In run 2 every failing path was the request-to-grant loop, with the grant
reaching the far slice at 677 ps against 617 ps. The allocator ran its round
robin among requests that had already passed the credit check, so the late
VC index went through the per-VC credit mux before the pick. The pick now
runs on the raw requests and the credit check is applied to the winner only.
A winner without credit is not granted, and the priority still moves past
it, so that a request on another VC of that output is not starved. The output
then idles for that cycle, which is the price of the shorter cone. The
specification's rule (arbitration among six inputs with its credit check in
one cycle, and no grant without credit unless the output is down) still
holds. A standalone synthesis of the allocator gave the grant at 699 ps
against 757 ps before.

The staging counter of the Z output now takes the outer stage's release in
the cycle it arrives, because the crossbar's extra cycle had stretched the
staging loop enough to cut inner-to-Z traffic on one VC to 0.333 flit per core
cycle (0.5 after the change; the Z link needs 0.389).

Results
-------

==============================  ==============================================
Placed cells                    70,498 (12,050 flops), 60.5% utilization
Threshold voltages              LVT 45.7%, RVT 52.0%, SLVT 2.3%
Worst setup slack at SS         -26.0 ps (TT +174.4 ps, FF +277.1 ps)
Total negative slack at SS      -42.4 ps, three endpoints
==============================  ==============================================

==============================  ==============  ===========
Endpoint                        run 2           run 3
==============================  ==============  ===========
``u_slice_xm/xbar_grant``       -99.9 ps        -4.2 ps
``u_slice_yp/xbar_grant``       -56.6 ps        -26.0 ps
``u_slice_ym/xbar_grant``       -41.8 ps        +5.7 ps
``u_slice_xp/xbar_grant``       not in report   -12.2 ps
``u_outer_stage.inner_select``  -60.2 ps        met
==============================  ==============  ===========

On the worst path the request wire in takes 106 ps, the allocator 285 ps and
the grant wire out 69 ps. The grant nets to the east slices are left
unbuffered, with 211 to 377 ps of slew, and the allocator was placed west of
the midpoint of the slices' crossbar pins, so there is room left in placement.

Not done
--------

The stage report's trial global route was stopped, so the placed database was
not kept and there is no congestion table. Clock trees, hold and routing are
not run.
