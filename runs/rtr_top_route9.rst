Make signoff, slice routing 9 and top route 9
=============================================

This run is ``make signoff`` as one command, on a clean clone of 3343e9a
(RTL of 47dcba9) with an empty build folder::

  git clone main clean && cd clean && make signoff THREADS=8

It built the slice from synthesis to GDS and its views (7 threads), ran
the slice's whole sign-off, built the top from synthesis to GDS on those
views (12 threads), ran the top's whole sign-off and then the own
checks, each sign-off at ``-j 8``. It started at 15:18 and ended at
22:07 on the same day, 6 h 49 min, with other work beside it
for part of that time (route 8's sign-off beside the slice, CI and four
timing probes beside the top's detailed route). The clone had no lock
folder beside it, so both levels' lock checks read N/A; the top's levels
check read the slice's run of this clone. The flow commit 3343e9a has
the same flow, constraints and RTL as every later commit up to the one
that adds this record, which change records, documents and
``formal/`` only.

.. image:: rtr_top_route9.png

.. image:: rtr_slice_route9.png

Slice routing 9
---------------

The flow of 8f11ea5 onward at 7 threads gave the slice:

=================================  ==========  ==========
Stage                              Setup SS    Hold FF
=================================  ==========  ==========
placement (54.1%, 23,382 cells)    +0.4        n/a
clock tree                         -2.7        +6.6
global route, after repair         +2.0        +10.1
detailed route (0 markers)         +4.2        +5.6
repair stage (0 swaps), final      +4.2        +5.6
=================================  ==========  ==========

Sign-off (``signoff run signoff/rtr_slice.toml -j 8``): SIGNOFF OPEN, 26
checks pass and only ir is open, as for routing 8. Setup +5.8 ps at SS,
hold +5.6 ps at FF, static drop 0.61% (VDD) and 0.58% (VSS) against
0.5%, power 48.9 mW, 0 router markers, DRC and LVS pass. Routing 8, the
slice under route 8, read +5.4 and +5.6 ps.

Top route 9
-----------

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement (58.2%, 69,224 cells)        +0.7        n/a
clock tree (86,582 cells, 59.9%)       -7.3        -6.6
global route, before repair            -39.1       n/a
global route, after the first repair   -13.2       n/a
global route, after both repairs       +1.6        +11.3
extracted route, before the swaps      -16.6       -0.1
after 7 swaps                          -8.3        -0.1
final stage, after 22 hold buffers     -8.0        +5.1
=====================================  ==========  ==========

Global routing left no overflow. The detailed route took 1 h 29 min
(peak 37.1 GB, with CI and the probes beside it) and left 7 markers, all
at ``u_slice_ym``'s east edge. The repair stage chose 7 swaps and, since
the extracted route missed hold by 0.1 ps, added 22 hold buffers (its 5
ps margin) and took up 47 nets. Its first detailed route stopped with
DRT-1231 at ``u_inner_xbar.g_input[2].flit_q[36]``'s scan enable, a pin
that the repair had not touched; the stage took up that pin's net as
well and its second attempt routed, leaving 8 markers at the same edge.
So for the first time the top's hold buffers are in its final database.

Top sign-off
------------

``signoff run signoff/rtr_top.toml -j 8`` on route 9 (about an hour) ended
in SIGNOFF FAIL: 23 checks pass, lvs and record fail, and slack,
routing, ir and levels are open.

=================  ==============================================
slack              setup -8.0 ps at SS on 3 of 27,329 endpoints,
                   ``u_slice_xm/xbar_req_port[1]`` into
                   ``u_net_port.pending[18]`` (19.4 ps in all);
                   hold passes, +5.1 ps at FF (the PHY's transmit
                   data), +20.0 ps at SS
lvs                fails: 1 short, ``out_flit[395]`` to
                   ``req_flit[929]``. ``out_flit[395]`` carries 4 of
                   the 8 router markers, inside ``u_slice_ym``'s
                   outline at its east edge (x = 71.41 to 71.52 um,
                   y = 106.36 to 106.44 um, M3 to M6), the likely
                   place of the short, since LVS names only the nets.
                   Route 8's markers at the same edge made no short
routing            the 8 router markers (spacing on M5, shorts on M3,
                   M4 and M6), on ``out_flit[395]``, ``net11885`` and
                   ``net11852``, all at ``u_slice_ym``'s east edge
ir                 2.62% on VSS and 2.08% on VDD, as on routes 7 and
                   8 (the ``tool:`` row)
levels             the slice's run is OPEN (its static drop)
record             setup slack -8.0 ps against the -34.6 ps that
                   ``runs/signoff.csv`` held from route 7 in the
                   clone (3343e9a); ``make signoff`` does not record,
                   and the file now holds route 8's recorded figures
clocks             pass: port skew 39.9 ps at SS (limit 44.4 ps,
                   ``u_net_port.u_rx.flit_s1[122]``, 0 of 530 over),
                   30.1 ps at TT, 24.6 ps at FF; clock slew 54.9 ps
                   at TT (limit 60 ps, 0 of 12,063 pins over)
drc, power, bench, pass; power 428.4 mW at TT on the workload;
coverage, mutants, coverage 99.7% of lines, 99.5% of branches;
equiv, gatesim,    mutants 100% / 90%; gate simulation 24 of 24
rtl, crossings,
sdc, constrained,
exceptions,
electrical,
parasitics,
corners, grid,
macros, placement
=================  ==============================================

Figures: 53,042 cells synthesised, 78,028 placed cells at sign-off,
cell area 11,308 um2, wire length 879,429 um, 57,354 timed endpoints.

Own checks
----------

``make signoff`` then ran ``make -k -f flow/own_checks.mk own-checks``:

- pass: the reset X check (697 samples at the top, 48 at the slice),
  scan shift (2 slice chains, 16 top chains), SLVT share (slice 3.0%,
  top 3.5% of 78,028 logic cells), slice utilization, channels (11.60 to
  11.88 um, Z macros 11.51 um), PHY halo;
- top-ir fails on VSS with 2.23% at the Z transmit queue register file
  ``u_z_tx_p.u_queue_1`` (VDD passes at 1.41%; slices 0.37% to 0.68%), as
  on routes 7 and 8;
- flat timing fails at func SS only:

  =====  ======  ==========  =========
  mode   corner  setup (ps)  hold (ps)
  =====  ======  ==========  =========
  func   SS      -37.2       +6.8
  func   FF      +241.7      +3.2
  shift  SS      +4,042.4    +6.8
  shift  FF      +4,355.2    +3.2
  =====  ======  ==========  =========

  The miss is the grant loop again, from ``u_slice_xm``'s
  ``xbar_req_port[1]`` register into ``u_slice_xp``'s
  ``u_select.request_upper[5]`` (route 8: -35.5 ps from
  ``u_slice_ym``). Hold now passes flat as well (route 8: -6.8 ps).

All 10 bad-input cases failed as they should. ``make signoff`` then
exited with an error, as ``make -k`` does when a part fails: the top's
sign-off (SIGNOFF FAIL), flat timing and top-ir. The slice's SIGNOFF
OPEN did not stop it.

What was not checked
--------------------

The hand-off target (``make handoff``) is no part of ``make signoff``
and was not run on this build. The router's markers inside the slice's
outline were not read one by one against the slice's own wires.
