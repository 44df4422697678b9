Slice routing 8
===============

This run rebuilt the slice from its synthesis with the RTL of 47dcba9 and
the flow of the commit that adds this record (routing 7's flow with the
rail-end straps below), in a second work tree::

  make -f flow/rtr_slice.mk final views THREADS=7

and ran the whole sign-off into a folder of its own with ``signoff run
signoff/rtr_slice.toml -j 2 --out DIR``, with the bench of 4bb9e5a and the
feed points of routing 7, which this grid shares.

The same build folder was then taken into the main work tree, where
every stage's content stamp matched the flow of 90530f7, so no stage ran
again, and the whole sign-off was run there once more and recorded in
``runs/signoff.csv``::

  signoff run signoff/rtr_slice.toml -j 2 --record

That run ended in SIGNOFF OPEN: 26 checks pass and only ir is open, with
the figures below. The top's route 7 is built on these views.

.. image:: rtr_slice_route8.png

Change from routing 7
---------------------

Routing 7's worst drop sat at cells where the rails end beside a macro's
halo, fed by one M5 strap only, up to 1.9 um away. A strap pair now runs
just outside each side of the two macro columns (x = 18.64, 31.21, 38.70
and 51.23 um), so each rail end has a strap within 0.6 um. Global route
left no overflow after 91 of its extra passes.

Results
-------

The first sign-off failed only on the pending row for setup, which that
work tree's pending list still held and which no longer matched a failure;
ir was open and every other check passed. The recorded run, with the
current pending list, ended in SIGNOFF OPEN with the same figures
(setup +5.4 ps, hold +5.6 ps, 26 checks passing, ir open).

==============================  ==============================================
Placed cells                    26,740 at sign-off (61.4%)
Wire length                     179,619 um, 292,302 vias
Router violations               0; DRC and LVS pass
Power                           48.9 mW (37.1 mW in the buffer macros)
Static drop                     0.61% on VDD, 0.58% on VSS (limit 0.5%)
Clock                           port skew 18.0 ps (limit 44.4 ps), clock
                                slew 28.4 ps at TT
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       +5.4    +34.3   +43.5   +19.9   +14.7   +5.6
shift      +4926   +5166   +5292   +19.9   +14.7   +5.6
=========  ======  ======  ======  ======  ======  ======

The flow's own figures at SS and FF: clock tree -2.7 / +6.6, global route
after both passes +2.0 / +10.1, final +4.1 / +5.6 ps. The repair stage
found no swap to make.

Static drop
-----------

The worst points moved from the rail ends to the buffer macros::

  drop/VSS: 0.57614 % (at most 0.5), 4.03 mV at u_buffer.g_bank[3].u_bank.u_macro (45.004, 79.2)
  drop/VDD: 0.60771 % (at most 0.5), 4.25 mV at u_buffer.g_bank[2].u_bank.u_macro (24.97, 79.584)

Each macro draws 9.3 mW (its Liberty power and the 3 mW of the
specification), which reaches the top's M7 straps along single-track M6
pins. Those pins can't be widened, because the top takes every third M6
track over the slice, and at every 1.536 um per rail they are already as
dense as global route allows over the macros (routing 7).

What was not checked
--------------------

The own checks that need only the slice were run on this database in the
main work tree (``make -f flow/own_checks.mk scan-shift-slice
slvt-share-slice utilization-slice reset-xcheck``), and pass: both scan
chains shift, SLVT 3.0% of 26,740 logic cells, utilization 54.1% of the
core (placed database), and the reset X check passes at both levels (RTL).
The top's route 7 is the first top built on these views; its record
holds what was run on it.
