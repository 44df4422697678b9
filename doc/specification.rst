==========================
Williton-RTR specification
==========================

Design
======

Williton-RTR is the scale-up router of one accelerator die. A pod holds 128
dies. Each board carries a 4x4 torus of dies, and eight boards form a ring.
Each die therefore has X+, X−, Y+ and Y− links to its neighbours on the
board and Z+ and Z− links to the two neighbouring boards. A die is named by its
coordinates x and y (0 to 3) and its board z (0 to 7). The router also has a
network port to the die's network and an APB port for its registers.

The block is built in ASAP7 for 1.125 GHz. It has two levels:

- The inner port slice ``rtr_slice`` is hardened once and placed four times,
  for X+, X−, Y+ and Y−.
- The top ``rtr_top`` holds the inner 6x6 crossbar and its allocator, the outer
  stage for the Z links with a 3x3 crossbar, the network port, the APB
  registers, the Z link logic and the SerDes PHY macro ``rtr_phy``.

An inner port moves one 256-bit flit per core cycle (288 Gb/s). A Z link moves
one flit every two PHY cycles at 875 MHz (112 Gb/s). A flit is a self-routed
packet, so there is no wormhole state and the only allocation is the switch
allocation.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 8 74

   * - Unit
     - Level
     - Contents
   * - ``link_rx``
     - slice
     - link input register, SECDED correction of the link control, CRC-32
       check, extraction of credits, ready and ack, error events
   * - ``route_compute``
     - slice
     - region test, dimension order with datelines, route table, class rule and
       discard checks
   * - ``input_buffer``
     - slice
     - 128 flits in four 128x64 macros, free list, per-VC linked lists, private
       slots and common pool
   * - ``vc_select``
     - slice
     - picks one VC each cycle and requests the output of its head flit
   * - ``link_tx``
     - slice
     - inserts credit returns, ready and ack, generates SECDED and CRC, link
       output register
   * - ``inner_alloc``, ``inner_xbar``
     - top
     - six output arbiters with credit counters, and the 6x6 crossbar of
       256-bit flits
   * - ``net_port``
     - top
     - network port ingress (8-flit buffer, route compute) and egress
   * - ``outer_stage``
     - top
     - staging buffer, 3x3 crossbar (Z+, Z−, inner), Z route compute with the
       ring dateline, promotion between levels, Z credit counters
   * - ``z_rx`` (two)
     - top
     - receive words at the PHY edge, alignment, two 64-flit two-clock
       queues, CRC check, credit extraction
   * - ``z_tx`` (two)
     - top
     - 32-flit two-clock transmit queue, credit, ready and ack insertion,
       SECDED and CRC, lane output
   * - ``apb_regs``
     - top
     - APB slave, handshake into ``core_clk``, configuration bus, counters and
       interrupt

The six inputs and the six outputs of the inner crossbar are the four slices
(numbered by their port code 0 to 3), the network port (4) and the outer stage
(5). Port codes name the router's ports everywhere:

.. list-table:: Port codes
   :header-rows: 1
   :widths: 10 20 70

   * - Code
     - Port
     - Crossbar input and output
   * - 0, 1, 2, 3
     - X+, X−, Y+, Y−
     - 0, 1, 2, 3 (the slices)
   * - 4
     - network port
     - 4
   * - 5, 6
     - Z+, Z−
     - 5 (the outer stage, which receives the direction with the request)
   * - 7
     - none
     - an invalid route

Flits and link control
======================

All links carry 256-bit flits with the layout below. The first 16 bits are the
link control, which changes from hop to hop and is protected by a separate
SECDED code. The CRC covers everything else.

.. list-table:: Flit layout
   :header-rows: 1
   :widths: 15 85

   * - Bits
     - Field
   * - [10:0]
     - link control data d[10:0]
   * - [14:11]
     - Hamming check bits c[3:0] of d
   * - [15]
     - overall parity: the XOR of bits [15:0] is 0
   * - [17:16]
     - destination x
   * - [19:18]
     - destination y
   * - [22:20]
     - destination z (board)
   * - [29:23]
     - region index, 0 to 127
   * - [30]
     - poison, set only by a source and carried unchanged
   * - [31]
     - reserved, sent as 0 and ignored
   * - [223:32]
     - payload
   * - [255:224]
     - CRC-32 over bits [223:0]

.. list-table:: Link control data
   :header-rows: 1
   :widths: 12 14 74

   * - d bits
     - Field
     - Meaning
   * - [1:0]
     - type
     - 0 NULL (no data, carries credit, ready and ack), 1 DATA, 2 TRAIN (Z
       links only), 3 reserved and treated as uncorrectable
   * - [4:2]
     - vc
     - {class[1:0], dateline}, so the VC number is class × 2 + dateline
   * - [5]
     - cr_valid
     - the flit returns one credit
   * - [8:6]
     - cr_vc
     - VC of the returned credit
   * - [9]
     - ready
     - the sender's receiver is open (on X, Y and the network port the
       ``ready`` port's value of the cycle before, which the partner ignores)
   * - [10]
     - ack
     - the sender has seen our ready low, has stopped sending data and has set
       its send credits toward us to full

The link control uses a systematic SECDED(16,11) code. Data bit d[i] takes the
i-th Hamming position of the list 3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, and
check bit c[k] is the XOR of the data bits whose position has bit k set:

