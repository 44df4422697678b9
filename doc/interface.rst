================================
Williton-RTR ports and registers
================================

The router ``rtr_top`` is one hard block with five asynchronous clocks. Its
four inner links and its network port move one 256-bit flit per cycle on
``core_clk``, its Z links leave through the PHY inside the block, and its
registers are reached over APB. Inside, the inner port slice ``rtr_slice`` is
placed four times. Below you find what is seen at the ports of both levels and
in the registers. The flit layout, the routing rules and the link handshake are
given in the *Williton-RTR specification* and are not repeated here.

Signals are active high unless their name ends in ``_n``. Bit 0 is the least
significant bit of each bus.

Link transfers
==============

A link has no backpressure wire. A flit is transferred in each cycle in which
the sender's valid is high, and it is either a DATA flit or a NULL flit. Flow
control is by credits, which return in the headers of flits going the other
way (on the network port, on the sideband credit wires). A sender sends DATA
only while the link is up, that is while its own receiver is open and the
peer's ready is high. A DATA flit may still leave in the cycle in which our
ready falls. The partner, which sees the low ready in that cycle, counts it as
flushed. NULL flits with ack may be sent while the peer's ready is low. Because
a flit is whole in one cycle, a change of ready does not cut a flit.

The X and Y links and the network port use the ``ready`` and ``peer_ready``
ports. The ready bit in the header is a copy and is ignored by the receiver. On
the network port the credit fields of the header are sent as 0 and ignored on
input.

Ports of rtr_top
================

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 18 52

   * - Name
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - 1.125 GHz
     - core clock
   * - ``zp_rx_clk``
     - in
     - 1
     - 875 MHz
     - receive word clock of Z+ (PHY lanes 0 and 1)
   * - ``zm_rx_clk``
     - in
     - 1
     - 875 MHz
     - receive word clock of Z− (PHY lanes 2 and 3)
   * - ``z_tx_clk``
     - in
     - 1
     - 875 MHz
     - transmit word clock of both Z links
   * - ``apb_clk``
     - in
     - 1
     - 100 MHz
     - APB clock
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous assert
     - reset of the core domain, released through three flops on ``core_clk``
   * - ``zp_rx_rst_n``
     - in
     - 1
     - asynchronous assert
     - reset of the Z+ receive domain, released through two flops
   * - ``zm_rx_rst_n``
     - in
     - 1
     - asynchronous assert
     - reset of the Z− receive domain, released through two flops
   * - ``z_tx_rst_n``
     - in
     - 1
     - asynchronous assert
     - reset of the Z transmit domain, released through two flops
   * - ``apb_rst_n``
     - in
     - 1
     - asynchronous assert
     - reset of the APB domain, released through two flops

In ``shift`` mode every clock runs at 100 MHz. Any reset can be asserted while
the others are released, with the outcome given in the specification.

X and Y links
-------------

Each of the four links has the ports below, with ``<p>`` one of ``xp``, ``xm``,
``yp`` and ``ym`` for X+, X−, Y+ and Y−. All are on ``core_clk``, and the
behaviour in reset applies while the core domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 22 45

   * - Name
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``<p>_in_valid``
     - in
     - 1
     - ignored
     - a flit is on ``<p>_in_flit`` in this cycle
   * - ``<p>_in_flit``
     - in
     - 256
     - ignored
     - incoming flit
   * - ``<p>_out_valid``
     - out
     - 1
     - 0
     - a flit, DATA or NULL, is on ``<p>_out_flit`` in this cycle
   * - ``<p>_out_flit``
     - out
     - 256
     - not defined
     - outgoing flit, meaningful only with ``<p>_out_valid``
   * - ``<p>_ready``
     - out
     - 1
     - 0
     - our receiver for this link is open
   * - ``<p>_peer_ready``
     - in
     - 1
     - ignored
     - the partner's receiver is open

Network port
------------

The network port connects to the die's network. It has the six ports of a
link with the prefix ``net_`` and the sideband credit ports below, all on
``core_clk``. The die network holds 8 credits for our ingress buffer in total,
usable by any VC. For our egress flits the router counts the die network's
128-slot receive buffer per VC under the specification's admission rule.

