import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LEVELS = {"slice": "trk_slice", "top": "trk_top"}
NETLIST = "build/flow/{name}/results/ihp-sg13g2/{name}/base/6_final.v"
CELL_LIBERTY = "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
TOLERANCE = 0.001

# units below a unit of the level, counted apart from their parent
SUB_UNITS = [("u_cohacc", "trk_binrot", "u_cohacc.g_lane[*].u_binrot",
              re.compile(r"u_cohacc\.g_lane\[\d+\]\.u_binrot\."))]
RESET_TREE = re.compile(r"trk_reset_tree_")
SLICE_OUTPUTS = re.compile(r"slice_out_\d+$")
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna|filltap|tap)")
CLOCK_NAMES = re.compile(r"(clkbuf_|clkload|delaybuf_|trk_gate_delay_|trk_clock_split_|.*_clock_tap$|.*_test_tap$)")
HOLD_CELL = re.compile(r"sg13g2_dlygate")


class Failure(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.clock_pins = set()
        self.functions = {}
        self.sequential = False
        self.gate = False

    def outputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.pins.items() if direction == "input"]

    def blackbox(self):
        return not self.sequential and bool(self.outputs()) and not self.functions

    def single_input(self):
        return not self.sequential and len(self.inputs()) == 1 and len(self.outputs()) == 1 and bool(self.functions)


class Group:
    def __init__(self, key, module, instance):
        self.key = key
        self.module = module
        self.instance = instance
        self.cells = 0.0
        self.power = [0.0, 0.0, 0.0, 0.0]
        self.hold_cells = 0.0
        self.hold_mw = 0.0
        self.figures_from = None

    def add(self, power, share=1.0, hold=False):
        self.cells += share
        for index in range(4):
            self.power[index] += power[index] * share
        if hold:
            self.hold_cells += share
            self.hold_mw += power[3] * share


# liberty

LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^(){};]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;\n]*)\s*;')


def read_liberty(paths, cells):
    for path in paths:
        if not Path(path).is_file():
            raise Failure(f"liberty {path} is missing")
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        stack = []
        for match in LIBERTY_TOKEN.finditer(text):
            if match.group(1):
                kind = match.group(1)
                argument = match.group(2).strip().strip('"')
                stack.append((kind, argument))
                if kind == "cell":
                    cells[argument] = Cell(argument)
                continue
            if match.group(3):
                if not stack:
                    raise Failure(f"{path}: unbalanced braces")
                stack.pop()
                continue
            cell_index = next((index for index, (kind, _) in enumerate(stack) if kind == "cell"), None)
            if cell_index is None:
                continue
            cell = cells[stack[cell_index][1]]
            inner = stack[cell_index + 1:]
            attribute = match.group(4)
            value = match.group(5).strip().strip('"')
            if not inner:
                if attribute == "clock_gating_integrated_cell":
                    cell.gate = True
                    cell.sequential = True
                continue
            if inner[0][0] in ("ff", "latch", "statetable") and len(inner) == 1:
                cell.sequential = True
                continue
            if inner[0][0] not in ("pin", "bus", "bundle") or len(inner) > 2:
                continue
            if len(inner) == 2 and inner[1][0] != "pin":
                continue
            for pin in (name.strip().strip('"').split("[")[0] for name in inner[0][1].split(",")):
                if attribute == "direction":
                    cell.pins[pin] = value
                elif attribute == "clock" and value == "true":
                    cell.clock_pins.add(pin)
                elif attribute == "function":
                    cell.functions[pin] = value
        for kind, argument in stack:
            raise Failure(f"{path}: group {kind} ({argument}) is not closed")
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"\s*(?:\\(?P<escaped>\S+)|(?P<name>[A-Za-z_][\w$]*(?:\[\d+\])?)"
                           r"|(?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
                           r"|(?P<range>\[\d+:\d+\])|(?P<mark>[().,;{}=])|(?P<comment>//[^\n]*|/\*.*?\*/))", re.S)