.. list-table:: Check bits
   :header-rows: 1
   :widths: 15 15 70

   * - Check
     - Flit bit
     - XOR of
   * - c[0]
     - 11
     - d0, d1, d3, d4, d6, d8, d10
   * - c[1]
     - 12
     - d0, d2, d3, d5, d6, d9, d10
   * - c[2]
     - 13
     - d1, d2, d3, d7, d8, d9, d10
   * - c[3]
     - 14
     - d4, d5, d6, d7, d8, d9, d10

Two encodings serve as test vectors: d = 0x001 gives bits [15:0] = 0x9801, and
d = 0x7FF gives 0xFFFF. To decode, the receiver forms the syndrome s as the
received check bits XOR the recomputed ones, and p as the XOR of all 16 bits.

.. list-table:: Decoding
   :header-rows: 1
   :widths: 12 18 70

   * - p
     - s
     - Outcome
   * - 0
     - 0
     - clean
   * - 1
     - any
     - single error, corrected: bit 15 when s is 0, the check bit when s is a
       power of two, else the data bit at position s
   * - 0
     - not 0
     - uncorrectable

A control field that decodes to type 3 after correction is also uncorrectable.

The CRC is the standard CRC-32 of IEEE 802.3 (reflected polynomial 0xEDB88320,
initial value all ones, final inversion, as computed by zlib) over the 28 bytes
B[k] = flit[8k+7:8k], k = 0 to 27. The 32-bit value is stored in flit[255:224]
with its bit 0 at flit bit 224. The CRC of 28 zero bytes is 0x807077E9, and
that of the bytes 0, 1, 2, ..., 27 is 0xD708085D.

Each link output (X, Y, Z and network egress) regenerates bits [15:0] and the
CRC over the header as sent, and each link input checks them. When a flit is
written into any buffer of the router, its link control data is replaced by
type DATA and the output VC. The other control bits and the CRC of a stored or
crossing flit carry no meaning.

Classes and routing
===================

The eight VCs are four classes with two dateline VCs each. A flit's class only
rises, which keeps both levels free of deadlock at mixed link rates. Classes 0
and 1 are the two VC sets of *Defect-driven Locality-preserving Routing*
(section 4.4). A flit does not return to a lower set, which is the condition of
the deadlock proof in section 4.5 of that document, and the dateline VCs break
the cycles of each torus ring.

.. list-table:: Classes
   :header-rows: 1
   :widths: 10 14 76

   * - Class
     - VCs
     - Used for
   * - 0
     - 0, 1
     - the inner leg on the source board, first VC set of the reference
       routing
   * - 1
     - 2, 3
     - the inner leg after the first descending hop between regions (second
       set)
   * - 2
     - 4, 5
     - the Z leg around the ring of eight boards, and the only class on a Z
       link
   * - 3
     - 6, 7
     - the inner leg on the destination board after the Z leg (detours only)

Each router holds its coordinates, the bounding box of its region (x_lo, x_hi,
y_lo, y_hi with the flags wrap_x and wrap_y) and a route table of 72 entries,
each with a valid bit, a descend bit and a port code. The table size is the
parameter ``TABLE_ENTRIES`` (32 to 128 accepted). It was set to 72 after the
first synthesis, because that size brings the slice nearest its planned 20,000
cells (see the run records). As in section 5.4 of the
reference document, the source carries the index of the destination's region in
the header, so that each router only reads its table at that index and needs no
bounding-box match. Routing is X, then Y, then Z. At each input the route is
computed in this order:

1. If the destination x and y equal the router's, a destination z equal to
   the router's z goes to the network port with the class kept and the dateline
   cleared. Another z goes to Z, promoted to class 2. The direction is the
   shorter way around the ring of eight: Z+ when (dest z − my z) mod 8 is 1 to
   4, else Z−.
2. If the destination lies inside the region box, the flit takes dimension
   order, X first, with its class kept. A coordinate lies inside the box when
   it lies in [x_lo, x_hi]. When x_lo is greater than x_hi, the range wraps
   through 3 to 0. With wrap_x set, the flit takes the shorter way around the
   ring of four, and + when both ways are two hops. With wrap_x clear, it moves
   + when the destination's offset (dest x − x_lo) mod 4 is larger than that
   of the router, and − when it is smaller. Y works the same way.
3. Otherwise the table is read at the flit's region index. The entry gives the
   output port. A class-0 flit whose entry has descend set moves to class 1,
   and class 1 stays 1. An entry port of 5 or 6 promotes to class 2.

A hop crosses a ring's dateline when it goes + from 3 to 0 or − from 0 to 3
(on Z, Z+ from board 7 to 0 or Z− from 0 to 7). The output dateline bit is 1
when the hop crosses the dateline, or when it continues the direction in which
the flit arrived and the flit's dateline bit is already 1. A turn or a
promotion clears it. A flit that enters at X− travels +x, X+ travels −x, Y−
travels +y and Y+ travels −y. A flit that enters at the network port or from Z
has no arrival direction.

The outer stage routes the Z part. A class-2 flit that arrives on a Z link
continues in the direction it travels (from Z− it leaves on Z+, from Z+ on
Z−) while its destination z differs from the router's, whatever its
destination x and y. It never turns back on the ring, and its dateline bit
stays 1 once set. Once its destination z is reached, it enters the
inner level as class 3 and is routed by rules 1 and 2 only.

A flit is discarded at route compute in the cases below. It takes no buffer
slot, returns its credit upstream and is counted as a discard on its input
port.

