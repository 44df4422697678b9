Top placement 2
===============

This run took the top of commit b9fb0f9 through synthesis, floorplan, scan
stitching and placement with ``make slice-views`` and then
``make -f flow/rtr_top.mk place THREADS=8``, this time on the slice's own
views (abstract and one Liberty per corner from the placed slice). Timing is
at SS with ideal clocks, placement parasitics, 26.7 ps of setup uncertainty
and 5% derates (10% on the register files and the PHY). Figures through the
register files are estimates.

.. image:: rtr_top_place2.png

What changed since the first placement
--------------------------------------

The first run (``rtr_top_place.rst``) missed by -283 ps at the slice grant
pins and -169 ps on the top's own paths. Its reports showed three causes, and
each was fixed at the cause:

- The slices' registered ``xbar_link_up`` entered the allocator's credit check
  directly, so a slice's clock-to-output and a corner-to-centre wire sat at
  the start of the grant loop. It now gates the round-robin winner instead,
  off the deep part of the cone, with the same function. (Registering it was
  tried first and failed the bench's ready run: one more cycle of grants to a
  link that had just gone down lost two flits.)
- The late grant selected the crossbar's 256-bit multiplexers in the same
  cycle, through a six-buffer select tree, 23 levels in all. The crossbar now
  registers its six input flits with the grant matrix and crosses in the next
  cycle, which moves port-to-port latency from 7 to 8 cycles.
- The outer stage's grant ran through its pop logic into the Z queues' read
  address pins (-134 ps). The Z receivers now hold two precomputed read
  states and the grant only picks one.

The functional SDC also holds ``scan_en`` low, as the slice's does, because
its 11,881-pin net had set the worst paths of an intermediate run (-91 ps).

Results
-------

==============================  ==============================================
Synthesis                       53,794 cells (with buffers), 11,220 um2
Outline                         366.624 x 261.360 um
Placed cells                    70,856 (12,050 flops)
Utilization                     60.5% of the core, slices and macros included
Threshold voltages              LVT 45.5%, RVT 51.0%, SLVT 3.5%
Worst setup slack at SS         -99.9 ps (TT +104.8 ps, FF +216.7 ps)
Total negative slack at SS      -667.3 ps
Slice in the same run           -3.0 ps, 23,347 cells, 53.9%
==============================  ==============================================

From ``build/rtr_top/3_place.timing``::

  u_slice_xp -> u_slice_xm/xbar_grant          -99.9 (VIOLATED)
  u_slice_xp -> u_outer_stage.inner_select     -60.2 (VIOLATED)
  u_slice_xp -> u_slice_yp/xbar_grant          -56.6 (VIOLATED)
  u_slice_xm -> u_slice_ym/xbar_grant          -41.8 (VIOLATED)
  u_z_tx_m.code[0] -> u_z_tx_m.phy_tx_data[15] -24.5 (VIOLATED)

Every failing core path is the grant loop: ``xbar_req_vc`` leaves the slice
at 146 ps, two buffers carry it to the centre (114 ps), the eligibility,
round robin and the OR over the outputs take about 320 ps, and the grant
reaches the far slice at 677 ps against a required 617 ps. The slice's own
half of the loop (its 245 ps of grant setup) is as the slice run left it. This
run used the allocator as committed in b9fb0f9, which arbitrates among the
eligible requests after their credit check. The next run
(``rtr_top_place3.rst``) moves the credit check behind the pick.

Not done in this run
--------------------

The stage report's trial global route was stopped at its sixth extra
iteration with overflow still reported, so there is no congestion table and
the placed database was not kept (the flow removes a stage's output when the
stage does not finish). The timing, utilization and picture above were
written before the route started. Clock trees, hold and routing are not run.
