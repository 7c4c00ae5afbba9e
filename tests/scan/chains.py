"""Scan chains of a netlist, traced from each scan input to its scan output.

Each chain is followed from its scan_in bit through buffers and inverters to the SI pin of
the next scan flip-flop, from that flip-flop's QN on, and through the slices at the top,
until it reaches a scan_out bit. The trace fails on a link that leads nowhere or to more
than one place, on a scan flip-flop that no chain reaches, and on a chain whose length is
not the one that the stitching gives it (the flip-flops of a level cut into equal counts).
Every scan flip-flop and clock gate must take its test enable from scan_en. It writes the lengths and the inversion of each chain for the flush simulation.
"""
import argparse
import re
import sys
from collections import defaultdict

SCAN_FLOP = re.compile(r"^SDFH")
CLOCK_GATE = re.compile(r"^ICG")
REPEATER = re.compile(r"^(BUF|HB|INV|CKBUF|CKINV)")
PORT_BIT = re.compile(r"^scan_(in|out)\[(\d+)\]$")


class Module:
    """Cells of one netlist module, with the loads of each net."""

    def __init__(self, name, text):
        self.name = name
        self.cells = {}
        self.loads = defaultdict(list)
        body = text.split(";", 1)[1]
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement or statement.split(None, 1)[0] in ("input", "output", "wire", "endmodule", "assign"):
                continue
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                continue
            cell, instance, connections = match.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                expression = expression.strip()
                if expression.startswith("{"):
                    bits = [bit.strip() for bit in expression.strip("{}").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = bit
                elif expression:
                    pins[pin] = expression
            self.cells[instance] = (cell, pins)
            for pin, net in pins.items():
                if pin not in ("Y", "QN", "GCLK") and not pin.startswith("scan_out"):
                    self.loads[net].append((instance, pin))

    def scan_flops(self):
        return {name for name, (cell, _) in self.cells.items() if SCAN_FLOP.match(cell)}

    def scan_enable_loads(self):
        """Pins that scan_en reaches through repeaters, each with its inversion."""
        reached = {}
        pending = [("scan_en", 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in self.loads.get(net, []):
                cell, pins = self.cells[instance]
                if REPEATER.match(cell) and pin == "A":
                    pending.append((pins["Y"], inverted ^ ("INV" in cell)))
                else:
                    reached[(instance, pin)] = inverted
        return reached

    def next_links(self, net):
        """Chain elements that a net reaches through repeaters, each with its inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            port = PORT_BIT.match(net)
            if port and port.group(1) == "out":
                found.append(("port", int(port.group(2)), inverted))
            for instance, pin in self.loads.get(net, []):
                cell, pins = self.cells[instance]
                if SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, inverted))
                elif REPEATER.match(cell) and pin == "A":
                    pending.append((pins["Y"], inverted ^ ("INV" in cell)))
                elif cell == "mae_slice" and pin.startswith("scan_in["):
                    found.append(("slice", (instance, int(PORT_BIT.match(pin).group(2))), inverted))
        return found


def read_module(path, name):
    text = open(path).read()
    match = re.search(r"^module\s+" + name + r"\b.*?^endmodule", text, re.M | re.S)
    if not match:
        sys.exit(f"FAIL scan chains: no module {name} in {path}")
    return Module(name, match.group(0))


def stitched_lengths(count, chains):
    return [(chain + 1) * count // chains - chain * count // chains for chain in range(chains)]


def trace(module, chains, slice_chains, errors):
    """Length and inversion of each chain of a module; slice_chains gives those of its slices."""
    results = []
    visited = set()
    used_slice_chains = set()
    for chain in range(chains):
        net = f"scan_in[{chain}]"
        length = 0
        inverted = 0
        while True:
            links = module.next_links(net)
            if len(links) != 1:
                where = ", ".join(f"{kind} {item}" for kind, item, _ in links) or "nothing"
                errors.append(f"{module.name} chain {chain}: after {length} flip-flops net {net} reaches {where}")
                break
            kind, item, link_inverted = links[0]
            inverted ^= link_inverted
            if kind == "port":
                if item != chain:
                    errors.append(f"{module.name} chain {chain}: ends on scan_out[{item}]")
                break
            if kind == "flop":
                if item in visited:
                    errors.append(f"{module.name} chain {chain}: reaches {item} a second time")
                    break
                visited.add(item)
                length += 1
                inverted ^= 1
                net = module.cells[item][1]["QN"]
            else:
                instance, bit = item
                if item in used_slice_chains:
                    errors.append(f"{module.name} chain {chain}: enters {instance} chain {bit} a second time")
                    break
                used_slice_chains.add(item)
                slice_length, slice_inverted = slice_chains[bit]
                length += slice_length
                inverted ^= slice_inverted
                net = module.cells[instance][1].get(f"scan_out[{bit}]", "")
        results.append((length, inverted))
    enabled = module.scan_enable_loads()
    for name, (cell, pins) in module.cells.items():
        if (SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell)) and enabled.get((name, "SE")) != 0:
            source = "inverted scan_en" if enabled.get((name, "SE")) else pins.get("SE")
            errors.append(f"{module.name}: test enable SE of {cell} {name} comes from {source}, not scan_en")
    missed = module.scan_flops() - visited
    if missed:
        errors.append(f"{module.name}: {len(missed)} scan flip-flops on no chain, e.g. {sorted(missed)[0]}")
    return results, len(visited), used_slice_chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice", required=True, help="the slice's netlist")
    parser.add_argument("--top", help="the top's netlist; without it the slice alone is traced")
    parser.add_argument("--out", required=True, help="include file for the flush simulation")
    arguments = parser.parse_args()

    errors = []
    slice_module = read_module(arguments.slice, "mae_slice")
    slice_count = len(slice_module.scan_flops())
    slice_chains, _, _ = trace(slice_module, 8, None, errors)
    stitched = stitched_lengths(slice_count, 8)
    for chain, ((length, _), wanted) in enumerate(zip(slice_chains, stitched)):
        if length != wanted:
            errors.append(f"mae_slice chain {chain}: traced {length} flip-flops, stitched {wanted}")
    chains = slice_chains
    expected = stitched
    print(f"scan chains: mae_slice has {slice_count} scan flip-flops in 8 chains of {min(stitched)} to {max(stitched)}")

    if arguments.top:
        top_module = read_module(arguments.top, "tupiza_mae")
        top_count = len(top_module.scan_flops())
        chains, _, used = trace(top_module, 56, slice_chains, errors)
        slices = sorted(name for name, (cell, _) in top_module.cells.items() if cell == "mae_slice")
        if len(used) != 8 * len(slices):
            errors.append(f"tupiza_mae: {len(used)} of the slices' {8 * len(slices)} chains are joined")
        expected = stitched * 6 + stitched_lengths(top_count, 8)
        for chain in range(56):
            if chains[chain][0] != expected[chain]:
                errors.append(f"tupiza_mae chain {chain}: traced {chains[chain][0]} flip-flops, stitched {expected[chain]}")
        print(f"scan chains: tupiza_mae has {top_count} scan flip-flops of its own and {len(slices)} slices")

    with open(arguments.out, "w") as out:
        out.write(f"localparam int CHAINS = {len(chains)};\n")
        out.write(f"localparam int SHORTEST = {min(expected)};\n")
        out.write(f"localparam int LONGEST = {max(expected)};\n")
        out.write("localparam int LENGTH [CHAINS] = '{" + ", ".join(str(length) for length in expected) + "};\n")
        out.write("localparam bit INVERTED [CHAINS] = '{" + ", ".join(str(inverted) for _, inverted in chains) + "};\n")
    for chain, (length, inverted) in enumerate(chains):
        print(f"chain {chain}: {length} flip-flops, {'inverting' if inverted else 'not inverting'}")
    for error in errors:
        print(f"FAIL scan chains: {error}")
    if errors:
        sys.exit(1)
    print("PASS scan chains traced")


if __name__ == "__main__":
    main()
