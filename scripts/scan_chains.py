#!/usr/bin/env python3
"""Trace the scan chains of a gate-level netlist and write the shift bench's tables."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)")
BUFFERS = ("BUF", "HB")
INVERTERS = ("INV", "CKINV")
SYNC_DEPTH = 3   # gates between synchronizer stages, as the stitch allows


class TraceError(Exception):
    """A netlist that cannot be traced or read."""


def plain(name):
    return name[1:] if name.startswith("\\") else name


def pin_name(instance, pin):
    return pin if instance is None else f"{plain(instance)}/{pin}"


def escaped(name):
    """The name as a Verilog identifier."""
    return f"\\{name[1:]} " if name.startswith("\\") else name


# LEF pin directions

def read_lef(paths):
    masters = {}
    for path in paths:
        master = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = masters.setdefault(words[1], {})
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    master[pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


# Verilog netlist

TOKEN = re.compile(r"\\\S+|`[^\n]*|//[^\n]*|/\*.*?\*/|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ?]+|\d+|\S",
                   re.S)
IDENTIFIER = re.compile(r"^[A-Za-z_][\w$]*$")
CONSTANT = "'constant"


def tokens_of(text):
    for token in TOKEN.findall(text):
        if token[0] == "`" or token.startswith("//") or token.startswith("/*"):
            continue
        if token[0] == "\\":
            body = token[1:]
            token = body if IDENTIFIER.match(body) else token
        yield token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (name, direction)
        self.ranges = {}         # bus name -> (msb, lsb)
        self.directions = {}     # port bit -> direction
        self.instances = {}      # name -> (master, [(pin, bits)])
        self.assigns = []        # (left bits, right bits)

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, text):
        self.tokens = list(tokens_of(text))
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise TraceError(f"netlist: expected {expected or 'more text'}, found {token}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                if module.name in found:
                    raise TraceError(f"module {module.name} is defined twice")
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token in ("input", "output", "inout"):
                    raise TraceError(f"{module.name} declares its ports in its header, which is not read")
                if token != ",":
                    module.ports.append([token, None])
            self.take(")")
        self.take(";")
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bus = None
        if self.peek() == "[":
            self.take("[")
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bus = (msb, lsb)
        while True:
            name = self.take()
            if bus:
                module.ranges[name] = bus
            if keyword in ("input", "output", "inout"):
                for port in module.ports:
                    if port[0] == name:
                        port[1] = keyword
                for bit in module.bits(name):
                    module.directions[bit] = keyword
            if self.take() == ";":
                return

    def instance(self, module, master):
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take()
        self.take("(")
        pins = []
        while self.peek() != ")":
            if self.peek() == ",":
                self.take(",")
                continue
            self.take(".")
            pin = self.take()
            self.take("(")
            bits = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            pins.append((pin, bits))
        self.take(")")
        self.take(";")
        if name in module.instances:
            raise TraceError(f"{module.name}: instance {plain(name)} appears twice")
        module.instances[name] = (master, pins)

    def skip_group(self):
        depth = 0
        while True:
            token = self.take()
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            size = token.split("'")[0]
            return [CONSTANT] * (int(size) if size else 32)
        if self.peek() == "[":
            self.take("[")
            first = int(self.take())
            if self.peek() == ":":
                self.take(":")
                last = int(self.take())
                self.take("]")
                step = -1 if first >= last else 1
                return [f"{token}[{index}]" for index in range(first, last + step, step)]
            self.take("]")
            return [f"{token}[{first}]"]
        return module.bits(token)


# Connectivity of one module

class Design:
    def __init__(self, module, modules, masters):
        self.module = module
        self.modules = modules
        self.masters_lef = masters
        self.alias = {}
        for left, right in module.assigns:
            if len(left) != len(right):
                raise TraceError(f"{module.name}: an assign joins {len(left)} bits to {len(right)}")
            for a, b in zip(left, right):
                if CONSTANT not in (a, b):
                    self.join(a, b)
        self.pins = {}       # instance -> {pin bit: net}
        self.loads = {}      # net -> [(instance, pin bit)]
        self.driver = {}     # net -> (instance or None for a port, pin bit)
        self.out_ports = {}  # net -> [port bit]
        self.shorts = []
        for bit, direction in module.directions.items():
            net = self.net(bit)
            if direction == "input":
                self.drive(net, None, bit)
            else:
                self.out_ports.setdefault(net, []).append(bit)
        for name, (master, connections) in module.instances.items():
            directions = self.master_pins(master, name)
            pins = {}
            for pin, bits in connections:
                if not bits:
                    continue
                pin_bits = self.pin_bits(master, pin, len(bits), directions)
                if len(pin_bits) != len(bits):
                    raise TraceError(f"{module.name}: {len(bits)} bits on pin {pin} of {plain(name)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    if bit == CONSTANT:
                        continue
                    net = self.net(bit)
                    pins[pin_bit] = net
                    direction = directions.get(pin_bit)
                    if direction is None:
                        raise TraceError(f"{module.name}: {master} has no pin {pin_bit} ({plain(name)})")
                    if direction.upper() == "OUTPUT":
                        self.drive(net, name, pin_bit)
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
            self.pins[name] = pins

    def drive(self, net, instance, pin):
        if net in self.driver:
            first = self.driver[net]
            self.shorts.append(f"net {plain(net)} has two drivers, {pin_name(*first)} and {pin_name(instance, pin)}")
        self.driver[net] = (instance, pin)

    def join(self, a, b):
        a, b = self.net(a), self.net(b)
        if a != b:
            self.alias[b] = a

    def net(self, bit):
        while bit in self.alias:
            bit = self.alias[bit]
        return bit

    def master_pins(self, master, instance):
        if master in self.modules:
            return self.modules[master].directions
        if master in self.masters_lef:
            return self.masters_lef[master]
        raise TraceError(f"{self.module.name}: no LEF or netlist for {master} ({plain(instance)})")

    def pin_bits(self, master, pin, width, directions):
        if master in self.modules:
            return self.modules[master].bits(pin)
        if pin in directions:
            return [pin]
        indices = sorted((int(key[len(pin) + 1:-1]) for key in directions
                          if key.startswith(pin + "[")), reverse=True)
        if len(indices) != width:
            raise TraceError(f"{self.module.name}: {master} pin {pin} has {len(indices)} bits, "
                             f"connected to {width}")
        return [f"{pin}[{index}]" for index in indices]

    def master(self, instance):
        return self.module.instances[instance][0]


# Tracing

class Chains:
    """The chains of one module, each from scan_in[i] to scan_out[i]."""

    def __init__(self):
        self.chains = {}     # index -> dict(stages, inverted, clock)
        self.problems = []


def scan_successors(design, net, parity):
    """SI pins, block scan inputs and scan_out ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    stack = [(net, parity)]
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.out_ports.get(current, []):
            if port.startswith("scan_out["):
                found.append(("port", port, inverted))
        for instance, pin in design.loads.get(current, []):
            master = design.master(instance)
            if SCAN_FLOP.match(master) and pin == "SI":
                found.append(("flop", instance, inverted))
            elif master in design.modules and pin.startswith("scan_in["):
                found.append(("block", (instance, pin), inverted))
            elif master.startswith(BUFFERS + INVERTERS) and pin == "A":
                output = design.pins[instance].get("Y")
                if output is not None:
                    stack.append((output, inverted ^ master.startswith(INVERTERS)))
    return found


