Slice routing 5
===============

This run rebuilt the slice from its synthesis with the RTL of 47dcba9 and
the flow of 74991b9::

  make -f flow/rtr_slice.mk final views THREADS=8

and ran the whole sign-off with ``signoff run signoff/rtr_slice.toml -j 4
--record``, with the bench of 9c3c564. Outline, pins and macro places are
those of routing 4. Every figure through the register files rests on their
typical-only view, so it is an estimate.

.. image:: rtr_slice_route5.png

Changes from routing 4
----------------------

``vc_select`` no longer steers the buffer macros' read address with the
grant. It reads the next flit on the assumption that the present request
is granted, and the grant only loads the request register. A denied
request whose next flit was its own VC's second entry lapses for one
cycle. The slice's sink clusters are now at most 20 um across, since the
40 um leaf that broke the clock slew limit spanned buffer macro 1.

Results
-------

The verdict was SIGNOFF FAIL only because the pending row for the clock
slew no longer matched a failure. A second whole run on the same layout
with that row removed (``-j 8``) ended in SIGNOFF OPEN: 25 checks pass,
and slack and ir are open with the same figures.

==============================  ==============================================
Synthesised cells               19,878 (size limit 60,000)
Placed cells                    23,380 after placement (54.1% of the core),
                                26,072 at sign-off (60.7%)
Wire length                     179,422 um, 275,928 vias
Router violations               0; DRC and LVS pass
Power                           48.9 mW (37.1 mW in the buffer macros)
Static drop                     2.36% on VSS, 2.23% on VDD (limit 0.5%)
Clock                           261 ps mean insertion at SS, 52.2 ps skew,
                                29.3 ps port skew, 22.9 ps clock slew at TT
Slew, capacitance               pass
Bench, coverage, mutants        pass (15 runs); lines and branches 100%,
                                mutants pass with the lapse test
Gate simulation, equivalence    pass on the synthesised and final netlists
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -29.2   +60.4   +92.1   +16.1   +8.6    -2.2
shift      +5007   +5212   +5319   +16.1   +8.6    -2.2
=========  ======  ======  ======  ======  ======  ======

The flow's own figures, at SS for setup and FF for hold:

=====================================  ========  ========
Stage                                  Setup     Hold
=====================================  ========  ========
placement                              +1.3      n/a
clock tree                             -0.3      -0.1
global route, after both repairs       +0.1      +6.0
extracted route (final stage)          -50.7     -2.2
=====================================  ========  ========

Failing checks
--------------

The grant misses of routing 4 are gone. The grant now reaches only
registers and passes with 60 ps at TT; after the threshold-voltage swap
below it is the worst path, at -30.1 ps in the flow's report.

Setup misses at SS on 44 endpoints (339 ps in all). The worst run from
``rst_n`` into the enables of the route table's clock gates. The reset
reaches them through a chain of four repair buffers (230 ps), and the gates
are clocked 134 ps ahead of the register from which the input budgets are
counted::

  0.4000    0.6855 v input external delay
  0.0596    0.9131 v load_slew552/Y (BUFx16f_ASAP7_75t_R)
  0.0008    0.9711 ^ u_config.g_entry[53].u_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
 -0.0292   slack (VIOLATED)

The rest come from ``xbar_credit_ok`` into the credit-hint registers. Hold
misses by 2.2 ps at FF on two scan inputs.

Global route read these paths as met, and the flow's report on the
extracted route read them 50 ps worse. How that loss splits between the
reset's buffer chain and the clock wires was not measured. The clock slew
of 68.1 ps in routing 4 is now 22.9 ps.

Threshold-voltage ECO
---------------------

The ECO stage can now repair setup on the routed wires by threshold-voltage
swaps alone (5eb5ae7), which change no footprint, pin or wire. It was run
on a copy of this layout's ``5_route.odb`` outside the build folder, since
the top was being built on these views::

  BLOCK=rtr_slice BUILD_DIR=<copy> THREADS=2 openroad -exit flow/common/eco.tcl

It made 212 swaps (921 SLVT cells in all, 3.3%) and took the flow's setup
figure from -50.7 to -30.1 ps and its total from -1,907 to -586 ps. The
worst path is then the grant into the request register. The swapped
layout was not signed off, and the slice uses the stage from its next
build.

Own checks
----------

On this layout, ``make -f flow/own_checks.mk slvt-share-slice
utilization-slice scan-shift-slice reset-xcheck`` passed: 2.7% SLVT of
26,072 logic cells, 54.1% of the core after placement, a pattern through
both scan chains, and no checked output unknown after reset (RTL of
47dcba9, both levels).

Not run
-------

No ECO on the signed-off database, and no change for the reset's fan-out
into the clock gates. The static drop repeats routing 4 and has no fix yet.
