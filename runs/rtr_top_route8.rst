Top route 8
===========

This run rebuilt the top from its placement (route 7's synthesis,
floorplan and placement, whose stamps still matched) with the flow of
ecd2b9c, on slice routing 8's views and GDS (the flow of 90530f7,
recorded in ``rtr_slice_route8.rst``)::

  make -f flow/rtr_top.mk final THREADS=12
  make -f flow/rtr_top.mk handoff THREADS=12

The repair stage's apply session was stopped by hand and its swaps were
applied alone, as below. Sign-off was first run for timing alone, and in
the next session in whole, with the own checks after it, on the same
databases::

  signoff run signoff/rtr_top.toml --only timing -j 12 --out build/signoff/rtr_top_timing8
  signoff run signoff/rtr_top.toml -j 8 --record
  make -k -f flow/own_checks.mk own-checks THREADS=6

.. image:: rtr_top_route8.png

Why the tree changed
--------------------

Route 7's sign-off missed port skew (59.8 ps against 44.4 ps), clock
slew (80.5 ps against 60 ps) and setup at the network port's head clock
gate (-34.6 ps). Its final database was read again for this run, with
each register's clock arrival at SS on the extracted wires and the clock
gate above it:

- The tree was split in two. The 7,619 registers behind the 103 clock
  gates came at a mean of 380 ps, the 3,213 ungated ones at 458 ps, and
  the registers behind the head gate at 337 ps. The tree builder puts
  clock gates in its macro clusters with the slices' clock pins and
  reaches them at about the pins' time, without their gated branches.
- Sign-off's port skew counts each port register from the mean over all
  the clock's registers (403.2 ps, which the reading reproduces). Nearly
  all 530 core_clk port registers are ungated (``net_out_flit``,
  ``u_net_port.u_rx.flit_s1``), at 434 to 463 ps, so 341 lay more than
  44.4 ps after that mean.
- The head gate's clock pin was reached at 207.9 ps, 120 ps before its
  own registers, so its enable, which comes from the slices through the
  allocator, had that much less time than a path between registers.
- The 20 clock slew misses are the 20 registers of one leaf,
  ``clknet_leaf_6_z_tx_clk``, over 53 um beside the PHY. Leaf nets are
  routed like signal nets, this one on M2 (51 um) and M3 (34 um); the
  tree stage's estimate, which takes M5 for every clock wire, read 42 ps
  at SS there against 86 ps on the extracted route.

The tree stage therefore does two new things (8f11ea5), each opted into
by the top's clock settings:

- it splits each leaf whose pins span more than 45 um (half perimeter)
  in two, with a copy of the leaf buffer on the same branch for the
  farther half: 34 leaves, among them the Z+ transmit data leaf;
- it puts tree buffers in front of each clock gate whose registers' mean
  arrival at SS lies more than 15 ps ahead of its clock's ungated
  registers, on the placement estimate plus 26 ps. The 26 ps is the
  median, over the 38 gates that the first round moved, of how much
  longer route 7's gap read on the extracted route than on this
  estimate (16 to 59 ps). Two rounds put 178 buffers in front of 102
  gates, 4 in front of the head gate.

On the placement estimate after the tree, the gated registers' mean came
17 ps after the ungated ones' (489 and 472 ps at SS), by design, and no
core_clk port register lay more than 44.4 ps from the clock's mean
(465 ps on the mean against 484 ps, all within 454 to 497 ps).

The repair stage now adds hold buffers only when the extracted route
misses hold after the swaps, since each detailed route after buffers
sweeps the whole top and stopped twice with DRT-1231 on route 7. A hold
swap to a slower threshold voltage on the missing path was tried on
route 7's database in a scratch session and read -6.8 ps against -2.2 ps
before, so it is not used.

At global route, the second setup repair left -5.2 ps of hold at FF on
APB scan paths, after the first hold repair had reached +12 ps, so the
stage now repairs hold once more after it (ecd2b9c) and was run again.

Flow figures
------------

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
clock tree                             -12.1       -10.7
global route, before repair            -42.3       n/a
global route, after the first repair   -24.7       n/a
global route, after both repairs       +1.0        +11.7
extracted route, before the swaps      -17.0       -0.7
after 27 swaps                         -3.7        -0.7
=====================================  ==========  ==========