.. list-table::
   :header-rows: 1
   :widths: 24 6 7 16 47

   * - Name
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``net_in_valid``, ``net_in_flit``
     - in
     - 1, 256
     - ignored
     - incoming flit, as on a link
   * - ``net_out_valid``, ``net_out_flit``
     - out
     - 1, 256
     - 0, not defined
     - outgoing flit, as on a link
   * - ``net_ready``
     - out
     - 1
     - 0
     - our ingress receiver is open
   * - ``net_peer_ready``
     - in
     - 1
     - ignored
     - the die network's receiver is open
   * - ``net_credit_out_valid``
     - out
     - 1
     - 0
     - one slot of our 8-flit ingress buffer has been freed
   * - ``net_credit_out_vc``
     - out
     - 3
     - 0
     - VC of the flit that left. The die network may ignore it, because the 8
       credits are shared
   * - ``net_credit_in_valid``
     - in
     - 1
     - ignored
     - the die network has freed one slot of its receive buffer
   * - ``net_credit_in_vc``
     - in
     - 3
     - ignored
     - VC of that slot

Each DATA flit taken in while the link is up returns one credit on
``net_credit_out_valid``, whether it is forwarded or discarded, except a flit
with an uncorrectable control field, which closes the link. Flits flushed when
the link closes return no credit, because both ends set their credits to full.

APB
---

The APB port follows APB3 without ``pstrb`` and ``pprot``. All its ports are on
``apb_clk``, and the behaviour in reset applies while ``apb_rst_n`` holds the
APB domain in reset.

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 16 53

   * - Name
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``apb_psel``
     - in
     - 1
     - ignored
     - select
   * - ``apb_penable``
     - in
     - 1
     - ignored
     - access phase
   * - ``apb_pwrite``
     - in
     - 1
     - ignored
     - write when high, read when low
   * - ``apb_paddr``
     - in
     - 16
     - ignored
     - byte address, a multiple of 4
   * - ``apb_pwdata``
     - in
     - 32
     - ignored
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - 0
     - read data in the cycle that completes a read without error, not defined
       in other cycles
   * - ``apb_pready``
     - out
     - 1
     - 0
     - the access completes in this cycle
   * - ``apb_pslverr``
     - out
     - 1
     - 0
     - the access failed. Valid only with ``apb_pready``
   * - ``apb_irq``
     - out
     - 1
     - 0
     - interrupt, high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is
       set in both

Scan
----

.. list-table::
   :header-rows: 1
   :widths: 18 6 7 16 53

   * - Name
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - used
     - scan shift enable, low in ``func`` and high in ``shift``. It also
       opens the clock gates
   * - ``scan_in``
     - in
     - 16
     - used
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - shift data
     - chain outputs

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Clock
     - Flops
   * - [1:0]
     - ``core_clk``
     - X+ slice
   * - [3:2]
     - ``core_clk``
     - X− slice
   * - [5:4]
     - ``core_clk``
     - Y+ slice
   * - [7:6]
     - ``core_clk``
     - Y− slice
   * - [11:8]
     - ``core_clk``
     - top
   * - [12]
     - ``zp_rx_clk``
     - Z+ receive
   * - [13]
     - ``zm_rx_clk``
     - Z− receive
   * - [14]
     - ``z_tx_clk``
     - Z transmit
   * - [15]
     - ``apb_clk``
     - APB

In the RTL the top's chains have ``scan_out`` tied to 0, and the slices'
scan ports are wired straight through. Scan insertion stitches the chains.

Ports of rtr_slice
==================

The slice has the link ports of a top link with the prefix ``link_``, the
crossbar ports ``xbar_`` toward the top, a configuration bus ``cfg_`` and the
scan ports. All ports are on ``core_clk``. The reset ``rst_n`` is synchronous,
driven from the top's core reset synchronizer, and the behaviour in reset
applies while it is low.

