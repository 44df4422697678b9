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

![Routed slice](runs/rtr_slice_route9.png)

![Routed top](runs/rtr_top_route9.png)

The design is **not signed off**. Both levels have full-size RTL, testbench,
constraints and a make-driven flow through clock tree, routing and GDS, and
both have been built from their synthesis to GDS and through whole sign-off
runs. `make signoff` has run as one command on a clean clone of 3343e9a
(`runs/rtr_top_route9.rst`), building slice routing 9 and top route 9 to
GDS and running both sign-offs and the own checks in 6 h 49 min.

Slice routing 10 and top route 10 (57e7a4f) tried two changes: slice
pins of 0.384 um whose outer 0.24 um the slice's own wiring leaves free,
against route 9's LVS short at a slice edge, and a 100 ps transition
budget at the slice inputs, which the views state as the pins'
`max_transition`, against the gap between the views and flat timing. The
slice (`runs/rtr_slice_route10.rst`) routed with 0 markers and passes DRC
and LVS, but its sign-off fails on setup (-15.0 ps from `rst_n`) and hold
(-1.0 ps at FF): its flow counted the budget as well, which put no drive
delay on `rst_n`'s heavy port net. 9f7c8c2 keeps the budget in the views
alone; it has not been run. The top (`runs/rtr_top_route10.rst`) read
-29.7 ps at global route on the grant loop, and its detailed route left
46 markers, all end-of-line keep-outs on M4 at the inner end of the long
pins on two slices' east edges, with no short; its repair stage was
stopped before it finished, so route 9 below stays the last whole top
sign-off.

The slice (routing 9) ends in SIGNOFF OPEN: every check passes except the
static drop, 0.61% (VDD) and 0.58% (VSS) against 0.5%, missed after three
grids at the buffer macros, whose current leaves along single-track M6
pins (`runs/rtr_slice_route8.rst`). Setup is +5.8 ps and hold +5.6 ps.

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

The RTL is frozen at commit 47dcba9. Its last change took the late grant
off the slice's buffer read address, whose window no layout could close.
Any later RTL change is made as an ECO on the frozen design.

| Figure | Value |
|---|---|
| Slice outline | 67.392 x 125.280 um, 8,443 um2 (54.1% utilization after placement) |
| Die outline | 366.624 x 271.080 um, 99,384 um2, channels of 11.88 um between slices and 11.60 and 11.62 um to the PHY halo |
| Slice cells (synthesis) | 19,878 |
| Top cells (synthesis, slices and PHY as blocks) | 53,059 |

## Targets

Figures name the run and the commit that made them. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Inner port throughput, sustained | ≥ 1.0 flit per cycle | 1.00 | slice sign-off bench, `runs/rtr_slice_route8.rst`, flow 90530f7 |
| Z link throughput, 64 ns outside round trip | ≥ 0.5 flit per `z_tx_clk` cycle | 0.50 | same |
| Inner port to port, uncontended | ≤ 10 cycles | 8 | same |
| Mutants caught at the top, all modules / control | ≥ 85% / ≥ 70% | 100% / 90% (30 of 30, 18 of 20); the two control survivors, in `inner_alloc` and `z_rx`, are proved equivalent by k-induction (`make formal`), the first under the assumption that no input requests the network port on VC 4. `make formal` proves that assumption for the network port, the outer stage and the four slices. The input buffer's list shape is proved for a free slot, a free pair of slots and a free VC (`slice_shape` 464 s, `slice_link` 26 s, time-out 1,200 s) | `signoff run signoff/rtr_top.toml --only mutants` with the bench of 4bb9e5a; proofs `make formal`, 4a43a1b; request checks `make formal` (about 13 minutes at `sby -j 2`), the commit that adds the list-shape tasks to `formal/run.sh` |
| Slice coverage, lines / branches | ≥ 90% | 100% / 100% | recorded sign-off of routing 8, `runs/rtr_slice_route8.rst`, flow 90530f7 |
| Slice cells (synthesis) | planned 20,000; at most 60,000 | 19,878 | same |
| Slice utilization after placement | 54% | 54.1% (61.4% at sign-off); own check passes | same |
| Slice outline | fixed since 643845f | 67.392 x 125.280 um, 8,443 um2 | same |
| Slice channels, top | ≤ 12 um | 11.88 um between slices, 11.60 and 11.62 um to the halo | own check on the final top, `runs/rtr_top_route8.rst`, ecd2b9c |
| Slice SLVT share | ≤ 28% | 3.0% (top 3.5%, route 8) | own check on the final databases, `runs/rtr_slice_route8.rst`, flow 90530f7, and `runs/rtr_top_route8.rst`, ecd2b9c |
| Slice setup / hold slack, sign-off | ≥ 0 | −15.0 ps (SS, 108 endpoints from `rst_n`) / −1.0 ps (FF), routing 10, whose flow timed the inputs at the 100 ps budget without sign-off's BUFx4 drive delay; routing 9: +5.8 / +5.6 ps | `runs/rtr_slice_route10.rst`, 57e7a4f; routing 9: `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a |
| Slice slew | ≤ 320 ps | pass (routings 9 and 10) | same |
| Slice static drop | ≤ 0.5% | 0.61% (VDD), 0.58% (VSS), routings 8 to 10; routing 7: 0.84% (VDD), 0.70% (VSS) | same |
| Slice DRC, LVS, routing | clean | clean, 0 router violations (routings 8 to 10) | same |
| Slice power (TT, workload) | none | 49.0 mW (routing 10; 48.9 mW on routings 8 and 9) | same |
| Slice port skew, clock slew | port skew at most 5% of the period (44.4 ps), clock slew at most 60 ps | 24.4 ps at SS, 22.8 ps at TT (routing 10); routing 9: 18.1 ps, 28.4 ps | same |
| Top cells (synthesis) | at most 54,000 | 53,059 (sign-off counts 53,042) | `runs/rtr_top_route4.rst`, 74991b9 |
| Top setup / hold at global route, overflow | ≥ 0, 0 | +1.6 ps (SS) / +11.3 ps (FF), 0; route 8: +1.0 / +11.7 ps; route 10: −29.7 / +10.5 ps, 0 (the grant loop, `runs/rtr_top_route10.rst`, 57e7a4f) | `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a |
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
`THREADS=8` (the levels' flows keep their pinned 7 and 12 threads), in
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
