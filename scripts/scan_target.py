#!/usr/bin/env python3
"""Give a resynthesized netlist the scan chains of a routed one.

A functional ECO brings a new synthesized netlist into a routed layout whose
flip-flops were swapped for scan flops and stitched after placement. The new
netlist has plain flops and constant scan outputs, so brought in as it is it
would undo the chains. This script writes the new netlist with the routed
chains: every flop that the routed netlist has becomes the same scan flop with
the same predecessor, flops that only the new netlist has join the end of one
named chain, and each chain's scan output is driven by its last flop. Chains
are traced in the routed netlist from each scan input through buffers to the
flop before it; anything else on a chain stops the script.
"""

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF)([HL])(QN)?x(\d)_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(R|L|SL)$")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "L", "H"}


class Netlist:
    def __init__(self, path):
        self.path = path
        text = open(path).read()
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.text = text
        self.instances = {}
        self.order = []
        self.assigns = {}
        self.drivers = {}
        self.statements = []
        for statement in self.split(text):
            self.read_statement(statement)

    @staticmethod
    def split(text):
        # Escaped names end at white space and may hold any other character.
        statements = []
        current = []
        index = 0
        while index < len(text):
            char = text[index]
            if char == "\\":
                end = index
                while end < len(text) and not text[end].isspace():
                    end += 1
                current.append(text[index:end])
                index = end
                continue
            if char == ";":
                statements.append("".join(current).strip())
                current = []
            else:
                current.append(char)
            index += 1
        tail = "".join(current).strip()
        if tail:
            statements.append(tail)
        return statements

    def read_statement(self, statement):
        self.statements.append(statement)
        words = statement.split()
        if not words:
            return
        keyword = words[0]
        if keyword in ("module", "input", "output", "inout", "wire", "endmodule", "supply0", "supply1"):
            return
        if keyword.startswith("endmodule"):
            return
        if keyword == "assign":
            match = re.match(r"assign\s+(\S+)\s*=\s*(\S+)$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"scan_target: {self.path}: cannot read '{statement[:80]}'")
            self.assigns[match.group(1)] = match.group(2)
            self.drivers[match.group(1)] = ("assign", match.group(2))
            return
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\((.*)\)$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"scan_target: {self.path}: cannot read '{statement[:80]}'")
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body, flags=re.S):
            pins[pin] = net.strip()
        if name in self.instances:
            raise SystemExit(f"scan_target: {self.path}: instance {name} appears twice")
        self.instances[name] = (cell, pins)
        self.order.append(name)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS and net and not net.startswith("{"):
                self.drivers[net] = (name, pin)


def register_key(name):
    """A register's name without escape and without the cell type that synthesis appends."""
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name.lstrip("\\"))


def source_of(routed, net, scan_in_prefix="scan_in["):
    """What drives a net through buffers: ("port", name), ("flop", name) or ("other", name)."""
    for _ in range(1000):
        if net.startswith(scan_in_prefix):
            return ("port", net)
        if net not in routed.drivers:
            return ("other", None)
        name, pin = routed.drivers[net]
        if name == "assign":
            net = pin
            continue
        cell, pins = routed.instances[name]
        if FLOP.match(cell) and pin == "QN":
            return ("flop", name)
        if BUFFER.match(cell):
            net = pins["A"]
            continue
        return ("other", name)
    return ("loop", net)


