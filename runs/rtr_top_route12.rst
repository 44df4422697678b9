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

======================================  ==========  ==========
Stage                                   Setup SS    Hold FF
======================================  ==========  ==========
placement (route 11's)                  -0.4        n/a
clock tree (89,901 cells, 60.3%)        -8.4        -19.0
global route, before repair             -98.6       n/a
global route, first setup repair        -22.8       n/a
global route, before the second repair  -29.0       n/a
global route, after both repairs        -17.3       +11.8
======================================  ==========  ==========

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

The first attempt was stopped at the end of a session in the hold repair
that follows. The stage was run again from the same tree database, with
``make -f flow/rtr_top.mk rtr_top_grt THREADS=12`` (50 minutes), and
repeated the first repair to the figure. Its hold repair inserted 1,406
hold buffers (hold -24.5 ps before it, on scan inputs of the inner
crossbar's flit registers), and the second pass took setup from -29.0 ps
back to -12.1 ps (17 buffers, 250 resized cells) and inserted 221 more
hold buffers. After the last legalization the stage reads:

.. code-block:: text

   worst setup slack at ss: -17.3 ps   (5 endpoints, -61.8 ps in all)
   worst hold slack at ff:  +11.8 ps

The five setup misses are the grant loop into ``u_slice_xm``,
``u_slice_yp`` and ``u_slice_ym`` at ``xbar_grant`` (-17.3, -15.2 and
-9.0 ps), one Z transmit queue write (-7.7 ps) and ``u_slice_yp``'s
``rst_n`` (-6.2 ps). The worst starts at the inner allocator's credit
state ``below_private[14]``, clocked at 562 ps at SS on the registers'
tree, and spends 539 ps in 13 gates and the wire to the slice's pin, the
last 108 ps in an OR3x4 and a wire buffer that drive 15.7 fF toward the
slice. The slices' clock pins lie 14.9 ps apart at SS (242.1 to 257.0
ps) after the repairs, against 7.3 ps after the tree.

Detailed route
--------------

The detailed route (``make -f flow/rtr_top.mk rtr_top_final THREADS=12``,
from this global route) ran its 30 passes in 2 h 30 min at a peak of
37.7 GB and left 30 markers, down from 32,621 after the first pass
(7,199, 5,959, 322 and 56 after the next four, 35 from the eighth on).
All 30 are end-of-line keep-out markers (``Lef58EolKeepOut``) on M4, two
for each of 15 nets, at x = 71.328 to 71.345 um: at the inner end of the
long pins on the east edges of ``u_slice_xm`` (8 nets) and
``u_slice_ym`` (7 nets), where the slice's abstract obstruction on M4
reaches 12 nm past the pin's inner end (slice x = 67.008 to 67.020 um).
Route 10 left 46 of the same kind at the same edges. There is no short,
and no marker on another layer or at another edge. The obstruction there
stands for the slice's own wire of the same net, which leaves the pin at
its inner end, so in the merged layout the top's wire end lies on that
net's metal; whether the kit's deck finds anything there is read from
the sign-off run's drc check below.

The make run was stopped once the detailed route was under way, and the
stage's database was kept, so that the repair stage could run apart from
it (below).

Repair stage
------------

The repair stage ran apart, with the router's markers left in place:

.. code-block:: text

   ECO_SWAPS_ONLY=1 make -f flow/rtr_top.mk rtr_top_final THREADS=12

``ECO_SWAPS_ONLY`` makes the stage's apply session apply the threshold
swaps alone, without the reroute of the markers' nets that the top's
setup asks for (``eco_reroute_markers``). That reroute sends the router
over the whole top for up to ten passes (route 8's first took 15
minutes), and the 30 keep-out markers, which stood through the detailed
route's last 22 passes, would have held it there to the end. The stamp
of the stage does not hold the variable, so a plain ``make`` on this
build folder takes the stage as done.

On the extracted route, setup read -25.1 ps at SS and hold -0.6 ps at FF
(2 endpoints, ``u_apb_regs.request_wdata`` to itself on ``apb_clk``). The
stage chose 13 threshold swaps, which took setup to -22.7 ps on 4
endpoints, the grant loop into each slice's ``xbar_grant``: -22.7 ps into
``u_slice_yp``, -17.6 ps into ``u_slice_xm``, -14.2 ps into
``u_slice_xp`` and -4.6 ps into ``u_slice_ym``. The worst leaves
``u_slice_ym``'s ``xbar_req_port[1]`` 371.5 ps after its clock pin (the
view's arc) and spends 482 ps in the top: 138 ps in the four buffers
that carry the request to the allocator (73 ps in the one that drives its
long wire), 207 ps in six gates and a buffer of the allocator, and 138 ps
in the OR4x2 and two wire buffers that carry the grant across to
``u_slice_yp``.

The routed top (the final stage's picture):

.. image:: rtr_top_route12.png

Final stage and sign-off
------------------------

The final stage read setup -22.7 ps at SS and hold -0.6 ps at FF on its
own extraction, 90.5% of the core in cells and macros. Sign-off,
``signoff run signoff/rtr_top.toml -j 8 --record`` on this database and
slice routing 11's sign-off folder (56 minutes), ended in SIGNOFF FAIL:

.. code-block:: text

   SIGNOFF FAIL rtr_top (not signed off): 22 passed; failed: lvs, clocks, electrical;
     open: routing, ir, slack, levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  lvs          7 of 8 items passed
         fail pending/*: nothing fails under the pending row rtr_top:lvs: remove the row
   FAIL  clocks       port_skew/func/SS/core_clk: 0.045348 ns (at most 0.04444),
                      u_net_port.u_rx.flit_s1[137]$_DFF_P_/CLK at 0.4551, mean 0.5005; 10 of 530 over
   FAIL  electrical   slew/func/SS: 10 pins over; worst _75392_/A 0.384 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.022674 ns, u_slice_ym/xbar_req_port[1] to u_slice_yp/xbar_grant;
                      4 of 27653 endpoints; hold/func/FF: -0.000607 ns,
                      u_z_tx_m.phy_tx_data[8]$_DFF_P_/QN to u_phy/tx_data_m[8]; 2 of 27458
   OPEN  routing      rules/Lef58EolKeepOut/M4: 30
   OPEN  ir           drop/VDD: 2.0314 % at u_slice_xp; drop/VSS: 2.5564 % at u_slice_ym
   OPEN  levels       rtr_slice: build/signoff/rtr_slice/report.json says OPEN

LVS passes on its own items: the short of route 9 is gone, and the check
fails only because the pending row for that short had nothing left to
cover, so the row is removed. DRC passes (the deck on 208 of 1,036
windows), as do bench (19 of 19), coverage (99.7% of lines, 99.7% of
branches), mutants (100% / 85%), gate simulation (24 of 24), equivalence,
rtl, structure, crossings (11 of 11), placement, grid, macros, power
(419.3 mW at TT on the workload), corners, parasitics, sdc, constrained
and exceptions. The same bench, coverage and mutant figures came from an
earlier run of those checks alone on this RTL
(``--only lock,design,bench,coverage,mutants,goals``, SIGNOFF PARTIAL).

Three checks are new misses against route 9. Port skew reads 45.3 ps at
SS against 44.4 ps: the network port's receive registers are clocked
45 ps before the mean of the 530 port registers (32.9 ps at FF and 37.4
ps at TT pass). The slew limit fails on 10 pins: a placement buffer at x
= 292 um drives one net 190 um west to two gates (384 ps at SS), and 8
more pins read 321 to 371 ps; the global route's repair met them on its
estimate, and the repair stage swaps thresholds only. The 30 end-of-line
markers of the detailed route stand as the routing check's findings,
with no short, and the kit's deck finds nothing there in the merged GDS.

Own checks
----------

``make -k -f flow/own_checks.mk`` with each check named, on the final
databases and the two sign-off folders:

=====================  ==============================================
reset-xcheck           pass at both levels
scan-shift             pass, 2 chains in the slice and 16 in the top
                       (traced on the placed databases)
scan-flops             pass on the final top after 4785a8c: 16 of 16
                       chains in one clock domain, 11,925 scan flops,
                       no plain flop outside the synchronizer stages;
                       before 4785a8c the trace stopped 6 chains early
                       on the routed top's buffer trees
slvt-share             pass, 2.8% in the slice, 4.1% in the top
utilization-channels   pass, slice 53.9%, channels 11.88 um
phy-halo               pass
top-ir                 fails on VSS, 2.20% at the Z transmit queue
                       register file ``u_z_tx_p.u_queue_1``; VDD
                       passes at 1.36%; the slices read 0.36 to 0.66%
flat-timing            fails: func setup -27.7 ps at SS (the grant
                       loop into ``u_slice_yp``'s request register),
                       hold -15.2 ps at SS and -10.0 ps at FF from
                       ``scan_in[10]`` into a crossbar register's scan
                       input
=====================  ==============================================

Flat timing reads the grant loop 5 ps worse than the views do, at the
register behind ``xbar_grant`` rather than at the pin. Its hold misses
start at the top's ``scan_in`` ports, whose input budget the flat run
measures from a register inside a slice (``u_slice_yp``'s
``u_buffer.window_entry[168]``, clocked at 425 ps at SS), while the
sign-off run with the views passes those paths; which reference is right
was not settled. The PHY's transmit data misses hold by 0.6 ps in both.

What was not checked
--------------------

No hand-off views were written for this route, and no ECO round for the
setup, hold, slew and skew misses was run.