def tokens(path):
    text = Path(path).read_text()
    position = 0
    end = len(text.rstrip())
    result = []
    while position < end:
        match = NETLIST_TOKEN.match(text, position)
        if not match or match.end() == position:
            line = text.count("\n", 0, position) + 1
            raise Failure(f"{path}:{line}: cannot parse {text[position:position + 40].strip()!r}")
        position = match.end()
        kind = match.lastgroup
        if kind == "comment":
            continue
        value = match.group(kind)
        result.append((kind, value, position))
    return result, text


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)

    def connect(self, net, endpoint, direction):
        if direction == "output":
            if net in self.drivers:
                raise Failure(f"net {net} has two drivers, {self.drivers[net]} and {endpoint}")
            self.drivers[net] = endpoint
        elif direction == "input":
            self.loads[net].append(endpoint)


def read_netlist(path, cells):
    if not Path(path).is_file():
        raise Failure(f"netlist {path} is missing")
    stream, text = tokens(path)
    netlist = Netlist()
    aliases = {}
    index = 0

    def fail(message):
        position = stream[min(index, len(stream) - 1)][2]
        raise Failure(f"{path}:{text.count(chr(10), 0, position) + 1}: {message}")

    def take(expected=None):
        nonlocal index
        if index >= len(stream):
            fail("unexpected end of file")
        kind, value, _ = stream[index]
        if expected is not None and value != expected:
            fail(f"expected {expected!r}, found {value!r}")
        index += 1
        return kind, value

    def peek():
        return stream[index][1] if index < len(stream) else None

    def expression():
        kind, value = take()
        if value == "{":
            names = []
            while True:
                names.extend(expression())
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return names
        if kind in ("name", "escaped"):
            return [value]
        if kind == "constant":
            return []
        fail(f"unexpected {value!r} in a connection")

    while index < len(stream):
        kind, word = take()
        if word == "module":
            if netlist.module is not None:
                fail("more than one module; a flat netlist is expected")
            netlist.module = take()[1]
            while take()[1] != ";":
                pass
        elif word == "endmodule":
            continue
        elif word in ("input", "output", "inout"):
            width = None
            if stream[index][0] == "range":
                high, low = (int(number) for number in take()[1][1:-1].split(":"))
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = take()[1]
                for bit in ([name] if width is None else [f"{name}[{bit}]" for bit in width]):
                    netlist.ports[bit] = word
                if take()[1] == ";":
                    break
        elif word == "wire":
            while take()[1] != ";":
                pass
        elif word == "assign":
            left = expression()
            take("=")
            right = expression()
            take(";")
            if len(left) != len(right):
                fail("assign of unequal widths")
            for target, source in zip(left, right):
                aliases[target] = source
        elif kind in ("name", "escaped"):
            cell_name = word
            instance = take()[1]
            if cell_name not in cells:
                fail(f"cell {cell_name} of {instance} is in no liberty")
            take("(")
            connections = []
            while peek() != ")":
                take(".")
                pin = take()[1]
                take("(")
                nets = [] if peek() == ")" else expression()
                take(")")
                connections.extend((pin, net) for net in nets)
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            if instance in netlist.instances:
                fail(f"instance {instance} appears twice")
            netlist.instances[instance] = (cell_name, connections)
        else:
            fail(f"unexpected {word!r}")
    if netlist.module is None:
        raise Failure(f"{path}: no module")

    def resolve(net):
        seen = set()
        while net in aliases and net not in seen:
            seen.add(net)
            net = aliases[net]
        return net

    for port, direction in netlist.ports.items():
        netlist.connect(resolve(port), ("port", port, None), "output" if direction == "input" else "input")
    for instance, (cell_name, connections) in netlist.instances.items():
        cell = cells[cell_name]
        resolved = []
        for pin, net in connections:
            if pin not in cell.pins:
                raise Failure(f"{path}: pin {pin} of {instance} is not in the liberty of {cell_name}")
            net = resolve(net)
            resolved.append((pin, net))
            netlist.connect(net, ("inst", instance, pin), cell.pins[pin])
        netlist.instances[instance] = (cell_name, resolved)
    return netlist


