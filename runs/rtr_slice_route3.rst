Slice routing 3
===============

This run built the slice of commit 7084666 from synthesis through detailed
route with::

  make -f flow/rtr_slice.mk rtr_slice_route THREADS=6

then passed the route through the repair stage unchanged (``eco_repair 0``,
93c7bba), wrote the final database, GDS and views with the stage scripts of
93c7bba at 5 threads, and ran the whole sign-off with ``signoff run
signoff/rtr_slice.toml -j 5 --record`` on c09a121's constraints. The slice
keeps the outline of 643845f, so its pins and the top's floorplan are
unchanged. Every figure through the register files rests on their
typical-only view, so it is an estimate.

.. image:: rtr_slice_route3.png

Changes from routing 2
----------------------

- The link transmitter takes the CRC of the data bits from the registered
  flit and drops it after the XOR tree when no data is sent.
- Each buffer macro column sits under one of the top's M7 straps, with a
  mesh of single-track M5 straps over each macro joined to its rails and to
  every M6 supply strap that crosses it.
- From the tree on, the flow times scan_en as an input, limits fanout to
  24 and keeps a 20% slew margin; global route repairs twice around
  locked cells.
- The grant had a 50 ps minimum input delay in the flow. Sign-off's sdc
  check rejects it against the port budget, so c09a121 returned it to
  0 ps, and sign-off judges this layout against 0 ps.

Results
-------

All checks but three pass. Slack and ir fail and are listed in
``signoff/pending``; electrical passes every item and fails only on the
pending row left from routing 2, which this record's commit removes.

==============================  ==============================================
Synthesised cells               19,804 (size limit 60,000)
Placed cells                    23,304 after placement (54.0% of the core),
                                25,747 at sign-off (60.4%)
Wire length                     175,157 um, 268,779 vias
Router violations               0; DRC and LVS pass
Power                           48.9 mW (37.0 mW in the buffer macros)
Static drop                     2.35% on VSS, 2.23% on VDD (limit 0.5%)
Clock                           239 ps mean insertion at SS, 52.8 ps skew,
                                36.5 ps port skew, 26.0 ps clock slew
Slew, capacitance               0 pins over; worst slew 253 ps (limit 320)
Bench, coverage, mutants        pass; lines and branches 100%, mutants
                                100% and 100%
Gate simulation, equivalence    pass on the synthesised and final netlists
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -54.1   +3.7    +28.5   -5.1    -18.1   -24.6
shift      +4966   +5192   +5310   -5.1    -18.1   -24.6
=========  ======  ======  ======  ======  ======  ======

The flow's stage reports give setup at SS of +1.8 ps after placement,
-10.4 ps after the tree, -98.9 ps at global route before repair, -58.4 ps
after the first repair pass and the same after the second, and -48.6 ps on
the extracted route. Hold at FF was +6.0 ps at global route and -1.0 ps on
the extracted route.

The flow's own measurement on the final database, with the scan ports left
out (``report_clock_arrival``), gives the 1,524 port registers a mean
insertion of 238.9, 176.3 and 142.9 ps at SS, TT and FF, with a spread of
50.6, 49.4 and 50.3 ps.

Failing checks
--------------

Setup at SS misses on 31 endpoints, by 54.1 ps at worst, all from
``xbar_grant`` to the read addresses of the four buffer macros. The grant
arrives 610 ps into the cycle, and one select drives the address of all
four macros through a 24x buffer and a repair buffer, about 250 ps with
the input buffer. The CRC tree of routing 2 no longer appears among the
40 worst endpoints.

Hold misses on the same grant paths, by 24.6 ps at FF, in both modes. The
flow repaired them against a 50 ps minimum grant delay, which the port
budget does not allow. The scan_en hold miss of routing 2 is gone.

The static drop is 2.35% on VSS and 2.23% on VDD, at buffer macros 3 and
2, against 0.5%. Routing 2 read 7.6% and 5.2%.

The repair stage on the routed slice ran once on this route before it was
turned off. Setup repair resized 7 cells without a gain (-48.6 to -48.3 ps)
and hold repair added one buffer; the detailed route of the 240 changed nets
then left 942,760 markers after its first pass and crashed with a
segmentation fault.
