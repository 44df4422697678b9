Slice routing 11
================

Slice routing 11 is the slice of the mended RTL (d612c43; the flow is that
of 9f7c8c2, with the thread count raised to 12), built from synthesis to
its views with ``make slice-final`` on an empty build folder, and signed
off with ``signoff run signoff/rtr_slice.toml -j 3 --record``. It is the
one layout pass of these RTL changes in the slice:

- ``vc_select`` keeps a hinted request out until it is granted when no
  other flit that could follow has the credit hint, so that a VC with
  credit is not passed over by a VC without it.
- ``link_control`` sends no ack until the peer's ready has been sampled
  after reset, and keeps the one fatal latch of the link, which the top
  reads at configuration address 0x02 for ``LINK_STATUS``.
- ``link_tx`` reports each crossbar flit that it drops while the link is
  not up, and the input buffer counts it as flushed.

The flow keeps sign-off's BUFx4 drive at the inputs, and only the views
count the 100 ps input transition budget (9f7c8c2), which routing 10 had
also counted in its flow.

.. image:: rtr_slice_route11.png

Flow
----

=================================  ==========  ==========
Stage                              Setup SS    Hold FF
=================================  ==========  ==========
placement (53.9%, 23,225 cells)    +1.9        n/a
clock tree (28,592 cells)          -0.8        +3.3
global route, before repair        -231.3      n/a
global route, after repair         -9.8        +10.0
detailed route                     -11.1       +2.2
repair stage (3 swaps), final      -8.0        +2.2
=================================  ==========  ==========

The detailed route took 32 min at 12 threads (peak 14.2 GB) and left 0
markers. Synthesis gave 19,952 cells (routing 10: 19,878).

Sign-off
--------

SIGNOFF OPEN: 25 checks pass, and slack and ir are open.

============  ======================================================
slack         setup -6.7 ps at SS from buffer macro 2's read data to
              ``xbar_req_flit[176]`` (1 of 544 outputs), and -6.1 ps
              from ``xbar_grant`` into ``u_select.req_entry[6]`` (5 of
              8,206 endpoints, 18.5 ps in all); hold passes (+2.2 ps
              at FF)
ir            0.60% on VDD and 0.57% on VSS against 0.5% (the open
              row, as on routings 8 to 10)
clocks        pass: port skew 38.5 ps at SS (limit 44.4 ps), clock
              slew 25.6 ps
power         47.7 mW at TT on the workload
drc, lvs,     pass; 0 router markers
routing
bench,        pass; coverage 100% of lines and branches, mutants
coverage,     100% / 95%, gate simulation 24 of 24
mutants,
gatesim
============  ======================================================

Figures: 27,139 placed cells, cell area 3,910.5 um2, utilization 61.7%,
wire length 179,554 um. ``--record`` wrote them to ``runs/signoff.csv``.

The output path leaves bank 2's macro at the west of the slice, and its
read data runs on one wire to the output buffer at the east edge (36.1 fF
at the macro pin, 147 ps in the buffer with its input wire). Routing 10
missed the same kind of path by 4.3 ps. The grant path runs from the
``xbar_grant`` input buffer through two AO21, a buffer, an OA211 and an
AOI211 into the request entry register. Whether the ``vc_select`` change
lengthened it was not compared with routing 9, whose database was not
kept.

What was not checked
--------------------

No repair by a repeater on the read data wire or by resizing on the
grant path was tried; the top's route was started on these views at once.

Sign-off again at 28c1aae
-------------------------

The slice was signed off again on the same database and GDS with
``signoff run signoff/rtr_slice.toml -j 3 --record`` (signoff 1.6d, 29
min), once the bench's Z transmit reset case counted cut flits exactly
(0800581) and the top's RTL held a cut flit in its transmit queue
(cdad3fe). Only the abstract changed in the slice's views: each edge pin
shows its outer 0.24 um, with the rest as obstruction (359fc27). The
result is that of the first run: SIGNOFF OPEN, 25 checks pass, slack
(-6.7 ps at SS) and ir (0.60% on VDD, 0.57% on VSS) open. Bench 15 of
15, coverage 100% of lines and branches, mutants 100% / 95%, gate
simulation 24 of 24, power 47.7 mW.


Rebuilt from the committed files
--------------------------------

The build folder was lost with its machine, and the slice was built again
from synthesis on an empty folder with the flow of d5f8793 (whose change
to the tree stage's gate balance applies to the top alone):

.. code-block:: text

   make -f flow/rtr_slice.mk place THREADS=12
   make -f flow/rtr_slice.mk placed_views THREADS=12
   make -f flow/rtr_slice.mk final views THREADS=12

Every stage repeated the figures above (placement 53.9%, tree -0.8 ps,
global route -9.8 / +10.0 ps, final -8.0 / +2.2 ps), in 52 minutes from
synthesis to the views. ``signoff run signoff/rtr_slice.toml -j 3
--record`` then ended as before, SIGNOFF OPEN with 25 checks passing and
slack (-6.691 ps setup at SS, +2.154 ps hold) and ir open, and wrote the
same figures to ``runs/signoff.csv``. The repair stage was built before
c3e3121 added the top's port register leaf swaps to it; the slice sets no
limit for them, so a later build repeats the stage with the same result.
