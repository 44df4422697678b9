Top route 6 (in progress)
=========================

This run rebuilds the top from its synthesis with the RTL of 47dcba9 and
the flow of 72753f8, on slice routing 7's views and GDS::

  make -f flow/rtr_top.mk final THREADS=8

It is the first run of the top flow changes made after route 5 (c4e47ca and
6cf6dbc): buffers at the slices' grant pins, tree buffers in front of port
registers that arrive early, hold buffers added on the extracted route in
the repair stage, the M6 reservations over the slices at the kept tracks'
own width, the moved bump row, and clock leaves of at most 40 um. This
record holds the figures through the detailed route and the repair stage's
first, extracting session. The repair stage was still running when the
record was written, and no sign-off has been run on it.

Flow figures
------------

=====================================  ==========  ==========
Stage                                  Setup SS    Hold FF
=====================================  ==========  ==========
placement                              +0.9        n/a
clock tree                             -12.9       -58.4
global route, before repair            -54.8       n/a
global route, after the first repair   -46.2       n/a
global route, after both repairs       +0.3        -2.8
extracted route, before the swaps      -42.8       -4.0 (SS)
after 52 swaps, before hold buffers    -40.3       -4.0 (SS)
=====================================  ==========  ==========

Route 5 read -5.4 ps and -2.5 ps after both repairs at global route. Global
routing left no overflow. The tree stage delayed three early port registers
(``u_outer_stage.tx_flit[104]``, ``u_inner_xbar.g_input[0].flit_q[83]`` and
``u_net_port.g_slot[1].slot_flit[11]``), and its hold repair inserted 1,310
buffers and stopped with RSZ-0064. Hold repair at global route inserted
2,893 buffers. After the tree the top holds 88,013 cells (60.0% of the
core). The worst setup path at global route is the reset input into its
synchronizer (``core_rst_n`` to ``core_rst_sync_n``), and the worst hold
path runs between APB read data registers.

The detailed route took 2 h 16 min on 8 threads, with a peak of 35.7 GB.
Its first pass left 34,185 markers and its second 7,789, at 20 to 35
minutes a pass. It ended with 2 markers, both on M6, where route 5 left 14
after its 30 passes. Wire length is 897,086 um (M7 10,506 um), and antenna
checking found no violation.

On the extracted wires, setup reads -42.8 ps at SS. The worst path is the
reset input ``core_rst_n`` into its synchronizer ``core_rst_sync_n``, which
read +0.3 ps at global route, so the wire from the port reads about 43 ps
longer after extraction. The grant loop, route 5's worst path, is not the
worst here. Hold reads -4.0 ps at SS (``scan_in[15]`` into
``apb_pslverr``) and -3.7 ps at FF. The repair stage chose 52 swaps and
added or moved 30 cells for hold, and took up 61 nets (60 of them at the
hold buffers and 1 at a router marker) to route again.

What was not checked
--------------------

The rest of the repair stage, the final stage, sign-off, flat timing and
the top's own checks had not run when this was written, so route 5's
figures stand in the README's table.
