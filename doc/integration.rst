==============================
Williton-RTR integration notes
==============================

Williton-RTR is delivered as one hard block, ``rtr_top``, of 366.624 x 271.080 um
in ASAP7. It contains the four inner port slices and the four-lane SerDes PHY
``rtr_phy``, which sits on its north edge under the cable escape. The block
uses the routing layers up to M7 for signals and M8 and M9 for its power grid.
The ports and registers are specified in *Williton-RTR ports and registers*,
and the behaviour in the *Williton-RTR specification*.

Pins
====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Edge
     - Pins
   * - west
     - X− and Y− links (``xm_``, ``ym_``)
   * - east
     - X+ and Y+ links (``xp_``, ``yp_``)
   * - south
     - network port (``net_``), APB (``apb_``), ``core_clk``, ``apb_clk``, the
       five resets and the scan ports
   * - north, beside the PHY
     - ``zp_rx_clk``, ``zm_rx_clk`` and ``z_tx_clk``

Connect X+ of the die at x to X− of the die at x + 1 (mod 4), Y+ to Y− in the
same way, and Z+ of board z to Z− of board z + 1 (mod 8). The ring datelines
assume this orientation.

Clocks and resets
=================

Provide five clocks, which may be mutually asynchronous:

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Port
     - Frequency
     - Source
   * - ``core_clk``
     - 1.125 GHz
     - core clock, balanced with the registers on the far side of the X, Y and
       network port paths
   * - ``zp_rx_clk``
     - 875 MHz
     - PHY receive word clock of lanes 0 and 1 (Z+)
   * - ``zm_rx_clk``
     - 875 MHz
     - PHY receive word clock of lanes 2 and 3 (Z−)
   * - ``z_tx_clk``
     - 875 MHz
     - PHY transmit word clock
   * - ``apb_clk``
     - 100 MHz
     - APB clock

The block drives the PHY's clock pins from the three PHY clock ports, so you
connect no clock to the PHY yourself. In scan shift all clocks run at
100 MHz.

Each of ``core_rst_n``, ``zp_rx_rst_n``, ``zm_rx_rst_n``, ``z_tx_rst_n`` and
``apb_rst_n`` is active low. It may be asserted at any time without regard to
its clock, because each is released through a synchronizer inside the block.
The resets need no order, and each may be used alone. Keep all resets
deasserted during scan shift.

Links come up by themselves after reset, through the ready handshake. The
router then routes with its reset configuration until software writes it. When
only one die's core domain is reset, its neighbours must not send it traffic
until its configuration has been written again. System software can hold them
by stopping the sources, or by marking the links toward that die down in the
neighbours' ``LINK_DOWN``, at the cost of the flits dropped there.

Links and the network port
==========================

The X and Y ports connect to the chip's die-to-die link toward the neighbour's
router. That link must deliver each flit whole and in order, without loss, and
carry ``ready`` to the neighbour's ``peer_ready``. It may add at most 14 cycles
each way, which the ack guard covers, and a lone VC then keeps one flit per
cycle.

The die network on the network port must follow the same rules as a link
partner:

- It checks and generates the header's SECDED and CRC and follows the ready and
  ack handshake on ``net_ready`` and ``net_peer_ready``.
- After ``net_ready`` rises, its last flit with ack reaches ``net_in_flit``
  within 29 cycles.
- It holds 8 credits for our ingress buffer, one per flit of any VC, which we
  return on ``net_credit_out_valid``.
- It receives our egress flits in a 128-slot buffer under the admission rule
  of four private slots per VC and a pool of 96, and returns a credit per freed
  slot on ``net_credit_in_valid`` with its VC.
- It injects flits in class 0 with dateline 0, the destination's coordinates
  and the index of the destination's region, and sends the next flit within
  four cycles of a returned credit to keep the full rate.

PHY
===

