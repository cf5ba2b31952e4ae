"""Splices a mapped patch into the synthesized netlist of its base, as the netlist of the change.

Each patch cell takes the name of its spare and each new net the name that the ECO stage
gives it, so that the routed netlist pairs with this one name for name.
"""
import argparse
import csv
import re
import sys


def escaped(name):
    return "\\" + name + " " if re.search(r"[^\w]", name) else name


def find_instance(text, name):
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped(name)) + r"\s*\((.*?)\);", text, re.M | re.S)
    if not match:
        sys.exit(f"splice_patch: instance {name} is not in the base netlist")
    return match


def pin_net(match, pin, reference):
    found = re.search(r"\." + pin + r"\(([^()]*)\)", match.group(1))
    if not found:
        sys.exit(f"splice_patch: {reference} is not connected in the base netlist")
    return found.group(1).strip()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="synthesized netlist of the base")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--map", required=True, help="patch_map.csv of the mapping")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.base).read()
    patch = open(args.patch).read()
    with open(args.map, newline="") as handle:
        spare_of = {row["patch_instance"]: row["spare"] for row in csv.DictReader(handle)}

    # PORTS
    nets = {}
    loads = []
    ports = re.findall(r'\(\*\s*(\w+)\s*=\s*"([^"]+)"\s*\*\)\s*(input|output)\s+wire\s+(\w+)', patch)
    if not ports:
        sys.exit("splice_patch: no port with an attribute in " + args.patch)
    for attribute, value, direction, name in ports:
        if attribute == "clock":
            if value == "clk":
                nets[name] = "clk"
            else:
                nets[name] = pin_net(find_instance(text, value + ".u_cell"), "GCLK", value + ".u_cell/GCLK")
        elif attribute in ("driver", "net_of"):
            instance, pin = value.rsplit("/", 1)
            nets[name] = pin_net(find_instance(text, instance), pin, value)
        elif attribute == "load":
            loads.append((value, name))
        else:
            sys.exit(f"splice_patch: unknown attribute {attribute} on port {name}")

    # CELLS
    body = patch[patch.index(");", patch.index("module")) + 2:patch.rindex("endmodule")]
    cells = []
    new_nets = set()
    for match in re.finditer(r"^\s*(?:\(\*[^*]*\*\)\s*)?(\w+)\s+(\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, pins = match.groups()
        if master == "wire":
            continue
        if name not in spare_of:
            sys.exit(f"splice_patch: {name} is not in {args.map}")
        connections = []
        for pin, net in re.findall(r"\.(\w+)\(([^)]*)\)", pins):
            if net not in ("1'b0", "1'b1"):
                net = nets.get(net) or "eco_" + net
                if net.startswith("eco_"):
                    new_nets.add(net)
            connections.append(f".{pin}({net})")
        cells.append(f"  {master} {spare_of[name]} ({', '.join(connections)});")
    if len(cells) != len(spare_of):
        sys.exit(f"splice_patch: {len(cells)} cells in the patch and {len(spare_of)} in the map")

    for reference, name in loads:
        instance, pin = reference.rsplit("/", 1)
        match = find_instance(text, instance)
        moved, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(eco_{name})", match.group(0), count=1)
        if count != 1:
            sys.exit(f"splice_patch: {reference} is not connected in the base netlist")
        text = text.replace(match.group(0), moved)
        new_nets.add("eco_" + name)

    # Declarations go ahead of the first instance, since a net used before it is declared
    # is refused by some readers.
    header = text.index(");", text.index("module ")) + 2
    declarations = "".join(f"\n  wire {net};" for net in sorted(new_nets))
    end = text.rindex("endmodule")
    text = text[:header] + declarations + text[header:end] + "\n".join(cells) + "\n" + text[end:]
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"splice_patch: {len(cells)} cells and {len(new_nets)} new nets spliced into {args.out}")


main()