# inputs of signoff's run

def read_report(run):
    path = Path(run, "report.json")
    if not path.is_file():
        raise Failure(f"report {path} is missing")
    report = json.loads(path.read_text())
    figures = report.get("checks", {}).get("power", {}).get("figures")
    if not figures:
        raise Failure(f"{path}: no checks.power.figures")
    missing = [name for name in FIGURES if name not in figures or figures[name].get("value") is None]
    if missing:
        raise Failure(f"{path}: checks.power.figures lacks {', '.join(missing)}")
    return {name: float(figures[name]["value"]) for name in FIGURES}


def read_power(run):
    path = Path(run, "power", "instances.tsv")
    if not path.is_file():
        raise Failure(f"power table {path} is missing")
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failure(f"{path}: unexpected header {header}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}") from None
            if fields[0] in power:
                raise Failure(f"{path}:{number}: {fields[0]} appears twice")
            power[fields[0]] = (fields[1], values)
    return power


ACTIVITY = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}')
ACTIVITY_OTHER = re.compile(r'(foreach \{objects setter\}|foreach object |set name \[string map'
                            r'|if \{\[info exists|\}\s*$|\s*$)')


def read_activity(run):
    path = Path(run, "activity", "activity.tcl")
    if not path.is_file():
        raise Failure(f"activity {path} is missing")
    rates = {}
    with open(path) as source:
        for number, line in enumerate(source, start=1):
            match = ACTIVITY.fullmatch(line.strip())
            if match:
                try:
                    rates[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
                except ValueError:
                    raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}") from None
            elif not ACTIVITY_OTHER.match(line.strip()):
                raise Failure(f"{path}:{number}: cannot parse {line.strip()!r}")
    return rates


def rtl_units(path):
    if not Path(path).is_file():
        raise Failure(f"RTL {path} is missing")
    text = re.sub(r"//[^\n]*", "", Path(path).read_text())
    return re.findall(r"^\s*(trk_\w+)\s+(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\(", text, flags=re.M | re.S)


# one level