- It arrives on an inner link (X, Y or the network port) in class 2, or enters
  at the network port in class 3.
- Its route leads to Z in class 3, which would lower its class.
- It is in class 3 and needs the table.
- Its region index is at least ``TABLE_ENTRIES``, its entry is not valid, or
  its entry names port 7.

A route back to the flit's input port is allowed. An output that is marked
down is handled at the allocator, which grants and drops the flit (see *Links
out of service* below).

Because class 3 has a single VC set, a class-3 leg stays inside the
destination's region in dimension order. You must therefore program the route
tables so that a detour over Z lands on a die inside the destination's region.
Set wrap_x or wrap_y only when the box covers the whole ring in that dimension.

Buffers and credits
===================

Each buffer is counted by its sender, so a flit is sent only when a slot is
sure to be free. Credits return in-band on the X, Y and Z links, in the header
of a flit going the other way, or in a NULL flit when no data goes out. The
network port returns credits on sideband wires.

Slice input buffer
------------------

Each slice stores 128 flits in four 128x64 macros. Macro k holds flit bits
[64k+63:64k] of each slot. A common free list hands out slots, and each VC
keeps its flits in a linked list, with the next pointers and the route result
of each slot in flip-flops. Each VC has four private slots, and the other 96
slots form a pool, an organization that section 5.4 of the reference document
also uses. Sender and receiver apply the same admission rule to the same
occupancies, so they always agree on whether a flit takes a private or a pool
slot. With occ[v] the number of flits of VC v in the buffer, and pool_used the
sum over all VCs of max(0, occ[v] − 4), a flit for VC v may be sent when occ[v]
< 4 or pool_used < 96.

A VC can therefore always advance, and a single VC can hold up to 100
slots. A flit that arrives when the rule does not hold is an overflow. It is
dropped and counted as a discard, and no credit is returned. A correct sender
does not cause one.

The top's allocator keeps these occupancies per output and VC. A grant adds
one and a returned credit subtracts one. The die network's receive buffer
behind the network port follows the same 128-slot rule.

Network port, staging and Z queues
----------------------------------

.. list-table:: Buffers at the top
   :header-rows: 1
   :widths: 22 22 56

   * - Buffer
     - Size
     - Counted by
   * - network port ingress
     - 8 flits in flip-flops, shared by all VCs
     - the die network, with 8 credits in total
   * - staging on the outer stage's inner input
     - 2 flits for each Z direction and VC 4 or 5
     - the inner allocator, by the direction and VC that the request names
   * - Z input queue
     - two 64-flit queues per direction, one for VC 4 and one for VC 5
     - the outer stage, with 64 credits per VC
   * - Z transmit queue
     - 32 flits per direction
     - the outer allocator, which grants each Z output at most once every two
       core cycles

Credit loops
------------

A VC runs at the full rate only if its credits come back before its slots run
out. The loop of an inner link, counted from the grant that sends a flit to the
moment its credit frees the sender's counter, follows from the pipeline:

.. list-table:: Inner credit loop
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Step
   * - 0
     - grant in the sending router, occupancy + 1
   * - 1 to 4
     - crossbar input register, top output register, slice input register,
       link output register
   * - 5 to 8
     - receiving router: input register, route compute, buffer write, read and
       grant
   * - 9 to 13
     - pop, which frees the slot, credit register in the link transmitter,
       pending count, offer register, link output register with the credit in
       its header
   * - 14 to 17
     - sending router: input register, credit registered toward the top, credit
       held, occupancy − 1

The loop inside the two routers is therefore 17 cycles. With L further cycles
each way in the die-to-die link outside the block, a lone VC with its 100 slots
keeps one flit per cycle while 17 + 2L ≤ 100, that is for L up to 41 cycles
(36 ns), which holds on every link that the ack guard allows (see Link bring-up
and restart). Traffic spread over all eight VCs may use all 128 slots.

A Z link sends one flit every 2 × 1.1428 ns = 2.286 ns, so the 64 flits that
one VC may have in flight take 64 × 2.286 ns = 146 ns to send. The loop must
close within that time for one VC alone to fill the link. Counting the
crossings and queues stage by stage gives about 31 ns inside the two blocks:

.. list-table:: Z credit loop inside the two blocks
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Time
   * - grant, two half-flit writes into the transmit queue
     - 2 core cycles, 1.8 ns
   * - write pointer into ``z_tx_clk``, two reads, output register
     - 6 PHY cycles, 6.9 ns
   * - peer: receive register and two half writes
     - 3 PHY cycles, 3.4 ns
   * - peer: write pointer into ``core_clk`` (three flops), read and pop
     - 6 core cycles, 5.3 ns
   * - peer: freed count into ``z_tx_clk``, wait for the next flit, output
     - 7 PHY cycles, 8.0 ns
   * - receive register, control decode, credit count into ``core_clk``
     - 2 PHY and 4 core cycles, 5.9 ns
   * - total
     - about 31 ns

This leaves about 115 ns for the two PHY passes and the cable, against 100 ns
allowed. The testbench's PHY model adds a round trip of at least 60 ns outside
the block. Our freed-slot counts cross into ``z_tx_clk`` as Gray counters and
each sent flit carries one credit return, so a credit does not wait behind
queued flits.

The network port's sender holds 8 credits, one per flit in the ingress buffer.
Our share of that loop, from ``net_in_valid`` to ``net_credit_out_valid`` for
an uncontended flit, is planned at four cycles. The die network keeps one flit
per cycle if it sends the next flit within four cycles of a returned credit.