Route 7 read -18.6 / -57.6 ps after the tree and -25.8 / +2.4 ps after
both repairs at global route. Global routing left no overflow. Hold
repair at global route inserted 1,097 and then 478 buffers (route 7:
3,521). After the tree the top holds 87,962 cells (60.0% of the core).
The tree stage's own log was overwritten when the stage was started again
by mistake and stopped; its ``cts:`` and ``report:`` lines were kept, so
the count of its hold buffers is not known. The worst path at global
route is from ``u_slice_ym`` into the APB event counters (+1.0 ps).

Detailed route and repair
-------------------------

The detailed route took 1 h 11 min on 12 threads, with a peak of 37.6
GB, and left 5 markers after 30 passes (30,722 after the first, 6,598
after the second), all at the corner between ``u_slice_xm`` and
``u_slice_ym`` (x = 71.3 to 71.7 um, y = 121.5 to 124.8 um): shorts of
``net11878`` and ``net11883`` with ``u_slice_ym`` on M3 and M4, and of
``net11864`` with an M6 obstruction. Route 7 left 2 at the same corner.

On the extracted wires setup read -17.0 ps and hold -0.7 ps at FF (two
endpoints). The repair stage chose 27 threshold-voltage swaps, which took
setup to -3.7 ps. Since hold was missed, its apply session inserted 86
hold buffers (its 5 ps margin) and took up 175 nets (172 at the buffers,
3 at the markers). Its detailed route's first pass (the router's 0th
iteration) took 15 min 14 s at a peak of 40.1 GB and left 393 markers,
and at the pace of route 7's attempts the ten passes would not have
ended in this session, so the session was stopped by hand a minute into
its next pass (no DRT-1231 had come). ``5_3_eco.odb`` was
then written by the session that applies the swaps alone (``ECO_APPLY=1
ECO_SWAPS_ONLY=1``), run on its own, and ``make -f flow/rtr_top.mk final
THREADS=12`` and ``handoff`` continued from the final stage. The hold
buffers and the markers' reroute are therefore not in the database.

Sign-off, timing alone
----------------------

The final stage reads setup -3.7 ps at SS and hold -0.7 ps at FF on its
own extraction. ``signoff run --only timing`` (SIGNOFF PARTIAL) read:

=================  ==============================================
slack              setup -3.7 ps at SS on 2 of 27,329 endpoints,
                   ``u_slice_xm/xbar_req_port[1]`` through the
                   allocator into ``u_net_port.pending[6]`` and
                   ``[7]``; hold -0.5 ps at FF on 2 of 27,144
                   endpoints, the input ``xm_in_valid`` into
                   ``u_slice_xm/link_in_valid``, in both modes; the
                   rest of the 42 items pass
parasitics,        pass
electrical,
corners
clocks             pass: port skew 42.2 ps at SS (limit 44.4 ps;
                   ``u_net_port.u_rx.flit_s1[124]`` at 421.6 ps,
                   mean 463.8 ps, 0 of 530 port registers over),
                   32.6 ps at TT, 26.9 ps at FF; clock slew
                   59.98 ps at TT at
                   ``u_z_rx_m.u_buffer_1.wdata[4]`` (limit 60 ps,
                   0 of 12,063 pins over), a margin of 0.02 ps;
                   the run's only failure was the pending row for
                   route 7's clock misses, which no longer matched
                   a failure and was removed
sdc, constrained,  pass
exceptions
=================  ==============================================

The head clock gate's enable, route 7's -34.6 ps, no longer shows among
the misses. Route 7 read -34.6 ps and -2.2 ps.

Clock arrival on the extracted route
------------------------------------

The reading that found route 7's split was repeated on route 8's final
database with the final stage's extraction: at SS the core_clk registers'
mean is 463.7 ps, the gated ones' 472.1 ps and the ungated ones' 444.2
ps, so the gates now come 28 ps late on the mean, where route 7's came
78 ps early; those behind the head gate come at 480.5 ps. The 533 core
clock port registers (the four slices' clock pins aside) lie between
421.6 and 483.8 ps, at most 42.1 ps from the mean
(``u_net_port.u_rx.flit_s1[124]``), against 44.4 ps. The 26 ps added to
the estimate overshot on this route; it was measured on route 7's tree,
before the gates were delayed.

Whole sign-off
--------------

``signoff run signoff/rtr_top.toml -j 8 --record`` on the same databases
(the final stage's output as above, slice routing 8's views and GDS)
ended in SIGNOFF OPEN after 56 minutes: 25 checks pass, and slack,
routing, ir and levels are open, each on its pending row.

=================  ==============================================
slack              setup -3.7 ps at SS on 2 of 27,329 endpoints
                   and hold -0.5 ps at FF on 2 of 27,144, the same
                   paths as in the timing-alone run
routing            the router's 5 markers (1 on M3, 3 on M4, 1 on
                   M6) at the ``u_slice_xm`` / ``u_slice_ym`` corner