def clock_root(design, net, cache):
    path = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        owner, pin = design.driver.get(net, (None, None))
        if owner is None:
            root = pin
            break
        master = design.master(owner)
        if master.startswith("ICG"):
            net = design.pins[owner].get("CLK")
        elif master.startswith(BUFFERS + INVERTERS):
            net = design.pins[owner].get("A")
        else:
            break
    for visited in path:
        cache[visited] = root
    return root


def fanin_flops(design, net, depth):
    owner, _ = design.driver.get(net, (None, None))
    if owner is None:
        return set()
    master = design.master(owner)
    if SCAN_FLOP.match(master):
        return {owner}
    if depth == 0 or master in design.modules or master not in design.masters_lef:
        return set()
    found = set()
    for pin, input_net in design.pins[owner].items():
        if design.masters_lef[master].get(pin, "").upper() == "INPUT":
            found |= fanin_flops(design, input_net, depth - 1)
    return found


def enable_source(design, net):
    """The port or cell behind a scan enable pin, through buffers and inverters, and its parity."""
    inverted = 0
    while net is not None:
        owner, pin = design.driver.get(net, (None, None))
        if owner is None:
            return pin, inverted
        master = design.master(owner)
        if not master.startswith(BUFFERS + INVERTERS):
            return f"{master} {plain(owner)}", inverted
        inverted ^= master.startswith(INVERTERS)
        net = design.pins[owner].get("A")
    return None, inverted


