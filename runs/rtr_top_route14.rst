Top route 14
============

Top route 14 lays out the RTL of cdad3fe, as route 13 did, on slice
routing 11 rebuilt from the committed files (``runs/rtr_slice_route11.rst``).
The build folder was lost with its machine, so the top was built again
from synthesis on an empty folder, with the flow of bd4c880:

.. code-block:: text

   make -f flow/rtr_top.mk synth RTR_TOP_SLICE_VIEWS=build/rtr_slice/placed THREADS=12
   make -f flow/rtr_top.mk rtr_top_grt THREADS=12
   make -f flow/rtr_top.mk rtr_top_route THREADS=12
   make -f flow/rtr_top.mk rtr_top_final THREADS=12

(``rtr_top_grt`` synthesizes again on the routed slice's views, whose
Liberty differs from the placed views', as ``make top-final`` does.)
Synthesis and placement repeated route 13's figures: 54,283 cells,
332 long wires broken, 3,936 buffers in 1,555 nets, 72,852 cells at
58.6%, +0.2 ps at SS. The flow changed in three places against route 13,
each for one of its misses:

- The tree stage reads the route's share one buffer (20 ps) smaller for
  the seven clock gates whose registers came 20.8 to 28.1 ps after the
  core clock's register mean on route 13's extracted route: the network
  port's head gate, whose request registers started the worst setup
  path, the inner crossbar's input gates 0, 3 and 5 and output gate 3
  (input gate 0's flit registers took the 60 hold misses), and two route
  table entries (d5f8793). Each got one buffer less, 151 in all (route
  13: 158).
- The tree delays port registers from 12 ps early rather than 20 ps
  (d5f8793). None was 12 ps early on the tree's estimate, so none was
  delayed, as on route 13.
- The repair stage adds no hold buffers (ab97c73), slows the clock leaf
  of a port register more than 40 ps early on the extracted wires by one
  threshold voltage (c3e3121), and tries the threshold voltage of the
  clock buffers at both ends of the 40 worst setup endpoints (b4fb179).

Flow
----

======================================  ==========  ==========
Stage                                   Setup SS    Hold FF
======================================  ==========  ==========
placement (72,852 cells, 58.6%)         +0.2        n/a
clock tree (91,545 cells, 60.5%)        -13.4       -20.7
global route, before repair             -46.9       n/a
global route, first setup repair        -15.7       n/a
global route, before the second repair  -58.4       n/a
global route, after both repairs        -36.5       +8.2
detailed route, extracted               -66.6       -8.1
repair stage (11 clock swaps, 91 swaps)  -50.4       -8.3
======================================  ==========  ==========

The tree stage put 151 tree buffers in front of early clock gates; its
hold repair stopped after 62 buffers (route 13: 1,821) at -20.7 ps at FF,
which global routing's two hold passes (8 and 4 buffers) took to +8.2 ps.
Global routing left no overflow, and its repair inserted 611 buffers for
393 slew misses.

Global route
------------

Both setup repairs ended worse than route 13's (-15.7 and -36.5 ps
against -9.9 and -11.7 ps). The misses after both were the grant loop
into ``u_slice_xp`` and ``u_slice_yp`` (-36.5 and -35.8 ps), the head
gate's enable (-22.4 ps) and the network port's ``pending[6]`` and
``[7]`` (-15.8 and -14.0 ps):

- The loop's worst path started at ``u_inner_alloc.take_held[31]``,
  clocked at 584 ps at SS, about 100 ps after the registers' mean (484
  ps), behind ``clkbuf_4_6__f_core_clk_regs``, a tree buffer with 19
  loads and 90.6 fF (110 ps of slew), and a leaf of 55 ps.
- The head gate, clocked one buffer earlier than on route 13, gives its
  enable that much less time, so the enable, which route 13 met, misses.
  The request registers behind the gate no longer start a miss.

Detailed route
--------------

The detailed route ran 13 passes in 1 h 48 min at 12 threads (peak 36.8
GB) and ended with no marker: 34,683 after the first pass, then 8,923,
7,560, 1,248, 606, 351, 275, 144, 133, 37, 1, 1 and 0.

Repair stage
------------

On the extracted route, setup read -66.6 ps at SS and hold -8.1 ps at
FF. The worst path runs from ``u_inner_alloc.below_private_less_one[24]``,
an SDFHx1 whose output drives 14.6 fF at 191 ps of slew (136 ps in the
flop, 91 ps in the OR2 after it), into ``u_slice_xp``'s ``xbar_grant``
(-66.6 ps); then ``u_slice_yp`` (-63.4), ``u_slice_xm`` (-57.2),
``u_slice_ym`` (-32.5), ``u_net_port.pending[6]`` (-19.4) and the head
gate's enable (-13.8). No port register was more than 40 ps early, so no
leaf was slowed for port skew.

