Top route 13
============

Top route 13 lays out the RTL of cdad3fe, in which the Z transmit queue
keeps a flit whose second half a transmit reset stops, on slice routing
11's database with views written again by the flow of 359fc27. It was
built from synthesis with the flow of 359fc27:

.. code-block:: text

   make -f flow/rtr_slice.mk placed_views views THREADS=12
   make -f flow/rtr_top.mk synth RTR_TOP_SLICE_VIEWS=build/rtr_slice/placed THREADS=12
   make -f flow/rtr_top.mk rtr_top_grt THREADS=12
   make -f flow/rtr_top.mk rtr_top_final THREADS=12

The flow changed in three places against route 12, each for one of its
misses:

- The slice's abstract shows each edge pin's outer 0.24 um, the part that
  the slice's edge blockages keep free for the top, and the rest of the
  pin as obstruction ending 48 nm short of it. In route 12's abstract the
  merged obstruction of the slice's own wires overlapped every pin by 12
  nm, and the router left 30 end-of-line keep-out markers where its wire
  ran to a pin's inner end. The views stage cut 1,193 pins.
- Placement breaks wires longer than 120 um (route 12: a 190 um net from
  a placement buffer, 384 ps of slew at SS). It found 332 long wires.
- The tree delays port registers from 20 ps early on its estimate rather
  than 30 ps (route 12: the network port's receive registers, 45.3 ps
  early at sign-off). No port register was more than 20 ps early on the
  tree's estimate this time, so none was delayed.

Flow
----

======================================  ==========  ==========
Stage                                   Setup SS    Hold FF
======================================  ==========  ==========
placement (72,852 cells, 58.6%)         +0.2        n/a
clock tree (91,533 cells, 60.5%)        -22.1       -20.7
global route, before repair             -53.1       n/a
global route, first setup repair        -9.9        n/a
global route, before the second repair  -33.3       n/a
global route, after both repairs        -11.7       +10.0
detailed route, extracted               -32.4       -15.3
repair stage (20 swaps)                 -32.4       -15.3
======================================  ==========  ==========

