Top route 5
===========

This run rebuilt the top from its synthesis with the RTL of 47dcba9 and the
flow of 34cb335, on slice routing 6::

  make -f flow/rtr_top.mk final THREADS=12

and ran the whole sign-off with ``signoff run signoff/rtr_top.toml -j 12
--record``, with the bench of 4bb9e5a. Floorplan, slice places and pins are
those of route 4.

The top's synthesis, floorplan, placement, tree and global route read the
slice's views from the first build of routing 6, whose repair stage wrote
the database of its extracting session. The repair stage was fixed and run
again on the slice while the top was in global route, so the detailed
route, repair and final stages and the sign-off read the fixed views. The
two sets differ by at most 0.07 ps in the timing views and in obstruction
rectangles on M2, M5 and M6 of the abstract, which sign-off's macros check
reports. A rebuild of the top on the fixed views was not run.

.. image:: rtr_top_route5.png

Changes from route 4
--------------------

- The SDC is read again after each new set of parasitics, so the repairs
  work on the port budgets that sign-off uses.
- Global-route repairs keep 20 ps of setup margin.
- Repair limits fanout to 32, for the crossbar select net of 71 loads that
  broke the slew limit on route 4.
- The grid gains Z-macro straps on M5, M6 and M7, core M5 straps every
  2.7 um, 2 um M8 straps every 6 um and a 2.96 um M9 feed to the PHY. The
  first version's 1.6 um M7 feed broke M7.W.2 and M7.AUX.3 in a
  floorplan-stage stream run through the deck, and was dropped.
- The repair stage swaps threshold voltages on the extracted wires,
  applies them to the route in a session that extracts nothing, and routes
  the nets at the detailed route's markers again.

Flow figures
------------

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement                              +1.6        n/a
clock tree                             -7.9        -64.8
global route, before repair            -44.6       n/a
global route, after the first repair   -27.5       n/a
global route, after both repairs       -5.4        -2.5
extracted route, before the swaps      -26.9       -9.9
final stage, after 35 swaps            -20.8       -9.9
=====================================  ==========  ==========

Global routing left no overflow. Hold repair after the tree inserted 2,207
buffers and stopped with RSZ-0064. The detailed route ran its 30 passes in
1 h 53 min on 12 threads, with a peak of 37.4 GB, and left 14 markers. The
repair stage took up the 5 nets at those markers and routed them again in
47 minutes (10 passes), which left 10 markers, all at the east edges of
``u_slice_xm`` and ``u_slice_ym``: nine where top M6 wires end up to 0.36 um
inside the slice's edge beside its obstruction (8 Metal Spacing, 1
Lef58EolKeepOut), and one M4 spacing marker at a slice pin::

  bbox = (71.3490, 125.5920) - (71.7120, 125.6320) on Layer M6
  bbox = (71.4770, 159.9040) - (71.7120, 159.9360) on Layer M6

Sign-off
--------

The whole sign-off (48 minutes) ended in SIGNOFF FAIL: 22 checks pass,
slack, ir, routing and levels are open, and macros, clocks and electrical
fail.

- Electrical fails only because its pending row no longer matched a
  failure: with fanout limited to 32 every pin is within the slew limit
  (route 4: 21 pins over, worst 333.5 ps). The row was removed.
- Clocks: port skew is 62.7 ps at SS at 2 of 529 port registers
  (``u_outer_stage.tx_flit[116]`` 62 ps ahead of the mean, limit 44.4 ps),
  and clock slew is 60.5 ps at TT at ``apb_pslverr`` (limit 60 ps). Skew is
  121 ps. Route 4 passed both, so a new pending row lists them.
- Macros: the slice's abstract differs from the one that the top was placed
  with, in obstructions on M2, M5 and M6 (see above). A new pending row
  lists it.
- Slack: setup -20.8 ps at SS on 2 endpoints, the grant loop from
  ``u_slice_yp``'s request port into ``u_slice_ym``'s grant (route 4:
  -36.0 ps on 78 endpoints); hold -9.9 ps at FF on 53 endpoints (124.7 ps in
  all), worst ``u_z_tx_m``'s transmit data into the PHY.
- Routing: the 10 markers above.
- Static drop: 11.73% (VDD) and 11.42% (VSS) at the slices, the ``tool:``
  row.
- Levels reads the slice's OPEN.

Bench (19 runs), coverage (99.7% of lines), mutants (100%, and 90% of
control with the bench of 4bb9e5a), gate simulation (24 of 24), equivalence,
rtl, crossings, DRC, LVS, parasitics, power (429.1 mW) and the goals pass.
Wire length is 894,380 um with 873,564 vias, and 79,331 cells are placed
(60.3% of the core).

========  ==========  ==========
Corner    Setup (ps)  Hold (ps)
========  ==========  ==========
SS        -20.8       +6.9
TT        +148.8      +1.2
FF        +224.2      -9.9
========  ==========  ==========

Flat timing
-----------

``make -f flow/own_checks.mk flat-timing THREADS=3``, on this run's and
slice routing 6's extracted parasitics:

=====  ======  ==========  =========  ========
Mode   Corner  Setup (ps)  Hold (ps)  Verdict
=====  ======  ==========  =========  ========
func   SS      -63.7       +6.9       fail
func   FF      +216.9      -9.9       fail
shift  SS      +4050.3     +6.9       pass
shift  FF      +4360.2     -9.9       fail
=====  ======  ==========  =========  ========

The worst setup path is the grant loop, from ``u_slice_yp``'s request port
register through the allocator into ``u_slice_ym``'s request register. The
top's sign-off reads the same loop at -20.8 ps against the slice's timing
view, and the slice reads its grant input at -2.8 ps, so the view and the
flat netlist differ by about 40 ps on this loop. The cause was not
measured. Hold misses at FF on the Z transmit data into the PHY.

Own checks
----------

``make -f flow/own_checks.mk top-ir THREADS=3`` read the slices at 0.64%
to 1.04% (VDD) and failed at the PHY with 2.01% (VDD) and 2.06% (VSS)
against 2%. The Z macro ``u_z_tx_p.u_queue_1``, at 5.52% on route 4, is no
longer the worst point. ``make -k -f flow/own_checks.mk scan-shift-top
slvt-share-top channels-top phy-halo THREADS=3`` passed: 16 chains shifted,
3.7% SLVT of 79,331 logic cells, channels of 11.88 um between slices and
11.60 and 11.62 um to the PHY halo, and nothing in the PHY's halo or over
its outline. The first flat-timing attempt ran while the sign-off had not
yet written its parasitics, and failed on the missing files, as it should.
