Top route 12
============

Top route 12 is route 11's placed top (the mended RTL on slice routing
11's views) with the tree built again by the flow of 1655b32, run with
``make -f flow/rtr_top.mk final THREADS=12`` from the clock tree stage.
The tree stage now gives the block clock pins of a leaf whose driver lies
more than 20 um from one of them a copy of the driver at the pins' centre,
fed from the same branch (``cts_block_pin_reach_um``). On route 11 one
leaf stood 70 um from both east slices' pins (``runs/rtr_top_route11.rst``).

.. code-block:: text

   cts: u_slice_yp, u_slice_xp clocked by clkbuf_block_1, a copy of clkbuf_leaf_4_core_clk placed at their centre

Flow
----

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement (route 11's)                 -0.4        n/a
clock tree (89,901 cells, 60.3%)       -8.4        -19.0
global route, before repair            -98.6       n/a
global route, first setup repair       -22.8       n/a
=====================================  ==========  ==========

The four slices' clock pins now lie within 2.0 ps of each other at SS
(238.1 to 240.2 ps) on the tree's estimate, against 65 ps between the
east and west pairs on route 11:

.. code-block:: text

   group          corner   pins      min     mean      max   spread
   rtr_slice/core_clk ss          4    238.1    239.2    240.2      2.0

Hold after the tree reads -19.0 ps at SS (route 11: -16.4 ps at FF); the
global route's repair takes hold up again, as on route 10.

Global routing left no overflow. Before repair, slew misses and the
slices' ``rst_n`` inputs led (639 buffers went into 405 nets for 422 slew
misses). The first setup repair ended at -22.8 ps on 5 endpoints, all into
``u_slice_ym``'s ``xbar_grant``, the grant loop (route 11 read -80.2 ps
there, route 10 -45.8 ps), with 1,067 resized cells and 77 buffers:

.. code-block:: text

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -67.615 |   -11318.3 |    -4031.1 |    491 | u_slice_ym/xbar_grant
    final |       1 |    1067 |       77 |      1 |    77 |    +0.0% |  -22.773 |    -5361.2 |      -50.5 |      5 | u_slice_ym/xbar_grant

The run was stopped at the end of the session in the hold repair that
follows (1,781 endpoints), before the second setup repair, so this global
route has no final figures and no database was written.

What was not checked
--------------------

No detailed route, repair stage, final stage, GDS, sign-off, flat timing
or own check on a routed top ran on this route.
