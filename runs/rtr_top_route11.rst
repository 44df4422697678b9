Top route 11
============

Top route 11 is the top of the mended RTL (d612c43 to cc29471; the RTL is
that of 5e328d5) on slice routing 11's views (``runs/rtr_slice_route11.rst``),
built with ``make top-final`` (12 threads) on an empty top build folder.
The scan skip patterns now name the synchronizer modules' stages alone.
The flow is otherwise that of route 10.

The placed top (the placement stage's picture):

.. image:: rtr_top_route11.png

Flow
----

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement (58.6%, 72,356 cells)        -0.4        n/a
clock tree (89,855 cells, 60.3%)       -34.9       -16.4
global route, before repair            -92.4       n/a
global route, after the first repair   -80.2       n/a
=====================================  ==========  ==========

Synthesis gave 54,103 cells; sign-off's size check on that netlist counts
50,594 logic cells, buffers and ties aside, against 54,000
(``signoff run signoff/rtr_top.toml --only lock,design,size`` on the
placed slice's views). Scan: 11,925 flops swapped, 298 kept as
synchronizer stages. Global routing left no overflow.

Why setup fails after the tree
------------------------------

The worst path is the grant loop from ``u_slice_xp``'s ``xbar_req_port[0]``
to ``u_slice_ym``'s ``xbar_grant``, and most of its miss is clock skew
between the east and the west slices. One leaf, ``clkbuf_leaf_4_core_clk``,
drives both east slices' ``core_clk`` pins and a delay buffer. The tree
builder placed it at (291.8, 128.5) um, beside the delay buffer at the west
end of the channel between the east slices, while the two pins sit at
x = 361.2 um near the die's east edge, so about 70 um of wire lies between
the leaf and the pins:

.. code-block:: text

     3   49.1   28.9   35.1  205.0 ^ clkbuf_leaf_4_core_clk/Y (BUFx12f_ASAP7_75t_L)
               246.7   80.8  285.8 ^ u_slice_xp/core_clk (rtr_slice)
     ...
     2   35.5   48.7   63.6 1103.6 ^ clkbuf_leaf_1_core_clk/Y (BUFx12f_ASAP7_75t_L)
                50.5    4.9 1108.5 ^ u_slice_ym/core_clk (rtr_slice)

The east slices' pins see 232 to 247 ps of clock slew and 75 to 81 ps of
wire after the tree (347 ps and 114 ps at global route), and the west
slices' pins, whose leaf stands at x = 1.2 um beside them, 50 to 58 ps and
5 to 10 ps. The east slices therefore launch about 65 ps (100 ps at global
route) after the west slices capture, on top of the loop's own logic.

The fix taken in route 12 gives the slice pins of such a leaf a copy of
the leaf buffer at the pins' centre, fed from the same branch, as the flow
already does for the Z macros' clock pins.

Logic checks on the placed top
------------------------------

``signoff run signoff/rtr_top.toml --only lock,design,crossings -D
top_stage=3_place``: crossings pass 11 of 11. No reset waiver is left for
the synchronized core and Z receive resets, and none of their paths was
reported. The own check ``scan-flops`` on the placed database passes
(11,925 scan flops, 0 plain flops outside the synchronizer stages) and
fails on its bad input, ``tests/cases/scan_flop_plain.tcl``.

The run was stopped during the global route's second repair, since setup
was far from met, so no detailed route was started. Route 12
(``runs/rtr_top_route12.rst``) rebuilt the tree with a copy of the leaf
beside far slice clock pins.

What was not checked
--------------------

No repair stage, final stage, GDS, sign-off, flat timing, top static drop
or own check on a routed top ran on this route, so the top's figures in
the README stay those of route 9, on the RTL before these repairs.
