#!/usr/bin/env python3
# State pairs of a miter

import argparse
import json
import subprocess
import sys
import tempfile
from pathlib import Path

FLOP_TYPES = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$adff", "$adffe", "$aldff", "$aldffe", "$dffsr",
              "$dffsre"}

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--skip", action="append", default=[])
parser.add_argument("--verilog", action="append", default=[])
parser.add_argument("sources", nargs="+")
args = parser.parse_args()

# Elaborate the original module alone
with tempfile.TemporaryDirectory() as work:
    netlist = Path(work) / "netlist.json"
    script = "".join(f"read_verilog -formal {source}; " for source in args.verilog)
    script += (f"read_slang --top {args.top} {' '.join(args.sources)}; hierarchy -top {args.top}; proc; flatten; "
              f"memory_collect; write_json {netlist}")
    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit(f"state_pairs: yosys failed\n{result.stdout}{result.stderr}")
    module = json.loads(netlist.read_text())["modules"][args.top]

# Name the flops by the variables that hold their outputs
flop_bits = set()
for cell in module["cells"].values():
    if cell["type"] in FLOP_TYPES:
        flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    elif cell["type"] != "$mem_v2" and cell["type"].startswith("$") and "ff" in cell["type"]:
        sys.exit(f"state_pairs: unexpected state cell type {cell['type']}")

variables = []
covered = set()
for name, net in sorted(module["netnames"].items()):
    if net["hide_name"] or "$" in name:
        continue
    bits = {bit for bit in net["bits"] if isinstance(bit, int)}
    if bits and bits <= flop_bits:
        variables.append(name)
        covered |= bits
if covered != flop_bits:
    sys.exit(f"state_pairs: {len(flop_bits - covered)} flop bits have no variable name")

memories = []
for cell in module["cells"].values():
    if cell["type"] == "$mem_v2":
        memid = cell["parameters"]["MEMID"].lstrip("\\")
        size = int(cell["parameters"]["SIZE"], 2)
        offset = int(cell["parameters"]["OFFSET"], 2)
        memories.append((memid, offset, size))

unknown = set(args.skip) - set(variables) - {memid for memid, _, _ in memories}
if unknown:
    sys.exit(f"state_pairs: skipped names not found: {' '.join(sorted(unknown))}")

# Assume every pair equal in the first step and assert it equal in every step
lines = [f"// State pairs of {args.top}, written by formal/state_pairs.py", ""]
lines.append("always_comb begin")
lines.append("  if (first) begin")
for name in variables:
    lines.append(f"    assume (original.{name} == mutant.{name});")
lines.append("  end")
lines.append("end")
lines.append("")
lines.append("always_comb begin")
for name in variables:
    if name not in args.skip:
        lines.append(f"  assert (original.{name} == mutant.{name});")
lines.append("end")
for number, (memid, offset, size) in enumerate(memories):
    lines.append("")
    lines.append(f"for (genvar index = {offset}; index < {offset + size}; index++) begin : g_memory_{number}")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    lines.append(f"      assume (original.{memid}[index] == mutant.{memid}[index]);")
    lines.append("    end")
    if memid not in args.skip:
        lines.append(f"    assert (original.{memid}[index] == mutant.{memid}[index]);")
    lines.append("  end")
    lines.append("end")
Path(args.output).write_text("\n".join(lines) + "\n")
print(f"state_pairs: {args.top}, {len(variables)} variables and {len(memories)} memories in {args.output}")