The staging buffer is released when the outer allocator moves a flit into the
transmit queue. The loop runs from the inner grant through the crossbar's two
registers and the staging write to the outer grant, and the inner allocator
counts the release in the cycle it arrives, so the loop takes four core cycles.
At one grant every two core cycles, two slots per direction and VC cover it.
The Z link itself needs only 0.389 flit per core cycle (437.5 Mflit/s at
1.125 GHz).

Pipeline
========

The uncontended path from an inner port to an inner port has eight stages:

.. list-table:: Inner pipeline
   :header-rows: 1
   :widths: 10 16 74

   * - Stage
     - Place
     - Work
   * - 1
     - slice
     - link input register
   * - 2
     - slice
     - SECDED correction, CRC check and route compute, registered
   * - 3
     - slice
     - buffer write (slot from the free list, macro write, list append), and
       the read address of the next head flit
   * - 4
     - slice and top
     - head flit read from the macros, request from a register and allocation
       in the same cycle, flit and grant registered at the crossbar input
   * - 5
     - top
     - crossbar traversal with the registered grant
   * - 6
     - top
     - output register toward the destination
   * - 7
     - slice
     - destination slice input register
   * - 8
     - slice
     - header with credit, ready and ack, SECDED and CRC, link output register

A flit whose ``in_valid`` is seen in cycle 0 leaves with ``out_valid`` in cycle
8. The bound is ten cycles and is fixed, because the neighbouring dies size
their buffers to it. The testbench measures the real value.

Allocation takes one cycle across the boundary between the levels. The slice's
request register (valid, port, VC) reaches the top's arbiter for that output,
which picks the requesting input that it picked least recently and checks the
credit of the requested VC. The grant returns into the slice in the same cycle.
In the slice it only loads the request register, so the grant path is short. The
buffer macros read the next flit before the grant is known, on the assumption
that the present request will be granted. Each VC keeps a register with its
second flit, so that one VC can be granted in consecutive cycles. When the
grant does not come and the flit read is the requested VC's second, the
request lapses for one cycle and the head is read again. A denied request to
any other VC's head goes out in the next cycle as usual. A request whose VC
has the credit hint, when no other flit that could follow it has the hint,
reads its own head again instead, stays out until it is granted, and leaves
the cycle after its grant without a request. The top also sends
each slice a registered hint of which output VCs have credit, and
``vc_select`` prefers VCs whose head flit has credit. A request to an output
that is marked down is always presented.

The VC arrives too late to pass through both the credit check and the
arbiter, so the arbiter picks among the requests alone and checks the credit of
the winner in parallel. A winner without credit is not granted, and it still
goes to the back of the output's order, so that the next request in turn is
served in the following cycle. The output then stays idle for that cycle even
if another input had credit. An input that does not request keeps its place in
the order, so a request that lapses after a denial still moves up with every
pick ahead of it. A request with credit is granted after at most five picks of
inputs that were ahead of it. A winner lacks credit when a grant took the last
slot in the cycle before, or when its slice presents a VC without the credit
hint, which ``vc_select`` does only when none of its VCs has the hint. An
output's link state, which also leaves the slice late, likewise only gates the
winner.

The grant is known too late in the cycle to steer 256 bits for each output.
The crossbar therefore registers the six requesting flits and the grants at the
end of the request cycle, and crosses them into its output register in the
next cycle.

Flits that enter on one input in one VC and leave on one output keep their
order. There is no order between VCs. The request-to-grant loop is the main
timing path between the levels.

Z links
=======

A Z flit is four 64-bit words on two lanes over two PHY cycles. The first cycle
carries flit[127:0] (lane 0 bits [63:0], lane 1 bits [127:64]) and the second
cycle flit[255:128]. Lanes 0 and 1 of the PHY serve Z+ and lanes 2 and 3 serve
Z−. Each direction has a 128-bit receive bus on its receive clock
(``zp_rx_clk`` or ``zm_rx_clk``) and a 128-bit transmit bus on ``z_tx_clk``.

Alignment
---------

The receiver must find which PHY cycle starts a flit. A transmitter sends TRAIN
flits whenever it may not send data or NULL flits, which is while its own
receiver is closed or the peer's ready is low. A TRAIN flit has type 2 with
valid ready, ack and credit fields, header fields 0, bits [127:32] set to 0xA5
in every byte (pattern A) and bits [223:128] set to 0x5A in every byte
(pattern B), and a normal CRC.

An unaligned receiver looks at each 128-bit word. A word whose bits [127:32]
equal pattern A and whose control field is correctable and of type TRAIN is a
first half. Whenever the word at phase 0 is not a first half, the receiver
slips its phase by one PHY cycle. It locks after four consecutive TRAIN first
halves at the same phase. Until it is locked, it decodes nothing and its ready
stays low. A receiver is unaligned after its reset, after a fatal error and
after a slip, which is a first half seen at phase 1. A locked receiver treats a word at phase 0 with an
uncorrectable control field as a fatal error. The second half of a TRAIN flit
starts with 0x5A5A, which decodes as uncorrectable, so a phase error is found
on the first TRAIN flit.