.. list-table::
   :header-rows: 1
   :widths: 22 6 7 16 49

   * - Name
     - Dir
     - Width
     - In reset
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     -
     - synchronous reset, active low
   * - ``port_id``
     - in
     - 2
     - used
     - port code of this placement, 0 to 3, tied at the top
   * - ``link_in_valid``, ``link_in_flit``
     - in
     - 1, 256
     - ignored
     - incoming flit
   * - ``link_out_valid``, ``link_out_flit``
     - out
     - 1, 256
     - 0, not defined
     - outgoing flit
   * - ``link_ready``
     - out
     - 1
     - 0
     - our receiver is open
   * - ``link_peer_ready``
     - in
     - 1
     - ignored
     - the partner's receiver is open
   * - ``xbar_req_valid``
     - out
     - 1
     - 0
     - the slice requests an output for the flit on ``xbar_req_flit``
   * - ``xbar_req_port``
     - out
     - 3
     - 0
     - output port code, 0 to 6. Codes 5 and 6 go to crossbar output 5
   * - ``xbar_req_vc``
     - out
     - 3
     - 0
     - output VC of the flit
   * - ``xbar_req_flit``
     - out
     - 256
     - not defined
     - the requesting flit, read from the macros in this cycle, with type
       DATA and the output VC in its link control
   * - ``xbar_grant``
     - in
     - 1
     - ignored
     - the request of this cycle is granted and the flit is taken
   * - ``xbar_credit_ok``
     - in
     - 56
     - ignored
     - registered hint, with bit 8p + v high when output p (0 to 6) has
       credit for VC v. For p = 5 and 6 only v = 4 and 5 are used
   * - ``xbar_down``
     - in
     - 7
     - ignored
     - ``LINK_DOWN``. A request to a down output is always presented
   * - ``xbar_out_valid``, ``xbar_out_flit``
     - in
     - 1, 256
     - ignored
     - flit for this slice's link, from the top's output register
   * - ``xbar_cr_valid``
     - out
     - 1
     - 0
     - one credit taken from an incoming header, registered in stage 2, only
       while the link is up
   * - ``xbar_cr_vc``
     - out
     - 3
     - 0
     - VC of that credit
   * - ``xbar_link_up``
     - out
     - 1
     - 0
     - the link is up. The top holds the link's counters at zero while it is
       low
   * - ``cfg_wr_en``
     - in
     - 1
     - ignored
     - write ``cfg_wdata`` at ``cfg_addr`` in this cycle
   * - ``cfg_addr``
     - in
     - 8
     - ignored
     - word address on the configuration bus
   * - ``cfg_wdata``
     - in
     - 32
     - ignored
     - write data
   * - ``cfg_rd_data``
     - out
     - 32
     - 0
     - the value at ``cfg_addr`` of the previous cycle
   * - ``cfg_event``
     - out
     - 5
     - 0
     - one-cycle event pulses: [0] CRC discard, [1] control corrected, [2]
       control fatal, [3] route discard, [4] flushed flit
   * - ``cfg_link_init``
     - in
     - 1
     - ignored
     - one-cycle pulse from ``LINK_INIT`` for this link
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 2, 2
     -
     - scan shift enable and the slice's two chains

Request and grant
-----------------

In each cycle the slice may present one request. The grant comes back in the
same cycle. A granted flit leaves the slice's buffer, its slot is freed and a
credit for its input VC is queued toward the upstream neighbour. A request that
is not granted need not be repeated, and the slice may present another VC in
the next cycle. The top registers the flit with the grant at its crossbar
input, so the flit reaches the destination's ``xbar_out_flit`` two cycles after
the grant.

Each ``cfg_event`` pulse counts one event for the port ``port_id``. When two
events of one kind fall in one cycle, the slice reports the second in a later
cycle, so that none is lost. A flush counts its flits over as many cycles as
there are flits.

Configuration bus
-----------------

The top writes all slices and its copies of the table in the same cycle. It
reads the route table back from the X+ slice, and the fatal latch at 0x02 from
each slice. A write to an address that is not
listed is ignored, and a read of it returns 0.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - ``cfg_addr``
     - Contents, in the layout of the APB register
   * - 0x00
     - coordinates, as ``COORD``
   * - 0x01
     - region, as ``REGION``
   * - 0x02
     - bit 0: this link's fatal error latch, read for ``LINK_STATUS``
   * - 0x40 + i
     - route table entry i, as ``ROUTE[i]``, for i below ``TABLE_ENTRIES``

APB access
==========

An access takes a setup cycle and one or more access cycles. The slave
holds ``apb_pready`` low until the access has been carried out in the core
domain, through a request and acknowledge handshake. An access completes
within eight access cycles while no domain is in reset. Writes reach the core
in order, and a read returns the value after all earlier writes. Writes are
always 32 bits wide.

An access ends in its first access cycle with ``apb_pready`` and
``apb_pslverr`` high, and has no effect, when its address is not listed below
or not a multiple of 4, when it addresses ``ROUTE[i]`` with i at least
``TABLE_ENTRIES``, or when the core domain is in reset. A write to a read-only
register (``ID``, ``LINK_STATUS``) is ignored without an error, and a read of
``LINK_INIT`` returns 0.

