#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys

VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
LIBRARY_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PATTERN_MARGIN = 100
PART_BITS = 4


class CheckError(Exception):
    pass


# LIBERTY

def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*?)"?\s*(?:,[^)]*)?\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;')


def read_liberty(path, wanted, cells):
    """Pins, functions and state groups of the wanted cells in one file."""
    stack = []
    cell = None
    with open_text(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = {"pins": {}, "supplies": [], "state": None, "statetable": False} if name in wanted else None
                    if cell is not None:
                        cells[name] = cell
                elif cell is not None and len(stack) == 3:
                    if kind == "pin":
                        cell["pins"][name] = {}
                        current = cell["pins"][name]
                    elif kind in ("ff", "latch"):
                        names = [part.strip() for part in line[line.index("(") + 1:line.index(")")].split(",")]
                        cell["state"] = {"kind": kind, "names": names}
                        current = cell["state"]
                    elif kind == "pg_pin":
                        cell["supplies"].append(name)
                        current = {}
                    elif kind == "statetable":
                        cell["statetable"] = True
                        current = {}
                    else:
                        current = {}
                if "}" in line[group.end():]:
                    stack.pop()
                continue
            if cell is not None and len(stack) == 3:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute.group(1) in (
                        "direction", "function", "clocked_on", "next_state", "enable", "data_in"):
                    current[attribute.group(1)] = attribute.group(2).strip()
            for _ in range(line.count("}")):
                if stack:
                    stack.pop()
                if len(stack) < 2:
                    cell = None


def library_files(platform, vt_suffix):
    vt = VT_NAMES[vt_suffix]
    files = []
    for group in LIBRARY_GROUPS:
        found = sorted(glob.glob(os.path.join(platform, "lib", "NLDM",
                                              f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*")))
        if not found:
            raise CheckError(f"no {group} {vt} library under {platform}/lib/NLDM")
        files.extend(found)
    return files


def load_cells(platform, names):
    cells = {}
    by_vt = {}
    for name in names:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", name)
        if match:
            by_vt.setdefault(match.group(1), set()).add(name)
    for vt_suffix, wanted in by_vt.items():
        for path in library_files(platform, vt_suffix):
            read_liberty(path, wanted, cells)
    return cells


class Expression:
    """Liberty Boolean function: ! before or ' after a term, * or & or a space for and, + or |
    for or, ^ for xor."""

    TOKENS = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = self.TOKENS.match(text, position)
            if not match:
                raise CheckError(f"unparsed Liberty function {text!r}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"unparsed Liberty function {text!r}")

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def parse_or(self):
        tree = self.parse_xor()
        while self.peek() in ("+", "|"):
            self.position += 1
            tree = ("or", tree, self.parse_xor())
        return tree

    def parse_xor(self):
        tree = self.parse_and()
        while self.peek() == "^":
            self.position += 1
            tree = ("xor", tree, self.parse_and())
        return tree

    def parse_and(self):
        tree = self.parse_unary()
        while self.peek() in ("*", "&") or (self.peek() is not None and self.peek() not in "+|^)'"):
            if self.peek() in ("*", "&"):
                self.position += 1
            tree = ("and", tree, self.parse_unary())
        return tree

    def parse_unary(self):
        token = self.peek()
        if token is None:
            raise CheckError(f"Liberty function {self.text!r} ends early")
        self.position += 1
        if token == "!":
            tree = ("not", self.parse_unary())
        elif token == "(":
            tree = self.parse_or()
            if self.peek() != ")":
                raise CheckError(f"unbalanced Liberty function {self.text!r}")
            self.position += 1
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            tree = ("var", token)
        else:
            raise CheckError(f"unexpected {token!r} in Liberty function {self.text!r}")
        while self.peek() == "'":
            self.position += 1
            tree = ("not", tree)
        return tree

    def verilog(self, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            return tree[1]
        if kind == "const":
            return f"1'b{tree[1]}"
        if kind == "not":
            return f"~{self.verilog(tree[1])}"
        operator = {"and": "&", "or": "|", "xor": "^"}[kind]
        return f"({self.verilog(tree[1])} {operator} {self.verilog(tree[2])})"

    def value(self, values, tree=None):
        tree = self.tree if tree is None else tree
        kind = tree[0]
        if kind == "var":
            if tree[1] not in values:
                raise CheckError(f"Liberty function {self.text!r} needs {tree[1]}")
            return values[tree[1]]
        if kind == "const":
            return tree[1]
        if kind == "not":
            return 1 - self.value(values, tree[1])
        first, second = self.value(values, tree[1]), self.value(values, tree[2])
        return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def liberty_to_verilog(expression):
    return Expression(expression).verilog()


def evaluate(expression, values):
    return Expression(expression).value(values)


# CELL MODELS

def cell_model(name, cell, connected):
    pins = cell["pins"]
    supplies = sorted(pin for pin in connected if pin in cell["supplies"])
    ports = sorted(pins) + supplies
    lines = [f"module {name} ({', '.join(ports)});"]
    for pin in sorted(pins):
        direction = pins[pin].get("direction")
        if direction not in ("input", "output"):
            raise CheckError(f"{name}.{pin} has direction {direction}")
        lines.append(f"  {direction} {pin};")
    for pin in supplies:
        lines.append(f"  input {pin};")
    state = cell["state"]
    if state is not None:
        if state["kind"] != "ff":
            raise CheckError(f"{name} holds a {state['kind']}, which has no model here")
        true_name, inverted_name = state["names"]
        clock = state["clocked_on"].strip("() ")
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {true_name};")
        lines.append(f"  wire {inverted_name} = ~{true_name};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {true_name} <= "
                     f"{liberty_to_verilog(state['next_state'])};")
    for pin in sorted(pins):
        if pins[pin].get("direction") == "output":
            if "function" not in pins[pin]:
                raise CheckError(f"{name}.{pin} has no function")
            lines.append(f"  assign {pin} = {liberty_to_verilog(pins[pin]['function'])};")
    lines.append("endmodule")
    return "\n".join(lines)


def write_models(path, used, cells, external):
    """One model for each cell that the netlists use; used maps a cell to its connected pins."""
    blocks = []
    for name in sorted(used):
        if name in external:
            continue
        cell = cells.get(name)
        if cell is None:
            if used[name]:
                raise CheckError(f"cell {name} is connected but has no model and no Liberty entry")
            blocks.append(f"module {name};\nendmodule")
            continue
        if cell["statetable"]:
            raise CheckError(f"cell {name} is a clock gate or latch without a model")
        blocks.append(cell_model(name, cell, used[name]))
    with open(path, "w") as handle:
        handle.write("\n\n".join(blocks) + "\n")


# NETLIST

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|"
                   r"//[^\n]*|/\*.*?\*/|\S", re.S)
SIMPLE = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.cell_pins = {}
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def identifier(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if SIMPLE.match(name) else token
    return token


class Parser:
    def __init__(self, text):
        self.tokens = [token for token in TOKEN.findall(text)
                       if not token.startswith("//") and not token.startswith("/*")]
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise CheckError("netlist ends early")
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        high = int(self.take())
        low = high
        if self.peek() == ":":
            self.take()
            low = int(self.take())
        self.take("]")
        return high, low

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take()
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        token = self.take()
        if "'" in token:
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
            number = int(digits, base) if re.fullmatch(r"[0-9a-fA-F]+", digits) else 0
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        name = identifier(token)
        if self.peek() == "[":
            high, low = self.range()
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return module.bits(name)

    def module(self):
        self.take("module")
        module = Module(identifier(self.take()))
        if self.peek() == "(":
            self.take()
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(identifier(token))
            self.take(")")
        self.take(";")
        while True:
            token = self.take()
            if token == "endmodule":
                return module
            if token in KEYWORDS:
                declared_range = self.range() if self.peek() == "[" else None
                while True:
                    name = identifier(self.take())
                    if declared_range is not None:
                        module.ranges[name] = declared_range
                    if token in ("input", "output", "inout"):
                        module.direction[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise CheckError(f"assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns.extend(zip(left, right))
            else:
                cell = token
                name = identifier(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.peek() == ",":
                        self.take()
                        continue
                    self.take(".")
                    pin = identifier(self.take())
                    self.take("(")
                    pins[pin] = [] if self.peek() == ")" else self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances[name] = (cell, pins)
                module.cell_pins.setdefault(cell, set()).update(pin for pin, bits in pins.items() if bits)


def read_netlist(path):
    if not os.path.isfile(path):
        raise CheckError(f"netlist {path} is missing")
    with open(path) as handle:
        parser = Parser(handle.read())
    modules = {}
    while parser.peek() is not None:
        module = parser.module()
        modules[module.name] = module
    return modules


# CHAIN TRACE

class Level:
    """Connectivity of one netlist module, with nets joined through assigns."""

    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.alias = {}
        self.repeaters = {}
        self.flops = {}
        for left, right in module.assigns:
            self.join(left, right)
        self.loads = {}
        self.drivers = {}
        for port, direction in module.direction.items():
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(f"port {bit}")
        for name, (cell, pins) in module.instances.items():
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                for index, bit in enumerate(bits):
                    if direction == "input":
                        self.loads.setdefault(self.find(bit), []).append((name, pin, len(bits) - 1 - index))
                    elif direction == "output" and not bit.startswith("1'b"):
                        self.drivers.setdefault(self.find(bit), []).append(f"{name}.{pin}")

    def find(self, net):
        root = net
        while root in self.alias:
            root = self.alias[root]
        while net != root:
            following = self.alias[net]
            self.alias[net] = root
            net = following
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.alias[first] = second

    def pin_direction(self, cell, pin):
        if cell in self.blocks:
            return self.blocks[cell].direction.get(pin)
        info = self.cells.get(cell)
        if info is None or pin not in info["pins"]:
            return None
        return info["pins"][pin].get("direction")

    def port_net(self, port, index):
        return self.find(f"{port}[{index}]")

    def pin_net(self, instance, pin, index):
        cell, pins = self.module.instances[instance]
        bits = pins.get(pin, [])
        if not bits:
            raise CheckError(f"{instance}.{pin} is unconnected")
        return self.find(bits[len(bits) - 1 - index])

    def repeater(self, cell):
        if cell not in self.repeaters:
            self.repeaters[cell] = self.find_repeater(cell)
        return self.repeaters[cell]

    def scan_flop(self, cell):
        if cell not in self.flops:
            self.flops[cell] = self.find_scan_flop(cell)
        return self.flops[cell]

    def find_repeater(self, cell):
        """Polarity of a buffer or inverter, None for any other cell."""
        info = self.cells.get(cell)
        if info is None or info["state"] is not None or info["statetable"]:
            return None
        inputs = [pin for pin, data in info["pins"].items() if data.get("direction") == "input"]
        outputs = [pin for pin, data in info["pins"].items() if data.get("direction") == "output"]
        if len(inputs) != 1 or len(outputs) != 1:
            return None
        function = info["pins"][outputs[0]]["function"]
        values = [evaluate(function, {inputs[0]: value}) for value in (0, 1)]
        if values == [0, 1]:
            return inputs[0], outputs[0], 0
        if values == [1, 0]:
            return inputs[0], outputs[0], 1
        return None

    def find_scan_flop(self, cell):
        """Polarity from SI to the output of a scan flop in shift, or None."""
        info = self.cells.get(cell)
        if info is None or info["state"] is None or "SI" not in info["pins"] or "SE" not in info["pins"]:
            return None
        state = info["state"]
        true_name, inverted_name = state["names"]
        outputs = [pin for pin, data in info["pins"].items() if data.get("direction") == "output"]
        if len(outputs) != 1:
            raise CheckError(f"{cell} has {len(outputs)} outputs")
        polarity = []
        for scan_value in (0, 1):
            seen = set()
            for data_value in (0, 1):
                stored = evaluate(state["next_state"], {"SE": 1, "SI": scan_value, "D": data_value})
                seen.add(evaluate(info["pins"][outputs[0]]["function"],
                                  {true_name: stored, inverted_name: 1 - stored}))
            if len(seen) != 1:
                raise CheckError(f"{cell} output depends on D in shift")
            polarity.append(seen.pop())
        if polarity not in ([0, 1], [1, 0]):
            raise CheckError(f"{cell} output does not follow SI")
        return outputs[0], polarity == [1, 0]

    def next_endpoint(self, net, out_port, bit):
        """The one scan endpoint that a net reaches through buffers and inverters."""
        found = []
        pending = [(net, 0, 0)]
        seen = set()
        while pending:
            current, inverters, buffers = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            # The netlist is read as Verilog, where a net that shares a port's name is that port.
            drivers = self.drivers.get(current, [])
            if len(drivers) > 1:
                raise CheckError(f"net {current} has {len(drivers)} drivers ({', '.join(drivers[:4])})")
            if current == self.port_net(out_port, bit):
                found.append(("port", None, inverters, buffers))
            for instance, pin, index in self.loads.get(current, []):
                cell = self.module.instances[instance][0]
                if cell in self.blocks:
                    if pin == "scan_in":
                        found.append(("block", (instance, index), inverters, buffers))
                    continue
                if pin == "SI" and self.scan_flop(cell) is not None:
                    found.append(("flop", instance, inverters, buffers))
                    continue
                repeater = self.repeater(cell)
                if repeater is not None and pin == repeater[0]:
                    pending.append((self.pin_net(instance, repeater[1], 0), inverters + repeater[2],
                                    buffers + 1 - repeater[2]))
        if len(found) != 1:
            where = ", ".join(f"{kind} {name or out_port}" for kind, name, _, _ in found) or "no flop or port"
            raise CheckError(f"net {net} reaches {len(found)} scan endpoints ({where})")
        return found[0]

    def scan_flops(self):
        return [name for name, (cell, _) in self.module.instances.items() if self.scan_flop(cell)]

    def trace(self, bit, block_traces=None, limit=200000):
        """Flops, inverters and polarity from scan_in[bit] to scan_out[bit]."""
        net = self.port_net("scan_in", bit)
        flops = []
        segments = []
        inverters = 0
        buffers = 0
        parity = 0
        taken = set()
        errors = []
        while len(flops) < limit:
            kind, name, step_inverters, step_buffers = self.next_endpoint(net, "scan_out", bit)
            inverters += step_inverters
            buffers += step_buffers
            parity ^= step_inverters & 1
            if kind == "port":
                return {"flops": flops, "segments": segments, "inverters": inverters, "buffers": buffers,
                        "inverted": parity, "errors": errors}
            if kind == "flop":
                if name in taken:
                    raise CheckError(f"chain {bit} loops at {name}")
                taken.add(name)
                flops.append(name)
                output, flop_inverts = self.scan_flop(self.module.instances[name][0])
                parity ^= int(flop_inverts)
                net = self.pin_net(name, output, 0)
            else:
                instance, index = name
                if block_traces is None or index not in block_traces:
                    raise CheckError(f"chain {bit} enters {instance} scan_in[{index}], which has no chain")
                if (instance, index) != (f"u_part{bit // PART_BITS}", bit % PART_BITS):
                    raise CheckError(f"chain {bit} enters {instance} scan_in[{index}]")
                inner = block_traces[index]
                if inner.get("error"):
                    errors.append(f"partition chain {index} does not trace")
                segments.append(instance)
                flops.extend(f"{instance}/{flop}" for flop in inner["flops"])
                inverters += inner["inverters"]
                buffers += inner["buffers"]
                parity ^= inner["inverted"]
                net = self.pin_net(instance, "scan_out", index)
        raise CheckError(f"chain {bit} is longer than {limit} flops")


# SCAN_CHAINS.TXT

def read_chain_file(path):
    if not os.path.isfile(path):
        raise CheckError(f"chain list {path} is missing")
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            header = re.fullmatch(r"chain (\d+) (\S+) (\d+)", line.strip())
            if header:
                current = int(header.group(1))
                if current in chains:
                    raise CheckError(f"{path}:{number}: chain {current} listed twice")
                chains[current] = {"clock": header.group(2), "count": int(header.group(3)), "flops": []}
            elif line.startswith(" ") and current is not None:
                chains[current]["flops"].append(re.sub(r"\\(.)", r"\1", line.strip()))
            else:
                raise CheckError(f"{path}:{number}: unparsed line {line.rstrip()!r}")
    if not chains:
        raise CheckError(f"{path} lists no chain")
    return chains


def netlist_name(name):
    return name[1:] if name.startswith("\\") else name


def compare(listed, traced):
    names = [netlist_name(flop) for flop in traced]
    problems = []
    if listed["count"] != len(listed["flops"]):
        problems.append(f"header says {listed['count']} flops, list has {len(listed['flops'])}")
    if names != listed["flops"]:
        position = next((index for index, (first, second) in enumerate(zip(names, listed["flops"]))
                         if first != second), min(len(names), len(listed["flops"])))
        found = names[position] if position < len(names) else "the chain's end"
        listed_name = listed["flops"][position] if position < len(listed["flops"]) else "the list's end"
        problems.append(f"flop {position} is {found} in the netlist, {listed_name} in the list")
    return problems


# PREPARE

def dut_instance(module, drives):
    lines = [f"  {module.name} dut ("]
    connections = []
    for port in module.ports:
        if module.direction.get(port) == "output":
            value = "scan_out" if port == "scan_out" else ""
        else:
            value = drives.get(port, "'0")
        connections.append(f"    .{port}({value})")
    lines.append(",\n".join(connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def trace_partition(part_level, part_chains, results):
    traces = {}
    for bit in range(PART_BITS):
        label = f"sce_part chain {bit}"
        listed = part_chains.get(bit)
        try:
            trace = part_level.trace(bit)
        except CheckError as error:
            results.append({"bit": label, "error": str(error)})
            if listed is not None:
                # The list stands in for the chain, so that the shift still runs at its length.
                traces[bit] = {"flops": listed["flops"], "inverters": 0, "buffers": 0,
                               "inverted": len(listed["flops"]) & 1, "error": str(error)}
            continue
        traces[bit] = trace
        if listed is None:
            results.append({"bit": label, "error": "not in the partition's chain list"})
            continue
        for problem in compare(part_chains[bit], trace["flops"]):
            results.append({"bit": label, "error": problem})
    if len(traces) == PART_BITS and not any(trace.get("error") for trace in traces.values()):
        check_coverage(part_level, traces.values(), "sce_part", results)
    return traces


def check_coverage(level_view, traces, label, results):
    stitched = {flop for trace in traces for flop in trace["flops"]}
    loose = [flop for flop in level_view.scan_flops() if flop not in stitched]
    if loose:
        results.append({"bit": label, "error": f"{len(loose)} scan flops on no chain, first {loose[0]}"})


def trace_level(level_view, chains, block_traces, width, results):
    traces = []
    for bit in range(width):
        entry = {"bit": bit, "error": None, "clock": "clk"}
        listed = chains.get(bit)
        if listed is not None:
            entry["clock"] = listed["clock"]
        try:
            trace = level_view.trace(bit, block_traces)
        except CheckError as error:
            entry["error"] = str(error)
            count = listed["count"] if listed else 0
            entry.update(length=count, inverters=0, buffers=0, inverted=count & 1, segments=[])
            results.append(entry)
            continue
        traces.append(trace)
        entry.update(length=len(trace["flops"]), inverters=trace["inverters"], buffers=trace["buffers"],
                     inverted=trace["inverted"], segments=trace["segments"])
        own = [flop for flop in trace["flops"] if "/" not in flop]
        if listed is not None:
            entry["error"] = "; ".join(trace["errors"] + compare(listed, own)) or None
        elif trace["errors"]:
            entry["error"] = "; ".join(trace["errors"])
        elif own:
            entry["error"] = f"{len(own)} flops of the level, but the list has no chain {bit}"
        elif not trace["segments"]:
            entry["error"] = "scan_in goes straight to scan_out"
        results.append(entry)
    for bit in sorted(set(chains) - set(range(width))):
        results.append({"bit": f"chain {bit}", "error": "listed, but the level has no such scan port"})
    if len(traces) == width:
        own_traces = [{"flops": [flop for flop in trace["flops"] if "/" not in flop]} for trace in traces]
        check_coverage(level_view, own_traces, level_view.module.name, results)


def write_bench(output, top, results, width):
    drives = {"scan_en": "1'b1", "test_mode": "1'b1", "scan_in": "scan_in", "clk": "clk",
              "pclk": "pclk", "rst_n": "1'b1", "presetn": "1'b1"}
    with open(os.path.join(output, "dut.svh"), "w") as handle:
        handle.write(dut_instance(top, drives))
    shifted = [entry for entry in results if isinstance(entry["bit"], int)]
    lengths = [entry["length"] for entry in shifted]

    def array(values):
        return "'{" + ", ".join(str(value) for value in values) + "}"

    with open(os.path.join(output, "chains.svh"), "w") as handle:
        handle.write(f"localparam int ScanWidth = {width};\n")
        handle.write(f"localparam int Chains = {len(shifted)};\n")
        handle.write(f"localparam int Bit [Chains] = {array(entry['bit'] for entry in shifted)};\n")
        handle.write(f"localparam int Length [Chains] = {array(lengths)};\n")
        handle.write(f"localparam bit Inverted [Chains] = {array(entry['inverted'] for entry in shifted)};\n")
        handle.write(f"localparam int Pattern [Chains] = {array(length + PATTERN_MARGIN for length in lengths)};\n")
        handle.write(f"localparam int Cycles = {max(2 * length + PATTERN_MARGIN for length in lengths) + 2};\n")


def prepare(arguments):
    output = arguments.output
    os.makedirs(output, exist_ok=True)
    modules = read_netlist(arguments.netlist)
    if arguments.level not in modules:
        raise CheckError(f"{arguments.netlist} has no module {arguments.level}")
    top = modules[arguments.level]
    part_modules = {}
    if arguments.part_netlist:
        part_modules = read_netlist(arguments.part_netlist)
        if "sce_part" not in part_modules:
            raise CheckError(f"{arguments.part_netlist} has no module sce_part")

    # CELL MODELS
    used = {}
    for module in list(modules.values()) + list(part_modules.values()):
        for cell, pins in module.cell_pins.items():
            if cell not in modules and cell not in part_modules and cell not in arguments.macro:
                used.setdefault(cell, set()).update(pins)
    cells = load_cells(arguments.platform, used)
    write_models(os.path.join(output, "cells.v"), used, cells, set(arguments.external))

    # CHAINS
    results = []
    block_traces = {}
    blocks = {}
    if part_modules:
        blocks["sce_part"] = part_modules["sce_part"]
        part_level = Level(part_modules["sce_part"], cells, {})
        block_traces = trace_partition(part_level, read_chain_file(arguments.part_chains), results)
    chains = read_chain_file(arguments.chains)
    level_view = Level(top, cells, blocks)
    width = len(top.bits("scan_in"))
    if width != len(top.bits("scan_out")):
        raise CheckError("scan_in and scan_out differ in width")
    trace_level(level_view, chains, block_traces, width, results)

    write_bench(output, top, results, width)
    with open(os.path.join(output, "trace.json"), "w") as handle:
        json.dump(results, handle, indent=1)


# REPORT

SHIFT_LINE = re.compile(r"shift bit (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)")


def report(arguments):
    with open(os.path.join(arguments.output, "trace.json")) as handle:
        results = json.load(handle)
    shifted = {}
    finished = False
    if os.path.isfile(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                match = SHIFT_LINE.search(line)
                if match:
                    shifted[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
                if "shift done" in line:
                    finished = True
    failed = 0
    for entry in results:
        if not isinstance(entry["bit"], int):
            print(f"{entry['bit']}: FAIL, {entry['error']}")
            failed += 1
            continue
        bit = entry["bit"]
        polarity = "inverted" if entry["inverted"] else "true"
        through = "".join(f", through {instance}" for instance in entry["segments"])
        text = (f"chain {bit:2d} {entry.get('clock', '?'):4s} length {entry['length']:5d}, "
                f"{entry['buffers']} buffers, {entry['inverters']} inverters, scan_out {polarity}{through}")
        problems = [entry["error"]] if entry["error"] else []
        if bit not in shifted:
            problems.append("no shift result")
        else:
            length, checked, errors, first = shifted[bit]
            if length != entry["length"] or checked != length + PATTERN_MARGIN or errors:
                problems.append(f"shift {errors} of {checked} bits wrong, first at cycle {first}")
            else:
                text += f", {checked} bits shifted right"
        if not finished:
            problems.append("simulation did not finish")
        if problems:
            failed += 1
            print(f"{text}: FAIL, {'; '.join(problems)}")
        else:
            print(f"{text}: PASS")
    if failed:
        print(f"scan shift: {failed} of {len(results)} chains FAIL")
        return 1
    print(f"scan shift: all {len(results)} chains PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--level", required=True)
    first.add_argument("--netlist", required=True)
    first.add_argument("--chains", required=True)
    first.add_argument("--part-netlist")
    first.add_argument("--part-chains")
    first.add_argument("--platform", required=True)
    first.add_argument("--macro", action="append", default=[])
    first.add_argument("--external", action="append", default=[])
    first.add_argument("--output", required=True)
    second = commands.add_parser("report")
    second.add_argument("--output", required=True)
    second.add_argument("--log", required=True)
    arguments = parser.parse_args()
    try:
        if arguments.command == "prepare":
            prepare(arguments)
            return 0
        return report(arguments)
    except CheckError as error:
        print(f"scan shift: ERROR, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