While the transmit side is in reset, it sends the first half of a TRAIN flit
with ready low in every PHY cycle, so the peer closes. Every word is then a
first half, so the peer slips within two PHY cycles and realigns to the
transmit phase that restarts after the reset, without a fatal error. A DATA
flit whose second half has not left when the reset comes stays in the
transmit queue, and it is dropped and counted as flushed with the queued
flits. Its first half may have left, and the peer's slip discards it.

Receive and transmit
--------------------

The receive words are registered at the PHY edge on the receive clock. The
control field is corrected from the first half, and the two halves are written
into four two-clock 128x64 macros at one address, the first half into macros 0
and 1 and the second into macros 2 and 3. VC 4 uses slots 0 to 63 and VC 5
slots 64 to 127. The write pointers cross into ``core_clk`` as Gray counters
through three flops, and the CRC is checked on the core side when the flit is
read. Credits received in the peer's flits are counted per VC on the receive
clock and cross into ``core_clk`` as Gray counters for the outer stage's send
counters.

A DATA flit that arrives on a Z link with a VC other than 4 or 5 has no queue.
It is treated like an uncorrectable control field.

On the transmit side the core writes half a flit per core cycle into two
two-clock 64x64 macros: entry 2k holds the first half of flit k and entry 2k+1
the second, for 32 flits. The transmit side reads one entry per PHY cycle,
fills in the link control (VC kept, one credit return, ready and ack), encodes
SECDED and CRC, and drives the lanes. With no data flit ready it sends a NULL
flit, or a TRAIN flit as above. Because the CRC is linear, the payload's share
of it may be computed on the core side.

Two-clock queues
----------------

A two-clock queue passes Gray pointers with held data between its sides. A
reset on either side first closes the queue on the far side through a request
and acknowledge handshake. Each side clears its pointers only after the far
side has acknowledged that it is closed or is itself in reset. The queue opens
again when both sides are out of reset and both have cleared, so neither side
ever samples a pointer jump while it is open.

Link bring-up and restart
=========================

All links (X, Y, Z and the network port) have a ready handshake. Each end keeps
its receiver OPEN or CLOSED and sends ready = OPEN, on the ``ready`` port for
X, Y and the network port and in the header bit on Z. The link is up when our
receiver is open and the peer's ready is 1. DATA flits are sent only while the
link is up. While the link is not up, the top holds the link's occupancy
counters at zero with their credit hint low, so flits for it wait in their
buffers.

An end closes its receiver in four cases:

- A clock domain on its side of the link is in reset. For X, Y and the network
  port this is the core domain, and for Z also the link's receive domain and
  the transmit domain.
- A fatal control error occurs on the link.
- Software writes the link's bit in ``LINK_INIT``.
- The peer's ready falls from 1 to 0, so that a restart is always two-sided.

When an end closes, it flushes the link's input buffer and counts the stored
flits as flushed, clears its pending credit returns for the link, stops sending
data and sets its send credits toward the peer to full. DATA flits that were
granted toward the link and not yet sent are dropped and counted as flushed.
From then on it sends ack = 1 while the peer's ready is 0, in a NULL flit each
cycle on X, Y and the network port and in TRAIN flits on Z. DATA flits that
arrive while the receiver is closed are dropped and counted as flushed. On Z,
DATA flits that arrive before the closed receiver has realigned are dropped and
not counted. The control fields of NULL and TRAIN flits are still read.

A closed receiver opens when its flush is done, its domains are out of reset,
no fatal error is pending, and it has received a flit with ack = 1 after an
ack guard has run out. The ack tells it that the peer saw its ready low and
stopped, and because a link delivers in order, no older data flit can follow.
The guard is needed because a peer keeps sending ack until it sees our ready
high, so for one link round trip after a link comes up, acks that answer the
previous close are still on the wire. An end that closes again in that window
would take one of them for the answer to its new close, reopen while the peer
never saw its ready low, and then take a credit for a flit sent before the
close. The guard is loaded at every close and at reset release, and no ack
counts until it has run out. It is 32 core cycles on X, Y and the network
port, which covers a link that adds at most 14 cycles each way, and on Z it
must cover the Z round trip with up to 100 ns outside the block. A sender
clears ack and may send data again once it sees the peer's ready at 1 and its
own receiver is open.

The link message model found this case (see Protocol models); its sequence is
kept as a testbench case.

Once all domains have left reset, both ends of a link therefore see the other's
ready low, send ack, open and come up without software. A fatal error keeps the
link closed until software writes ``LINK_INIT`` or a domain of the link is
reset.

Errors
======

.. list-table:: Link errors
   :header-rows: 1
   :widths: 30 70

   * - Error
     - Outcome
   * - single-bit error in bits [15:0]
     - corrected and counted, the flit proceeds
   * - uncorrectable control field (including type 3)
     - the flit is dropped without a credit return, because its VC is unknown.
       A fatal error is counted and latched, and the link closes until
       ``LINK_INIT``
   * - CRC failure of a DATA flit
     - the flit is discarded at the link input, takes no slot, returns its
       credit and is counted. Its corrected control fields are still used
   * - CRC failure of a NULL or TRAIN flit
     - not checked. These flits carry only control fields, which SECDED
       protects

A flit that fails its CRC is not forwarded, because its destination may be
corrupt and routing it could break dimension order. There is no replay. The
poison bit is carried unchanged and is not set by the router.

Links out of service
--------------------

