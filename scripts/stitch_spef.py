# Stitch the top's parasitics with its blocks'

import argparse
import sys

UNITS = {"S": 1.0, "MS": 1e-3, "US": 1e-6, "NS": 1e-9, "PS": 1e-12,
         "F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
         "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class Spef:
    """One SPEF file, names expanded and written with / as the divider."""

    def __init__(self, path):
        self.path = path
        self.header = []
        self.ports = []
        self.nets = []
        self.names = {}
        self.divider = "/"
        self.cap_unit = 1e-12
        self.res_unit = 1.0
        self.read()

    def name(self, token):
        if token.startswith("*") and token[1:].isdigit():
            token = self.names[token]
        if self.divider != "/":
            token = token.replace("/", "\\/").replace(self.divider, "/")
        return token

    def node(self, token):
        head, colon, tail = token.rpartition(":")
        if not colon or head.endswith("\\"):
            return self.name(token)
        return self.name(head) + ":" + tail

    def read(self):
        section = "header"
        net = None
        with open(self.path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                key = words[0]
                if key == "*NAME_MAP":
                    section = "map"
                elif key == "*PORTS":
                    section = "ports"
                elif key == "*D_NET":
                    section = "net"
                    net = {"name": self.name(words[1]), "total": float(words[2]) * self.cap_unit,
                           "conn": [], "cap": [], "res": []}
                    self.nets.append(net)
                elif key in ("*CONN", "*CAP", "*RES"):
                    section = key[1:].lower()
                elif key == "*END":
                    section = "between"
                elif section == "header":
                    self.header.append(line.rstrip("\n"))
                    if key == "*DIVIDER":
                        self.divider = words[1]
                    elif key == "*C_UNIT":
                        self.cap_unit = float(words[1]) * UNITS[words[2].upper()]
                    elif key == "*R_UNIT":
                        self.res_unit = float(words[1]) * UNITS[words[2].upper()]
                elif section == "map":
                    self.names[key] = words[1]
                elif section == "ports":
                    self.ports.append([self.name(key)] + words[1:])
                elif section == "conn":
                    net["conn"].append([key, self.node(words[1])] + words[2:])
                elif section == "cap":
                    nodes = [self.node(word) for word in words[1:-1]]
                    net["cap"].append(nodes + [float(words[-1]) * self.cap_unit])
                elif section == "res":
                    net["res"].append([self.node(words[1]), self.node(words[2]),
                                       float(words[3]) * self.res_unit])
                else:
                    raise ValueError(f"{self.path}: line not understood: {line.strip()}")


def plain(name):
    return name.replace("\\", "")


def last_node(net):
    """The highest number of the net's own inner nodes."""
    prefix = net["name"] + ":"
    numbers = [int(node[len(prefix):]) for item in net["cap"] + net["res"] for node in item[:-1]
               if node.startswith(prefix) and node[len(prefix):].isdigit()]
    return max(numbers, default=0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--block", required=True, help="the block's SPEF")
    parser.add_argument("--cell", required=True, help="the block's cell name in the top")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Read both files
    top = Spef(options.top)
    block = Spef(options.block)
    print(f"stitch_spef: {len(top.nets)} top nets, {len(block.nets)} block nets")
    by_name = {net["name"]: net for net in block.nets}

    # Find the block's copies and the top nets that reach their pins
    instances = []
    reaching = {}
    for net in top.nets:
        for entry in net["conn"]:
            if entry[0] == "*I" and "*D" in entry and entry[entry.index("*D") + 1] == options.cell:
                instance, _, pin = entry[1].rpartition(":")
                if instance not in instances:
                    instances.append(instance)
                reaching.setdefault((instance, plain(pin)), []).append(net)
    print(f"stitch_spef: copies of {options.cell}: {' '.join(instances)}")
    if not instances:
        sys.exit(f"stitch_spef: no pin of {options.cell} in {options.top}")

    # Match each block net of one port with the top net at that pin
    # A net between two ports would join two top nets, and a pin may be left
    # open at the top; such nets keep only their block's part.
    merged = {}
    apart = 0
    for net in block.nets:
        ports = [entry[1] for entry in net["conn"] if entry[0] == "*P"]
        for instance in instances:
            nets = reaching.get((instance, plain(ports[0])), []) if len(ports) == 1 else []
            if len(nets) == 1:
                merged[(instance, net["name"])] = nets[0]
            elif ports:
                apart += 1

    # Number the merged nodes after each top net's own
    counters = {net["name"]: last_node(net) + 1 for net in top.nets}
    offsets = {}
    for (instance, name), net in merged.items():
        offsets[(instance, name)] = counters[net["name"]]
        counters[net["name"]] += last_node(by_name[name]) + 1

    # Rename a block node in one copy
    def rename(instance, node):
        head, colon, tail = node.rpartition(":")
        if not colon or head.endswith("\\"):
            return f"{instance}:{node}"
        if (instance, head) in merged and tail.isdigit():
            return f"{merged[(instance, head)]['name']}:{offsets[(instance, head)] + int(tail)}"
        return f"{instance}/{head}:{tail}"

    # Add each merged block net to its top net
    for (instance, name), net in merged.items():
        part = by_name[name]
        net["total"] += part["total"]
        net["conn"] += [[entry[0], rename(instance, entry[1])] + entry[2:] for entry in part["conn"] if entry[0] != "*P"]
        net["cap"] += [[rename(instance, node) for node in item[:-1]] + [item[-1]] for item in part["cap"]]
        net["res"] += [[rename(instance, item[0]), rename(instance, item[1]), item[2]] for item in part["res"]]

    # Write the stitched file in pF and ohms
    with open(options.out, "w") as out:
        for line in top.header:
            key = line.split()[0]
            if key == "*DIVIDER":
                line = "*DIVIDER /"
            elif key == "*C_UNIT":
                line = "*C_UNIT 1 PF"
            elif key == "*R_UNIT":
                line = "*R_UNIT 1 OHM"
            out.write(line + "\n")
        out.write("\n*PORTS\n")
        for port in top.ports:
            out.write(" ".join(port) + "\n")

        def write(name, net, conn, cap, res):
            out.write(f"\n*D_NET {name} {net['total'] / 1e-12:.6g}\n*CONN\n")
            for entry in conn:
                out.write(" ".join(entry) + "\n")
            out.write("*CAP\n")
            for number, item in enumerate(cap, 1):
                out.write(f"{number} {' '.join(item[:-1])} {item[-1] / 1e-12:.6g}\n")
            out.write("*RES\n")
            for number, item in enumerate(res, 1):
                out.write(f"{number} {item[0]} {item[1]} {item[2]:.6g}\n")
            out.write("*END\n")

        for net in top.nets:
            write(net["name"], net, net["conn"], net["cap"], net["res"])
    print(f"stitch_spef: {len(merged)} block nets joined to top nets, {apart} port nets with no top net of their own,"
          f" written to {options.out}")


if __name__ == "__main__":
    main()
