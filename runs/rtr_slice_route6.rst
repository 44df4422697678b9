Slice routing 6
===============

This run rebuilt the slice from its synthesis with the RTL of 47dcba9 and
the flow of 34cb335::

  make -f flow/rtr_slice.mk final views THREADS=8

and ran the whole sign-off with ``signoff run signoff/rtr_slice.toml -j 3
--record``, with the bench of 4bb9e5a. Outline, pins and macro places are
those of routing 5. Every figure through the register files rests on their
typical-only view, so it is an estimate.

.. image:: rtr_slice_route6.png

Changes from routing 5
----------------------

The SDC's port budgets count from the registers' mean clock arrival, which
is taken when the SDC is read. The flow read it before the global route's
and the extraction's parasitics, so it repaired against stale budgets. On
routing 5 the route stage reported +0.1 ps at SS where the same database
read -18.3 ps with the SDC read again after its parasitics, and the final
stage reported -50.7 ps where sign-off read -29.2 ps. Every stage from the
tree on now reads the SDC again after each new set of parasitics.

The reset's 148 loads now hang on a tree of eight buffers, built at
placement in groups of at most 20 loads, in place of the four buffers in
series that the fanout repair had strung. The global-route repairs keep
10 ps of setup margin and hold is repaired with 10 ps.

The repair stage chooses threshold-voltage swaps on the extracted wires and
applies them to the route in a second session. A first build of this
routing wrote the database of the extracting session, which drops the
router's patches: its sign-off failed routing, DRC, LVS and parasitics on
11,000 markers (minimum area, corner spacing, V1 enclosure) and two opens.
Only the repair, final and view stages were run again after the fix.

Results
-------

The sign-off ended in SIGNOFF OPEN: 25 checks pass, and slack and ir are
open.

==============================  ==============================================
Synthesised cells               19,878 (size limit 60,000)
Placed cells                    23,381 after placement (54.1% of the core),
                                27,363 at sign-off
Wire length                     182,162 um, 284,572 vias
Router violations               0; DRC and LVS pass
Power                           49.1 mW (37.1 mW in the buffer macros)
Static drop                     2.36% on VSS, 2.23% on VDD (limit 0.5%)
Clock                           247 ps mean insertion at SS, 76.5 ps skew,
                                41.9 ps port skew (limit 44.4 ps), 27.3 ps
                                clock slew at TT
Slew, capacitance               pass
Bench, coverage, mutants        pass (15 runs); lines and branches 100%,
                                mutants 100% and 100% of control
Gate simulation, equivalence    pass on the synthesised and final netlists
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -2.8    +21.4   +29.8   +22.3   +13.2   +3.6
shift      +4959   +5158   +5275   +22.3   +13.2   +3.6
=========  ======  ======  ======  ======  ======  ======

The flow's own figures, at SS for setup and FF for hold:

=====================================  ========  ========
Stage                                  Setup     Hold
=====================================  ========  ========
placement                              +1.6      n/a
clock tree                             -0.2      +3.2
global route, before repair            -248.3    n/a
global route, after the first pass     -122.2    n/a
global route, after both passes        -11.1     +10.0
extracted route, before the swaps      -4.7      +3.6
final stage                            -4.5      +3.6
=====================================  ========  ========

With the budgets read again, the global route read -248 ps before its
repair. The flow's final figure (-4.5 ps) now lies within 2 ps of
sign-off's (-2.8 ps); on routing 5 they were 21 ps apart.

Failing checks
--------------

Setup misses by 2.8 ps at SS on 11 endpoints (15.0 ps in all), from
``xbar_grant`` into the VC select's request registers. The path is SLVT
throughout, and the repair stage found one swap, so the rest needs sizing
or buffering on the routed wires, which the stage does not do::

                    0.6100    0.8794 v input external delay
     1    3.0281    0.0209    0.0066    0.8859 v xbar_grant (in)
     5    7.1673    0.0240    0.0322    1.0041 v _31888_/Y (OR2x6_ASAP7_75t_SL)
                    0.0139    0.0001    1.0683 ^ u_select.request_upper[3]$_SDFFE_PN1P_/D
                                       -0.0028   slack (VIOLATED)

The reset into the route table's clock gates, routing 5's worst path, now
passes. Hold passes at every corner.

The static drop repeats routing 5 (2.36% on VSS at buffer macro 3, 2.23% on
VDD at buffer macro 2) and has no fix yet.

Own checks
----------

On this layout, ``make -f flow/own_checks.mk slvt-share-slice
utilization-slice scan-shift-slice reset-xcheck THREADS=2`` passed: 3.6%
SLVT of 27,363 logic cells, 54.1% of the core after placement, a pattern
through both scan chains, and no checked output unknown after reset (RTL of
47dcba9, both levels).
