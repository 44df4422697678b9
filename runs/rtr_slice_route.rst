Slice routing
=============

This run took the inner port slice from its placed database through the clock tree, global and
detailed routing and fill to a routed database and GDS, and ran the full sign-off on it. The stages
are ``flow/common/cts.tcl``, ``route.tcl`` and ``final.tcl``, run by
``make -f flow/rtr_slice.mk final THREADS=8``, and the sign-off was
``signoff run signoff/rtr_slice.toml --out build/signoff-slice -j 8``. Every figure through the
register files rests on their typical-only view, so it is an estimate. The RTL was that of
commit 9668811 and the flow that committed with this record, before the region-box fix of
75d2b49 and with the crossbar output still on the slice's south edge.

.. image:: rtr_slice_route.png

The picture is ``build/rtr_slice/6_final.png`` from the final stage, reduced to 16 colours by
``make -f flow/rtr_slice.mk rtr_slice_route_picture``.

Results
-------

==============================  ==============================================
Cells                           25,659 placed (sign-off, no fill or taps),
                                3,843 flops, 3,265 hold buffers at the tree
                                and 151 at global route
Utilization                     60.0% of the core (cells, taps and macros)
Wire length                     163,623 um on M2 to M6 (6,872 um of it on M6),
                                266,830 vias
Router violations               0 after 45 minutes of detailed routing
Global route                    no overflow, 29.7% of the resources
M6 wires on the free tracks     none (629 M6 segments, all on the kept two)
DRC, LVS, routing, antenna      pass (antenna: the kit has no rules)
Power                           48.6 mW (37.0 mW in the macros)
Static drop                     7.5% on VSS, 5.2% on VDD; fails
==============================  ==============================================

Sign-off slack by mode and corner, in ps (worst of the mode):

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -41.6   28.3    53.4    8.1     -2.8    -10.7
shift      4117.8  4391.8  4559.3  -9.8    -11.9   -10.7
=========  ======  ======  ======  ======  ======  ======

Timing is sign-off's, from extracted parasitics in one session for each mode and corner. Insertion
and spread come from ``build/rtr_slice/6_final.clock``, written by ``report_clock_arrival`` in
``flow/common/report.tcl``, which averages the early and late arrival of the rising edge at each
register's clock pin. Its register groups include the four macros' read clocks, so their maxima
are the macro pins' arrival.

From ``build/rtr_slice/6_final.clock`` (ps, extracted, every corner loaded in one session):

==============  ======  =====  =====  =====  ======
Group           Corner  Min    Mean   Max    Spread
==============  ======  =====  =====  =====  ======
port registers  SS      215.1  239.1  267.4  52.4
port registers  TT      156.6  175.6  194.3  37.7
port registers  FF      124.9  141.8  158.4  33.5
macro pins      SS      244.1  258.9  267.4  23.3
macro pins      FF      141.4  151.2  155.5  14.0
==============  ======  =====  =====  =====  ======

Sign-off's own figures for the same layout: clock latency 239.6 ps, clock skew 45.5 ps, port
skew 24.6 ps and clock slew 31.6 ps, and its clocks check passed.

Runs that decided something
---------------------------

The first tree hung the macros' clock pins straight on the leaf of the nearest flop. Each pin
takes 25 fF, several times a leaf's flops, so those leaves and their flops came 30 to 50 ps late,
and hold repair inserted 3,472 buffers for a worst hold slack of -33.3 ps at FF. Each macro now has
its own copy of that leaf buffer, fed from the same branch. The spread of the registers' arrival at
SS fell from 72 to 55 ps, the worst hold slack after the tree to -14.7 ps, and the hold buffers to
3,237.

The first sign-off (pass 1 below) failed electrical and the shift mode's setup: ``scan_en`` drove
4,044 scan-enable pins with no buffer, 4.7 pF at 65 ns of slew. Placement runs under the functional
constraints, which hold the enable low, so neither ``buffer_ports`` nor ``repair_design`` touched
it. The tree stage now lifts the case analysis on the inputs in ``cts_held_inputs``, inserts a port
buffer and repairs the net (59 buffers), before the tree is built.

==============================  ====================  ====================
                                Pass 1                Pass 2 (this layout)
==============================  ====================  ====================
Setup, func SS                  -23.9 ps              -41.6 ps
Hold, func FF                   -19.0 ps              -10.7 ps
Setup, shift SS                 -27,128 ps            +4,117.8 ps
Hold, shift TT                  -11.7 ps              -11.9 ps
Electrical                      4,044 slew misses     pass
Structure                       86 unlisted ports     pass
Static drop, VSS and VDD        7.5% and 5.1%         7.5% and 5.2%
Placed cells (sign-off)         25,751                25,659
==============================  ====================  ====================

Detailed routing took 57 minutes in pass 1 and 45 in pass 2 (5 to 6 h of CPU on 8 threads), most
of it in the first three iterations, and both ended with no violation.

Failing checks
--------------

The sign-off verdict is FAIL, on slack and ir.

- **slack, setup func SS, -41.6 ps** (66 endpoints): ``rst_n`` to ``u_tx.release_last`` and to
  the route table's clock-gate enables. The reset arrives 400 ps after the clock, and its fan-out
  runs through a BUFx5 that drives 52 loads at 142 ps of slew; neither Liberty nor the
  SDC limits fanout, so repair never split it. In pass 1 the worst path was the grant loop instead
  (-23.9 ps), so this figure moves with the tree and the repair. The grant loop into ``ren_in``
  and ``raddr_in`` of the macros follows at about -16 ps.
- **slack, hold func FF, -10.7 ps** (9 endpoints): ``xbar_grant`` to ``raddr_in`` of bank 1. The
  grant has 610 ps in and 0 ps as its least input delay, and the macro asks for 50 ps of hold and
  50 ps of setup, so the same pins miss setup at SS when delay is added. The flow's repair stops
  there because the setup side has no slack to give.
- **slack, hold shift, -9.8 to -11.9 ps** (9 to 13 endpoints): ``scan_en`` to scan-enable pins,
  through the new buffer tree. The flow repairs hold in the functional mode only, where the enable
  is held low.
- **ir, 7.5% on VSS and 5.2% on VDD** against 0.5%, at bank 3's supply pins. Fed at the top's 400
  crossings of M7 over the slice's M6 pins. Fed over the whole M6 pins instead (a trial with
  ``--only ir`` on the pass 1 layout), it was 2.6% and 2.9%. The macros draw 37 of the 48.7 mW (25 from the register
  file's Liberty and 12 from the specification's 3 mW each), and reach the grid only through M4
  pins, M5 straps at 5.4 um and single-track M6 straps.
The first sign-off also failed ``record``, because ``runs/signoff.csv`` had no row for the slice.
The second run wrote one with ``--record``.

Not run
-------

Flat timing across both levels and the scan shift simulation of the routed netlist were not run.
The hand-off views (``rtr_slice.lef`` and one Liberty file a corner in ``build/rtr_slice``) were
written from ``6_final.odb`` by ``flow/rtr_slice/views.tcl`` outside make, and have not been read
by the top. The flow's own timing reports load every corner in one session, so their port paths
count from one reference register for all corners and read up to 10 ps away from sign-off's.