The skew step kept 11 clock buffer swaps in two rounds and took setup to
-50.4 ps (total -281.6 to -178.7 ps) for 0.2 ps of hold (-8.3 ps). The
largest gains were ``clkbuf_block_1``, the leaf copy at ``u_slice_xp``
and ``u_slice_yp``, to RVT (-63.4 to -54.8 ps), ``clkbuf_1_0_1_core_clk``
to RVT (-54.8 to -50.4 ps) and the allocator's leaf
``clkbuf_leaf_75_core_clk_regs`` to SLVT (-66.6 to -63.4 ps). The stage
was first run with a rule that let no hold be lost; it undid the
``clkbuf_block_1`` swap for its 0.2 ps of hold and was stopped, and the
rule now lets a swap trade hold that is already missed for more setup
(bd4c880). The setup swaps then chose 91 threshold swaps (-50.4 ps, total
-175.3 ps). The apply session applied the 102 swaps; the route kept no
marker, so no net was routed again.

The routed top (the final stage's picture):

.. image:: rtr_top_route14.png

Final stage
-----------

The final stage read setup -50.4 ps at SS (total -175.3 ps) and hold
-8.3 ps at FF (total -101.2 ps) on its own extraction, 90.5% of the core
in cells and macros. The setup misses:

=====================================================  ========
``u_slice_ym`` through the allocator to ``u_slice_yp``  -50.4
``u_slice_xp`` to ``u_slice_xm``                        -47.8
``u_inner_alloc.take_held[31]`` to ``u_slice_xp``       -37.3
``u_slice_xp`` to ``u_slice_ym``                        -36.0
``u_slice_xp`` to ``u_net_port.pending[6]``, ``[7]``    -2.0
=====================================================  ========

The hold misses at FF (6 endpoints) are scan inputs of the inner
crossbar's input flit registers and of the top's ``out_flit`` registers,
fed from ``out_flit`` registers (-8.3 to -5.8 ps), and the PHY's transmit
data (-0.1 ps).

Sign-off, timing group alone
----------------------------

``signoff run signoff/rtr_top.toml --only timing --out
build/signoff/rtr_top_timing14 -j 12`` (signoff 1.6d) on the final
database, the slice's views of the rebuilt routing 11, read (SIGNOFF FAIL, timing group alone, 31 min):

=================  ==============================================
slack              OPEN: setup -50.4 ps at SS (func), 6 of 27,653
                   endpoints, 175.3 ps in all, worst
                   ``u_slice_ym/xbar_req_port[1]`` to
                   ``u_slice_yp/xbar_grant``; hold -8.3 ps at FF
                   in both modes, 31 of 27,458 endpoints, 101.2 ps
                   in all, worst ``out_flit[165]`` to
                   ``u_inner_xbar.g_input[0].flit_q[166]``'s scan
                   input; the rest of the 42 items pass
electrical         pass, 13 of 13 (slew at every corner)
parasitics,        pass
corners
clocks             port skew 22.9 ps at SS on core_clk (limit
                   44.4 ps, 0 of 529 port registers over; route
                   13: 44.6 ps), clock slew 52.4 ps at TT (0 of
                   12,236 pins over); the check failed only on the
                   pending row of route 13's port skew, which no
                   longer matched a failure and was removed
sdc, constrained,  pass
exceptions
=================  ==============================================

Own checks
----------

``make -k -f flow/own_checks.mk`` with these checks named, on the final
databases: reset-xcheck, scan-shift (2 chains in the slice, 16 in the
top), scan-flops (16 of 16 chains in one clock domain, 11,925 scan flops,
no plain flop outside the synchronizer stages), slvt-share (2.8% in the
slice, 4.3% in the top), utilization-channels (slice 53.9%, channels
11.88 um) and phy-halo pass, and each of their bad-input cases fails as
it must. flat-timing and top-ir read the top's whole sign-off folder and
were not run.

What was not checked
--------------------

The whole top sign-off (DRC, LVS, routing, bench, gate simulation,
equivalence, crossings, power, ir, levels and the rest) was not run on
route 14, nor the flat run or ``top-ir``; no hand-off views were written.
Route 13's whole sign-off (``runs/rtr_top_route13.rst``) is the last, and
its database was lost with the machine. The tree's share of 20 ps for
the seven gates rests on route 13's figures alone; the gates were not
measured on route 14's extracted route. The allocator's overloaded tree
branch and the SDFHx1 on the worst path were found here and not repaired.