def chains_of(routed, scan_out_prefix="scan_out["):
    """Predecessor of every scan flop, and the source of each scan output."""
    before = {}
    for name, (cell, pins) in routed.instances.items():
        if FLOP.match(cell) and cell.startswith("SDF"):
            if "SI" not in pins:
                raise SystemExit(f"scan_target: scan flop {name} has no SI connection")
            kind, source = source_of(routed, pins["SI"])
            if kind == "other" and source is None:
                raise SystemExit(f"scan_target: the scan path into {name} has a net without a driver")
            if kind == "other":
                cell_name = routed.instances[source][0]
                raise SystemExit(f"scan_target: {source} ({cell_name}) lies on the scan path into {name}")
            if kind == "loop":
                raise SystemExit(f"scan_target: the scan path into {name} does not end")
            before[name] = (kind, source)
    last = {}
    for net in list(routed.drivers) + list(routed.assigns):
        if net.startswith(scan_out_prefix) and net not in last:
            last[net] = source_of(routed, net)
    return before, last


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--routed", required=True, help="routed netlist with stitched chains")
    parser.add_argument("--new", required=True, help="new synthesized netlist")
    parser.add_argument("--join", required=True, help="scan output whose chain takes the new flops, e.g. scan_out[32]")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    routed = Netlist(args.routed)
    new = Netlist(args.new)
    before, last = chains_of(routed)

    # Chains that end on a flop of this level
    tails = {port: source for port, (kind, source) in last.items() if kind == "flop"}
    if args.join not in tails:
        raise SystemExit(f"scan_target: {args.join} does not end a chain of flops in the routed netlist")

    # Registers pair by name, the appended cell type aside, and keep the
    # routed name, so that a register whose type of reset or enable changed
    # stays the same cell of the layout.
    routed_by_key = {}
    for name in before:
        key = register_key(name)
        if key in routed_by_key:
            raise SystemExit(f"scan_target: {name} and {routed_by_key[key]} have the same register name")
        routed_by_key[key] = name
    new_flops = [name for name in new.order if FLOP.match(new.instances[name][0])]
    layout_name = {}
    for name in new_flops:
        key = register_key(name)
        if key in layout_name.values():
            raise SystemExit(f"scan_target: two flops of the new netlist are named {key}")
        layout_name[name] = routed_by_key.get(key, name)
    paired = {layout_name[name] for name in new_flops}
    missing = [name for name in before if name not in paired]
    if missing:
        raise SystemExit(f"scan_target: {len(missing)} scan flops of the routed netlist are not in the new one, "
                         f"such as {missing[0]}; the ECO would break their chains")
    by_layout_name = {layout_name[name]: name for name in new_flops}
    added = [name for name in new_flops if layout_name[name] not in before]

    # Scan output of each flop in the new netlist
    extra_wires = []
    qn_net = {}
    for name in new_flops:
        cell, pins = new.instances[name]
        if not pins.get("QN"):
            wire = f"scan_qn_{len(extra_wires)}"
            extra_wires.append(wire)
            pins["QN"] = wire
        qn_net[name] = pins["QN"]

    predecessor = {}
    for name, (kind, source) in before.items():
        predecessor[by_layout_name[name]] = source if kind == "port" else qn_net[by_layout_name[source]]
    tail = by_layout_name[tails[args.join]]
    for name in added:
        predecessor[name] = qn_net[tail]
        tail = name
    chain_end = {port: qn_net[by_layout_name[source]] for port, source in tails.items()}
    chain_end[args.join] = qn_net[tail]

    # Masters: the routed one for old flops, the scan twin for new ones
    masters = {}
    for name in new_flops:
        if layout_name[name] in before:
            masters[name] = routed.instances[layout_name[name]][0]
        else:
            edge, drive, vt = FLOP.match(new.instances[name][0]).group(2, 4, 5)
            masters[name] = f"SDF{edge}x{drive}_ASAP7_75t_{vt}"

    # Scan outputs of the new netlist: buffers or assigns from a constant
    rewired = set()
    lines = []
    for statement in new.statements:
        words = statement.split()
        if not words:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[\w$\[\].]+)\s*\(", statement)
        name = match.group(2) if match and words[0] not in ("module",) else None
        if name in masters:
            cell, pins = new.instances[name]
            pins = dict(pins)
            pins["SE"] = args.scan_enable
            pins["SI"] = predecessor[name]
            body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
            lines.append(f"  {masters[name]} {layout_name[name]} (\n{body}\n  );")
            continue
        if name in new.instances:
            cell, pins = new.instances[name]
            outputs = [net for pin, net in pins.items() if pin in OUTPUT_PINS]
            if len(outputs) == 1 and outputs[0] in chain_end and BUFFER.match(cell):
                pins = dict(pins)
                pins["A"] = chain_end[outputs[0]]
                rewired.add(outputs[0])
                body = ",\n".join(f"    .{pin}({net})" for pin, net in pins.items())
                lines.append(f"  {cell} {name} (\n{body}\n  );")
                continue
        if words[0] == "assign":
            target = words[1]
            if target in chain_end:
                lines.append(f"  assign {target} = {chain_end[target]};")
                rewired.add(target)
                continue
        if words[0] == "endmodule" and extra_wires:
            raise SystemExit("scan_target: the wires for unconnected scan outputs must come before endmodule")
        if words[0] == "module" and extra_wires:
            lines.append(statement + ";")
            lines.extend(f"  wire {wire};" for wire in extra_wires)
            continue
        lines.append(statement if words[0] == "endmodule" else statement + ";")

    unwired = sorted(set(chain_end) - rewired)
    if unwired:
        raise SystemExit(f"scan_target: the new netlist drives {', '.join(unwired)} by neither a buffer nor an assign")

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"scan_target: {len(before)} scan flops kept on their chains, {len(added)} new flops joined "
          f"{args.join}, {len(chain_end)} chains ending in this level")
    return 0


if __name__ == "__main__":
    sys.exit(main())
