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

![Routed top](runs/rtr_top_route14.png)

The design is **not signed off**. Both levels have full-size RTL, testbench,
constraints and a make-driven flow through clock tree, routing and GDS, and
both have been built from their synthesis to GDS and through whole sign-off
runs. `make signoff` has run as one command on a clean clone of 3343e9a
(`runs/rtr_top_route9.rst`), building slice routing 9 and top route 9 to
GDS and running both sign-offs and the own checks in 6 h 49 min.

The RTL as it stands (see RTL freeze) is laid out as slice routing 11 and
top route 14. The build folder was lost with its machine, and both levels
were built again from the committed files: the slice repeated every
figure of routing 11 and its sign-off, and the top was laid out again as
route 14, with the tree's gate balance, the repair stage's clock swaps
and its hold buffers changed against route 13.

The slice (`runs/rtr_slice_route11.rst`) ends in SIGNOFF OPEN, signed
off again on the rebuilt database with the same result: 25 checks pass,
DRC, LVS, clocks (port skew 38.5 ps), power, bench and gate simulation
among them, and hold passes (+2.2 ps at FF). Two are open: setup, -6.7 ps
at SS on 6 endpoints (a buffer macro's read data to `xbar_req_flit[176]`,
and the grant into the request register), and the static drop, 0.60%
(VDD) and 0.57% (VSS) against 0.5%, at the buffer macros, whose current
leaves along single-track M6 pins (`runs/rtr_slice_route8.rst`).

Top route 14 (`runs/rtr_top_route14.rst`) was built to GDS with no
router marker, and only sign-off's timing group was run on it: setup
-50.4 ps at SS on 6 endpoints of the grant loop through the allocator
into the slices' `xbar_grant` (route 13: -32.4 ps), hold -8.3 ps at FF on
31 scan inputs of the inner crossbar's and `out_flit` registers (route 13:
-15.3 ps), and slew, port skew (22.9 ps at SS against 44.4 ps; route 13: 44.6 ps),
clock slew, parasitics, corners and the constraints checks pass.
The whole top sign-off, the flat run and the own checks that read the
top's sign-off folder were not run on route 14.

Route 13 (`runs/rtr_top_route13.rst`), whose database went with the
machine, was the last top run through the whole sign-off: SIGNOFF FAIL,
with DRC, LVS, the router's rules, slew, bench, coverage, mutants, gate
simulation, equivalence, crossings and power passing, setup -32.4 ps at
SS on the grant loop, hold -15.3 ps at FF, port skew 44.6 ps against
44.4 ps, the static drop (a `tool:` row) and the slice's open items open,
and flat timing -35.5 ps setup at SS and -15.3 ps hold at FF. Every open
item is listed in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit cdad3fe. The slice's RTL has not changed since
5e328d5, which slice routing 11 lays out, and top routes 13 and 14 lay out
cdad3fe as new runs of the top from synthesis. The repair stage's clock
and threshold swaps are part of the flow (`flow/common/eco.tcl`); no other
ECO script or patch is kept.

