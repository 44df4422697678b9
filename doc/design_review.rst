===========================
Williton-RTR design review
===========================

Before design work began, the plan was reviewed against the requirements by
reviewers who had no part in it. They worked concrete cases through the plan
step by step, recomputed its budgets, and reported only faults that they could
show with a failing case. Rows R1 to R10 are the faults of that review. The
plan was then changed, and the changed plan was reviewed the same way, which
gave rows S1 to S6.

Each row names the run or check that covers it. Testbench runs are selected
with ``+test=``. The other rows name a check of CI, of the flow or of the
sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 29 25

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Only class 2 crosses a Z link, yet the Z input buffer was cut into
       eight fixed queues of 16 flits. 96 of its 128 slots were never used,
       and 16 credits (37 ns at the Z rate) could not cover a loop of about
       25 ns inside the block plus the PHYs and the cable. Credits also waited
       behind up to 32 queued flits, so a loaded reverse direction cut the
       forward rate to about a quarter flit per PHY cycle.
     - high
     - Two 64-flit queues, one for each class-2 VC, cover 146 ns of loop.
       Freed-slot counts cross into ``z_tx_clk`` as Gray counters and are
       inserted at send time.
     - ``+test=workload`` (both directions loaded, one VC, PHY model round
       trip of at least 60 ns, ``z_flits_per_cycle`` at least 0.5).
   * - R2
     - A CRC error that flipped the VC or type bit filed the flit under a
       wrong VC. Sender and receiver occupancies then diverged, a full queue
       could be overrun and a class lowered. An error on a NULL flit lost its
       credit for good, with no replay or resynchronization.
     - high
     - The link control carries a SECDED code and is corrected before use.
       An uncorrectable control field drops the flit, raises a fatal error
       and closes the link until ``LINK_INIT``. A payload error discards the
       flit (see S5).
     - ``+test=errors`` (single-bit errors in each control field, payload
       errors and double-bit control errors on X, Y and Z, with the credit
       counts compared against the receivers at the end).
   * - R3
     - A reset of one domain alone left a two-clock queue with one pointer
       cleared. The core read 27 stale slots after ``zp_rx_rst_n``, and the
       transmit side resent 49 stale flits after ``core_rst_n``. A die in
       reset was overrun by a neighbour that still held 100 of its credits.
     - high
     - Each two-clock queue resets as a unit from either side (completed by
       S6). A ready handshake on each link flushes the input buffer when the
       partner drops ready and restores full credits when it returns
       (completed by S2 and S3).
     - ``+test=resets`` (each of the five resets alone in mid-traffic, then
       traffic and an APB access in the first cycle after it ends).
       ``+test=zreset``, ``+test=ready``, and ``+test=apb`` for APB accesses
       while the core domain is in reset.
   * - R4
     - Crossbar output 5 could deliver a flit every cycle, but a Z transmit
       queue takes half a flit per core cycle. The outer stage had no buffer,
       and one set of eight counters stood for both Z links, so two class-2
       flits granted in consecutive cycles collided.
     - high
     - A staging buffer of two flits for each Z direction and class-2 VC on
       the outer stage's inner input, counted by direction in the inner
       allocator. The outer allocator grants each Z output at most once every
       two core cycles.
     - ``+test=random`` (inner-to-Z and Z pass-through traffic contend for
       one Z output, checked against the reference model for lost or
       duplicated flits).
   * - R5
     - The keep-out banned wires and straps in the 10 um halo, so none of the
       PHY's south-edge pins (about 515 signals and the supplies) could be
       connected.
     - high
     - The halo is kept free of cells only. The metal ban covers the PHY's
       180 x 60 um outline.
     - Floorplan check in CI (no cell in the halo, no wire, strap or bump of
       ours over the PHY). Sign-off routing and LVS of the top.
   * - R6
     - The PHY's 90 mW (129 mA per rail) enters along one 180 um edge with no
       bumps over the keep-out. A sheet model of M8 and M9 with bumps at 50 um
       gave 2.5% to 4.2% drop at the top alone, above its share of 1.9%.
     - high
     - A row of bumps at about 25 um pitch along the halo's south edge and a
       wide M7 to M9 bus onto the PHY's supply pins. The limit is split as
       0.5% in the slice and 2.0% at the top.
     - Sign-off ir check at both levels, with the real bump sites as the
       supply sources.
   * - R7
     - Class 3 has one VC set. A detour on the destination board that must
       climb and then descend either lowers the class or uses one set in both
       directions, which is the cycle that the deadlock proof of
       *Defect-driven Locality-preserving Routing* (section 4.5) excludes.
     - medium
     - A class-3 leg stays in the destination's region in dimension order,
       and the route software picks a Z landing die in that region. A class-3
       flit that would need the table is discarded and counted.
     - Class rule in the link message model (``make model``).
       ``+test=discards`` (a class-3 flit sent to a table route is discarded
       and counted).
   * - R8
     - A link that died in service left its VC's head flit requesting that
       output for ever. A region index beyond the 64-entry table or an
       invalid port code read no entry.
     - medium
     - A down bit per output makes the allocator grant and drop. The region
       index, the entry's valid bit and its port code are checked, and
       failures are discarded and counted.
     - ``+test=discards`` (an output marked down under load, entries out of
       range and invalid). No VC stalls and the counters match.
   * - R9
     - The top's unit list (crossbar multiplexers, four CRC-32 units on
       224 bits, staging, hold buffers at 960 Z macro inputs) came to about
       19,000 cells before registers, synchronizers, APB and the clock tree,
       against an estimate of 18,000.
     - medium
     - The top is counted at its first synthesis and the specification's
       size is corrected from it. Room for hold buffers is left beside the Z
       macro row.
     - First synthesis cell count of each level in the run records, and the
       sign-off size check.
   * - R10
     - The PHY's 120 ps of internal insertion is fixed while our tree scales
       with the corner. A branch set 120 ps early at SS is about 70 ps early
       at FF, and transmit hold fails by about 38 ps.
     - low
     - The PHY branch is balanced for transmit hold at FF, where setup at SS
       keeps ample slack. Its hold buffers are counted in the top's cells.
     - Sign-off timing of the PHY arcs at SS and FF in ``func`` and
       ``shift``, at the top and in the flat timing run.
   * - S1
     - After a reset or an error, a Z receiver cannot tell which PHY cycle
       starts a flit, so it may join the second half of one flit to the first
       half of the next.
     - high
     - An end that may not send data sends TRAIN flits with fixed patterns.
       The receiver slips its phase until it has seen four TRAIN first halves
       at one phase, and a locked receiver treats an uncorrectable control
       field at phase 0 as fatal.
     - ``+test=zreset`` (Z resets at random phases in mid-traffic, with
       realignment and no corrupt delivery). ``+test=resets``.
   * - S2
     - In a one-sided restart one end flushes its input buffer and raises
       ready again, while the other end still counts the flushed flits as
       stored. Their credits never return, and the VC's window shrinks until
       it blocks.
     - high
     - An end also closes when the peer's ready falls, so that a restart is
       always two-sided, and on closing it sets its send credits to full.
     - ``+test=ready`` (the peer's ready dropped and restored on each link,
       with the credit counts compared at the end). ``+test=resets``.
   * - S3
     - When a Z receiver closes and reopens quickly, the peer resets its
       credits to full on seeing the low ready, but flits it sent earlier are
       still in the PHYs and the cable. They arrive after the reopening, on
       top of a full window of new flits, and overflow the 64-flit queue.
     - high
     - A closed receiver opens only after it has received a flit with ack
       set, which the peer sends once it has stopped and reset its credits.
       The link delivers in order, so no older data flit follows. Acks that
       answer an earlier close can still be in flight for a round trip after
       the link came up, so an ack counts only after a guard that is loaded
       at every close and at reset release (the link message model found the
       case without the guard).
     - ``+test=ready`` (ready-low pulses of one cycle on each link,
       including Z, and the model's stale-ack sequence on X+ and Z+, with
       acks from before the second close still in flight; every partner
       checks that the router opens no sooner than one round trip after the
       first ack that answers its latest close). Link message model
       (``make model``), which rejects the rule without the guard. The Z
       guard of 255 receive cycles (291 ns) covers the bench's 97 ns Z round
       trip.
   * - S4
     - Flits for a down output were discarded at route compute, so flits
       buffered before the down bit was set still requested the dead link
       and blocked their VC.
     - medium
     - The allocator grants requests for a down output without a credit
       check and drops the flits. The input frees the slot and returns the
       credit, and the drop is counted.
     - ``+test=discards`` (an output marked down while flits for it are
       buffered).
   * - S5
     - A flit that failed its CRC was forwarded with its poison bit set. Its
       destination or region bits may be the corrupt ones, so it can be
       routed against dimension order, for example X after Y, which closes a
       cycle of channel dependencies and can deadlock the torus.
     - high
     - A DATA flit that fails its CRC is discarded at the link input, its
       credit is returned and it is counted. The poison bit is only carried
       from a source.
     - ``+test=errors`` (payload and header errors, no flit with a bad CRC
       delivered, counters matched).
   * - S6
     - Resetting one side of a two-clock queue cleared its pointer while the
       far side was still open. The far side sampled a pointer jump and could
       read an old flit again.
     - high
     - A reset first closes the far side through a request and acknowledge
       handshake. Pointers are cleared only after the far side has
       acknowledged or is itself in reset, and the queue reopens when both
       sides are out of reset and cleared.
     - ``+test=zreset`` (each Z domain reset and the core reset alone in
       mid-traffic, no flit delivered twice). Sign-off crossings check.
