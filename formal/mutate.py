#!/usr/bin/env python3
# Mutant copies for the formal checks

import argparse
import re
import sys


def fail(message):
    sys.exit(f"mutate: {message}")


def rename_module(text, name, new_name):
    pattern = rf"^module {name}\b"
    if len(re.findall(pattern, text, flags=re.M)) != 1:
        fail(f"module {name} not found exactly once")
    return re.sub(pattern, f"module {new_name}", text, flags=re.M)


def replace_once(text, old, new):
    if text.count(old) != 1:
        fail(f"found {text.count(old)} copies of: {old.strip()}")
    return text.replace(old, new)


# Replace the pool_up term of one output and VC by a constant
def pool_up(text, args):
    old = "pool_up = pool_up || !below_private[o][v];"
    new = (f"pool_up = ((o == {args.output}) && (v == {args.vc})) ? 1'b{args.value}"
           " : (pool_up || !below_private[o][v]);")
    return replace_once(text, old, new)


# Give control_flip its own copy of the phase test, with phase held at a constant
# The statement shares its if with crc_first, so it is moved into a second if that keeps
# the original test of crc_first.
def flip_phase(text, args):
    lines = text.split("\n")
    starts = [n for n, line in enumerate(lines) if line.strip() == "if (!phase) begin"]
    found = []
    for start in starts:
        end = start + 1
        while lines[end].strip() != "end":
            end += 1
        body = [n for n in range(start + 1, end) if lines[n].strip().startswith("control_flip <=")]
        if body:
            found.append((start, end, body[0]))
    if len(found) != 1:
        fail(f"found {len(found)} 'if (!phase)' blocks that assign control_flip")
    start, end, statement = found[0]
    indent = lines[start][:len(lines[start]) - len(lines[start].lstrip())]
    moved = [f"{indent}if (!1'b{args.value}) begin", lines[statement], f"{indent}end"]
    lines = lines[:statement] + lines[statement + 1:end + 1] + moved + lines[end + 1:]
    return "\n".join(lines)


# Hold phase at a constant in the header test
def header_phase(text, args):
    old = "assign header_valid = locked && !phase;"
    new = f"assign header_valid = locked && !1'b{args.value};"
    return replace_once(text, old, new)


# Hold the class-2 test of the inner class rule at a constant
def class_two(text, args):
    old = "assign class_illegal = in_class == 2'd2 ||"
    new = f"assign class_illegal = 1'b{args.value} ||"
    return replace_once(text, old, new)


# Set the low class bit of a flit landing at the network port from Z
def landing_class(text, args):
    old = "out_vc = {2'd3, 1'b0};"
    new = f"out_vc = {{1'b1, 1'b{args.value}, 1'b0}};"
    return replace_once(text, old, new)


# Hold the discard term of the buffer write at a constant
def write_discard(text, args):
    old = "assign write = live & ~arrival_crc_error & ~arrival_discard & fits;"
    new = f"assign write = live & ~arrival_crc_error & 1'b{args.value} & fits;"
    return replace_once(text, old, new)


# Hold the second-entry test of the requested VC at a constant
def second_valid(text, args):
    old = "| (next_valid & request_onehot);"
    new = f"| ({{NUM_VCS{{1'b{args.value}}}}} & request_onehot);"
    return replace_once(text, old, new)


# Hold the pool test of the buffer write at a constant
def pool_grow(text, args):
    old = "assign pool_add = write && arrival_above_private &&"
    new = f"assign pool_add = write && 1'b{args.value} &&"
    return replace_once(text, old, new)


# Hold the return of a popped slot to the free map at a constant
def slot_return(text, args):
    old = "if (commit && !recycle) begin"
    new = f"if (commit && !recycle && 1'b{args.value}) begin"
    return replace_once(text, old, new)


# Hold the tail update of the buffer write at a constant
def tail_write(text, args):
    old = "if (write && arrival_vc == 3'(v)) begin"
    new = f"if (write && arrival_vc == 3'(v) && 1'b{args.value}) begin"
    return replace_once(text, old, new)


# Hold the window test of the link write at a constant
def link_empty(text, args):
    old = "assign link_write = write & window_valid[3*arrival_vc];"
    new = f"assign link_write = write & 1'b{args.value};"
    return replace_once(text, old, new)


# Invert the synchronizer output where it is taken into the edge detector
def seen_invert(text, args):
    old = "toggle_delay <= toggle_seen;"
    new = f"toggle_delay <= {{WIDTH{{1'b{args.value}}}}} ^ toggle_seen;"
    return replace_once(text, old, new)


# Invert the older copy of the synchronized toggle alone
def last_invert(text, args):
    old = "toggle_last <= toggle_delay;"
    new = f"toggle_last <= {{WIDTH{{1'b{args.value}}}}} ^ toggle_delay;"
    return replace_once(text, old, new)


MUTATIONS = {
    "pool_up": ("inner_alloc", pool_up),
    "flip_phase": ("z_rx", flip_phase),
    "header_phase": ("z_rx", header_phase),
    "class_two": ("route_compute", class_two),
    "landing_class": ("outer_route", landing_class),
    "write_discard": ("input_buffer", write_discard),
    "pool_grow": ("input_buffer", pool_grow),
    "slot_return": ("input_buffer", slot_return),
    "tail_write": ("input_buffer", tail_write),
    "link_empty": ("input_buffer", link_empty),
    "second_valid": ("vc_select", second_valid),
    "seen_invert": ("pulse_sync", seen_invert),
    "last_invert": ("pulse_sync", last_invert),
}

parser = argparse.ArgumentParser()
parser.add_argument("mutation", choices=sorted(MUTATIONS))
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--value", choices=["0", "1"], required=True)
parser.add_argument("--output", type=int, default=0)
parser.add_argument("--vc", type=int, default=0)
parser.add_argument("--name", help="module name of the copy, by default the original name with _mutant")
args = parser.parse_args()

module, change = MUTATIONS[args.mutation]
with open(args.source) as source:
    text = source.read()
mutated = change(text, args)
if mutated == text:
    fail("the mutation changed nothing")
mutated = rename_module(mutated, module, args.name or f"{module}_mutant")
with open(args.target, "w") as target:
    target.write(mutated)