The APB side sees the core domain's reset through a reset synchronizer on
``apb_clk``. It sees ``core_rst_n`` fall at once, and rise on the second or
third rising edge of ``apb_clk`` after the port rises, by which time the core
domain has left reset. An access that is waiting when ``core_rst_n`` falls ends
in the next cycle with ``apb_pslverr``. An access that starts before the APB
side sees the reset end also ends with ``apb_pslverr``, so an access in the
first ``apb_clk`` cycle after ``core_rst_n`` rises gets an error. An access
that starts later completes normally. An access that ends with
``apb_pslverr`` has no lasting effect.

While ``apb_rst_n`` is low, the slave ignores the bus and keeps ``apb_pready``
low. An access that is pending when the APB domain leaves reset is served
normally once the reset synchronizer of ``apb_clk`` has released, two
``apb_clk`` edges after ``apb_rst_n`` rises. When ``apb_rst_n`` and
``core_rst_n`` rise in the same ``apb_clk`` cycle, a pending access either
completes or ends with ``apb_pslverr``. An access that was in progress
when ``apb_rst_n`` fell is abandoned, and a write in it may or may not have
been applied.

Registers
=========

All registers are 32 bits wide, sit in the core domain and are reset by
``core_rst_n``. Bits not listed read as 0 and are ignored on write.

.. list-table:: Register map
   :header-rows: 1
   :widths: 22 16 14 16 32

   * - Byte address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x5254_0100
     - block identifier ("RT") and version 1.0
   * - 0x004
     - ``COORD``
     - RW
     - 0
     - this die's coordinates
   * - 0x008
     - ``REGION``
     - RW
     - 0x0003_3030
     - region box and wrap flags. The reset value is the whole 4x4 board with
       both wrap flags set
   * - 0x00C
     - ``LINK_DOWN``
     - RW
     - 0
     - bit p marks output p (0 to 6) down
   * - 0x010
     - ``LINK_INIT``
     - WO
     - 0
     - writing 1 to bit p restarts link p
   * - 0x014
     - ``LINK_STATUS``
     - RO
     - 0
     - link state
   * - 0x018
     - ``IRQ_STATUS``
     - W1C
     - 0
     - bit p: fatal error on link p
   * - 0x01C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bit p enables ``IRQ_STATUS`` bit p onto ``apb_irq``
   * - 0x100 + 4i
     - ``ROUTE[i]``
     - RW
     - 0
     - route table entry i, for i below ``TABLE_ENTRIES`` (72, so up to
       0x21C)
   * - 0x400 + 0x20p + 4k
     - ``COUNT[p][k]``
     - RO, clear on write
     - 0
     - event counter k of port p, for p from 0 to 6 and k from 0 to 4

.. list-table:: Fields
   :header-rows: 1
   :widths: 18 14 68

   * - Register
     - Bits
     - Field
   * - ``COORD``
     - [1:0]
     - x
   * -
     - [9:8]
     - y
   * -
     - [18:16]
     - z (board)
   * - ``REGION``
     - [1:0]
     - x_lo
   * -
     - [5:4]
     - x_hi
   * -
     - [9:8]
     - y_lo
   * -
     - [13:12]
     - y_hi
   * -
     - [16]
     - wrap_x
   * -
     - [17]
     - wrap_y
   * - ``LINK_DOWN``
     - [6:0]
     - output p is down, and the allocator grants its requests without a
       credit check and drops the flits
   * - ``LINK_INIT``
     - [6:0]
     - a write of 1 to bit p closes link p for a restart and clears its latched
       fatal error. Bits written 0 have no effect
   * - ``LINK_STATUS``
     - [6:0]
     - link p is up
   * -
     - [14:8]
     - fatal error latched on link p, cleared by ``LINK_INIT`` and by a reset
       of a domain of the link
   * - ``IRQ_STATUS``
     - [6:0]
     - set by a fatal error on link p, cleared by writing 1
   * - ``IRQ_ENABLE``
     - [6:0]
     - interrupt enables
   * - ``ROUTE[i]``
     - [2:0]
     - output port code
   * -
     - [3]
     - descend, which moves a class-0 flit to class 1
   * -
     - [4]
     - valid
   * - ``COUNT[p][k]``
     - [15:0]
     - count, saturating at 0xFFFF. Any write clears it

The interrupt ``apb_irq`` is the OR of ``IRQ_STATUS`` and ``IRQ_ENABLE`` bit
by bit, passed through a synchronizer into ``apb_clk``. It follows a change of
either register within four ``apb_clk`` cycles.

Event counters
--------------

Port p of ``COUNT[p][k]`` is the port code: 0 to 3 for the slices, 4 for the
network port and 5 and 6 for Z+ and Z−.

