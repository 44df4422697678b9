Slice routing 2
===============

This run built the slice of commit 643845f from synthesis to GDS and its
hand-off views with::

  make -f flow/rtr_slice.mk views THREADS=6

and ran its whole sign-off with ``signoff run signoff/rtr_slice.toml -j 4
--record``. It is the first slice with the region-box routing fix of 75d2b49
and with every crossbar pin on the south half of the east edge. Every figure
through the register files rests on their typical-only view, so it is an
estimate.

.. image:: rtr_slice_route2.png

Results
-------

The verdict is SIGNOFF FAIL: 24 checks pass, and slack, electrical and ir
fail.

==============================  ==============================================
Synthesised cells               19,715 (size limit 60,000)
Placed cells                    25,623, 60.1% of the core at sign-off
                                (54.3% after placement)
Wire length                     170,318 um, 270,425 vias
Router violations               0; DRC and LVS pass
Power                           48.8 mW (37.0 mW in the buffer macros)
Static drop                     7.6% on VSS, 5.2% on VDD (limit 0.5%)
Clock                           231 ps insertion at SS, 52.6 ps skew,
                                32.0 ps port skew, 30.9 ps clock slew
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
func       -90.8   +12.3   +36.4   -1.7    -15.2   -24.2
shift      +4085   +4388   +4565   -24.9   -21.1   -24.2
=========  ======  ======  ======  ======  ======  ======

The flow's own measurement (``report_clock_arrival`` in the final stage)
gives the 1,527 port registers a mean insertion of 230.1, 170.0 and 138.6 ps
at SS, TT and FF, with a spread of 64.6, 55.9 and 51.7 ps.

Failing checks
--------------

Setup at SS misses on 64 endpoints, by 90.8 ps at worst, on the CRC tree of
the link transmitter: ``u_tx.flit_s6`` to ``link_out_flit``. At global route
the same path had the scan flop's only output driving six loads at 298 ps of
slew, followed by a 22.6 fF wire, and the worst setup was -71.8 ps before repair and -121.7 ps
after it, because hold buffers and legalization came after the setup
repair, and the route stage has no second setup pass.

Hold misses at FF on ``xbar_grant`` to buffer macro 1's read address
(-24.2 ps), whose minimum input delay is 0 ps, and in shift mode on
``scan_en`` (-24.9 ps), which the flow repairs only in the functional mode.

Electrical fails on slew: 83 pins over 320 ps at SS, the worst at 445 ps.
The first routed slice passed this check, so the pin move and the new
placement left some long nets without a repair buffer.

The static drop is the same as in the first routed slice: the buffer macros
draw 37 of the 48.8 mW and reach the grid only through their M4 pins, M5
straps every 5.4 um and single-track M6 straps.

Not run
-------

Flat timing across both levels needs the top's sign-off folder and was not
run. The scan shift simulation passed on this routed netlist
(``SCAN_DB=.../6_final.odb scripts/scan_shift_sim.sh rtr_slice``, 2 chains).