Synthesis gave 54,283 cells (sign-off's size check: 50,803 logic cells, buffers and ties aside, of 54,266). Placement's repair found 332 long wires with
its slew and capacitance misses and inserted 3,936 buffers in 1,555 nets,
and placement ended at +0.2 ps at SS (route 11's placement: -0.4 ps).
The tree stage put 158 tree buffers in front of early clock gates and
1,821 hold buffers in. Global routing left no overflow; its repair
inserted 598 buffers for 387 slew misses, and 19 and 159 hold buffers in
its two hold passes. The first setup repair ended at -9.9 ps (route 12:
-22.8 ps), and after the second the stage read -11.7 ps on the grant loop
from ``u_slice_yp`` into ``u_slice_xm``'s ``xbar_grant`` and +10.0 ps of
hold at FF.

Detailed route
--------------

The detailed route ran 8 passes in 1 h 05 min at 12 threads (peak 38.3
GB) and ended with no marker: 32,967 after the first pass, then 7,559,
6,328, 311, 17, 9, 9 and 0. The end-of-line keep-out markers at the
slices' pins are gone with the cut abstract (route 12 ran 30 passes in
2 h 30 min and kept 30 of them).

Repair stage
------------

On the extracted route, setup read -32.4 ps at SS and hold -15.3 ps at
FF. The stage chose 20 threshold swaps, which left the worst setup path
as it was and took the total from -169.0 to -58.1 ps. Its apply session
then inserted 104 hold buffers (257 endpoints missed hold) and took up
457 nets to route again, and both attempts stopped:

- The first was killed by the kernel for memory (42.6 GB) in the
  router's second pass, while an own check's netlist simulation ran
  beside it. A 16 GB swap file was added to the machine before the stage
  was run again.
- In the stage's second run, the apply session stopped with
  ``DRT-1231`` (no access point) at ``u_apb_regs.word[6]``'s scan input
  in the router's third pass, after 666 and 418 markers. The stage takes
  such a pin's net up and tries once more, and that attempt was stopped
  by hand, since the passes took 8 to 16 minutes each and the sign-off
  would not have ended within the session.

The stage was run again with ``ECO_SWAPS_ONLY=1``, which applies the 20
swaps alone, as on route 12:

.. code-block:: text

   ECO_SWAPS_ONLY=1 make -f flow/rtr_top.mk rtr_top_final THREADS=12

So the 104 hold buffers are not in this route, and hold stands at -15.3
ps at FF.

The routed top (the final stage's picture):

.. image:: rtr_top_route13.png

Final stage and sign-off
------------------------

The final stage read setup -32.4 ps at SS and hold -15.3 ps at FF on its
own extraction, 90.5% of the core in cells and macros. Sign-off,
``signoff run signoff/rtr_top.toml -j 12 --record`` on this database and
slice routing 11's sign-off folder of 28c1aae, ended as follows:

.. code-block:: text

   SIGNOFF FAIL rtr_top (not signed off): 23 passed; failed: routing, electrical;
     open: ir, slack, clocks, levels; not applicable: frozen, antenna, rebuilt, faults, record
   FAIL  electrical   13 of 14 items passed
         fail pending/*: nothing fails under the pending row rtr_top:electrical: remove the row
   OPEN  slack        setup/func/SS: -0.03243 ns, req_port[12]$_DFF_P_/QN to u_slice_xm/xbar_grant;
                      4 of 27653 endpoints; hold/func/FF: -0.015316 ns,
                      out_flit[208]$_DFF_P_/QN to u_inner_xbar.g_input[0].flit_q[172]$_DFF_P_/SI;
                      60 of 27458 endpoints (TT: -0.001814 ns, 4 endpoints)
   OPEN  clocks       port_skew/func/SS/core_clk: 0.044563 ns (at most 0.04444),
                      u_net_port.u_rx.flit_s1[216]$_DFF_P_/CLK at 0.4567, mean 0.5013; 1 of 529 over
   OPEN  ir           drop/VDD: 2.0311 % at u_slice_xp; drop/VSS: 2.5567 % at u_slice_ym
   FAIL  routing      5 of 6 items passed
         fail pending/*: nothing fails under the pending row rtr_top:routing: remove the row
   OPEN  levels       rtr_slice: build/signoff/rtr_slice/report.json says OPEN

The run took 65 minutes. The routing check finds no marker, and slew now
passes at every corner, so the routing and electrical rows of route 12
had nothing left to cover. Each check's only failing item is that pending
row, and both rows are removed. DRC (the kit's deck on the merged GDS),
LVS, bench (19 of 19), coverage (99.7% of lines and branches), mutants
(100% / 85%; survivors 104, 105 and 109, which ``make formal`` proves
equivalent), gate simulation (24 of 24), equivalence, rtl, structure,
crossings (11 of 11), placement, grid, macros, parasitics, corners, clock
slew (50.0 ps at TT), power (419.9 mW at TT on the workload),
sdc, constrained and exceptions pass.

The setup misses are the grant loop. The worst starts at the network
port's request register ``req_port[12]``, behind the network port's head
gate: the tree stage put three buffers in front of that gate, on an
estimate of 65 ps early with the route's 26 ps share, and on the
extracted route its registers are clocked at 570 ps at SS, about 65 ps
after the registers' mean, so the request enters the loop late. The
path then spends 448 ps from the register's output to ``u_slice_xm``'s
pin, the last 122 ps in the OR3x4 and the wire buffer that carry the
grant across the die. The other three start at a
slice's ``xbar_req_port`` (-13.5, -11.3 and -0.8 ps).

The hold misses are scan inputs of the inner crossbar's flit registers
fed from registers on another gated leaf: at FF the capture clock
reaches 377.6 ps through a split leaf that adds 53 ps, against 288.7 ps
at the launching register, and four hold buffers on the path are not
enough. The repair stage's 104 hold buffers were meant for these.

Port skew misses by 0.1 ps on one of the network port's receive
registers, 44.6 ps early at SS; on the tree's estimate none of them was
20 ps early, so none was delayed.

Own checks
----------

``make -k -f flow/own_checks.mk`` with each check named, on the final
databases and the two sign-off folders:

=====================  ==============================================
reset-xcheck           pass at both levels, and its bad-input case
scan-shift             pass, 2 chains in the slice and 16 in the top,
                       and its bad-input case
scan-flops             pass: 16 of 16 chains in one clock domain,
                       11,925 scan flops
slvt-share             pass, 2.8% in the slice, 4.1% in the top
utilization-channels   pass, slice 53.9%, channels 11.88 um
phy-halo               pass
top-ir                 fails on VSS, 2.20% at the Z transmit queue
                       register file ``u_z_tx_p.u_queue_1``; VDD
                       passes at 1.36%
flat-timing            fails: func setup -35.5 ps at SS, hold +10.8 ps
                       at SS and -15.3 ps at FF; the shift mode
                       passes at SS and misses the same hold at FF
=====================  ==============================================

The flat run now measures the top's port budgets from the reference
registers of the top's sign-off (28c1aae), so its hold at the
``scan_in`` ports agrees with sign-off; the hold miss at FF is the
crossbar's scan inputs above.

What was not checked
--------------------

No hand-off views were written for this route. The repair stage's hold
buffers were not routed, and no further repair round was run for the
setup, hold and port skew misses. The head gate's extra delay points at
the tree's fixed 26 ps route share for gates; that figure was not
measured again on this route.
