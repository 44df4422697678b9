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

![Placed top](runs/rtr_top_place3.png)

The design is **not signed off**. This is the trial netlist: full-size RTL,
testbench, constraints and the flow through placement. Routing, clock trees,
GDS and the full sign-off runs are the next work.

## Targets

Figures name the run and the commit that made them. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Inner port throughput, sustained | ≥ 1.0 flit per cycle | 1.00 | bench `+test=workload`, b9fb0f9 |
| Z link throughput, 64 ns outside round trip | ≥ 0.5 flit per `z_tx_clk` cycle | 0.50 | bench `+test=workload`, b9fb0f9 |
| Inner port to port, uncontended | ≤ 10 cycles | 8 | bench `+test=workload`, b9fb0f9 |
| Mutants caught, all modules / control | ≥ 85% / ≥ 70% | 100% / 90% | signoff `--only mutants`, b9fb0f9 |
| Slice cells (first synthesis) | planned 20,000 | 19,965 at 72 table entries | `runs/table_size.rst`, 91485b3 |
| Slice placed setup slack at SS | trial goal ≥ −44 ps | −3.0 ps | `runs/rtr_top_place2.rst`, b9fb0f9 |
| Slice utilization | 54% | 53.9% | `runs/rtr_top_place2.rst`, b9fb0f9 |
| Slice SLVT share | ≤ 28% | 1.8% | `runs/rtr_top_place2.rst`, b9fb0f9 |
| Top cells (first synthesis) | planned 18,000; at most 54,000 at synthesis | 51,808 (corrected plan about 52,000) | `runs/rtr_top_place.rst`, 25bccac |
| Top placed setup slack at SS | trial goal ≥ −44 ps | −26.0 ps (grant loop; slice views from before the ack guard) | `runs/rtr_top_place3.rst`, f245663 |
| Top SLVT share | ≤ 28% | 2.3% | `runs/rtr_top_place3.rst`, f245663 |
| Hold, routing, IR drop, DRC, LVS | specification's limits | not run yet | |

Open items stand in `signoff/pending`. Placed figures use ideal clocks and
placement parasitics, and every figure through the register files rests on
their typical-only view, so they are estimates.

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, and `rumur` for the Murphi models
(`make model`, outside CI).

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs `signoff run --only lock,design,bench` at both levels and the
mutants at the top, the slice's flow through placement with its views and its
floorplan check (and the check's bad-input case), the top's synthesis,
`signoff run --early` at both levels, and the four-state reset check.
`make reset-xcheck` and `make scan-shift` run the project's own checks,
`make top-place` the top through placement, and `make model` the protocol
models.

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
