# Williton-RTR

Williton-RTR is the scale-up router of one accelerator die in a 128-die pod: a
4x4 torus of dies on each board and eight boards in a ring. It moves 256-bit
flits on four inner links (X+, X−, Y+, Y−), a die network port and two Z board
links through a SerDes PHY, with credit-based flow control over eight virtual
channels and a class rule that keeps both torus levels deadlock-free. It is
built in ASAP7 at 1.125 GHz from SystemVerilog as two levels: the inner port
slice `rtr_slice`, hardened once and placed four times at the corners, and the
top `rtr_top` with the crossbars, the Z links, the PHY black box and the APB
registers.

![Routed slice](runs/rtr_slice_route11.png)

![Routed top](runs/rtr_top_route9.png)

The design is **not signed off**. Both levels have full-size RTL, testbench,
constraints and a make-driven flow through clock tree, routing and GDS, and
both have been built from their synthesis to GDS and through whole sign-off
runs. `make signoff` has run as one command on a clean clone of 3343e9a
(`runs/rtr_top_route9.rst`), building slice routing 9 and top route 9 to
GDS and running both sign-offs and the own checks in 6 h 49 min.

The RTL as it stands (see RTL freeze) is laid out as slice routing 11 and
top route 11. The slice (`runs/rtr_slice_route11.rst`) ends in SIGNOFF
OPEN: 25 checks pass, DRC, LVS, clocks (port skew 38.5 ps), power, bench
and gate simulation among them, and hold passes (+2.2 ps at FF). Two are
open: setup, -6.7 ps at SS on 6 endpoints (a buffer macro's read data to
`xbar_req_flit[176]`, and the grant into the request register), and the
static drop, 0.60% (VDD) and 0.57% (VSS) against 0.5%, at the buffer
macros, whose current leaves along single-track M6 pins
(`runs/rtr_slice_route8.rst`). Top route 11 (`runs/rtr_top_route11.rst`)
reached global route with no overflow and -80.2 ps of setup on the grant
loop, since one far clock leaf made the east slices' clock 65 to 100 ps
late, and was stopped. Route 12 (`runs/rtr_top_route12.rst`) rebuilds the
tree with a copy of that leaf beside the slice pins. Its slice clock pins
lie within 2.0 ps, and global route read -22.8 ps on the grant loop after
its first setup repair, with no overflow, when it was stopped.
The top has no sign-off on this RTL, so the top's figures below, and flat
timing's, are those of route 9, on the RTL before the repairs.

