Slice routing 4
===============

This run rebuilt the slice from an empty build folder on a new machine, with
the flow and constraints of 90b7628::

  make -f flow/rtr_slice.mk place placed_views THREADS=8
  make -f flow/rtr_slice.mk final views THREADS=8

and ran the whole sign-off with ``signoff run signoff/rtr_slice.toml -j 3
--record``. The synthesis change of eaea56b leaves the slice's netlist
unchanged (a synthesis with it gave a byte-identical ``1_synth.v``), so this
layout stands for eaea56b. The outline, pins and macro places are those of
routing 3. Every figure through the register files rests on their
typical-only view, so it is an estimate.

.. image:: rtr_slice_route4.png

Changes from routing 3
----------------------

The flow now repairs hold on the grant with the 0 ps minimum input delay
that sign-off judges, where routing 3 was repaired against 50 ps. Nothing
else changed in the slice's flow.

Results
-------

Twenty-four checks pass. Slack and ir are open, and clocks fails on the
clock slew at TT.

==============================  ==============================================
Synthesised cells               19,804 (size limit 60,000)
Placed cells                    23,304 after placement (54.0% of the core),
                                25,753 at sign-off (60.4%)
Wire length                     170,985 um, 264,315 vias
Router violations               0; DRC and LVS pass
Power                           48.8 mW (37.0 mW in the buffer macros)
Static drop                     2.35% on VSS, 2.23% on VDD (limit 0.5%)
Clock                           237 ps mean insertion at SS, 52.9 ps skew,
                                35.9 ps port skew, 68.1 ps clock slew at TT
Slew, capacitance               pass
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
func       -33.9   +15.1   +38.5   +0.7    -12.4   -20.1
shift      +4960   +5186   +5301   +0.7    -12.4   -20.1
=========  ======  ======  ======  ======  ======  ======

The flow's stage reports give setup at SS of +1.8 ps after placement,
-10.4 ps after the tree, -65.6 ps at global route before repair, -31.5 ps
after the second repair pass and -27.7 ps on the extracted route. Hold at FF
was -14.5 ps after the tree, -21.6 ps at global route and -23.9 ps on the
extracted route.

Failing checks
--------------

Every setup and hold miss is on ``xbar_grant`` to the read address of the
buffer macros: 34 setup endpoints at SS (-418 ps in all), and 22 hold
endpoints at FF. The path must fit a window that the constraints leave no
room for. The grant arrives 610 ps into the cycle, so the select and the
fan-out to 32 macro pins have about 180 ps at SS. The macros need 50 ps of
hold, and their clocks arrive up to 38 ps after the port registers at FF, so
the same path needs nearly 100 ps at FF. The hold repair stops where a
buffer would break setup (RSZ-0064 after the tree), so setup improved by
20 ps over routing 3 and hold got no better. The layout cannot close this
window; the read-address select must move off the grant, or the grant must
arrive earlier.

The clock slew at TT is 68.1 ps against 60 ps at 9 of 3,843 clock pins.
All sit on ``clknet_leaf_38_core_clk_regs``, a leaf of 20 flops spread over
16 x 26 um beside buffer macro 1. Routing 3 read 26 ps, so the leaf's
clustering changed with the hold repair.

The static drop repeats routing 3, at buffer macros 3 and 2.

Rerun with the corrected bench
------------------------------

The top's testbench, which the slice's sign-off also runs, was changed
afterwards to drive its APB bus 0.1 ns after the clock edge (see
``rtr_top_route3.rst``). The whole slice sign-off was run again on this
layout with ``-j 6``, after the clock slew had been listed. It ended in
SIGNOFF OPEN: 24 checks pass, bench (14 of 14) and gate simulation (22 of
22) among them, and slack, ir and clocks are open with the same figures.
With it, the top's levels check (``--only levels``) reads OPEN.
