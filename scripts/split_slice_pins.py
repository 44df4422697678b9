#!/usr/bin/env python3
# Split slice supply pins

import argparse
import re
import sys


def fail(message):
    print(f"FAIL split: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="slice abstract")
    parser.add_argument("--macro", default="rtr_slice")
    parser.add_argument("--pieces", required=True, help="instance, net, layer and box in um, one piece a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the pieces of each instance
    pieces = {}
    with open(args.pieces) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 7:
                fail(f"{args.pieces} line {number} is not: instance net layer x1 y1 x2 y2")
            instance, net, layer = words[:3]
            pieces.setdefault(instance, {}).setdefault(net, []).append((layer, *map(float, words[3:])))
    if not pieces:
        fail(f"no pieces in {args.pieces}")

    # Find the macro and its supply pins
    text = open(args.lef).read()
    match = re.search(r"^MACRO %s\n.*?^END %s\n" % (re.escape(args.macro), re.escape(args.macro)), text, re.S | re.M)
    if not match:
        fail(f"no MACRO {args.macro} in {args.lef}")
    macro = match.group(0)
    header = text[:text.index("MACRO ")]

    # Write one macro for each instance, its supply pins cut to the pieces
    # Every piece must lie on a whole pin of the abstract, so a piece that a
    # stale crossing list puts beside the wire stops the run.
    out = [header]
    for instance in sorted(pieces):
        name = f"{args.macro}_split_{instance}"
        body = macro.replace(f"MACRO {args.macro}\n", f"MACRO {name}\n").replace(f"END {args.macro}\n", f"END {name}\n")
        for net, boxes in sorted(pieces[instance].items()):
            pin = re.search(r"^  PIN %s\n.*?^  END %s\n" % (re.escape(net), re.escape(net)), body, re.S | re.M)
            if not pin:
                fail(f"no PIN {net} in {args.macro}")
            block = pin.group(0)
            whole = []
            layer = None
            for line in block.splitlines():
                words = line.split()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    whole.append((layer, *map(float, words[1:5])))
            for layer, x1, y1, x2, y2 in boxes:
                if not any(layer == w[0] and w[1] - 1e-4 <= x1 and x2 <= w[3] + 1e-4 and w[2] - 1e-4 <= y1
                           and y2 <= w[4] + 1e-4 for w in whole):
                    fail(f"{instance} {net} piece {layer} {x1} {y1} {x2} {y2} lies on no pin of {args.lef}")
            head = block[:block.index("    PORT")]
            ports = "".join(f"    PORT\n      LAYER {layer} ;\n        RECT  {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;\n    END\n"
                            for layer, x1, y1, x2, y2 in boxes)
            body = body.replace(block, f"{head}{ports}  END {net}\n")
            print(f"split_slice_pins: {name} {net}, {len(whole)} pin wires cut to {len(boxes)} pieces")
        out.append(body + "\n")
    out.append("END LIBRARY\n")
    with open(args.out, "w") as lef:
        lef.write("".join(out))
    print(f"split_slice_pins: wrote {args.out}")


if __name__ == "__main__":
    main()
