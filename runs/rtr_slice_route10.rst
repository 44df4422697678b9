Slice routing 10
================

Slice routing 10 is the slice of 57e7a4f, built from synthesis to its
views with ``make -f flow/rtr_slice.mk final views THREADS=7`` on an
empty build folder, and signed off with ``signoff run
signoff/rtr_slice.toml -j 3 --record``. Two changes against routing 9:

- The pins are 0.384 um long (were 0.192 um). Routing blockages along
  the west and east edges on M3 and M5, and along the south edge on M4,
  0.24 um deep, keep the slice's own wiring off the layers beside each
  pin's outer part. The views stage removes them before it writes the
  abstract. Route 9's LVS short and its 8 router markers lay at
  ``u_slice_ym``'s east edge, where the abstract had joined the slice's
  wires under its 192 nm pins into one obstruction 18 nm from the edge.
- The slice's flow and views time every data input at a 100 ps
  transition for setup (``::slice_input_budget``), and each view states
  100 ps as the input pins' ``max_transition``, so that the top's repair
  and sign-off hold the top's wiring to it. Sign-off keeps a BUFx4 drive
  at both edges, since its sdc check asks for a driving cell.

.. image:: rtr_slice_route10.png

Flow
----

=================================  ==========  ==========
Stage                              Setup SS    Hold FF
=================================  ==========  ==========
placement (54.1%, 23,384 cells)    -0.1        n/a
clock tree                         -3.7        +5.9
global route, before repair        -202.9      n/a
global route, after repair         -11.6       +10.0
repair stage (2 swaps), final      -5.9        -1.0
=================================  ==========  ==========

The detailed route took 37 min 55 s (peak 11.3 GB) and left 0 markers.
The figures are the flow's own, under the 100 ps input budget.

Hold buffers in the repair stage (a margin of 5 ps, as the top's) were
tried once for the -1.0 ps: the repair added 5 buffers and took up 10
nets, and the detailed route of the whole slice then stood at 705 and
696 markers after its first two passes, 8 minutes each, and was stopped.
That change was taken out again, and the database above has no hold
buffers.

Abstract
--------

In the abstract, no obstruction on M3 to M5 comes within 0.24 um of the
west or east edge (read from ``rtr_slice.lef`` by a short script), so
each crossbar and link pin's outer 0.24 um is free around it. Along the
south edge the slice's M5 wiring is joined into obstructions from
y = 0.016 um (five rectangles between x = 1.152 and 32.52 um), over
the 88 clock, reset, configuration and scan pins, which are on M5; the
south edge had no router markers on routes 7 to 9.

Sign-off
--------

SIGNOFF FAIL: 25 checks pass, slack fails, ir is open.

============  ======================================================
slack         setup -15.0 ps at SS on 108 of 8,204 endpoints (712 ps
              in all), from ``rst_n`` into ``u_buffer.free_map``;
              output setup -4.3 ps from buffer macro 2's read data to
              ``xbar_req_flit[186]`` (2 of 544 outputs); hold -1.0 ps
              at FF from ``rx_flit[206]`` into buffer macro 3's write
              data, in both modes
ir            0.61% on VDD and 0.58% on VSS against 0.5% (the open
              row, as on routings 8 and 9)
clocks        pass: port skew 24.4 ps at SS (limit 44.4 ps), clock
              slew 22.8 ps at TT
power         48.99 mW at TT on the workload
drc, lvs,     pass; 0 router markers
routing
bench,        pass; coverage 100% of lines and branches, mutants
coverage,     100% / 100%, gate simulation 24 of 24
mutants,
gatesim
============  ======================================================

Figures: 27,162 placed cells, cell area 3,921.7 um2, utilization 61.8%,
wire length 181,785 um. ``--record`` wrote them to ``runs/signoff.csv``.

Why setup fails at sign-off
---------------------------

The worst path starts at ``rst_n``, whose port net carries 33.5 fF (8
loads). Sign-off drives it from a BUFx4, 63.5 ps to the port with
113 ps of transition. The flow timed the same port at the 100 ps budget
transition with no drive delay, under which a heavy port net costs
nothing, so it left the port net as it was. Routing 9's flow drove the
inputs from a BUFx4 as sign-off does, and met setup by 5.8 ps. The views
are not affected in the same way: each view gives ``rst_n`` a pin
capacitance of 33.5 fF, so the top times its own driver into it.

The next step is to keep the BUFx4 drive in the flow, as in sign-off,
and to count the 100 ps budget only where the views are written.

What was not checked
--------------------

The views' input constraints were not compared with flat timing here;
that needs the top's route. The hold-buffer attempt's 696 markers were
not read one by one.