ir                 2.62% on VSS inside ``u_slice_ym`` and 2.08% on
                   VDD inside ``u_slice_xp`` against 2%, as on route
                   7 (a ``tool:`` row, tried again on this run)
levels             the slice's recorded run is OPEN (its static drop)
drc, lvs           pass (LVS traces the metal to the slices' and
                   macros' pins and does not look inside them)
clocks             pass, as in the timing-alone run
power              pass: 428.3 mW at TT on the workload
bench, coverage,   pass; gate simulation 24 of 24
mutants, equiv,
gatesim, rtl,
crossings
=================  ==============================================

Figures written to ``runs/signoff.csv``: cell area 11,378 um2, wire
length 878,550 um, 57,354 timed endpoints.

The router's markers lie inside the slice's outline. The slice's
abstract joins its M3 shapes there into one obstruction up to 18 nm from
its east edge (x = 0.216 to 67.374 um at y = 7.501 to 9.149 um in the
slice), and its M4 shapes into a strip at x = 66.845 to 67.212 um, while
the pins ``xbar_down[3]`` and ``[5]`` are M4 stubs of 192 nm at the edge.
Read against the slice's own routing in its DEF, the top's M3 wire of
``net11878`` lies on a free track between slice wires 18 nm away on each
side, and its M4 wire on a free track 24 nm from the slice's M4 wires
above and below. Sign-off's DRC on the merged GDS passes, which agrees
that the shapes are legal; that reading of the M6 marker was not made.

Own checks
----------

``make -k -f flow/own_checks.mk own-checks`` on route 8:

- pass: the reset X check (697 samples at the top, 48 at the slice),
  scan shift (2 slice chains, 16 top chains), SLVT share (slice 3.0%,
  top 3.5% of 79,011 logic cells), slice utilization 54.1%, channels
  (11.60 to 11.88 um, Z macros 11.51 um), PHY halo;
- top-ir fails on VSS with 2.23% at the Z transmit queue register file
  ``u_z_tx_p.u_queue_1`` (VDD passes at 1.46%; slices 0.37% to 0.68%), as
  on route 7;
- flat timing fails:

  =====  ======  ==========  =========
  mode   corner  setup (ps)  hold (ps)
  =====  ======  ==========  =========
  func   SS      -35.5       +19.2
  func   FF      +233.8      -6.8
  shift  SS      +4,043.8    +19.2
  shift  FF      +4,357.8    -6.8
  =====  ======  ==========  =========

  The setup miss is the grant loop from ``u_slice_ym``'s
  ``xbar_link_up`` register into ``u_slice_xp``'s
  ``u_select.request_upper[5]`` (route 7: -21.9 ps). The west slices'
  clock pins share the leaf ``clkbuf_leaf_4_core_clk``, which the path
  reads at 90.5 ps at SS (late, derated by 1.05) behind a 126 um wire
  from its parent, and the east slices share ``clkbuf_leaf_7_core_clk``,
  read at 61.5 ps (early, derated by 0.95) behind 109 um. So the launch
  leaf's output comes 41 ps after the capture leaf's on the path, of
  which the constraints' ±5% derate on the two separate branches makes
  much: without the derate, the final stage's extraction puts the west
  slices' clock pins at 243 and 246 ps and the east ones' at 231 and 234
  ps at SS, 12 ps apart. The hold miss is the input
  ``xm_in_valid`` into ``u_slice_xm``'s ``u_rx.valid_s1``, the same
  path that sign-off reads at -0.5 ps against the slice's views.

Every bad-input case of the own checks failed as it should.

Why the views read better than flat timing
------------------------------------------

Three probes were run on route 8's inputs, none of which changes the
design or the flow:

- A session that read slice routing 8's final database, SS parasitics
  and functional constraints as ``flow/rtr_slice/views.tcl`` does wrote
  the SS timing model twice, as is and after ``unset_timing_derate``.
  The two files differ only in the library's name, so
  ``write_timing_model`` takes no derate.
- A session that re-timed sign-off's own inputs (database, SPEF,
  libraries and SDC) at SS read ``u_slice_xm``'s clock-to-output arc to
  ``xbar_link_up`` at 420.4 ps with the constraints' derate and 400.4 ps
  after setting it to 1, so the top does derate the views' arcs.
