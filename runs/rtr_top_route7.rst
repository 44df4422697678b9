Top route 7
===========

This run rebuilt the top from its synthesis with the RTL of 47dcba9 and
the flow of 43eead7 (b0a5648 up to the repair stage), on slice routing 8's views and GDS (the flow of
90530f7, recorded in ``rtr_slice_route8.rst``)::

  make -f flow/rtr_top.mk final handoff THREADS=12

and ran the whole sign-off with ``signoff run signoff/rtr_top.toml -j 12
--record``, with the bench of 4bb9e5a, after slice routing 8's own
recorded sign-off in the same build folder.

.. image:: rtr_top_route7.png

The top's flow is route 6's but for the repair stage, which now takes up
the nets at pins where its router stops with DRT-1231 and runs again
(b0a5648). Every stage read the same slice views, from synthesis to the
final stage.

Flow figures
------------

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement                              -2.0        n/a
clock tree                             -18.6       -57.6
global route, before repair            -47.9       n/a
global route, after the first repair   -32.9       n/a
global route, after both repairs       -25.8       +2.4
extracted route, before the swaps      -34.6       -2.2
after 10 swaps, before hold buffers    -34.6       -2.2
=====================================  ==========  ==========

Route 6 read +0.3 ps and -2.8 ps after both repairs at global route.
Global routing left no overflow. The tree stage delayed early port
registers in three rounds (6, 4 and 1 registers), and its hold repair
inserted 2,196 buffers and stopped with RSZ-0064. Hold repair at global
route inserted 3,521 buffers. After the tree the top holds 88,064 cells
(60.0% of the core).

At global route and after extraction a single endpoint fails setup: the
enable of the network port's head clock gate
(``u_net_port.u_head_gate.u_icg``), reached from slice ``u_slice_xm``'s
``xbar_req_port[1]`` through the allocator, 15 cells and three repeaters.
The gate's clock pin is a tree leaf, reached at 207.9 ps at SS, 33 ps
before the slices' clock pins, and the gate asks for 30.8 ps of setup, so
the path has about 60 ps less than a path between registers. On the
extracted wires it reads -34.6 ps (-25.8 ps at global route). The grant
loop, route 6's worst path, meets timing here: the next endpoints read
-5.5 ps before the swaps and 0.0 ps after them, all in the network port.

The detailed route took 1 h 18 min on 12 threads, with a peak of 39.0
GB, and left 2 markers, both on one net at ``u_slice_xm``'s east edge on
M6 (x = 71.71 um), where route 5 and 6 left theirs. Wire length is
891,062 um (M7 9,080 um), and antenna checking found no violation.

On the extracted wires the repair stage chose 10 threshold-voltage swaps
and 28 hold buffers (28 endpoints at FF under its 5 ps margin, worst
-2.2 ps in ``u_z_tx_p``'s transmit data), and took up 57 nets (56 at the
hold buffers and 1 at the router's markers) to route again.

The session that applies the repair stopped twice in its detailed route
with DRT-1231, each time at a scan pin that the repair had not touched:
``u_outer_stage.tx_flit[197]$_DFF_P_/SE`` about 10 minutes into the first
pass (264 markers at 60%), and, with that pin's net taken up as well,
``u_net_port.g_slot[0].slot_flit[223]$_DFF_P_/SI`` in the third pass of
the second attempt (401 and 382 markers after the first two passes, about
18 minutes each). A third attempt was stopped by hand after it began, and
the stage was changed (43eead7) to apply the swaps alone
after two such stops, with no hold buffer, no marker net and no detailed
route. This run's ``5_3_eco.odb`` was written by that fallback session run
on its own (``ECO_APPLY=1 ECO_SWAPS_ONLY=1``, 21 s), which is the session
the changed stage runs after its two attempts; the stage's stamp was then
brought up to date and ``make -f flow/rtr_top.mk final handoff
THREADS=12`` continued from the final stage. The 28 hold buffers and the
reroute of the marker net are therefore not in the database: hold is
left at -2.2 ps (FF, one endpoint, on the extracted wires) and the 2
router markers remain.

Sign-off
--------

The final stage reads the same slack as the repair stage (setup -34.6 ps
at SS, hold -2.2 ps at FF). The whole sign-off took 60 minutes and ended
in SIGNOFF FAIL: 23 checks pass, routing, ir, slack, clocks and levels are
open, and macros failed only because the pending row for the slice
abstract that changed under route 5 no longer matched a failure. That row
was removed: route 7 read one set of slice views throughout.

==============================  ==============================================
Placed cells                    80,976 at sign-off (60.4%); 53,042 in
                                synthesis
Wire length                     891,062 um, 874,592 vias
Router violations               2 (one net, M6, at ``u_slice_xm``'s east
                                edge); DRC and LVS pass
Power                           428.4 mW (388.2 mW in the macros: slices,
                                PHY, register files)
Static drop                     2.62% on VSS at ``u_slice_ym``, 2.08% on VDD
                                at ``u_slice_xp`` (limit 2%)
Clock                           port skew 59.8 ps at SS (limit 44.4 ps),
                                341 of 530 port registers over; clock slew
                                80.5 ps at TT (limit 60 ps) at 20 pins
==============================  ==============================================

Sign-off slack in ps, worst of each mode and corner:

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -34.6   +152.4  +227.0  +18.7   +11.1   -2.2
shift      +4051   +4253   +4350   +18.7   +11.1   -2.2
=========  ======  ======  ======  ======  ======  ======

The setup miss is the head clock gate's enable above (1 of 27,329
endpoints); the hold miss is ``u_z_tx_p.phy_tx_data[75]`` into
``phy_tx_data[43]``'s scan input (1 of 27,144 endpoints), which the
repair stage's hold buffers would have covered.