Software marks an output down in ``LINK_DOWN`` when its link has died in
service. From then on, the allocator grants requests for that output without a
credit check and drops the flits, which are counted as discards on that output
port. The input frees the slot and returns the credit as for any grant. Flits
already buffered for a dead link therefore drain, and no VC waits behind them.

Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 18 16 48

   * - Clock
     - func period
     - shift period
     - Drives
   * - ``core_clk``
     - 0.8888 ns
     - 10 ns
     - slices, crossbars, allocators, network port, registers
   * - ``zp_rx_clk``
     - 1.1428 ns
     - 10 ns
     - Z+ receive registers and queue write side, PHY receive clock pin
   * - ``zm_rx_clk``
     - 1.1428 ns
     - 10 ns
     - Z− likewise
   * - ``z_tx_clk``
     - 1.1428 ns
     - 10 ns
     - both Z transmit sides, PHY transmit clock pin
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - APB slave

The five clocks are mutually asynchronous. Single-bit crossings use two-flop
synchronizers, and three flops in ``core_clk``. Queues cross with Gray pointers
and held data, and APB accesses cross into ``core_clk`` with a request and
acknowledge handshake. All registers that APB reaches are in the core domain.

Each domain has an active-low reset, asserted asynchronously and released
through a synchronizer (three flops for ``core_rst_n``, two for the others).
Behind the synchronizer the flip-flops use synchronous reset, because ASAP7
scan flops have no reset pin. No port accepts a transfer while the logic behind
it is in reset: its ready or ``pready`` stays low and its inputs are ignored.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 16 40 44

   * - Reset
     - Inside the domain
     - Effect on the others
   * - ``core_rst_n``
     - slices, crossbars, network port, outer stage, all registers and
       counters. The route table becomes invalid and the configuration returns
       to its reset values
     - X, Y and network ready low and no flits sent. Both Z transmitters send
       TRAIN flits with ready low. The two-clock queues close and clear. APB
       accesses end at once with ``pslverr``, and ``apb_irq`` falls
   * - ``zp_rx_rst_n``
     - Z+ receive registers, alignment, queue write side and received-credit
       counters
     - the Z+ link closes: its input queue is flushed, its send credits return
       to full, and Z+ data in the transmit queue is dropped and counted as
       flushed. Flits for Z+ wait in staging and in their buffers until the
       link is up again. Other links and APB continue
   * - ``zm_rx_rst_n``
     - the same for Z−
     - the same for Z−
   * - ``z_tx_rst_n``
     - both transmit sides, which send TRAIN first halves with ready low
     - both Z links close at our end. The peers see ready low and close, and
       retrain when our transmitters send TRAIN flits after the reset
   * - ``apb_rst_n``
     - APB slave and its synchronizers, ``pready`` and ``apb_irq`` low
     - traffic and register contents are kept. An access in flight is
       abandoned, and its write may or may not have been applied

After any reset the affected links come up through the handshake above. None
of the flits lost in a restart is delivered twice, and all are counted as
flushed except those on a Z link that arrive before its receiver has realigned.

Modes and scan
--------------

The block has two timing modes. In ``func`` each clock runs at its functional
period. In ``shift`` every clock runs at 100 MHz with ``scan_en`` high. The
design is full scan: every flop except the synchronizer stages is a scan flop,
and each chain stays within one clock domain. Clock gates sit behind the
``rtr_clock_gate`` wrapper around ``ICGx1_ASAP7_75t_R``, with their test enable
tied to ``scan_en``. The block has 16 chains, two in each slice and eight in
the top (four on ``core_clk`` and one on each other clock). The scan ports are
declared in the RTL at both levels, and the chains are stitched by scan
insertion.

Floorplan and clocking
======================

Sizes
-----

A slice holds 20,000 planned cells at about 0.15 um² (3,000 um²) and four
128x64 macros of 8.36 x 33.6 um (281 um² each, 1,124 um²). At 54% utilization
it needs (3,000 + 1,124) / 0.54 = 7,640 um², so a slice is about 64 x 120 um.
Its height is rounded to a whole number of row pairs (0.54 um) so that mirrored
copies stay on the rows.

The die width is set by the north row: an edge margin of about 4 um, a slice
(64 um), a channel (12 um), the PHY with its halo (200 um), a channel, a slice
and a margin, or 360 um in all. A first outline of 1.4:1 gave a height of
257 um, which left only 2.2 um between the north and south slices once they
were sized from the first synthesis (67.392 x 125.280 um). The height is
therefore set by the west column instead: two slices, a channel of 11.88 um
and about 4.3 um at each edge, which gives a die of 366.624 x 271.080 um
(about 1.35:1). The top's area
outside the slices and the halo is about 47,800 um². Its 18,000 to 30,000 cells
(2,700 to 4,500 um²) and twelve Z macros (3,180 um²) fill less than a fifth of
it, so the top is limited by wiring and by the PHY edge, not by area.

.. list-table:: Floorplan
   :header-rows: 1
   :widths: 24 22 54

   * - Object
     - Size (um)
     - Place
   * - die
     - 366.624 x 271.080
     -
   * - PHY ``rtr_phy``
     - 180 x 60, long side on the edge
     - centred on the north edge, digital pins on its south edge, lanes 0 and 1
       (Z+) to the west and 2 and 3 (Z−) to the east
   * - PHY halo
     - 200 x 70
     - no cells. Signal wires and supply straps cross it to the PHY's pins
   * - PHY outline
     - 180 x 60
     - no wire, strap or bump of ours on any layer
   * - slices
     - about 64 x 120
     - X− north-west (R0), Y− south-west (MX), X+ north-east (MY), Y+
       south-east (R180), a few um inside the die edge
   * - channels
     - at most 12
     - between slices, between a slice and the PHY halo, and between macros at
       both levels
   * - Z macros (12)
     -
     - a row against the PHY halo, Z+ under lanes 0 and 1, Z− under lanes 2 and
       3, pins facing the receive and transmit registers, room for hold
       buffers beside the row
   * - inner crossbar and allocator
     -
     - south of the outer stage, at the centre of the four slices' crossbar
       pins
   * - network port and APB
     -
     - south edge, between the south slices