- The same inputs, and flat timing's, gave the worst slack through each
  of the slices' pins. The flat session was stopped for memory beside
  the detailed route after ``u_slice_xm``'s first pins (288 inputs and
  269 outputs at SS, 547 and 302 at FF); the views' session covered all
  four slices. On those pins, against flat timing, the views read:

  ==================  =======================  =======================
  pins                setup at SS (ps)         hold at FF (ps)
  ==================  =======================  =======================
  outputs (launched   5.6 to 33.2 better,      7.0 to 19.9 better,
  by the slice)       median 16.4              median 13.1
  inputs (captured    15.2 worse to 66.5       27.8 worse to 18.1
  in the slice)       better, median 2.5 worse better, median 6.1
                                               better
  ==================  =======================  =======================

  ``xbar_link_up`` reads 33.2 ps better against the views, most of the
  grant loop's 39 ps: against the views its capture pin
  ``u_slice_xp/xbar_grant`` meets by +3.8 ps, flat -35.5 ps. The hold
  miss ``u_slice_xm/link_in_valid`` reads -0.5 ps against -6.8 ps.

The same flat reading for the 33 pins with less than 30 ps of setup
slack against the views, over all four slices, places the gap:

- Paths from a slice's output into a top register read 4.6 to 5.7 ps
  better against the views (for example ``u_slice_xm/xbar_req_port[0]``
  into ``u_net_port.pending[6]``, +0.1 ps against -5.7 ps).
- Paths that enter a slice at ``xbar_grant`` read 15.7 to 39.3 ps
  better (``u_slice_xp`` 39.3, ``u_slice_ym`` 36.2, ``u_slice_yp``
  32.5, ``u_slice_xm`` 15.7), and every slice-to-slice path in the list
  ends behind that pin, at ``u_select.request_upper[5]``.

The cause at the inputs is in the views: ``write_timing_model`` writes
each input's setup and hold constraint as a scalar, computed with the
slice constraints' driving cell (BUFx4) at the pin, for example
``xbar_grant``'s setup of -0.6 ps (rise) and -9.4 ps (fall) at SS. At the
top the pins are driven far slower: a fourth probe read the SS slew at
the 2,508 slice inputs at a median of 114 ps, and at ``xbar_grant`` at
95 to 156 ps, where flat timing shows the slice's input buffer taking
72.6 ps. A slow edge at a pin with deep logic behind it therefore
costs setup that the views do not see. The cause of the 5 ps on the
outputs was not found; the two readings use different parasitics
inside the slice (the views the flow's extraction, flat timing
sign-off's), which was not compared.
The probe also found that ``set_clock_uncertainty`` on the slices'
clock pins replaces the clock's own uncertainty at the checks inside
the slices rather than adding to it (20 ps there read 6.7 ps better
than the clock's 26.7 ps), so a margin there must be written as the
clock's figure plus the margin.

What was not checked
--------------------

The hold buffers and the marker reroute were not applied, as told
above. ``make signoff`` was not run as one command on this build.

Slice rebuilt with the current flow
-----------------------------------

The tree stage's new code changed ``flow/common/cts.tcl``, an input of the
slice's tree stage, so the slice was built again from its tree stage with
the flow of 8f11ea5 at 7 threads (``make -f flow/rtr_slice.mk final views
THREADS=7``), beside the top. Its final netlist came out byte for byte
the same as routing 8's, and its timing nearly so (setup +4.2 ps against
+4.1 ps, hold +5.6 ps on the final stage's report), but its layout, SPEF
and views did not. That build was set aside, and the top read routing
8's views and GDS throughout, so that the slice's recorded sign-off
stands under it. The slice's stamps now differ from the committed flow,
so a make run in this build folder would build the slice again, and the
top after it.