def synchronizers(design, flops, patterns):
    """First stages, and the stage that each later stage follows."""
    groups = {}
    for name in flops:
        parent = re.sub(r"[./][^./]+$", "", plain(name))
        if any(fnmatch.fnmatchcase(parent, pattern) for pattern in patterns):
            groups.setdefault(parent, set()).add(name)
    first, follows = set(), {}
    for members in groups.values():
        for stage in members:
            sources = fanin_flops(design, design.pins[stage].get("D"), SYNC_DEPTH) & members - {stage}
            if len(sources) == 1:
                follows[(stage,)] = (sources.pop(),)
            else:
                first.add((stage,))
    return first, follows


def trace_module(name, modules, masters, settings, memo):
    if name in memo:
        return memo[name]
    module = modules[name]
    design = Design(module, modules, masters)
    result = Chains()
    problems = result.problems
    setting = settings.get(name, {})
    domains = {}
    for entry in setting.get("SCAN_CHAINS", "").split():
        domain, index = entry.split(":")
        domains[int(index)] = domain

    inner = {}
    for master in sorted({master for master, _ in module.instances.values() if master in modules}):
        inner[master] = trace_module(master, modules, masters, settings, memo)
        problems += [f"{master}: {problem}" for problem in inner[master].problems]

    flops = sorted(instance for instance, (master, _) in module.instances.items() if SCAN_FLOP.match(master))
    for instance, (master, _) in module.instances.items():
        if PLAIN_FLOP.match(master):
            problems.append(f"{plain(instance)} is a {master}, not a scan flop")
        elif SCAN_FLOP.match(master) and master.startswith("SDFL"):
            problems.append(f"{plain(instance)} is a {master}, which the bench does not shift")
    first_stages, follows = synchronizers(design, flops, setting.get("SCAN_SYNC_PATTERNS", "").split())
    problems += design.shorts

    # Scan flops, clock gates and blocks all take scan_en as it is.
    for instance, (master, _) in sorted(module.instances.items()):
        pin = "scan_en" if master in modules else "SE" if SCAN_FLOP.match(master) or master.startswith("ICG") else None
        if pin is None or (master in modules and "scan_en" not in modules[master].directions):
            continue
        source, inverted = enable_source(design, design.pins[instance].get(pin))
        if source != "scan_en" or inverted:
            problems.append(f"{plain(instance)} takes {pin} from {source or 'nothing'}"
                            f"{' inverted' if inverted else ''}, not scan_en")

    ins = [bit for bit in module.bits("scan_in") if bit in module.directions]
    outs = [bit for bit in module.bits("scan_out") if bit in module.directions]
    if not ins or len(ins) != len(outs):
        raise TraceError(f"{name} has {len(ins)} scan_in and {len(outs)} scan_out bits")

    on_chain = {}
    used_blocks = {}
    clock_cache = {}
    for port in sorted(ins, key=lambda bit: int(bit[8:-1])):
        index = int(port[8:-1])
        target = f"scan_out[{index}]"
        stages = []      # (path of instance names, parity at its QN)
        clocks = set()
        net, inverted = design.net(port), 0
        ended = False
        while True:
            successors = scan_successors(design, net, inverted)
            after = f"after {path_name(stages[-1][0])}" if stages else "at its scan input"
            if not successors:
                problems.append(f"chain {index} stops {after}")
                break
            if len(successors) > 1:
                where = ", ".join(describe(kind, item) for kind, item, _ in successors)
                problems.append(f"chain {index} forks {after} into {where}")
                break
            kind, item, inverted = successors[0]
            if kind == "port":
                if item != target:
                    problems.append(f"chain {index} reaches {item}, not {target}")
                ended = True
                break
            if kind == "flop":
                if item in on_chain:
                    problems.append(f"{plain(item)} is on chains {on_chain[item]} and {index}")
                    break
                on_chain[item] = index
                inverted ^= 1
                stages.append(((item,), inverted))
                clocks.add(clock_root(design, design.pins[item].get("CLK"), clock_cache))
                net = design.pins[item].get("QN")
                if net is None:
                    problems.append(f"chain {index} stops at {plain(item)}, whose QN is open")
                    break
                continue
            instance, pin = item
            block_index = int(pin[8:-1])
            if (instance, block_index) in used_blocks:
                problems.append(f"chain {block_index} of {plain(instance)} is on chains "
                                f"{used_blocks[(instance, block_index)]} and {index}")
                break
            used_blocks[(instance, block_index)] = index
            inner_chain = inner[design.master(instance)].chains.get(block_index)
            if inner_chain is None:
                problems.append(f"chain {index} enters {plain(instance)}, whose chain {block_index} is broken")
                break
            stages += [((instance,) + path, parity ^ inverted) for path, parity in inner_chain["stages"]]
            inverted ^= inner_chain["inverted"]
            clocks.add(clock_root(design, design.pins[instance].get(inner_chain["clock"]), clock_cache))
            net = design.pins[instance].get(f"scan_out[{block_index}]")
            if net is None:
                problems.append(f"chain {index} stops at {plain(instance)}, whose scan_out[{block_index}] is open")
                break
        if not ended:
            continue
        if not stages:
            problems.append(f"chain {index} has no flops")
            continue
        if len(clocks) != 1 or None in clocks:
            problems.append(f"chain {index} is clocked from {', '.join(sorted(str(c) for c in clocks))}")
            continue
        clock = clocks.pop()
        if index in domains and domains[index] != clock:
            problems.append(f"chain {index} is clocked from {clock}, not {domains[index]}")
        last = stages[-1][0]
        if last in first_stages:
            problems.append(f"chain {index} ends on {path_name(last)}, a synchronizer's first stage")
        paths = [path for path, _ in stages]
        for position, path in enumerate(paths):
            if path in follows and (position == 0 or paths[position - 1] != follows[path]):
                problems.append(f"{path_name(path)} does not follow its stage {path_name(follows[path])} "
                                f"on chain {index}")
        result.chains[index] = {"stages": stages, "inverted": inverted, "clock": clock}

    for flop in flops:
        if flop not in on_chain:
            problems.append(f"{plain(flop)} is on no chain")
    for instance, (master, _) in module.instances.items():
        if master in modules:
            for block_index in inner[master].chains:
                if (instance, block_index) not in used_blocks:
                    problems.append(f"chain {block_index} of {plain(instance)} is on no chain")
    memo[name] = result
    return result