The top (route 9) ends in SIGNOFF FAIL: 23 checks pass, DRC, clocks (port
skew 39.9 ps against 44.4 ps, clock slew 54.9 ps against 60 ps), power,
bench and gate simulation among them. Hold passes (+5.1 ps at FF), since
the repair stage's 22 hold buffers were routed this time. LVS fails on one
short, `out_flit[395]` to `req_flit[929]`, most likely where the router
left that net's wires inside `u_slice_ym`'s outline at its east edge, on 4
of its 8 markers. Open: setup -8.0 ps at SS (3 endpoints, a slice's
request into the network port's credit counters), the 8 markers, the
static drop (a `tool:` row) and the slice's open drop. The record check
fails because the clone's `runs/signoff.csv` held route 7's setup figure.

Route 8, the recorded run before it (flow of ecd2b9c, slice routing 8's
views), ended in SIGNOFF OPEN: 25 checks pass, DRC,
LVS, clocks, power, bench and gate simulation among them, and four are
open: setup -3.7 ps at SS (2 endpoints, a slice's request into the
network port's credit counters), hold -0.5 ps at FF (2 endpoints, the
input `xm_in_valid` into a slice), 5 router markers at one slice corner,
the static drop (a `tool:` row), and the slice's own open drop
(`runs/rtr_top_route8.rst`). Port skew (42.2 ps against 44.4 ps) and
clock slew (59.98 ps against 60 ps) pass since the tree stage splits wide
leaves and delays early clock gates (8f11ea5); route 7 had missed both,
and setup by -34.6 ps at the network port's head clock gate. Route 8's
repair stage was stopped by hand during its detailed route after 86 hold
buffers, and its swaps were applied alone, so the hold buffers and the
markers' reroute are not in it.

Flat timing across both levels reads -37.2 ps setup at SS on route 9 on
the grant loop between slices, and passes hold (+3.2 ps at FF). On route 8
it read -35.5 ps on the same loop, where the west slices' shared clock leaf
comes 41 ps after the east slices' on the path (late against early with
the constraints' ±5% derate; 12 ps apart at the pins without it), and
-6.8 ps hold on `xm_in_valid`. The slice's views read paths into a slice
at `xbar_grant` up to 39 ps better than flat timing, since they hold
each input's setup constraint as one number for a strong driver, while
the top drives those pins at about 100 to 160 ps of slew at SS.
Every open item is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit 5e328d5, which slice routing 11 and top routes
11 and 12 lay out as a new run of both levels. No ECO script or patch is kept.

| Figure | Value |
|---|---|
| Slice outline | 67.392 x 125.280 um, 8,443 um2 (53.9% utilization after placement) |
| Die outline | 366.624 x 271.080 um, 99,384 um2, channels of 11.88 um between slices and 11.60 and 11.62 um to the PHY halo |
| Slice cells (synthesis) | 19,952 |
| Top cells (synthesis, slices and PHY as blocks) | 54,103 (50,594 logic cells, buffers and ties aside) |

## Targets

Figures name the run and the commit that made them. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Inner port throughput, sustained | ≥ 1.0 flit per cycle | 1.00 | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43 |
| Z link throughput, 64 ns outside round trip | ≥ 0.5 flit per `z_tx_clk` cycle | 0.50 | same |
| Inner port to port, uncontended | ≤ 10 cycles | 8 | same |
| Mutants caught at the top, all modules / control | ≥ 85% / ≥ 70% | 100% / 85% (30 of 30, 17 of 20); the three control survivors, in `inner_alloc`, `z_rx` and the Z− re-init pulse synchronizer, are proved equivalent by k-induction (`make formal`), the first under the assumption that no input requests the network port on VC 4, the third after the power-up reset. `make formal` proves that assumption for the network port, the outer stage and the four slices. The input buffer's list shape is proved for a free slot, a free pair of slots and a free VC (`slice_shape` 411 s, time-out 1,200 s) | `signoff run signoff/rtr_top.toml --only mutants` in CI on a clean clone of cc29471; `make formal` (about 13 minutes at `sby -j 2`), same commit |
| Slice coverage, lines / branches | ≥ 90% | 100% / 100% | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43 |
| Slice cells (synthesis) | planned 20,000; at most 60,000 | 19,948 (sign-off count) | same |
| Slice utilization after placement | 54% | 53.9% (61.7% at sign-off); own check passes | same; own check on routing 11 |
| Slice outline | fixed since 643845f | 67.392 x 125.280 um, 8,443 um2 | same |
| Slice channels, top | ≤ 12 um | 11.88 um between slices, 11.60 and 11.62 um to the halo | own check on the final top, `runs/rtr_top_route8.rst`, ecd2b9c |
| Slice SLVT share | ≤ 28% | 2.8% on routing 11 (top 3.5%, route 8) | own check on the final databases, `runs/rtr_slice_route11.rst`, d612c43, and `runs/rtr_top_route8.rst`, ecd2b9c |
| Slice setup / hold slack, sign-off | ≥ 0 | −6.7 ps (SS, 6 endpoints: a buffer macro's read data to `xbar_req_flit[176]`, and `xbar_grant` into the request register) / +2.2 ps (FF), routing 11; routing 9: +5.8 / +5.6 ps | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43; routing 9: `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a |
| Slice slew | ≤ 320 ps | pass (routings 9 to 11) | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43 |
| Slice static drop | ≤ 0.5% | 0.60% (VDD), 0.57% (VSS) on routing 11; 0.61% and 0.58% on routings 8 to 10 | same |
| Slice DRC, LVS, routing | clean | clean, 0 router violations (routings 8 to 11) | same |
| Slice power (TT, workload) | none | 47.7 mW (routing 11; 49.0 mW on routing 10) | same |
| Slice port skew, clock slew | port skew at most 5% of the period (44.4 ps), clock slew at most 60 ps | 38.5 ps at SS, 25.6 ps (routing 11); routing 10: 24.4 ps, 22.8 ps | same |
| Top cells (synthesis) | at most 54,000 | 50,594 logic cells, buffers and ties aside (54,103 in all) | `signoff run signoff/rtr_top.toml --only lock,design,size` on route 11's synthesis, `runs/rtr_top_route11.rst`, d612c43 |
| Top setup / hold at global route, overflow | ≥ 0, 0 | +1.6 ps (SS) / +11.3 ps (FF), 0; route 8: +1.0 / +11.7 ps; route 10: −29.7 / +10.5 ps, 0 (the grant loop, `runs/rtr_top_route10.rst`, 57e7a4f); route 12 (mended RTL): −22.8 ps after the first setup repair, 0 overflow, stopped in the hold repair (`runs/rtr_top_route12.rst`, 1655b32) | `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a |
| Top detailed route | 0 violations | 8 after the repair stage's reroute (7 before it), all at `u_slice_ym`'s east edge; route 8: 5 at the same edge; route 10: 46 end-of-line keep-outs on M4 at the inner end of 23 long slice pins, no short, after 30 passes (`runs/rtr_top_route10.rst`, 57e7a4f) | same |
| Top setup / hold slack, sign-off | ≥ 0 | −8.0 ps (SS, 3 endpoints: a slice's request into the network port's credit counters) / +5.1 ps (FF); route 8: −3.7 / −0.5 ps without hold buffers | same |
| Top slew | ≤ 320 ps | pass | same |
| Top clock port skew, clock slew | at most 44.4 ps, at most 60 ps | 39.9 ps at SS (0 of 530 over), 54.9 ps at TT (0 of 12,063 over); route 8: 42.2 ps, 59.98 ps; route 7: 59.8 ps, 80.5 ps | same |
| Top static drop | ≤ 2% | 2.62% (VSS), 2.08% (VDD) by sign-off (a `tool:` row), routes 7 to 9; own check `top-ir`: 2.23% (VSS) at a Z transmit queue register file, 1.41% (VDD), as on routes 7 and 8 | same |
| Top DRC, LVS | clean | DRC passes; LVS fails on 1 short, `out_flit[395]` to `req_flit[929]` (routes 7 and 8 passed) | same |
| Top bench, coverage, mutants, equivalence, rtl, crossings | pass | pass; coverage 99.7% of lines and 99.5% of branches, mutants 100% / 90% | same |
| Top gate simulation | pass | pass, 24 of 24 | same |
| Top power (TT, workload) | none | 428.4 mW | same |
| Flat timing, both levels | ≥ 0 | −37.2 ps setup (func, SS, the grant loop between slices), hold passes (+3.2 ps at FF); route 8: −35.5 ps setup (the grant loop between slices), −6.8 ps hold (`xm_in_valid` into a slice) | own check, `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a; `runs/rtr_top_route8.rst`, ecd2b9c |

Open items stand in `signoff/pending`. Every figure through the register
files rests on their typical-only view, so it is an estimate.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, SymbiYosys with Yices (`sby`, for
`make formal`), and `rumur` for the Murphi models
(`make model`, outside CI).

One item rests on a limit of the command itself. Its static drop analysis
at the top draws each hardened slice's current from each whole
single-track supply pin wire, which read 12% on route 5 where the top's straps feed
every pin wire through vias along its length. That item stays open in
`signoff/pending` as a `tool:` row, and the own check `top-ir`, which cuts
each pin wire under its vias, stands in for it (`runs/rtr_top_route3.rst`). On route 7 the sign-off reads 2.62%
and the own check's case with whole pin wires reproduces its 2.08% on VDD; the own check itself fails on VSS with
2.23% at a Z transmit queue register file (`runs/rtr_top_route7.rst`).

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs `signoff run --only lock,design,bench` at both levels (with the
goals on the bench figures at the top) and the mutants at the top, the
slice's flow through placement with its placed views and its floorplan check
(and the check's bad-input case), the top's synthesis, `signoff run --early`
at both levels, the four-state reset check, the slice's SLVT share and
utilization checks with their bad inputs, and the mutant proofs.

Other targets:

| Target | What it does |
|---|---|
| `make slice-final` | slice to GDS and its hand-off views from the routed database |
| `make top-final` | top to GDS on the routed slice's views and GDS |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF and SDC of both levels, and the PHY's views |
| `make signoff` | every level to GDS, `signoff run` at the slice and the top, and the own checks |
| `make own-checks` | reset X check, scan shift simulation, SLVT share, utilization, channels, PHY halo, flat timing, the top's static drop with the slices' current spread, each with its bad input |
| `make formal` | the equivalence proofs of the two surviving control mutants, and the checks that no request asks for the network port on VC 4, with the slice input buffer's list shape, each with a bad copy that must fail |
| `make model` | the Murphi models of the link protocol and the input buffer |

`make signoff` has run as one command on a clean clone of 3343e9a, with
`THREADS=8` (the levels' flows then kept their pinned 7 and 12 threads; both are pinned at 12 now), in
6 h 49 min (`runs/rtr_top_route9.rst`), and exits with an error while any part fails. It does not build the
hand-off views; `make handoff` does, and was last run on route 8.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `macros/` | simulation models of the SRAM macros and the PHY |
| `views/` | the PHY's LEF and Liberty (SS, TT, FF), with their generator |
| `tb/` | the top-level testbench and its reference model |
| `tests/` | unit benches, own-check benches and the checks' bad inputs |
| `model/` | Murphi models of the link protocol and the input buffer |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow library and the per-block stages, driven by make |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations and locked limits |
| `designs/` | design descriptions for the sign-off command |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | run table, run records, layout pictures |
