Top route 3
===========

This run built the top from an empty build folder on a new machine, with
the RTL and flow of eaea56b, on the views and GDS of the final slice of
route 4 (``rtr_slice_route4.rst``)::

  make -f flow/rtr_top.mk final THREADS=12

The run went through synthesis, floorplan, scan stitching, placement, the
clock tree and global routing into detailed routing, the repair stage (a
pass-through, ``eco_repair 0``) and the final stage. Every figure through
the register files rests on their typical-only view, so it is an estimate.

Changes from route 2
--------------------

- Synthesis maps register arrays word by word, so that every synchronizer
  stage keeps its RTL name. The top falls from 53,451 to 53,059 cells and
  the sign-off rtl check passes on this layout.
- The slice is that of route 4: the same outline, pins and clock pin, with
  timing views written from its routed database one corner a session.
- Detailed routing is a stage of its own and runs up to 30 iterations.

Placement, tree and global route
--------------------------------

====================  ==========  ==========  ==========  ===============
Stage                 Setup SS    Hold FF     Cells       Utilization
====================  ==========  ==========  ==========  ===============
Placement             +1.5 ps     n/a         69,256      58.2%
Clock tree            -20.8 ps    -6.6 ps     82,895      59.5%
Global route, before  -51.7 ps    n/a
repair
Global route, after   -14.3 ps    -4.8 ps
two repairs
====================  ==========  ==========  ==========  ===============

Global routing left no overflow (972,360 um of guides). The worst setup
paths at global route are the grant loop between the slices: from
``u_slice_ym``'s request port through the fenced allocator to
``u_slice_xp``'s grant, where the last OR gate drives 25 fF towards the far
slice (80 ps) and the wire adds 34 ps. The worst hold paths are the write
data of the Z receive macros (``u_z_rx_p.u_buffer_0``), 4.8 ps short at FF.
Hold repair inserted 12,055 buffers after the tree, where the worst hold
endpoint before repair was a scan input at -127 ps, and 925 more at global
route.

The slices' clock pins arrive at 247.7 to 263.4 ps at SS (15.7 ps apart),
and the slice views add their own tree behind the pin.

.. image:: rtr_top_route3.png

Detailed route and final stage
------------------------------

The detailed-routing stage took 2 h 19 min on 12 threads, with a peak of
35 GB. It
left 26,737 violations after the first pass, 4,547 after the second, 208
after the fourth and 31 after the eighth, mostly M6 spacing, and ended
with none after 23 passes. The wire is 857,631 um long, 3,352 um of it on M7.
The final stage extracted the route and gave -26.3 ps of setup at SS and
-6.9 ps of hold at FF, the same as sign-off. The GDS holds the four slices
of route 4.

Sign-off
--------

The whole run was started with ``signoff run signoff/rtr_top.toml -j 11
--record`` and took 69 minutes. It ended in SIGNOFF FAIL: 23 checks
passed, among them routing, DRC, LVS, equivalence, rtl, crossings, bench,
coverage and mutants, and gatesim, ir, slack, clocks, electrical and levels
failed. Levels failed because the slice's own run of route 4 still read
FAIL, from its clock slew before that miss was listed.

=========  ======  ======  ======  ======  ======  ======
Mode       Setup                   Hold
---------  ----------------------  ----------------------
           SS      TT      FF      SS      TT      FF
=========  ======  ======  ======  ======  ======  ======
func       -26.3   +171.6  +235.0  -4.3    -2.9    -6.9
shift      +4089   +4278   +4360   -4.3    -2.9    -6.9
=========  ======  ======  ======  ======  ======  ======

Setup misses on 58 endpoints at SS. The worst are the grant loop from a
slice's request port through the fenced allocator to the far slice's grant
(-26.3 ps), the slices' requests into ``u_outer_stage.inner_select`` and the
net port (-25.1 and -22.3 ps), and the outer stage's transmit flit into the
write data of ``u_z_tx_p.u_queue_1`` (-22.4 ps).

Hold misses on 275 endpoints at FF, none by more than 6.9 ps. 38 are scan
inputs between the outer staging registers, and most of the rest are the
top's flit inputs fed through to the slices' link inputs (-5.3 ps), the
PHY's transmit data (-5.0 ps) and the write data of ``u_z_rx_p.u_buffer_0``.

Slew is over the 320 ps limit at 75 pins at SS, worst 460 ps on
``cfg_wdata[26]``. The configuration bus is driven by one INVx3 a bit from
the APB registers at the centre to all four slices, and no repair stage
buffered it.