| Figure | Value |
|---|---|
| Slice outline | 67.392 x 125.280 um, 8,443 um2 (53.9% utilization after placement) |
| Die outline | 366.624 x 271.080 um, 99,384 um2, channels of 11.88 um between slices and 11.60 and 11.62 um to the PHY halo |
| Slice cells (synthesis) | 19,952 |
| Top cells (synthesis, slices and PHY as blocks) | 54,266 (50,803 logic cells, buffers and ties aside), route 13 |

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
| Slice SLVT share | ≤ 28% | 2.8% on routing 11 (top 4.3% on route 14, 4.1% on route 13) | own check on the final databases, `runs/rtr_slice_route11.rst`, d612c43, and `runs/rtr_top_route14.rst`, RTL of cdad3fe, flow of bd4c880 |
| Slice setup / hold slack, sign-off | ≥ 0 | −6.7 ps (SS, 6 endpoints: a buffer macro's read data to `xbar_req_flit[176]`, and `xbar_grant` into the request register) / +2.2 ps (FF), routing 11; routing 9: +5.8 / +5.6 ps | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43; routing 9: `make signoff`, `runs/rtr_top_route9.rst`, 3343e9a |
| Slice slew | ≤ 320 ps | pass (routings 9 to 11) | slice routing 11 sign-off, `runs/rtr_slice_route11.rst`, d612c43 |
| Slice static drop | ≤ 0.5% | 0.60% (VDD), 0.57% (VSS) on routing 11; 0.61% and 0.58% on routings 8 to 10 | same |
| Slice DRC, LVS, routing | clean | clean, 0 router violations (routings 8 to 11) | same |
| Slice power (TT, workload) | none | 47.7 mW (routing 11; 49.0 mW on routing 10) | same |
| Slice port skew, clock slew | port skew at most 5% of the period (44.4 ps), clock slew at most 60 ps | 38.5 ps at SS, 25.6 ps (routing 11); routing 10: 24.4 ps, 22.8 ps | same |
| Top cells (synthesis) | at most 54,000 | 50,803 logic cells, buffers and ties aside (54,266 in all) | route 13 sign-off, `runs/rtr_top_route13.rst`, RTL of cdad3fe, flow of 359fc27 |
| Top setup / hold at global route, overflow | ≥ 0, 0 | −36.5 ps (SS) / +8.2 ps (FF), 0 overflow, on route 14 (the grant loop into `u_slice_xp` and `u_slice_yp`, and the head gate's enable at −22.4 ps); route 13: −11.7 / +10.0 ps | `runs/rtr_top_route14.rst`, RTL of cdad3fe, flow of bd4c880 |
| Top detailed route | 0 violations | 0 after 13 passes (1 h 48 min) on route 14; route 13: 0 after 8 passes (1 h 05 min) | `runs/rtr_top_route14.rst`, RTL of cdad3fe, flow of bd4c880 |
| Top setup / hold slack, sign-off | ≥ 0 | −50.4 ps (SS, 6 endpoints, the grant loop through the allocator into the slices' `xbar_grant`, worst from `u_slice_ym` into `u_slice_yp`) / −8.3 ps (FF, 31 scan inputs of the inner crossbar's and `out_flit` registers), route 14, sign-off's timing group alone; route 13, whole sign-off: −32.4 / −15.3 ps | route 14 timing group, `runs/rtr_top_route14.rst`, RTL of cdad3fe, flow of bd4c880; route 13: `runs/rtr_top_route13.rst` |
| Top slew | ≤ 320 ps | pass at every corner (routes 13 and 14; route 12: 10 pins over, 384 ps) | route 14 timing group, `runs/rtr_top_route14.rst`; route 13 sign-off |
| Top clock port skew, clock slew | at most 44.4 ps, at most 60 ps | 22.9 ps at SS (0 of 529 over), clock slew 52.4 ps at TT (0 of 12,236 over), route 14; route 13: 44.6 ps (1 over), 50.0 ps | route 14 timing group, `runs/rtr_top_route14.rst`, RTL of cdad3fe, flow of bd4c880 |
| Top static drop | ≤ 2% | 2.56% (VSS), 2.03% (VDD) by sign-off (a `tool:` row); own check `top-ir`: 2.20% (VSS) at a Z transmit queue register file, fails, 1.36% (VDD) | route 13 sign-off, `runs/rtr_top_route13.rst`, RTL of cdad3fe, flow of 359fc27; own check on route 13 |
| Top DRC, LVS | clean | pass (route 13; not run on route 14) | same |
| Top bench, coverage, mutants, equivalence, rtl, crossings | pass | pass; bench 19 of 19, coverage 99.7% of lines and 99.7% of branches, mutants 100% / 85% | same |
| Top gate simulation | pass | pass, 24 of 24 | same |
| Top power (TT, workload) | none | 419.9 mW (route 12: 419.3 mW) | same |
| Flat timing, both levels | ≥ 0 | −35.5 ps setup (func, SS, the grant loop); hold +10.8 ps at SS and −15.3 ps at FF (the crossbar's scan inputs, as in sign-off); shift passes at SS and misses the same hold at FF | own check on route 13 and slice routing 11, port budgets from the top sign-off's reference registers (28c1aae), `runs/rtr_top_route13.rst`, RTL of cdad3fe, flow of 359fc27 |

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
