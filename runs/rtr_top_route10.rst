Top route 10, to detailed route
===============================

Top route 10 is the top of 57e7a4f on slice routing 10's views
(``runs/rtr_slice_route10.rst``), built with ``make top-final`` (12
threads) on an empty top build folder. It was run to see two changes at
the top: the slice's longer pins, whose outer 0.24 um the slice's own
wiring leaves free on M3 to M5 at its west and east edges, and the
views' 100 ps input transition budget, which each view states as its
input pins' ``max_transition``. The repair stage was stopped before
it finished, so there is no final database, GDS or sign-off of this route.

The placed top (the placement stage's picture):

.. image:: rtr_top_route10.png

Flow
----

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement (58.4%, 70,850 cells)        -5.9        n/a
clock tree (90,118 cells, 60.3%)       -26.3       -19.6
global route, before repair            -55.8       n/a
global route, after the first repair   -45.8       n/a
global route, after both repairs       -29.7       +10.5
=====================================  ==========  ==========

Route 9 read +0.7 ps at placement (69,224 cells), -7.3 / -6.6 ps after
the tree (86,582 cells) and +1.6 / +11.3 ps at global route. Placement's
design repair inserted 3,971 buffers in 1,556 nets against 1,370 slew
misses; the slices' input pins now carry the views' 100 ps limit, which
the repair meets with its 45% slew margin. How many of those buffers
serve the slices' inputs was not counted, and route 9's count was not
kept.

Global routing left no overflow. The worst path after both repairs is
the grant loop, from ``u_slice_ym``'s ``xbar_req_port[1]`` (379.6 ps
from its clock pin, the view's arc) through the allocator into
``u_slice_xp``'s ``xbar_grant``, whose view now asks for -4.2 ps of
setup at the budget transition: 458 ps of the top's logic and wire from
the request buffer's output to the grant pin, against the 430 ps that the
slice's constraints give the top.

Detailed route
--------------

The detailed route ran its 30 passes in 2 h 3 min (peak 37.5 GB) and
left 46 markers, down from 31,089 after the first pass; it stood at 46
from the 12th pass on. All 46 are end-of-line keep-out markers
(``Lef58EolKeepOut``) on M4, two for each of 23 nets, at x = 71.328 to
71.345 um: at the inner end of the long pins on the east edges of
``u_slice_xm`` (24) and ``u_slice_ym`` (22), 0.38 um inside their
outlines (slice x = 67.008 um, where the pin starts). Each names its net
and the slice instance, that is, the top's wire on the pin against the
slice's own M4 wire that leaves the pin's inner end. There is no short,
and no marker on M3, M5 or M6, where route 9 had its shorts and its LVS
short. Whether a keep-out between the top's wire and the slice's wire on
the same pin is a fault in the merged layout was not checked: no GDS was
written.

The marker list was read by a short script from the router's report
(``build/rtr_top/5_route_drc.rpt``); the script is not part of the
project. The repair stage started after it and was stopped before it
finished, at the end of the session, so that the machine's memory was free
for the CI run.

A next step is to let the top's wire end nearer the edge, or to keep the
slice's own wire farther in, so that the keep-out of the one clears the
other (for instance pins longer than the keep-out plus the free 0.24 um).

What was not checked
--------------------

No repair stage, final stage, GDS, sign-off, flat timing or own check
ran on this route. The slew at the slices' inputs was not read pin by
pin.