The X− and Y− links leave on the west edge, X+ and Y+ on the east edge. Each
slice has its link pins on its outer edge (west in the R0 orientation) and its
crossbar pins at its inner corner, on the south half of its east edge, which
faces the top's crossbar. One abstract thus serves all four mirrored
placements. A slice has about 516 link pins, 580 crossbar pins and about 100
configuration, clock and scan pins. The crossbar pins stand 0.106 um apart,
just over twice the M4 track pitch, with the request and grant handshake
nearest the corner. The configuration and scan pins take the west half of the
south edge. The crossbar buses were first split over both sides of the
corner, but the half on the south edge then had to leave sideways through the
12 um channel between the north and south slices, about 600 nets a side, and
the top's trial global route overflowed there.
Inside the slice the four buffer macros form a 2x2 group between the link side
and the crossbar side, pins facing inward.

Routing layers
--------------

Slices route on M1 to M6 and leave every third M6 track free. The top uses
those tracks over the slices for its crossbar and PHY buses, and routes signals
up to M7. M6 runs horizontally at a 64 nm pitch, so the top gets about 625 M6
tracks across the 120 um height of a slice, and M7 gives it 1,000 vertical
tracks across the slice's 64 um width.

Power
-----

The top's grid continues on M8 and M9 to bumps at about 50 um pitch, with none
over the PHY outline. The PHY draws 90 mW (129 mA at 0.7 V) from our grid
through its south-edge supply pins, and the twelve Z macros beside it draw 3 mW
each, so that edge is the grid's hot spot. A dense row of VDD and VSS bumps at
about 25 um pitch runs along the halo's south edge, and a wide M7 to M9 bus
crosses the halo onto the PHY's supply pins. The static drop of each rail is
limited to 2.5%. Because the drops of the two levels add, the limit is split as
0.5% (3.5 mV at 0.7 V) inside the slice and 2.0% (14 mV) at the top.

Clock trees and timing margins
------------------------------

Setup uncertainty is 3% of the period: 26.7 ps on ``core_clk``, 34.3 ps on the
PHY clocks and 300 ps on ``apb_clk`` and in ``shift``. Hold uncertainty is 8
ps, and 5% OCV is applied. Timing is closed at SS (0.63 V, 100 °C) for setup
and at SS and FF for hold.

The three PHY word clocks enter as ports beside the PHY and drive both the
PHY's clock pins and our Z logic. The PHY's 120 ps of internal insertion does
not scale with the corner while our tree does. A branch set 120 ps early at SS
would be only about 70 ps early at FF, and transmit hold would fail by about
38 ps. The PHY branch is therefore balanced for transmit hold at FF, where
setup at SS keeps ample slack, and its hold buffers are counted in the top's
cells. Receive data is valid 500 ps after its clock, which leaves about 600 ps
to the receive registers at the PHY edge.

.. list-table:: Port budgets of the top
   :header-rows: 1
   :widths: 28 18 18 36

   * - Ports
     - Input delay
     - Output delay
     - Left inside the block
   * - X and Y links
     - 355 ps
     - 400 ps
     - 507 ps in, 462 ps out
   * - network port
     - 445 ps
     - 445 ps
     - 417 ps each way
   * - APB
     - 5 ns
     - 5 ns
     - 4.7 ns each way

The time left inside is the period less the external delay and the setup
uncertainty. The slice's budgets are derived from the top's. Its link pins lie
a few um from the die edge, and 50 ps is kept for the top's port buffer and
wire. The request-to-grant loop of 862 ps (the period less uncertainty) is
split into 180 ps in the slice up to its request pins, 430 ps in the top for
the wires both ways, the arbiter's choice and the credit check, and 252 ps
from the grant pin to the slice's registers. The head flit leaves the macros
about 240 ps after the clock (218 ps plus the 10% derate), and the top needs
only wire and the setup of the crossbar's input register after the slice pin.
These budgets are a plan until the first placement of the top has been timed
in all four orientations.

.. list-table:: Port budgets of the slice (plan)
   :header-rows: 1
   :widths: 44 14 14 28

   * - Slice pins
     - Direction
     - External delay
     - Left inside the slice
   * - ``link_in_*``, ``link_peer_ready``
     - in
     - 405 ps
     - 457 ps
   * - ``link_out_*``, ``link_ready``
     - out
     - 450 ps
     - 412 ps
   * - ``xbar_req_valid``, ``xbar_req_port``, ``xbar_req_vc``
     - out
     - 682 ps
     - 180 ps
   * - ``xbar_grant``
     - in
     - 610 ps
     - 252 ps
   * - ``xbar_req_flit`` (from the macros)
     - out
     - 450 ps
     - 412 ps
   * - ``xbar_credit_ok``, ``xbar_down``, ``xbar_out_*``
     - in
     - 450 ps
     - 412 ps
   * - ``xbar_cr_*``, ``xbar_link_up``
     - out
     - 450 ps
     - 412 ps
   * - ``cfg_*`` inputs, ``rst_n``, ``port_id``
     - in
     - 400 ps
     - 462 ps
   * - ``cfg_rd_data``, ``cfg_event``
     - out
     - 400 ps
     - 462 ps