.. list-table::
   :header-rows: 1
   :widths: 6 18 76

   * - k
     - Counter
     - Counts one for every
   * - 0
     - CRC errors
     - DATA flit that entered at port p and was discarded for a failed CRC
   * - 1
     - control corrected
     - flit that entered at port p with a corrected control field
   * - 2
     - control fatal
     - uncorrectable control field at port p, including type 3, a Z flit with
       a VC other than 4 or 5, and an uncorrectable first half on a locked Z
       receiver
   * - 3
     - discards
     - flit that entered at port p and was discarded by the class rule, the
       table checks or as an overflow, and flit dropped at output p because
       ``LINK_DOWN`` marks it down
   * - 4
     - flushed
     - flit flushed from the input buffer of link p when it closed, DATA flit
       that arrived at port p while its receiver was closed, DATA flit
       dropped at output p because the link was not up when it got there, and
       DATA flit lost from the transmit queue of Z link p in a ``z_tx_rst_n``

A Z receiver that is not aligned decodes nothing and counts nothing.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one resource or
address, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Several inputs request one output in one cycle, for one VC or for
       several
     - At most one grant per output per cycle. The arbiter picks the
       requesting input that it picked least recently, and grants it if it
       has credit or its output is down. A pick without credit leaves the
       output idle in that cycle
   * - Several VCs of one input have flits
     - ``vc_select`` presents one VC per cycle in round-robin order and
       prefers VCs whose head flit has credit. The order between VCs is free,
       and flits of one VC keep their order
   * - Inner staging and the other Z input want one Z output
     - The outer allocator picks in round-robin order and grants each Z
       output at most once every two core cycles
   * - A grant and a credit return on one occupancy counter in one cycle
     - Both are applied (+1 and −1), so the counter is unchanged
   * - A credit return for a counter at zero
     - Cannot happen with a correct peer. The counter stays at zero
   * - A route table write while that entry routes traffic
     - The new entry applies from the cycle after the write reaches the slice
       or the network port. A flit routed in that cycle uses either the old or
       the new entry, whole. Which one is free per flit, and all copies of the
       table decide the same way for one flit. A flit routed after the write
       has completed on APB uses the new entry. Flits already routed keep
       their route
   * - A ``COORD`` or ``REGION`` write while traffic runs
     - The same rule as for a table entry. Change them only while no traffic
       flows, because flits routed under the old and the new values may meet
   * - ``LINK_DOWN`` set while flits are buffered for that output
     - From the cycle after the write reaches the allocator, requests for that
       output are granted without a credit check, dropped and counted as
       discards on that output. Flits granted earlier are sent if the link is
       up, or dropped and counted as flushed if it is not
   * - ``LINK_DOWN`` cleared while requests wait
     - From the cycle after the write reaches the allocator, the credit check
       applies again. Dropped flits did not change the occupancy counters
   * - ``LINK_INIT`` while traffic runs on that link
     - The link closes at once and both ends restart. Flits buffered from that
       link are flushed, DATA flits granted toward it and not yet sent are
       dropped, both counted as flushed. Flits for it in other buffers wait
       until it is up again
   * - ``LINK_INIT`` and a fatal error on one link in one cycle
     - The fatal error is latched, and the link stays closed until the next
       ``LINK_INIT``
   * - A write of 1 to an ``IRQ_STATUS`` bit and a new fatal error on that
       link in one cycle
     - The bit stays set
   * - A write to ``COUNT[p][k]`` and an event on it in one cycle
     - The event is counted after the clear, so the counter reads 1
   * - Two events on one counter in one cycle
     - Both are counted
   * - An APB write followed by a read of the same register
     - They are carried out in order, and the read returns the written value
       (for ``COUNT``, the events since the clear)
   * - An APB access while the core domain is in reset
     - It ends in its first access cycle with ``apb_pslverr`` and has no
       effect
   * - ``<p>_peer_ready`` or ``net_peer_ready`` falls while we send
     - Flits are whole in one cycle, so none is cut. DATA flits sent before we
       see the low ready reach a closed receiver and are counted as flushed
       there
   * - The ready bit of a Z peer falls while we send a flit
     - The flit in progress is completed, and the change takes effect at the
       flit boundary
   * - A credit in a flit that fails its CRC
     - The credit is used, because SECDED protects the control field
   * - A credit in a header while the link is not up
     - Ignored
   * - A DATA flit arrives while our receiver is closed
     - Dropped and counted as flushed. The control fields of NULL and TRAIN
       flits are still read
   * - A flit arrives while the core domain is in reset
     - Ignored and not counted
