Top route 6 (stopped in the repair stage)
=========================================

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
core). The worst setup path at global route runs from the outer stage's
``zp_rx_receive_open`` register into slice ``u_slice_xm`` (+0.3 ps), with
the grant loop from ``u_slice_ym`` to ``u_slice_xp`` next (+2.7 ps). The
worst hold path at global route runs from the inner crossbar's
``g_input[0].flit_q[66]`` to ``out_flit[65]`` (-2.8 ps at FF).

The detailed route took 2 h 16 min on 8 threads, with a peak of 35.7 GB.
Its first pass left 34,185 markers and its second 7,789, at 20 to 35
minutes a pass. It ended with 2 markers, both on M6, where route 5 left 14
after its 30 passes. Wire length is 897,086 um (M7 10,506 um), and antenna
checking found no violation.

On the extracted wires, setup reads -42.8 ps at SS, on the grant loop
from slice ``u_slice_yp``'s request outputs back into its own
``xbar_grant`` input; after the swaps the worst path runs from
``u_slice_ym``'s ``xbar_req_port[0]`` to ``u_slice_yp``'s ``xbar_grant``
(-40.3 ps), with ``u_slice_ym`` to ``u_slice_xp`` at -23.2 ps and to
``u_slice_xm`` at -10.9 ps. Against global route, the data part of the
``u_slice_ym`` to ``u_slice_xp`` path grew from 868.8 to 893.4 ps, most
of it (84 to 104 ps) on the wire from the request's fanout buffer
``place12172`` to ``place12171``. Hold reads -4.0 ps at SS
(``scan_in[10]`` into ``u_inner_xbar.g_input[0].flit_q[83]``) and -3.7 ps
at FF (``g_input[0].flit_q[138]`` to ``out_flit[246]``).

An earlier version of this record named the reset input ``core_rst_n`` as
the worst setup path and ``scan_in[15]`` into ``apb_pslverr`` as the worst
hold path. Those were the first paths of their reports, which list the
path groups in turn, and not the worst; the reset input's paths meet
their 888.8 ps limit with about 290 ps to spare.

The repair stage chose 52 swaps and added or moved 30 cells for hold, and
took up 61 nets (60 of them at the hold buffers and 1 at a router marker)
to route again. Its detailed route went over the whole top (773,633
guides, a peak of 40.5 GB) and, about an hour in, stopped with DRT-1231
(``u_z_tx_p.phy_tx_data[14]$_DFF_P_/SI`` without an access point), a pin
the repair had not touched. The stage failed there, and b0a5648 makes it
take up the nets at such pins and run again.

What was not checked
--------------------

The repair stage failed as above, so no final stage, sign-off, flat
timing or own check ran on route 6. Route 6 is not continued: the top is
rebuilt on slice routing 8.
