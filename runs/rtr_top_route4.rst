Top route 4
===========

This run rebuilt the top from its synthesis with the RTL of 47dcba9 (the
frozen RTL) and the flow of 74991b9, on the views and GDS of slice routing
5 (``rtr_slice_route5.rst``). Its repair stage, a pass-through at the top,
ran with the ``eco.tcl`` of 5eb5ae7::

  make -f flow/rtr_top.mk final THREADS=12

Every figure through the register files rests on their typical-only view,
so it is an estimate.

Changes from route 3
--------------------

- The slice is that of routing 5, whose grant reaches only registers. Its
  timing view asks -6.0 ps of setup and 128.0 ps of hold at ``xbar_grant``
  (SS), where routing 4's asked 38.5 ps and 156.3 ps.
- Repair keeps a 45% slew margin, because global-route parasitics had put
  the configuration bus under the 320 ps limit while extraction read up to
  460 ps.
- Hold is repaired with a 12 ps margin, since detailed routing had taken
  hold at FF from -4.8 to -6.9 ps (552 ps in all).
- A register that the tree builder leaves on a branch net gets its own
  leaf buffer. Two were found: ``out_valid[2]`` (the clock slew miss of
  route 3) and ``u_z_tx_p.crc_partial[25]``.

Placement, tree and global route
--------------------------------

====================  ==========  ==========  ==========  ===============
Stage                 Setup SS    Hold FF     Cells       Utilization
====================  ==========  ==========  ==========  ===============
Placement             -0.5 ps     n/a         69,208      58.2%
Clock tree            -16.2 ps    -35.8 ps    84,345      59.7%
Global route, before  -54.6 ps    n/a
repair
Global route, after   -10.1 ps    -0.0 ps
two repairs
====================  ==========  ==========  ==========  ===============

The slew margin made the tree stage buffer 236 nets (534 buffers) and the
global-route stage 422 nets (287 buffers) for slew. Hold repair after the
tree stopped with RSZ-0064 after 307 buffers, where route 3 had inserted
12,055; the worst hold endpoints left were scan inputs between a gated
register of the net port and an ungated one, 91 ps apart in clock arrival
at FF. Global route's repair found 1,942 hold endpoints, inserted 403
buffers and left none. Global routing left no overflow (976,832 um of
guides). The three worst setup endpoints at global route are the slices'
grant pins (-10.1 ps at ``u_slice_ym``), the grant loop as in route 3.

.. image:: rtr_top_route4.png

Detailed route and final stage
------------------------------

The detailed-routing stage ran all 30 of its passes in 2 h 7 min on 12
threads, with a peak of 34.9 GB. It left 27,908 violations after the first
pass, 5,023 after the second and 66 after the seventh, and ended with 8:
seven M6 spacing markers between top wires and the obstruction of
``u_slice_xm`` along its east edge (x = 71.6 um, y = 144 to 150 um), and
one M4 short at one of that slice's pins (y = 188.4 um)::

  violation type: Metal Spacing
        srcs: obstruction:  net:net11810
        bbox = (71.6050, 144.0960) - (71.7120, 144.1280) on Layer M6
  violation type: Short
        srcs: net:net10636 inst:u_slice_xm

The repair stage is still a pass-through at the top. The final stage's
report on the extracted route:

=========  ==========  ==========  ==========
Corner     Setup       Hold        Total
                                   (setup, hold)
=========  ==========  ==========  ==========
SS         -36.0 ps    +3.8 ps     -1,074 ps, -174 ps (all corners)
TT         +150.4 ps   -3.0 ps
FF         +220.4 ps   -7.5 ps
=========  ==========  ==========  ==========

Extraction read setup 26 ps worse than global route (route 3: 12 ps).
The worst setup paths are no longer the grant loop but the enable register
of the crossbar's output 3 clock gate (-36.0 ps), the write data of
``u_z_tx_p.u_queue_1`` (-29.8 ps) and the Z receive counters.

Sign-off
--------

The whole sign-off (``signoff run signoff/rtr_top.toml -j 11 --record``,
49 minutes) ended in SIGNOFF FAIL: 23 checks pass, slack, electrical and ir
are open, and routing, clocks and levels fail.

- Routing fails on the 8 router markers at ``u_slice_xm``'s east edge,
  now listed in ``signoff/pending``.
- Clocks fails only because its pending row no longer matched a failure:
  the clock slew is 57.3 ps at TT (route 3: 71.6 ps), so the row was
  removed. Skew is 103 ps and port skew 31.1 ps at SS (limit 44.4 ps).
- Levels fails because the slice's report then said FAIL, for the same
  kind of stale row. After the slice's rerun ended in SIGNOFF OPEN,
  ``--only levels`` (with its own ``--out``) read OPEN.
- Electrical: 21 pins over 320 ps at SS (route 3: 75), worst 333.5 ps at a
  crossbar select net of 71 loads (``net9415``) driven by one BUFx5. The
  top sets no fanout limit for repair. The configuration bus now passes.
- Slack: setup -36.0 ps at SS on 78 endpoints, from ``u_slice_xm``'s
  request VC port into the enable register of crossbar output 3's clock
  gate; hold -7.5 ps at FF on 137 endpoints, scan inputs such as
  ``credit_ok[14]`` to ``out_flit[1392]``.
- Static drop: 12.40% (VDD) and 12.06% (VSS) at the slices, the ``tool:``
  row. The own check ``make -f flow/own_checks.mk top-ir`` on this layout
  read the slices at 0.88% to 1.53% (VDD) and failed at
  ``u_z_tx_p.u_queue_1`` with 5.52% (VDD), as on route 3.

Bench (19 runs), coverage (99.7% of lines), gate simulation (24 of 24),
equivalence, rtl, crossings, DRC, LVS, power (427.6 mW) and the goals pass.
The mutants pass at 100% (30 of 30) and 85% of control (17 of 20), with
three survivors that no test answers yet: ``link_down[route_port[d]]``
stuck at 0 in ``outer_stage``, ``pool_up || !below_private[o][v]`` stuck at
1 in ``inner_alloc``, and the Z receive aligner's ``phase`` stuck at 0.
Wire length is 860,561 um with 806,795 vias.

Flat timing
-----------

``make -f flow/own_checks.mk flat-timing`` timed both routed levels flat
(the top's route 4 and the slice's routing 5, each instance's SPEF
stitched in), in both modes at SS and FF, and failed:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      -38.8       -12.1
func   FF      +224.2      -7.5
shift  SS      +4069.0     -12.1
shift  FF      +4369.9     -7.5
=====  ======  ==========  =========

The configuration bus, worst on route 3 at -73.0 ps, no longer appears.
The worst setup path is the one that the top's sign-off reads at -36.0 ps,
from ``u_slice_xm``'s request VC register (clocked at 493 ps at SS, behind
the slice's own tree) into the enable register of crossbar output 3's
clock gate. The worst hold paths are ``scan_in[9]`` into the net port's
slot flit (SS) and the transmit data of ``u_z_tx_p`` into the PHY (FF).
