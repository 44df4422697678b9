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

![Placed slice](runs/rtr_slice_place.png)

The design is **not signed off**. This is the trial netlist: full-size RTL,
testbench, constraints and the flow through placement. Routing, clock trees,
GDS and the full sign-off runs are the next work.

## Targets

Figures name the run and the commit that made them. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Inner port throughput, sustained | ≥ 1.0 flit per cycle | 1.00 | bench `+test=workload`, d8e9199 |
| Z link throughput, 64 ns outside round trip | ≥ 0.5 flit per `z_tx_clk` cycle | 0.50 | bench `+test=workload`, d8e9199 |
| Inner port to port, uncontended | ≤ 10 cycles | 7 | bench `+test=workload`, d8e9199 |
| Slice cells (first synthesis) | planned 20,000 | 19,965 at 72 table entries | `runs/table_size.rst`, 91485b3 |
| Slice placed setup slack at SS | trial goal ≥ −44 ps | −4.2 ps | `runs/rtr_slice_place.rst`, 6440538 |
| Slice utilization | 54% | 54.3% | `runs/rtr_slice_place.rst`, 6440538 |
| Slice SLVT share | ≤ 28% | 1.7% | `runs/rtr_slice_place.rst`, 6440538 |
| Top cells (first synthesis) | planned 18,000 | 51,808 | top synthesis, see `runs/` |
| Top placed setup slack at SS | trial goal ≥ −44 ps | open | |

## Tools

The project needs the installed `signoff` command (the project's sign-off;
only SIGNOFF PASS is signed off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout, and `rumur` for the Murphi models
(`make model`, outside CI).

## Test command

CI runs `.ci/run`, which calls:

    make ci

That runs `signoff run --only lock,design,bench` at both levels, the slice's
flow through placement with its floorplan check (and the check's bad-input
case), the top's synthesis, and `signoff run --early` at both levels.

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