Memories
========

.. list-table:: Memories
   :header-rows: 1
   :widths: 26 22 14 19 19

   * - Memory
     - Macro
     - Count
     - Write clock
     - Read clock
   * - slice input buffer
     - ``fakeregfile_128x64``
     - 4 per slice (16)
     - ``core_clk``
     - ``core_clk``
   * - Z+ and Z− input queues
     - ``fakeregfile_128x64``
     - 4 each (8)
     - ``zp_rx_clk``, ``zm_rx_clk``
     - ``core_clk``
   * - Z+ and Z− transmit queues
     - ``fakeregfile_64x64``
     - 2 each (4)
     - ``core_clk``
     - ``z_tx_clk``

Each memory sits behind the wrapper ``rtr_sram_128x64`` or ``rtr_sram_64x64``,
with a simulation model written by the project, because the kit's model has the
wrong ports. The read is registered in the macro: the data of the address
sampled at a rising read clock appears 218 ps later and holds until the next
read. A read of an address written in the same cycle returns the old data, and
a cycle with the read enable low holds the read data. The write mask is tied to
all ones. The pins are on the left edge on M4, and each macro is turned so that
its pins face the logic that drives them. Each macro draws 3 mW.

The macros have a typical view only, so sign-off derates them by 10%, and the
timing and power figures that rest on them are estimates.

Size
====

The top's unit list (the 6x6 crossbar's multiplexers, four CRC-32 units on the
Z links, the staging buffer and the hold buffers at 960 Z macro inputs) points
to more than the planned 18,000 cells. Each level was counted at its first
synthesis (ASAP7 at SS, before scan and placement), and the plan is corrected
from it below.

.. list-table:: Cell counts
   :header-rows: 1
   :widths: 20 40 40

   * - Level
     - Plan
     - First synthesis
   * - ``rtr_slice``
     - 20,000 cells, 4 macros
     - 19,965 cells at 72 table entries (3,837 flops), 4 macros
   * - ``rtr_top``
     - 18,000 cells (26,000 to 30,000 expected), 12 macros and the PHY
     - 51,808 cells (48,473 logic, 3,316 buffers), 10,443 flops, 12 macros
       and the PHY
   * - whole block
     - about 98,000 cells, 28 macros and the PHY
     - about 131,700 cells, 28 macros and the PHY
   * - scan chain lengths
     - two chains per slice, eight at the top
     - 1,918 and 1,919 flops per slice; at the top four core chains of
       2,264 or 2,265 flops and one chain each of 277 (``zp_rx_clk``), 277
       (``zm_rx_clk``), 458 (``z_tx_clk``) and 85 (``apb_clk``) flops

The top's planned size is therefore corrected to about 52,000 cells. Its
flops explain most of the difference: the network port's eight-flit ingress
buffer with its registers (3,056 flops), the outer stage's staging buffer and
transmit flits (2,307), the six crossbar output registers (1,707), the Z links
(1,673) and the APB registers (726). The top's placed area grows with it, and
the die outline is kept, because the top's logic fits the space between the
slices, the PHY halo and the Z macro row at 58.9% utilization (see the run
records). The sign-off size limit of the top (36,000 cells, so at most
54,000 synthesized, buffers and ties aside) is met by synthesis with about
3,400 cells to spare.

Performance targets
===================

.. list-table:: Targets measured by the testbench
   :header-rows: 1
   :widths: 30 22 48

   * - Figure
     - Target
     - Run
   * - ``inner_flits_per_cycle``
     - at least 1.0
     - least over the four inner link outputs, sustained
   * - ``z_flits_per_cycle``
     - at least 0.5 per ``z_tx_clk`` cycle
     - least over Z+ and Z−, both directions loaded, one VC, PHY model round
       trip of at least 60 ns
   * - ``inner_latency_cycles``
     - at most 10
     - largest uncontended latency from ``in_valid`` to ``out_valid`` over the
       inner ports

Protocol models
===============

The credit protocol with its shared pool, the link restart and the class rule
are model-checked in two Murphi models. The first models the link messages
with two VCs, a small pool, credit return latency and a ring of three routers
with a dateline. The second models the slice's input
buffer pipeline cycle by cycle. Both run outside CI with ``make model``.

.. list-table:: Model results
   :header-rows: 1
   :widths: 30 70

   * - Model
     - Result and what it leaves out
   * - link messages
     - Holds with the ack guard: 416,724 states with faults on one link
       (resets of either end, ``LINK_INIT``, uncorrectable control fields) and
       895,080 states on the three-router ring with its dateline. Without the
       guard it finds a stale ack taken after a quick second close, and
       without the dateline a ring deadlock. It leaves out payload bits, the
       CRC, wide counters, the real table, clocks and the guard's length.
   * - input buffer pipeline
     - Holds at 4 slots, 2 VCs, one private slot and a pool of 2 (4,692
       states). Reading a flit's slot in the cycle that writes it returns the
       old word, so a VC offers a flit only from the cycle after its write,
       which the RTL's registered window already does. It follows this
       specification rather than the RTL's own structures.

The models' files, runs and counterexample sequences are in ``model/``.