The static drop is 12.36% on VDD, at ``u_slice_xm``, and 12.02% on VSS, at
``u_slice_yp``, against 2%. The worst nodes are the slices' own supply
nodes, which the analysis places at one M1 point near each slice's centre.
Total power in that analysis is 426 mW.

Clock slew at TT is 71.6 ps against 60 ps at one of 12,063 register clock
pins, ``out_valid[2]``'s register, which hangs on the branch net
``clknet_4_14__leaf_core_clk_regs`` beside the leaf buffers it drives.

Gate simulation failed every run on the synthesised netlist and passed every
run on the final netlist, while equivalence between the two and the rtl
check passed. The netlists are equal, and the testbench raced them. Its APB
master assigned the bus with non-blocking assignments on the clock edge,
which Verilator runs as blocking ones (INITIALDLY), so whether the APB
registers saw the old or the new address depended on the order of the
compiled model. On the synthesised netlist the first COORD write was taken
as a read, and every route after it was wrong. The bench now drives and
samples the APB bus 0.1 ns after the edge. With it, ``signoff run
signoff/rtr_top.toml --only lock,design,bench,coverage,mutants,gatesim,goals``
on this layout passed bench (18 of 18), coverage, mutants, goals and every
gate-simulation run on both netlists (22 of 22). That check then failed only
on its own pending row, which is now removed. After the slice's rerun ended
in SIGNOFF OPEN, ``--only levels`` read OPEN, listed at the slice's level.
A whole top run with the corrected bench has not been made.

Flat timing
-----------

``make -f flow/own_checks.mk flat-timing`` read both sign-off folders (each
level's final netlist, the top's SPEF and each slice instance's SPEF
stitched in) and timed both modes at SS and FF:

=====  ======  ==========  =========
Mode   Corner  Setup (ps)  Hold (ps)
=====  ======  ==========  =========
func   SS      -73.0       -15.8
func   FF      +244.7      -10.7
shift  SS      +4088.6     -15.8
shift  FF      not reported when this record was written
=====  ======  ==========  =========

The worst setup path runs from the top's ``cfg_addr[1]`` register over
247 ps of wire into ``u_slice_yp`` and on to its ``cfg_rd_data`` register,
so it is the same unbuffered configuration bus as the slew miss. Neither
level sees it alone, because the slice's view times the bus against a
budget and the top's sign-off against the view. The worst hold paths are a
scan input into the net port (SS) and a flit input fed through to
``u_slice_xm`` (FF).

Open weaknesses
---------------

The bench still releases the resets and drives a few other inputs with
non-blocking assignments on a clock edge (``release_all`` and the reset
tasks, 16 INITIALDLY warnings in the Verilator build). They pass on both
netlists now, but the same kind of race could move them by a cycle in
another build. The ECO stage is still a pass-through, so the slew on the
configuration bus, the hold misses and the one clock pin's slew have no
scripted repair on the routed database yet.

Static drop with the slices' current spread
-------------------------------------------

Sign-off's analysis draws each slice's current from one point of each of
its single-track M6 supply pin wires, where the wire crosses the slice's
centre line. On ``u_slice_xm`` that point lies 3.3 um from the nearest VDD
strap of M7, and this stretch of 0.032 um wire alone makes 68 mV of the
86.5 mV read as the top's worst drop. In the layout the top's straps join
every pin wire through V6 vias at each crossing (184 to 216 vias of seven
cuts per slice and rail, counted on this database), and the slice's own
sign-off already counts its drop from those crossings.

The own check ``make -f flow/own_checks.mk top-ir`` (5264479) cuts each
slice pin wire into a pin under each of its vias and solves both rails
with the sign-off run's power, supply and resistances. On this layout it
took 7.5 minutes on two threads and read:

==========================  ==============  ==============
Point                       VDD             VSS
==========================  ==============  ==============
Slices                      0.88 to 1.52%   0.60 to 1.15%
``u_z_tx_p.u_queue_1``      5.52% (38.6 mV) 5.61% (39.3 mV)
==========================  ==============  ==============

With the unsplit abstract (its bad input) it reads 12.36%, as sign-off
does. The Z macros near the PHY's south edge are a real miss of the top's
grid: over each, a rail has one or two M5 straps and 3 to 6 V5 vias. An
estimate on this database with the grid rebuilt (straps over the Z macros
on M5 every 1.35 um, M6 every 2.7 um and M7 every 4 um up to M8, core M5
every 2.7 um, M8 at 2 um every 6 um, and the PHY's M7 and M9 feed widened)
put every point under 2%, the PHY worst at 1.91% (VDD) and 1.99% (VSS).
That grid was neither routed nor checked for DRC, and it doubles the
core's M5 straps.