class Level:
    def __init__(self, name, run, netlist_path, cells, rtl, blocks):
        self.name = name
        self.figures = read_report(run)
        self.power = read_power(run)
        self.rates = read_activity(run)
        self.netlist = read_netlist(netlist_path, cells)
        self.cells = cells
        self.blocks = blocks
        self.module = self.netlist.module
        if self.module != LEVELS[name]:
            raise Failure(f"{netlist_path} holds {self.module}, not {LEVELS[name]}")
        self.groups = {}
        self.order = []
        self.named = []
        for module, instance in rtl_units(Path(rtl, f"{self.module}.sv")):
            for parent, sub_module, sub_instance, pattern in SUB_UNITS:
                if parent == instance:
                    self.named.append((pattern, self.group(sub_instance, sub_module, sub_instance)))
            self.named.append((instance, self.group(instance, module, instance)))
        self.own = self.group("own", self.module, "own logic")
        self.clock = self.group("clock", "clock tree", "")
        self.reset_tree = self.group("reset_tree", "reset tree", "")
        self.slice_outputs = self.group("slice_outputs", "slice output repeaters", "") if name == "top" else None
        self.physical = self.group("physical", "fill and antenna cells", "")

    def group(self, key, module, instance):
        if key not in self.groups:
            self.groups[key] = Group(key, module, instance)
            self.order.append(key)
        return self.groups[key]

    def cell(self, instance):
        return self.cells[self.netlist.instances[instance][0]]

    def named_group(self, instance):
        for prefix, group in self.named:
            if isinstance(prefix, str):
                if instance == prefix or instance.startswith(prefix + "."):
                    return group
            elif prefix.match(instance):
                return group
        return None

    def fixed_group(self, instance):
        if instance in self.clock_cells:
            return self.clock
        group = self.named_group(instance)
        if group is not None:
            return group
        if RESET_TREE.match(instance):
            return self.reset_tree
        if self.slice_outputs is not None and SLICE_OUTPUTS.match(instance):
            return self.slice_outputs
        cell = self.cell(instance)
        if cell.sequential or cell.blackbox():
            # synthesis leaves some registers with flat names, but their outputs keep the unit's net name
            for pin, net in self.netlist.instances[instance][1]:
                if cell.pins[pin] == "output" and (group := self.named_group(net)) is not None:
                    return group
            return self.own
        return None

    # clock network

    def trace_clocks(self):
        netlist = self.netlist
        sinks = set()
        for instance, (cell_name, connections) in netlist.instances.items():
            cell = self.cells[cell_name]
            for pin, net in connections:
                clock_pin = pin in cell.clock_pins or (cell.blackbox() and "CLK" in pin and cell.pins[pin] == "input")
                if clock_pin and (cell.sequential or cell.blackbox()):
                    sinks.add((instance, pin))

        ports = set()
        for instance, pin in sinks:
            net = dict(netlist.instances[instance][1])[pin]
            seen = set()
            while net not in seen:
                seen.add(net)
                driver = netlist.drivers.get(net)
                if driver is None:
                    break
                if driver[0] == "port":
                    ports.add(driver[1])
                    break
                cell = self.cell(driver[1])
                if not cell.single_input():
                    break
                net = dict(netlist.instances[driver[1]][1])[cell.inputs()[0]]
        self.clock_ports = sorted(ports)

        roots = [(port, port) for port in self.clock_ports]
        self.gates = sorted(instance for instance, (cell_name, _) in netlist.instances.items()
                            if self.cells[cell_name].gate)
        for gate in self.gates:
            cell = self.cell(gate)
            for pin, net in netlist.instances[gate][1]:
                if cell.pins[pin] == "output":
                    roots.append((gate, net))

        # flood from every root through combinational cells
        self.root_of = {}
        children = defaultdict(list)
        direct = defaultdict(list)
        visited = set()
        for root, net in roots:
            stack = [(None, net)]
            while stack:
                parent, net = stack.pop()
                for kind, instance, pin in netlist.loads.get(net, []):
                    if kind != "inst":
                        continue
                    if (instance, pin) in sinks:
                        self.root_of.setdefault((instance, pin), root)
                        direct[parent].append((instance, pin))
                        continue
                    cell = self.cell(instance)
                    if cell.sequential or cell.blackbox() or not cell.outputs():
                        continue
                    children[parent].append(instance)
                    if instance in visited:
                        continue
                    visited.add(instance)
                    for out_pin, out_net in netlist.instances[instance][1]:
                        if cell.pins[out_pin] == "output":
                            stack.append((instance, out_net))

        # keep the cells that reach a clock pin
        reaches = {}

        def walk(instance):
            order = [instance]
            pending = [instance]
            while pending:
                node = pending.pop()
                for child in children.get(node, []):
                    if child not in reaches and child not in order:
                        order.append(child)
                        pending.append(child)
            for node in reversed(order):
                below = any(reaches.get(child, False) for child in children.get(node, []))
                reaches[node] = bool(direct.get(node)) or below

        for instance in visited:
            if instance not in reaches:
                walk(instance)
        self.clock_cells = {instance for instance in visited if reaches[instance]}
        self.clock_children = children
        self.clock_direct = direct

    # assignment

    def assign(self):
        self.trace_clocks()
        netlist = self.netlist
        level_total = self.figures["power_mw"]
        power = self.power
        self.fixed = {}
        missing = [instance for instance in netlist.instances if instance not in power]
        if missing:
            raise Failure(f"{len(missing)} netlist instances are not in the power table, such as {missing[0]}")

        for instance, (cell_name, values) in power.items():
            if instance not in netlist.instances:
                if PHYSICAL.match(cell_name):
                    self.physical.add(values)
                    continue
                raise Failure(f"{instance} ({cell_name}) of the power table is not in the netlist")
            if cell_name in self.blocks:
                group = self.named_group(instance) or self.own
                figures = self.blocks[cell_name]
                group.add([figures["internal_power_mw"], figures["switching_power_mw"],
                           figures["leakage_power_mw"], figures["power_mw"]])
                group.figures_from = cell_name
                self.fixed[instance] = group
                continue
            group = self.fixed_group(instance)
            if group is not None:
                self.fixed[instance] = group

        self.keys = {key: bit for bit, key in enumerate(self.order)}
        self.forward_memo = {}
        self.backward_memo = {}
        self.cycles = 0
        self.unreached = 0
        for instance, (cell_name, values) in power.items():
            if instance not in netlist.instances or instance in self.fixed:
                continue
            mask = self.forward(instance)
            if not mask:
                mask = self.backward_inputs(instance)
                self.unreached += 1
            if not mask:
                raise Failure(f"{instance} ({cell_name}) reaches no unit forward or backward")
            keys = [key for key in self.order if mask >> self.keys[key] & 1]
            for key in keys:
                self.groups[key].add(values, 1.0 / len(keys), bool(HOLD_CELL.match(cell_name)))
        for instance, group in self.fixed.items():
            if group.figures_from is None:
                cell_name, values = power[instance]
                group.add(values, 1.0, bool(HOLD_CELL.match(cell_name)))

        total = sum(group.power[3] for group in self.groups.values())
        if abs(total - level_total) > TOLERANCE * level_total:
            raise Failure(f"{self.module}: groups add up to {total:.4f} mW, the report gives {level_total:.4f} mW")
        table = [sum(values[index] for _, values in power.values()) for index in range(3)]
        for index, name in enumerate(["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
            if abs(table[index] - self.figures[name]) > TOLERANCE * max(self.figures[name], 1e-3):
                raise Failure(f"{self.module}: the power table's {name} is {table[index]:.4f}, "
                              f"the report gives {self.figures[name]:.4f}")

    def sink_mask(self, instance, net):
        group = self.fixed[instance]
        if group.figures_from:
            return self.backward(net)
        return 1 << self.keys[group.key]

    def forward(self, start):
        netlist = self.netlist
        memo = self.forward_memo
        if start in memo:
            return memo[start]
        on_stack = set()
        stack = [(start, False)]
        while stack:
            instance, expanded = stack.pop()
            if instance in memo:
                continue
            cell_name, connections = netlist.instances[instance]
            cell = self.cells[cell_name]
            outputs = [net for pin, net in connections if cell.pins[pin] == "output"]
            loads = [(net, *load) for net in outputs for load in netlist.loads.get(net, [])]
            if not expanded:
                on_stack.add(instance)
                stack.append((instance, True))
                for net, kind, name, pin in loads:
                    if kind == "inst" and name not in self.fixed and name not in memo:
                        if name in on_stack:
                            self.cycles += 1
                            continue
                        stack.append((name, False))
                continue
            mask = 0
            for net, kind, name, pin in loads:
                if kind == "port":
                    mask |= self.backward(net)
                elif name in self.fixed:
                    mask |= self.sink_mask(name, net)
                else:
                    mask |= memo.get(name, 0)
            memo[instance] = mask
            on_stack.discard(instance)
        return memo[start]

    def backward(self, net):
        memo = self.backward_memo
        if net in memo:
            return memo[net]
        memo[net] = 0
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            mask = 1 << self.keys["own"]
        elif driver[1] in self.fixed:
            mask = 1 << self.keys[self.fixed[driver[1]].key]
        else:
            # a constant output port belongs to the level itself
            mask = self.backward_inputs(driver[1]) or 1 << self.keys["own"]
        memo[net] = mask
        return mask

    def backward_inputs(self, instance):
        cell_name, connections = self.netlist.instances[instance]
        cell = self.cells[cell_name]
        mask = 0
        for pin, net in connections:
            if cell.pins[pin] == "input":
                mask |= self.backward(net)
        return mask

    # clock tree by unit, gates and registers

    def sink_group(self, instance):
        return self.fixed.get(instance) or self.own

    def clock_split(self):
        downstream = {}
        split = defaultdict(lambda: [0.0, 0.0, 0])

        def count(instance):
            if instance in downstream:
                return downstream[instance]
            order = []
            pending = [instance]
            while pending:
                node = pending.pop()
                if node in downstream or node in order:
                    continue
                order.append(node)
                pending.extend(self.clock_children.get(node, []))
            for node in reversed(order):
                total = Counter(self.sink_group(sink).key for sink, _ in self.clock_direct.get(node, []))
                for child in self.clock_children.get(node, []):
                    if child in self.clock_cells:
                        total.update(downstream.get(child, Counter()))
                downstream[node] = total
            return downstream[instance]

        for instance in self.clock_cells:
            value = self.power[instance][1][3]
            direct = Counter(self.sink_group(sink).key for sink, _ in self.clock_direct.get(instance, []))
            leaf = bool(direct)
            weights = direct if leaf else count(instance)
            total = sum(weights.values())
            for key, weight in weights.items():
                split[key][0 if leaf else 1] += value * weight / total
            for key in direct:
                split[key][2] += 1
        return split

    def gate_table(self):
        registers = Counter(root for (instance, pin), root in self.root_of.items()
                            if self.cell(instance).sequential and not self.cell(instance).gate)
        rows = []
        for gate in self.gates:
            cell = self.cell(gate)
            pins = dict(self.netlist.instances[gate][1])
            clock_pin = next(iter(cell.clock_pins), None)
            output = cell.outputs()[0]
            rates = []
            for pin in (clock_pin, output):
                key = f"{gate}.{pin}"
                if pin is None or key not in self.rates:
                    raise Failure(f"{self.module}: no activity for {key}")
                rates.append(self.rates[key])
            if pins.get(clock_pin) is None:
                raise Failure(f"{self.module}: clock gate {gate} has no clock")
            share = rates[1] / rates[0] if rates[0] else 0.0
            kind = re.sub(r"\[\d+\]", "[]", gate).removesuffix(".u_cell")
            rows.append((gate, kind, self.sink_group(gate), registers[gate], rates[0], rates[1], share))
        return rows

    def register_table(self):
        table = defaultdict(lambda: [0, 0, 0])
        for instance, (cell_name, _) in self.netlist.instances.items():
            cell = self.cells[cell_name]
            if not cell.sequential or cell.gate:
                continue
            group = self.sink_group(instance)
            roots = [self.root_of.get((instance, pin)) for pin in cell.clock_pins]
            root = next((root for root in roots if root is not None), None)
            if root is None:
                table[group.key][2] += 1
            elif root in self.clock_ports:
                table[group.key][0] += 1
            else:
                table[group.key][1] += 1
        return table


# output

def rst_table(header, rows, aligns):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)

    def line(cells):
        text = []
        for cell, width, align in zip(cells, widths, aligns):
            text.append(str(cell).rjust(width) if align == "r" else str(cell).ljust(width))
        return " ".join(text).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"


def heading(text):
    return f"{text}\n{'-' * len(text)}\n"


def number(value):
    return f"{value + 0.0:.3f}".replace("-0.000", "0.000")


def group_label(group):
    return group.module, group.instance


def write_outputs(out, levels):
    out.mkdir(parents=True, exist_ok=True)
    rst = []
    tsv = ["level\tmodule\tinstance\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\tshare"
           "\thold_cells\thold_mw"]
    clock_tsv = ["level\tmodule\tinstance\tleaf_cells\tleaf_mw\tupper_mw\ttotal_mw\tshare_of_tree"]
    gate_tsv = ["level\tgate\tkind\tmodule\tinstance\tregisters\tclk_rate\tgclk_rate\topen_share"]
    register_tsv = ["level\tmodule\tinstance\tfree_running\tgated\tunclocked"]

    figure_rows = []
    for name in FIGURES[1:] + ["power_mw"]:
        figure_rows.append([name.replace("_power_mw", "").replace("power_mw", "total")]
                           + [f"{level.figures[name]:.3f}" for level in levels])
    rst.append(rst_table(["figure (mW)"] + [level.module for level in levels], figure_rows, "l" + "r" * len(levels)))

    for level in levels:
        total = level.figures["power_mw"]
        rows = []
        for key in level.order:
            group = level.groups[key]
            if group.cells == 0 and group.power[3] == 0:
                continue
            share = group.power[3] / total
            module, instance = group_label(group)
            tsv.append("\t".join([level.name, module, instance, f"{group.cells:.1f}"]
                                 + [f"{value:.6f}" for value in group.power]
                                 + [f"{share:.6f}", f"{group.hold_cells:.1f}", f"{group.hold_mw:.6f}"]))
            rows.append((group, share))
        rows.sort(key=lambda item: -item[0].power[3])
        table = [[group.module, group.instance or "", f"{group.cells:.0f}"]
                 + [number(value) for value in group.power]
                 + [f"{100 * share:.1f}", number(group.hold_mw) if group.hold_cells else ""]
                 for group, share in rows]
        table.append(["total", "", f"{sum(group.cells for group, _ in rows):.0f}"]
                     + [f"{sum(group.power[index] for group, _ in rows):.3f}" for index in range(4)]
                     + ["100.0", f"{sum(group.hold_mw for group, _ in rows):.3f}"])
        rst.append(heading(f"{level.module} by module"))
        rst.append(rst_table(["module", "instance", "cells", "internal", "switching", "leakage", "total", "%", "hold"],
                             table, "llrrrrrrr"))

        split = level.clock_split()
        tree = level.clock.power[3]
        clock_rows = []
        for key in sorted(split, key=lambda key: -sum(split[key][:2])):
            leaf, upper, cells = split[key]
            group = level.groups[key]
            clock_tsv.append("\t".join([level.name, group.module, group.instance, str(cells), f"{leaf:.6f}",
                                        f"{upper:.6f}", f"{leaf + upper:.6f}", f"{(leaf + upper) / tree:.6f}"]))
            clock_rows.append([group.module, group.instance, str(cells), f"{leaf:.3f}", f"{upper:.3f}",
                               f"{leaf + upper:.3f}", f"{100 * (leaf + upper) / tree:.1f}"])
        rest = tree - sum(leaf + upper for leaf, upper, _ in split.values())
        if rest > 1e-9:
            clock_tsv.append("\t".join([level.name, "none", "", "0", "0", "0", f"{rest:.6f}", f"{rest / tree:.6f}"]))
            clock_rows.append(["none", "", "0", "", "", number(rest), f"{100 * rest / tree:.1f}"])
        rst.append(heading(f"{level.module} clock tree by the unit it clocks"))
        rst.append(rst_table(["module", "instance", "leaf cells", "leaf", "upper", "total", "%"], clock_rows,
                             "llrrrrr"))

        gates = level.gate_table()
        kinds = defaultdict(list)
        for gate, kind, group, registers, clock_rate, gate_rate, share in gates:
            gate_tsv.append("\t".join([level.name, gate, kind, group.module, group.instance, str(registers),
                                       f"{clock_rate:.6g}", f"{gate_rate:.6g}", f"{share:.6f}"]))
            kinds[kind].append((registers, share))
        gate_rows = []
        for kind in sorted(kinds):
            entries = kinds[kind]
            shares = [share for _, share in entries]
            gate_rows.append([kind, str(len(entries)), str(sum(registers for registers, _ in entries)),
                              f"{100 * sum(shares) / len(shares):.2f}", f"{100 * min(shares):.2f}",
                              f"{100 * max(shares):.2f}"])
        rst.append(heading(f"{level.module} clock gates"))
        if gate_rows:
            rst.append(rst_table(["gate", "gates", "registers", "mean %", "min %", "max %"], gate_rows, "lrrrrr"))
        else:
            rst.append(f"{level.module} has no clock gates.\n")

        registers = level.register_table()
        register_rows = []
        for key in level.order:
            if key not in registers:
                continue
            free, gated, unclocked = registers[key]
            group = level.groups[key]
            register_tsv.append("\t".join([level.name, group.module, group.instance, str(free), str(gated),
                                           str(unclocked)]))
            register_rows.append([group.module, group.instance, str(free), str(gated), str(unclocked)])
        sums = [sum(registers[key][index] for key in registers) for index in range(3)]
        register_rows.append(["total", ""] + [str(value) for value in sums])
        rst.append(heading(f"{level.module} registers by clock"))
        rst.append(rst_table(["module", "instance", "free-running", "gated", "unclocked"], register_rows, "llrrr"))

    (out / "power_groups.tsv").write_text("\n".join(tsv) + "\n")
    (out / "clock_tree.tsv").write_text("\n".join(clock_tsv) + "\n")
    (out / "clock_gates.tsv").write_text("\n".join(gate_tsv) + "\n")
    (out / "registers.tsv").write_text("\n".join(register_tsv) + "\n")
    (out / "power_breakdown.rst").write_text("\n".join(rst))


def project_path(text):
    path = Path(text)
    return path if path.is_absolute() else ROOT / path


def main(argv=None):
    sys.setrecursionlimit(20000)
    parser = argparse.ArgumentParser(description="Power of the workload run by module, clock tree and clock gate.")
    parser.add_argument("out", nargs="?", default="build/own/power")
    parser.add_argument("--slice-run", default="build/signoff/trk_slice", help="signoff output folder of trk_slice")
    parser.add_argument("--top-run", default="build/signoff/trk_top", help="signoff output folder of trk_top")
    parser.add_argument("--slice-netlist", default=NETLIST.format(name="trk_slice"))
    parser.add_argument("--top-netlist", default=NETLIST.format(name="trk_top"))
    parser.add_argument("--cell-liberty", help="default: $FLOW_HOME/" + CELL_LIBERTY)
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    options = parser.parse_args(argv)

    try:
        cell_liberty = options.cell_liberty
        if cell_liberty is None:
            if not os.environ.get("FLOW_HOME"):
                raise Failure("FLOW_HOME is not set; give --cell-liberty")
            cell_liberty = Path(os.environ["FLOW_HOME"], CELL_LIBERTY)
        runs = {"slice": project_path(options.slice_run), "top": project_path(options.top_run)}
        netlists = {"slice": project_path(options.slice_netlist), "top": project_path(options.top_netlist)}
        blocks = {}
        if "top" in options.levels:
            blocks[LEVELS["slice"]] = read_report(runs["slice"])

        levels = []
        for name in options.levels:
            macros = sorted(Path(runs[name], "power").glob("macro*.lib"))
            cells = read_liberty([cell_liberty] + macros, {})
            level = Level(name, runs[name], netlists[name], cells, project_path(options.rtl), blocks)
            level.assign()
            levels.append(level)
            total = sum(group.power[3] for group in level.groups.values())
            print(f"{level.module}: {total:.3f} mW in groups, {level.figures['power_mw']:.3f} mW in the report")
            for key in level.order:
                group = level.groups[key]
                print(f"  {group.module:24} {group.instance:30} {group.cells:9.1f} {group.power[3]:9.4f} mW")
            print(f"  clock ports {' '.join(level.clock_ports)}, {len(level.clock_cells)} clock tree cells, "
                  f"{len(level.gates)} clock gates, {level.unreached} cells assigned backward, "
                  f"{level.cycles} loops cut")
            stray = sorted(instance for instance in level.netlist.instances
                           if CLOCK_NAMES.match(instance) and instance not in level.clock_cells)
            if stray:
                print(f"  note: {len(stray)} cells with clock tree names are off the clock network, "
                      f"such as {stray[0]}")
        write_outputs(project_path(options.out), levels)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
