Slice routing 7
===============

This run rebuilt the slice from its synthesis with the RTL of 47dcba9 and
the flow of 72753f8::

  make -f flow/rtr_slice.mk final views THREADS=7

and ran the whole sign-off with ``signoff run signoff/rtr_slice.toml -j 2
--record``, with the bench of 4bb9e5a. Outline, pins and macro places are
those of routing 6. The top's route 6 is built on this run's views. Every
figure through the register files rests on their typical-only view, so it
is an estimate.

.. image:: rtr_slice_route7.png

Changes from routing 6
----------------------

The grid of 95be3a1 (M5 pairs of 0.12 um every 2.7 um, M6 supply pins every
2.688 um, macro M6 pins every 0.768 um per rail) left 83 overflow at global
route, on M3 and M5 at the mouth of the channel between the two macro
columns and on M6 over the macros. Over a macro, M6 is the only horizontal
layer, and its supply pins took a quarter of the kept tracks there, so the
nets that cross the macro columns turned under them. Two more global routes
on that grid, with M5 and M6 derated less, still overflowed (75 and 116).

This run's grid has:

- core M5 straps of one track each, VDD and VSS on neighbouring tracks,
  every 2.688 um, with one V5 cut at each M6 pin;
- macro M6 supply pins every 1.536 um per rail;
- global route derating of 10% on M6 and 15% on M5 (25% elsewhere).

Global route then left no overflow.

Results
-------

The sign-off ended in SIGNOFF OPEN: 26 checks pass, and only ir is open.
A first sign-off of the same database failed only because the pending row
for setup no longer matched a failure. The row was removed and the whole
sign-off run again.

==============================  ==============================================
Synthesised cells               19,878 (size limit 60,000)
Placed cells                    23,382 after placement (54.1% of the core),
                                27,011 at sign-off (61.6%)
Wire length                     181,430 um, 292,665 vias
Router violations               0; DRC and LVS pass
Power                           49.0 mW (37.1 mW in the buffer macros)
Static drop                     0.84% on VDD, 0.70% on VSS (limit 0.5%)
Clock                           265 ps mean insertion at SS, port skew
                                40.7 ps (limit 44.4 ps), clock slew 25.9 ps
                                at TT
Bench, coverage, mutants        pass (15 runs); lines and branches 100%
Gate simulation, equivalence    pass
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +2.3    +49.5   +62.4   +20.5   +15.3   +1.1
shift      +4889   +5135   +5257   +20.5   +15.3   +1.1
=========  ======  ======  ======  ======  ======  ======

The TT and FF setup figures are the worst of register and output paths.

The flow's own figures, at SS for setup and FF for hold:

=====================================  ========  ========
Stage                                  Setup     Hold
=====================================  ========  ========
placement                              +0.4      n/a
clock tree                             -2.7      +6.6
global route, before repair            -181.3    n/a
global route, after the first pass     -8.0      n/a
global route, after both passes        -6.1      +10.0
extracted route, before the swaps      -6.9      +1.1
final stage, after 16 swaps            +2.3      +1.1
=====================================  ========  ========

The final stage's figures equal sign-off's. The grant into the VC select's
request registers, routing 6's failing path, is no longer the worst at SS,
and reads +71.7 ps at TT. The stages took 62 minutes, 40 of them in
detailed routing on 7 threads (peak 11.3 GB).

Static drop
-----------

The drop fell from 2.36% (routing 6) to 0.84%. The worst points are cells
where the rails end beside buffer macro 0's halo::

  drop/VSS: 0.70214 % (at most 0.5), 4.92 mV at clkload3 (18.225, 30.78)
  drop/VDD: 0.83714 % (at most 0.5), 5.86 mV at clkbuf_macro_1 (31.752, 59.67)

Rows stop 2 um from each macro, so the rail ends there are fed by one strap
only, up to 1.9 um away, where every other rail segment is fed from both
sides. Routing 8 adds a strap pair just outside each side of the macro
columns.

What was not checked
--------------------

On this layout, ``make -k -f flow/own_checks.mk slvt-share-slice
utilization-slice scan-shift-slice reset-xcheck THREADS=2`` passed: 3.2%
SLVT of 27,011 logic cells, 54.1% of the core after placement, a pattern
through both scan chains, and no checked output unknown after reset. Flat
timing waits for the top's route 6.