def path_name(path):
    return ".".join(plain(name) for name in path)


def describe(kind, item):
    if kind == "block":
        return f"{plain(item[0])}.{item[1]}"
    return plain(item)


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def load(netlists, lefs, configs):
    modules = {}
    for path in netlists:
        with open(path) as text:
            for name, module in Parser(text.read()).modules().items():
                if name in modules:
                    raise TraceError(f"module {name} is defined twice")
                modules[name] = module
    masters = read_lef(lefs)
    settings = {}
    for entry in configs:
        module, _, path = entry.partition("=")
        settings[module] = read_config(path)
    return modules, masters, settings


def trace(top, modules, masters, settings):
    if top not in modules:
        raise TraceError(f"no module {top} in the netlists")
    return trace_module(top, modules, masters, settings, {})


# Bench tables

def table(kind, name, values, per_line):
    lines = [", ".join(values[start:start + per_line]) for start in range(0, len(values), per_line)]
    body = ",\n        ".join(lines)
    return f"    localparam {kind} {name} [{len(values)}] = '{{\n        {body}}};\n"


def bench_text(top, module, chains, source):
    indices = sorted(chains.chains)
    if indices != list(range(len(indices))):
        raise TraceError(f"chains {indices} are not numbered from 0")
    stages = [(index, position, path, parity) for index in indices
              for position, (path, parity) in enumerate(chains.chains[index]["stages"])]
    clocks = {chain["clock"] for chain in chains.chains.values()}
    lengths = [len(chains.chains[index]["stages"]) for index in indices]

    text = [f"// Generated by scripts/scan_chains.py from {source}\n\n",
            "package scan_design_pkg;\n\n",
            f"    localparam int CHAINS = {len(indices)};\n",
            f"    localparam int STAGES = {len(stages)};\n",
            f"    localparam int MAX_LENGTH = {max(lengths)};\n",
            table("int", "LENGTH", [str(length) for length in lengths], 12),
            table("bit", "OUT_INVERTED", [str(chains.chains[index]["inverted"]) for index in indices], 36),
            table("int", "STAGE_CHAIN", [str(stage[0]) for stage in stages], 36),
            table("int", "STAGE_POSITION", [str(stage[1]) for stage in stages], 24),
            table("bit", "STAGE_INVERTED", [str(stage[3]) for stage in stages], 36),
            table("string", "STAGE_NAME", [f'"{path_name(stage[2])}"' for stage in stages], 1),
            "\nendpackage\n\n",
            "module scan_harness (\n",
            "    input  logic shift_clock,\n",
            f"    input  logic [{len(indices) - 1}:0] scan_in,\n",
            f"    output wire  [{len(indices) - 1}:0] scan_out,\n",
            f"    output wire  [{len(stages) - 1}:0] stage_value\n",
            ");\n\n"]

    connections = []
    for name, direction in module.ports:
        if name in clocks:
            connections.append(f".{name}(shift_clock)")
        elif name in ("scan_en", "test_mode"):
            connections.append(f".{name}(1'b1)")
        elif name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{escaped(name)}('0)")
        else:
            connections.append(f".{escaped(name)}()")
    text.append(f"    {top} dut (\n        " + ",\n        ".join(connections) + ");\n\n")
    for number, (_, _, path, _) in enumerate(stages):
        reference = ".".join(escaped(name) for name in path)
        text.append(f"    assign stage_value[{number}] = dut.{reference}.QN;\n")
    text.append("\nendmodule\n")
    return "".join(text)


def summary(chains):
    lines = []
    for index in sorted(chains.chains):
        chain = chains.chains[index]
        lines.append(f"chain {index:2d} ({chain['clock']}): {len(chain['stages']):5d} flops, "
                     f"{'inverted' if chain['inverted'] else 'true'} at scan_out, "
                     f"{path_name(chain['stages'][0][0])} to {path_name(chain['stages'][-1][0])}")
    return lines


# Faults for the bench's own cases

def si_pin(text, instance):
    """Span of the net on the SI pin of one instance in the netlist text."""
    pattern = re.compile(r"\s\\?" + re.escape(plain(instance)) + r"\s*\([^;]*?\.SI\(([^)]*)\)", re.S)
    match = pattern.search(text)
    if match is None:
        raise TraceError(f"no SI pin of {plain(instance)} in the netlist text")
    return match.start(1), match.end(1)


def reconnect(text, changes):
    """Put each instance's SI pin on a new net, the last span first."""
    spans = sorted(((si_pin(text, instance), net) for instance, net in changes), reverse=True)
    for (start, end), net in spans:
        text = text[:start] + net + text[end:]
    return text


def fault(path, top, chains, kind, index, output):
    chain = chains.chains.get(index)
    if chain is None:
        raise TraceError(f"no chain {index} to fault")
    paths = [stage_path for stage_path, _ in chain["stages"]]
    position = len(paths) // 2
    if len(paths) < 3 or any(len(stage_path) > 1 for stage_path in paths[position:position + 3]):
        raise TraceError(f"chain {index} has no three flops of {top} in its middle")
    first, second, after = (stage_path[0] for stage_path in paths[position:position + 3])
    with open(path) as source:
        text = source.read()
    if kind == "cut":
        text = reconnect(text, [(first, "scan_cut_open")])
        text, found = re.subn(r"(\bmodule\s+" + re.escape(top) + r"\b[^;]*;)", r"\1\n wire scan_cut_open;", text, count=1)
        if not found:
            raise TraceError(f"no module {top} in {path}")
        note = f"cut chain {index} at {plain(first)}, flop {position} of {len(paths)}: its SI is left open"
    else:
        nets = {instance: text[slice(*si_pin(text, instance))] for instance in (first, second, after)}
        text = reconnect(text, [(second, nets[first]), (first, nets[after]), (after, nets[second])])
        note = (f"swapped flops {position} and {position + 1} of chain {index}: "
                f"{plain(second)} now comes before {plain(first)}")
    with open(output, "w") as out:
        out.write(text)
    return note


# Cases

def run_cases(folder, lefs):
    """Every bad netlist must fail with the problem that cases.json names, and a good one pass."""
    with open(os.path.join(folder, "cases.json")) as text:
        spec = json.load(text)
    cases = sorted(os.path.splitext(os.path.basename(path))[0] for path in glob.glob(os.path.join(folder, "*.v")))
    if not cases:
        print(f"scan_chains: no cases in {folder}")
        return 1
    missed = 0
    for case in cases:
        expect = spec["cases"].get(case)
        if expect is None:
            print(f"case {case}: MISSED, cases.json has no entry for it")
            missed += 1
            continue
        try:
            modules, masters, _ = load([os.path.join(folder, case + ".v")], lefs, [])
            settings = {name: {"SCAN_SYNC_PATTERNS": spec["sync_patterns"]} for name in modules}
            settings[expect["top"]]["SCAN_CHAINS"] = expect.get("chains", "")
            problems = trace(expect["top"], modules, masters, settings).problems
        except TraceError as error:
            problems = [f"input: {error}"]
        hits = [problem for problem in problems if expect["expect"] and expect["expect"] in problem]
        if not expect["expect"]:
            if problems:
                missed += 1
                print(f"case {case}: MISSED, a good netlist failed: {problems[0]}")
            else:
                print(f"case {case}: passes, as a good netlist must")
        elif hits:
            print(f"case {case}: fails as expected: {hits[0]}")
        else:
            missed += 1
            print(f"case {case}: MISSED, expected '{expect['expect']}', got {problems or 'a pass'}")
    unused = sorted(set(spec["cases"]) - set(cases))
    for case in unused:
        missed += 1
        print(f"case {case}: MISSED, cases.json names it, but it has no netlist")
    print(f"scan_chains cases: {len(cases) + len(unused) - missed} of {len(cases) + len(unused)} as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top")
    parser.add_argument("--netlist", nargs="+", default=[], help="the top's netlist first, then its blocks'")
    parser.add_argument("--lef", nargs="+", default=[], help="LEFs of the cells and macros")
    parser.add_argument("--config", nargs="*", default=[],
                        help="MODULE=config.mk, for its SCAN_CHAINS and SCAN_SYNC_PATTERNS")
    parser.add_argument("--json", help="chains as JSON")
    parser.add_argument("--bench", help="the shift bench's tables and its harness around the netlist")
    parser.add_argument("--fault", choices=("cut", "swap"), help="write a faulty copy of the top's netlist")
    parser.add_argument("--chain", type=int, default=0, help="the chain to fault")
    parser.add_argument("--output", help="the faulty copy")
    parser.add_argument("--cases", help="folder of small netlists, each with its expected result")
    args = parser.parse_args()

    if args.cases:
        sys.exit(run_cases(args.cases, args.lef))
    if not (args.top and args.netlist and args.lef):
        parser.error("--top, --netlist and --lef are needed")
    try:
        modules, masters, settings = load(args.netlist, args.lef, args.config)
        chains = trace(args.top, modules, masters, settings)
    except (TraceError, OSError, ValueError) as error:
        print(f"scan_chains: FAIL, cannot trace: {error}")
        sys.exit(1)

    for line in summary(chains):
        print(line)
    if chains.problems:
        print(f"scan_chains: FAIL, {len(chains.problems)} problems in {args.top}")
        for problem in chains.problems[:40]:
            print(f"  {problem}")
        sys.exit(1)
    total = sum(len(chain["stages"]) for chain in chains.chains.values())
    print(f"scan_chains: PASS, {len(chains.chains)} chains with {total} flops in {args.top}")

    try:
        if args.json:
            with open(args.json, "w") as out:
                json.dump({"top": args.top, "netlists": args.netlist, "chains": [
                    {"index": index, "clock": chain["clock"], "length": len(chain["stages"]),
                     "inverted": chain["inverted"],
                     "stages": [[path_name(path), parity] for path, parity in chain["stages"]]}
                    for index, chain in sorted(chains.chains.items())]}, out, indent=1)
        if args.bench:
            with open(args.bench, "w") as out:
                out.write(bench_text(args.top, modules[args.top], chains, args.netlist[0]))
        if args.fault:
            if not args.output:
                parser.error("--fault needs --output")
            print(fault(args.netlist[0], args.top, chains, args.fault, args.chain, args.output))
    except (TraceError, OSError) as error:
        print(f"scan_chains: FAIL, {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