The port skew reads much wider than route 5's (62.7 ps at 2 of 529
registers): the mean core_clk arrival at port registers is 403.2 ps at
SS, and ``net_out_flit[25]`` arrives at 463 ps. The cause was not
analysed in this run. The clock slew misses are at ``u_z_tx_p``'s
transmit data registers.

Static drop, tried again
------------------------

On route 5 the sign-off's drop analysis read 11.73% at the slices, which
signoff/pending gave as a ``tool:`` row. With signoff 1.6d on route 7 it
reads 2.62% (VSS, inside ``u_slice_ym``) and 2.08% (VDD, inside
``u_slice_xp``). The own check ``top-ir``'s bad-input case, which leaves
the slices' pin wires whole, reads the same 2.08% on VDD at
``u_slice_xp`` (1.84 to 2.08% at the four slices), so the analysis still
draws each slice's current from its whole pin wires, and the ``tool:``
row stays. The figures fell from route 5's because the slice's M6 pins
are denser since routing 7 (every 1.536 um per rail), so each whole wire
carries less current. With each pin wire cut under its vias, ``top-ir``
reads the slices at 0.37 to 0.64% on VSS and 0.46 to 0.68% on VDD, but it
fails on its own on VSS with 2.23% (15.6 mV) at the Z transmit queue
register file ``u_z_tx_p.u_queue_1.u_macro``; VDD passes at 1.46%, at a
clock buffer near the Z macros.

Own checks
----------

Run on the final databases with ``make -k -f flow/own_checks.mk``:

- ``scan-shift-top``: all 16 chains shift (SCAN PASS);
- ``slvt-share-top``: 3.5% SLVT of 80,976 logic cells, at most 28%;
- ``channels-top``: slices 4.30 to 4.34 um from the die edges, channels
  11.60 and 11.62 um to the PHY halo, 11.88 um between slices, Z macros
  at most 11.51 um apart, all pass;
- ``phy-halo``: no cell in the halo, no strap, wire or bump over the PHY;
- every bad-input case of these fails as it should.
- ``top-ir``: FAIL on VSS (2.23% at ``u_z_tx_p.u_queue_1.u_macro``), PASS
  on VDD (1.46%), as above;
- ``flat-timing`` (both netlists and their extracted parasitics in one
  session a corner): FAIL. Func setup at SS reads -40.0 ps at the head
  clock gate's enable and -21.9 ps on the grant loop from ``u_slice_ym``'s
  ``xbar_req_port[1]`` register into ``u_slice_yp``'s VC select registers,
  which sign-off against the slice's views reads as met; hold at FF reads
  -2.2 ps at the Z transmit data scan input in both modes; shift setup
  passes (+4051.2 ps);
- the bad-input cases of ``top-ir`` and ``flat-timing`` fail as they
  should.

What was not checked
--------------------

The 28 hold buffers and the marker net's reroute were not applied, as
told above, so no hold or routing figure after them exists. The port skew
and clock slew misses were not analysed. ``make signoff`` was not run as
one command: the slice was built at 7 threads and the top at 12, and each
stage stamp holds its thread count, so the one command would rebuild at
least one level. The hand-off views were written by the same make run
(``handoff``) and were not read back.