The PHY is a 60 x 180 um black box from the SerDes team, placed inside the
block. Its digital pins on its south edge are connected inside the block, and
its 90 mW digital supply comes from our grid. Its serial lanes and its analog
supplies use the PHY's bumps over its outline, where the block has no wire,
strap or bump on any layer. A 10 um halo around it is free of cells. You
provide the bumps over the PHY outline, the lane routing toward the cable
escape, and the PHY's layout when the GDS is merged.

The block was timed with PHY views written by the project from the SerDes
team's figures: receive data valid 500 ps after its clock, transmit data with
180 ps setup and 20 ps hold, and 120 ps of internal clock insertion. If the
SerDes team's views differ, the PHY arcs must be timed again.

Port budgets
============

The budgets are given against the ideal clock at the block's port. The block's
clock insertion delay is included in its timing model.

.. list-table::
   :header-rows: 1
   :widths: 30 16 16 38

   * - Ports
     - Input delay
     - Output delay
     - Clock
   * - X and Y links
     - 355 ps
     - 400 ps
     - ``core_clk``
   * - network port, with its credits
     - 445 ps
     - 445 ps
     - ``core_clk``
   * - APB and ``apb_irq``
     - 5 ns
     - 5 ns
     - ``apb_clk``
   * - scan ports
     - 5 ns
     - 5 ns
     - each chain's clock, in ``shift``

Setup uncertainty is 3% of the period and hold uncertainty 8 ps, with 5% OCV.
``scan_en`` is static in both modes (0 in ``func``, 1 in ``shift``). The reset
ports are asynchronous inputs and are not timed against a clock.

Scan
====

The block is full scan with 16 chains on ``scan_in[15:0]`` and
``scan_out[15:0]``, each within one clock domain. Bits [7:0] are the slices'
chains (two each, X+, X−, Y+, Y− in that order), bits [11:8] the top's
``core_clk`` chains, and bits 12 to 15 the chains of ``zp_rx_clk``,
``zm_rx_clk``, ``z_tx_clk`` and ``apb_clk``. Shift runs at 100 MHz on all
clocks with ``scan_en`` high, which also opens the clock gates. Synchronizer
flops are not on the chains, and the PHY is not scanned. The chain lengths are
recorded from scan insertion.

Power
=====

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its grid reaches
M9 at bump sites of about 50 um pitch over the block, and a row at about 25 um
pitch along the south edge of the PHY halo feeds the PHY and the Z macros. The
block keeps its static drop within 2.5% per rail (2.0% at the top and 0.5%
inside the slices). The drop outside the block is yours. Each of the 28 SRAM
macros draws 3 mW, and the PHY 90 mW from our grid.

Software
========

After reset, write ``COORD``, ``REGION`` and the route table (``ROUTE[i]``)
and set ``IRQ_ENABLE``. The route software must follow these rules:

- Each source carries the index of the destination's region in the header.
- A region box with wrap set must cover the whole ring in that dimension.
- A detour over Z must land on a die inside the destination's region, because
  the class-3 leg after Z cannot use the table.

On an interrupt, read ``IRQ_STATUS``, ``LINK_STATUS`` and the counters, clear
the status, and write ``LINK_INIT`` for the failed link. A link that has died
for good is marked in ``LINK_DOWN`` and routed around in the tables.

Hand-off views
==============

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - View
     - Contents
   * - GDS
     - the routed block with both levels merged. The PHY cell holds no layout
       of ours, and you merge the SerDes team's layout into it
   * - LEF abstract
     - outline, pins, obstructions on M1 to M7, power pins on M9 and the
       PHY's keep-out
   * - Liberty timing model
     - one per corner (SS at 0.63 V and 100 °C, TT and FF) and mode
       (``func``, ``shift``)
   * - netlists
     - final Verilog of ``rtr_top`` and ``rtr_slice``, with and without
       supply pins
   * - SPEF
     - extracted parasitics of both levels at the slow and fast corners
   * - SDC
     - constraints of the top by mode, and the slice budgets
   * - PHY views
     - the LEF, Liberty model and simulation model that the block was built
       and timed with

Make builds all views from a clean checkout, and the README names the targets.
Figures that rest on the SRAM macros' typical-only views, or on the PHY views
written by the project, are estimates.
