#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SLICE_MODULE = "trk_slice"
TOP_MODULE = "trk_top"

# the handshake, ready, valid, response and TAP outputs of trk_top, by clock
CONTROL_OUTPUTS = [
    ("dump_ready", "clk_core"),
    ("nco_valid", "clk_core"),
    ("ahb_hreadyout", "clk_fab"),
    ("ahb_hresp", "clk_fab"),
    ("tap_tdo", "tap_tck"),
]

BUFFER_CELL = re.compile(r"^sg13g2_(buf_\d+|dlygate4sd\d_1)$")
INVERTER_CELL = re.compile(r"^sg13g2_inv_\d+$")
SCAN_FLOP_CELL = re.compile(r"^sg13g2_sdf\w+$")
FLOP_CELL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
NOISE = re.compile(r"\(\*.*?\*\)|//[^\n]*|/\*.*?\*/", re.S)


class CheckError(Exception):
    pass


def stdcell_dir():
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"


def sram_dir():
    return Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"


def require_file(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise CheckError(f"{what} {path} is missing or empty")


# a database is written out without supply pins, and without fill, decap,
# tap and antenna cells, which have no signal pins or no function
PHYSICAL_ONLY = """set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal || [regexp {^(CORE_SPACER|CORE_ANTENNACELL|CORE_WELLTAP|ENDCAP)} [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
"""


def netlist_of(path, work, name):
    if path.suffix != ".odb":
        return path
    require_file(path, "database")
    out = work / f"{name}.v"
    script = work / f"{name}_write.tcl"
    script.write_text(f"read_db {{{path}}}\n{PHYSICAL_ONLY}write_verilog -remove_cells $physical {{{out}}}\n")
    code, text, _ = run(["openroad", "-no_init", "-no_splash", "-exit", script], work / f"{name}_write.log", 1800)
    if code != 0 or not out.is_file():
        raise CheckError(f"openroad could not write {out}:\n" + tail(text))
    return out


def module_names(text):
    return set(re.findall(r"^\s*module\s+(\w+)", NOISE.sub("", text), re.M))


# simulation models

# the kit's flops and latches read their inputs through the delayed_* nets
# of $setuphold, which Verilator leaves undriven, so the specify blocks go
# and the plain inputs are used. Every register output gets 0.1 ns, because
# with zero delay a flop behind a deeper clock tree takes its driver's new
# value.
def cell_models(work, overrides):
    text = (stdcell_dir() / "sg13g2_stdcell.v").read_text()
    text = re.sub(r"\n\s*specify\b.*?\bendspecify\b", "\n", text, flags=re.S)
    text = re.sub(r"\n\s*wire delayed_[^;]*;", "", text)
    text = text.replace("delayed_", "")
    text, count = re.subn(r"\b(buf|not) \((Q|Q_N), ", r"\1 `TRK_Q_DELAY (\2, ", text)
    if count < 20:
        raise CheckError(f"only {count} register outputs found in the kit's cell models")
    text = drop_modules(text, overrides)
    out = work / "models" / "sg13g2_stdcell_sim.v"
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("`ifndef TRK_Q_DELAY\n`define TRK_Q_DELAY #(0.1)\n`endif\n" + text)
    return [out, stdcell_dir() / "sg13g2_udp.v"]


# the SRAMs' read data also comes 0.1 ns after the clock. Each port counts
# the addresses that BIST wrote and read, and +sram_fault=PATH,PATH with
# +sram_fault_bit=N holds one read data bit at 1 in the instances whose path
# contains one of the paths.
def sram_models(work, macros, overrides):
    files = []
    cores = {
        "RM_IHPSG13_1P_core_behavioral_bm_bist.v": ["A"],
        "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v": ["A", "B"],
    }
    for name, ports in cores.items():
        text = (sram_dir() / name).read_text()
        for port in ports:
            text, count = re.subn(rf"assign {port}_DOUT\s*=\s*(\w+);",
                                  bist_counter(port) + rf"assign #(0.1) {port}_DOUT = \1 | fault_{port};\n", text)
            if count != 1:
                raise CheckError(f"no read data assignment of port {port} in {name}")
        out = work / "models" / name
        out.write_text(drop_modules(text, overrides))
        files.append(out)
    for macro in sorted(macros):
        source = sram_dir() / f"{macro}.v"
        require_file(source, "SRAM model")
        if macro in overrides:
            continue
        files.append(source)
    return files


def bist_counter(port):
    return f"""
reg [P_DATA_WIDTH-1:0] fault_{port};
initial begin : stuck_bit_{port}
  string targets;
  string target;
  string path;
  int bit_index;
  int first;
  fault_{port} = '0;
  path = $sformatf("%m");
  if ($value$plusargs("sram_fault=%s", targets) && $value$plusargs("sram_fault_bit=%d", bit_index)) begin
    first = 0;
    for (int last = 0; last <= targets.len(); last++)
      if (last == targets.len() || targets[last] == ",") begin
        target = targets.substr(first, last - 1);
        first = last + 1;
        for (int start = 0; target.len() > 0 && start + target.len() <= path.len(); start++)
          if (path.substr(start, start + target.len() - 1) == target)
            fault_{port}[bit_index] = 1'b1;
      end
  end
end
reg [(1 << P_ADDR_WIDTH)-1:0] bist_written_{port};
reg [(1 << P_ADDR_WIDTH)-1:0] bist_read_{port};
initial begin
  bist_written_{port} = '0;
  bist_read_{port} = '0;
end
always @(posedge {port}_BIST_CLK) begin
  if ({port}_BIST_EN === 1'b1 && {port}_BIST_MEN === 1'b1 && {port}_BIST_WEN === 1'b1)
    bist_written_{port}[{port}_BIST_ADDR] <= 1'b1;
  if ({port}_BIST_EN === 1'b1 && {port}_BIST_MEN === 1'b1 && {port}_BIST_REN === 1'b1)
    bist_read_{port}[{port}_BIST_ADDR] <= 1'b1;
end
final $display("SRAM %m port {port}: %0d words, BIST wrote %0d, read %0d",
               1 << P_ADDR_WIDTH, $countones(bist_written_{port}), $countones(bist_read_{port}));
"""


def drop_modules(text, names):
    for name in names:
        text = re.sub(rf"\bmodule\s+{name}\b.*?\bendmodule\b", "", text, flags=re.S)
    return text


def override_modules(paths):
    overrides = {}
    for path in paths:
        require_file(path, "model")
        for name in module_names(path.read_text()):
            overrides[name] = path
    return overrides


def netlist_macros(text):
    return set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", text, re.M))


# any stub of the slice goes, since its netlist is read beside the top
def prepared_top(top_path, work):
    text = top_path.read_text()
    stub = re.compile(rf"\bmodule\s+{SLICE_MODULE}\b.*?\bendmodule\b", re.S)
    if stub.search(text):
        text = stub.sub("", text)
        out = work / "models" / "trk_top_netlist.v"
        out.parent.mkdir(parents=True, exist_ok=True)
        out.write_text(text)
        return out, text
    return top_path, text


# netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def expand(name, ranges):
    if name in ranges and ranges[name] is not None:
        msb, lsb = ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
    return [name]


def parse_netlist(text):
    tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(NOISE.sub(" ", text))]
    modules = {}
    position = 0

    def take(expected=None):
        nonlocal position
        token = tokens[position]
        if expected is not None and token != expected:
            raise CheckError(f"netlist: expected '{expected}' near token {position}, found '{token}'")
        position += 1
        return token

    def peek():
        return tokens[position] if position < len(tokens) else None

    def expression(module):
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression(module)
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        token = take()
        if "'" in token:
            width, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "")
            if base != "b":
                number = int(digits, {"o": 8, "d": 10, "h": 16}[base])
                digits = bin(number)[2:]
            width = int(width) if width else len(digits)
            digits = digits.rjust(width, "0")[-width:]
            return [f"const{digit.lower()}" for digit in digits]
        if peek() == "[":
            take("[")
            msb = int(take())
            lsb = msb
            if peek() == ":":
                take(":")
                lsb = int(take())
            take("]")
            step = -1 if msb >= lsb else 1
            return [f"{token}[{index}]" for index in range(msb, lsb + step, step)]
        return expand(token, module.ranges)

    while position < len(tokens):
        if take() != "module":
            continue
        module = Module(take())
        modules[module.name] = module
        while peek() != ";":
            take()
        take(";")
        while True:
            keyword = take()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1", "reg"):
                bounds = None
                if peek() == "[":
                    take("[")
                    msb = int(take())
                    take(":")
                    lsb = int(take())
                    take("]")
                    bounds = (msb, lsb)
                while True:
                    name = take()
                    if bounds is not None or name not in module.ranges:
                        module.ranges[name] = bounds
                    if keyword in ("input", "output", "inout"):
                        module.ports[name] = keyword
                    if peek() == ",":
                        take(",")
                        continue
                    take(";")
                    break
                if keyword in ("supply0", "supply1"):
                    raise CheckError(f"netlist: module {module.name} has supply nets; write it without them")
                continue
            if keyword == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                if len(left) != len(right):
                    raise CheckError(f"netlist: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases += list(zip(left, right))
                continue
            cell = keyword
            if peek() == "#":
                depth = 0
                take("#")
                while True:
                    token = take()
                    depth += token == "("
                    depth -= token == ")"
                    if depth == 0:
                        break
            name = take()
            take("(")
            pins = {}
            while peek() != ")":
                take(".")
                pin = take()
                take("(")
                pins[pin] = expression(module) if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            module.instances[name] = (cell, pins)
    return modules


def model_ports(paths):
    ports = {}
    for path in paths:
        text = NOISE.sub(" ", Path(path).read_text())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b\s*(?:wire\s*)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);",
                                           match.group(2)):
                bounds = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for pin in declaration.group(5).split(","):
                    pin = pin.strip()
                    if re.fullmatch(r"\w+", pin):
                        pins[pin] = (declaration.group(1), bounds)
            ports.setdefault(match.group(1), pins)
    return ports


class Graph:
    def __init__(self, module, ports):
        self.module = module
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.outputs = {}
        unknown = set()
        for name, (cell, pins) in module.instances.items():
            if cell not in ports:
                unknown.add(cell)
                continue
            for pin, bits in pins.items():
                if pin not in ports[cell]:
                    raise CheckError(f"netlist: {cell} has no pin {pin} (instance {name})")
                direction, bounds = ports[cell][pin]
                names = expand(pin, {pin: bounds})
                if len(bits) != len(names):
                    raise CheckError(f"netlist: {name}.{pin} has {len(bits)} bits, {cell} has {len(names)}")
                for pin_bit, net in zip(names, bits):
                    net = self.find(net)
                    if direction == "output":
                        self.outputs[(name, pin_bit)] = net
                    else:
                        self.loads.setdefault(net, []).append((name, pin_bit))
        if unknown:
            raise CheckError(f"netlist: no model for {', '.join(sorted(unknown))} in {module.name}")

    def find(self, net):
        path = []
        while self.parent.get(net, net) != net:
            path.append(net)
            net = self.parent[net]
        for item in path:
            self.parent[item] = net
        return net

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right

    def port_bits(self, port):
        return expand(port, self.module.ranges)

    def cell(self, instance):
        return self.module.instances[instance][0]

    def pin_net(self, instance, pin):
        bits = self.module.instances[instance][1].get(pin)
        return self.find(bits[0]) if bits else None

    # loads of a net through buffers and inverters
    def forward(self, net, parity=0, seen=None):
        seen = set() if seen is None else seen
        if net in seen:
            return []
        seen.add(net)
        found = [("net", net, parity)]
        for instance, pin in self.loads.get(net, []):
            cell = self.cell(instance)
            if pin == "A" and BUFFER_CELL.match(cell):
                output = self.outputs.get((instance, "X"))
                if output:
                    found += self.forward(output, parity, seen)
            elif pin == "A" and INVERTER_CELL.match(cell):
                output = self.outputs.get((instance, "Y"))
                if output:
                    found += self.forward(output, parity ^ 1, seen)
            else:
                found.append((instance, pin, parity))
        return found


# scan chain tracing

# inner holds the slice's chains as {scan_in bit: (length, parity, scan_out bit)}
def trace_chains(graph, inner=None):
    module = graph.module
    out_nets = {graph.find(bit): bit for bit in graph.port_bits("scan_out")}
    chains = []
    on_chain = set()
    for start in sorted(graph.port_bits("scan_in"), key=lambda bit: int(bit[8:-1])):
        net = graph.find(start)
        length = 0
        parity = 0
        while True:
            sinks = []
            for kind, where, step_parity in graph.forward(net):
                if kind == "net":
                    if where in out_nets:
                        sinks.append(("port", out_nets[where], step_parity))
                    continue
                instance, pin = kind, where
                cell = graph.cell(instance)
                if SCAN_FLOP_CELL.match(cell) and pin == "SCD":
                    sinks.append(("flop", instance, step_parity))
                elif inner is not None and cell == SLICE_MODULE and pin.startswith("scan_in["):
                    sinks.append(("block", (instance, pin), step_parity))
            if not sinks:
                raise CheckError(f"chain {start}: break after {length} flops, net {net} reaches no scan input")
            if len(sinks) > 1:
                names = ", ".join(f"{kind} {where}" for kind, where, _ in sinks[:4])
                raise CheckError(f"chain {start}: fork after {length} flops, net {net} feeds {names}")
            kind, where, step_parity = sinks[0]
            parity ^= step_parity
            if kind == "port":
                break
            if where in on_chain:
                raise CheckError(f"chain {start}: loop back to {where} after {length} flops")
            on_chain.add(where)
            if kind == "flop":
                length += 1
                net = graph.outputs.get((where, "Q"))
            else:
                instance, pin = where
                bit = int(pin[pin.index("[") + 1:-1])
                inner_length, inner_parity, out_bit = inner[bit]
                length += inner_length
                parity ^= inner_parity
                net = graph.outputs.get((instance, f"scan_out[{out_bit}]"))
            if net is None:
                raise CheckError(f"chain {start}: break after {length} flops, {where} has no output net")
        end = where
        if length == 0:
            raise CheckError(f"chain {start} reaches {end} through no flop")
        expected_end = start.replace("scan_in", "scan_out")
        if end != expected_end:
            raise CheckError(f"chain {start} ends at {end}, not at {expected_end}")
        chains.append({"start": start, "end": end, "length": length, "parity": parity})
    scan_enable = {item[1] for item in graph.forward(graph.find("scan_en")) if item[0] == "net"}
    flops = {name for name, (cell, _) in module.instances.items() if SCAN_FLOP_CELL.match(cell)}
    plain = sum(1 for name, (cell, _) in module.instances.items()
                if FLOP_CELL.match(cell) and not SCAN_FLOP_CELL.match(cell))
    blocked = sorted(name for name in on_chain & flops if graph.pin_net(name, "SCE") not in scan_enable)
    if blocked:
        raise CheckError(f"chain flops without scan_en on SCE: {len(blocked)}, first {', '.join(blocked[:4])}")
    off_chain = flops - on_chain
    enabled = sorted(name for name in off_chain if graph.pin_net(name, "SCE") in scan_enable)
    return chains, {"scan flops": len(flops), "off chain": len(off_chain), "off chain with scan enable": enabled,
                    "flops without scan": plain}


def report_chains(level, chains, summary):
    for chain in chains:
        inverted = ", inverted" if chain["parity"] else ""
        print(f"{level}: chain {chain['start']} to {chain['end']}, {chain['length']} flops{inverted}")
    print(f"{level}: {summary['scan flops']} scan flops, {summary['off chain']} on no chain "
          f"({len(summary['off chain with scan enable'])} of them with scan_en on SCE), "
          f"{summary['flops without scan']} flops without scan")
    if summary["off chain with scan enable"]:
        raise CheckError(f"{level}: scan-enabled flops on no chain, first "
                         f"{', '.join(summary['off chain with scan enable'][:4])}")


# simulators

def run(command, log, timeout, cwd=ROOT):
    started = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(str(part) for part in command) + "\n")
        handle.flush()
        try:
            result = subprocess.run([str(part) for part in command], stdout=handle, stderr=subprocess.STDOUT,
                                    cwd=cwd, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    seconds = time.time() - started
    print(f"  {Path(command[0]).name} {seconds:.0f} s, log {log}")
    return result.returncode, Path(log).read_text(errors="replace"), seconds


def icarus(work, name, top, sources, plusargs, timeout, defines=()):
    image = icarus_build(work, name, top, sources, timeout, defines)
    code, text, _ = run(["vvp", "-n", image] + plusargs, work / f"{name}.log", timeout)
    if code != 0:
        raise CheckError(f"vvp exited with {code} on {name}:\n" + tail(text))
    return text


def icarus_build(work, name, top, sources, timeout, defines=()):
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", image, "-s", top] + [f"-D{item}" for item in defines] + sources
    code, text, _ = run(command, work / f"{name}_build.log", timeout)
    if code != 0 or not image.is_file():
        raise CheckError(f"iverilog failed on {name}:\n" + tail(text))
    return image


# simulations of one image, at most jobs at a time
def run_parallel(runs, jobs, timeout):
    with ThreadPoolExecutor(max_workers=max(1, jobs)) as pool:
        return list(pool.map(lambda item: run(item[0], item[1], timeout), runs))


def build_stamp(command):
    lines = [" ".join(str(part) for part in command)]
    for part in command:
        path = Path(str(part))
        if path.suffix in (".v", ".sv") and path.is_file():
            lines.append(f"{path} {hashlib.sha1(path.read_bytes()).hexdigest()}")
    return "\n".join(lines) + "\n"


def verdict(text, word):
    return bool(re.search(rf"^{word} PASS$", text, re.M)) and not re.search(rf"^{word} FAIL$", text, re.M)


def tail(text, lines=15):
    return "\n".join(text.splitlines()[-lines:])


# checks

def check_scan(args):
    work = args.work / "scan"
    work.mkdir(parents=True, exist_ok=True)
    overrides = override_modules(args.model)
    require_file(args.slice, "slice netlist")
    slice_text = args.slice.read_text()
    macros = netlist_macros(slice_text)
    if args.level != "slice":
        require_file(args.top, "top netlist")
        top_path, top_text = prepared_top(args.top, work)
        macros |= netlist_macros(top_text)
    models = cell_models(work, overrides) + sram_models(work, macros, overrides) + list(set(overrides.values()))
    ports = model_ports(models)

    slice_module = parse_netlist(slice_text).get(SLICE_MODULE)
    if slice_module is None:
        raise CheckError(f"no module {SLICE_MODULE} in {args.slice}")
    slice_chains, summary = trace_chains(Graph(slice_module, ports))
    report_chains(SLICE_MODULE, slice_chains, summary)
    levels = [(SLICE_MODULE, "slice_scan_tb", [args.slice], slice_chains)]

    if args.level != "slice":
        top_module = parse_netlist(top_text).get(TOP_MODULE)
        if top_module is None:
            raise CheckError(f"no module {TOP_MODULE} in {args.top}")
        ports[SLICE_MODULE] = {name: (direction, slice_module.ranges.get(name))
                               for name, direction in slice_module.ports.items()}
        inner = {int(chain["start"][8:-1]): (chain["length"], chain["parity"], int(chain["end"][9:-1]))
                 for chain in slice_chains}
        top_chains, summary = trace_chains(Graph(top_module, ports), inner)
        report_chains(TOP_MODULE, top_chains, summary)
        levels.append((TOP_MODULE, "top_scan_tb", [top_path, args.slice], top_chains))
        if args.level == "top":
            levels = levels[1:]

    for level, bench, netlists, chains in levels:
        plusargs = [f"+seed={args.seed}"]
        for index, chain in enumerate(chains):
            plusargs += [f"+length{index}={chain['length']}", f"+parity{index}={chain['parity']}"]
        sources = [ROOT / "tb/scan_shift.sv", ROOT / f"tb/{bench}.sv"] + netlists + models
        print(f"{level}: shifting {len(chains)} chains")
        text = icarus(work, bench, bench, sources, plusargs, args.timeout, ["FUNCTIONAL"])
        results = {}
        for match in re.finditer(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) mismatches, "
                                 r"(\d+) unknown", text, re.M):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            print(f"  {match.group(0)}")
        for line in re.findall(r"^(?:mismatch|unknown) .*$", text, re.M)[:8]:
            print(f"  {line}")
        problems = []
        for index, chain in enumerate(chains):
            if index not in results:
                problems.append(f"no result for chain {index}")
                continue
            length, compared, mismatches, unknown = results[index]
            if length != chain["length"] or compared < chain["length"] + 64 or mismatches or unknown:
                problems.append(f"chain {chain['start']}: {mismatches} mismatches, {unknown} unknown, "
                                f"{compared} bits compared")
        if not verdict(text, "SCAN") and not problems:
            problems.append("the bench did not end with SCAN PASS")
        if problems:
            raise CheckError(f"{level}: " + "; ".join(problems))
        print(f"{level}: every chain shifts its pattern unchanged")


def check_reset(args):
    work = args.work / "reset"
    work.mkdir(parents=True, exist_ok=True)
    overrides = override_modules(args.model)
    require_file(args.top, "top netlist")
    require_file(args.slice, "slice netlist")
    top_path, top_text = prepared_top(args.top, work)
    macros = netlist_macros(top_text) | netlist_macros(args.slice.read_text())
    models = cell_models(work, overrides) + sram_models(work, macros, overrides) + list(set(overrides.values()))
    sources = [ROOT / "tb/reset_x_tb.sv", top_path, args.slice] + models
    text = icarus(work, "reset_x_tb", "reset_x_tb", sources, [], args.timeout, ["FUNCTIONAL"])
    problems = []
    seen = set()
    for match in re.finditer(r"^output (\w+) \((\w+)\): known from ([\d.]+) ns, (\d+) samples, (\d+) unknown, "
                             r"(\d+) wrong in reset$", text, re.M):
        print(f"  {match.group(0)}")
        name, clock = match.group(1), match.group(2)
        seen.add((name, clock))
        if int(match.group(4)) == 0:
            problems.append(f"{name} was never sampled")
        if int(match.group(5)) or int(match.group(6)):
            problems.append(f"{name}: {match.group(5)} unknown samples, {match.group(6)} wrong in reset")
    for line in re.findall(r"^(?:unknown|in reset|release|dump_ready) .*$", text, re.M)[:12]:
        print(f"  {line}")
    for name, clock in CONTROL_OUTPUTS:
        if (name, clock) not in seen:
            problems.append(f"no result for {name} on {clock}")
    if not verdict(text, "RESET") and not problems:
        problems.append("the bench did not end with RESET PASS")
    if problems:
        raise CheckError("; ".join(problems))
    print(f"every control output is known after its reset: {', '.join(name for name, _ in CONTROL_OUTPUTS)}")


# one line per SRAM port from the models' BIST counters
BIST_COUNT = re.compile(r"^SRAM (.+?) port (\w): (\d+) words, BIST wrote (\d+), read (\d+)$", re.M)

SLICE_SRAMS = [("bank even", "u_bank_even", "A"), ("bank odd", "u_bank_odd", "A"), ("state", "u_state", "A")]

# fail bits 2 to 15 of MBIST_STATUS, from bit 2 up
TOP_SRAMS = [(f"slice {s} {name}", f"u_slice_{s}.{instance}", ports)
             for s in range(4) for name, instance, ports in SLICE_SRAMS]
TOP_SRAMS += [("snapshot buffer 0", "u_snap_0", "AB"), ("snapshot buffer 1", "u_snap_1", "AB")]
TOP_STATUS = re.compile(r"^MBIST status 0x([0-9a-fA-F]{4})", re.M)


def bist_coverage(text, srams):
    counts = [(path, port, int(words), int(written), int(read))
              for path, port, words, written, read in BIST_COUNT.findall(text)]
    problems = []
    for name, instance, ports in srams:
        pattern = re.compile(rf"(^|[.\\ ]){re.escape(instance)}\.u_macro\b")
        seen = sorted((port, words, written, read) for path, port, words, written, read in counts
                      if pattern.search(path))
        if [port for port, _, _, _ in seen] != list(ports):
            problems.append(f"{name}: BIST counts of ports {''.join(port for port, *_ in seen) or 'none'}, "
                            f"expected {ports}")
            continue
        for port, words, written, read in seen:
            print(f"  {name:20} port {port}: {words} words, BIST wrote {written}, read {read}")
            if written != words or read != words:
                problems.append(f"{name} port {port}: BIST wrote {written} and read {read} of {words} words")
    return problems


def slice_rtl(top_text):
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    defined = {}
    for path in files:
        for name in module_names(path.read_text()):
            defined[name] = path
    wanted = [SLICE_MODULE]
    closure = set()
    while wanted:
        name = wanted.pop()
        if name in closure:
            continue
        closure.add(name)
        body = NOISE.sub("", defined[name].read_text())
        wanted += [other for other in defined if re.search(rf"^\s*{other}\b", body, re.M)]
    clash = closure & module_names(top_text)
    if clash:
        raise CheckError(f"the top netlist also defines {', '.join(sorted(clash))}")
    packages = [path for path in files if re.search(r"^\s*package\b", path.read_text(), re.M)]
    return packages + sorted({defined[name] for name in closure} - set(packages))


# SRAM i gets a stuck read data bit in the fault runs named by the bits of
# i + 1, so that a fail bit that is lost, stuck or crossed with another
# SRAM's shows in at least one of them
FAULT_BITS = (31, 0, 18, 7)


def fault_runs(srams):
    runs = []
    while (1 << len(runs)) <= len(srams):
        step = len(runs)
        runs.append([index for index in range(len(srams)) if (index + 1) >> step & 1])
    return runs


def fault_plusargs(srams, indices, step):
    paths = ",".join(f"{srams[index][1]}.u_macro" for index in indices)
    return [f"+sram_fault={paths}", f"+sram_fault_bit={FAULT_BITS[step % len(FAULT_BITS)]}"]


def fault_names(srams, indices):
    return ", ".join(srams[index][0] for index in indices)


SLICE_RESULT = re.compile(r"^mbist_done (\d+) cycles after the start, mbist_fail ([01xz]{3})", re.M)


def mbist_slice(args, work, overrides):
    require_file(args.slice, "slice netlist")
    macros = netlist_macros(args.slice.read_text())
    models = cell_models(work, overrides) + sram_models(work, macros, overrides) + list(set(overrides.values()))
    sources = [ROOT / "tb/slice_mbist_tb.sv", args.slice] + models
    print(f"{SLICE_MODULE}: MBIST of the slice netlist {args.slice}")
    image = icarus_build(work, "slice_mbist_tb", "slice_mbist_tb", sources, args.timeout, ["FUNCTIONAL"])
    period = ["+period_ns=8.333"]
    faults = fault_runs(SLICE_SRAMS)
    runs = [(["vvp", "-n", image] + period + args.plusarg, work / "slice_mbist_tb.log")]
    runs += [(["vvp", "-n", image] + period + fault_plusargs(SLICE_SRAMS, indices, step),
              work / f"slice_mbist_fault{step}.log") for step, indices in enumerate(faults)]
    results = run_parallel(runs, args.jobs, args.timeout)

    # plain run
    code, text, _ = results[0]
    for line in re.findall(r"^(?:mbist_done .*|\d+ cycles with an unknown.*|unknown output .*|error: .*)$", text, re.M):
        print(f"  {line}")
    problems = [] if code == 0 else [f"vvp exited with {code}"]
    result = SLICE_RESULT.search(text)
    if not result:
        problems.append("mbist_done never rose")
    else:
        fail = result.group(2)[::-1]
        for index, (name, _, _) in enumerate(SLICE_SRAMS):
            print(f"  {name:20} {'pass' if fail[index] == '0' else 'fail'}")
            if fail[index] != "0":
                problems.append(f"{name} failed")
    problems += bist_coverage(text, SLICE_SRAMS)
    if not verdict(text, "MBIST"):
        problems.append("the bench did not end with MBIST PASS")

    # fault runs
    for step, ((code, text, _), indices) in enumerate(zip(results[1:], faults)):
        names = fault_names(SLICE_SRAMS, indices)
        expected = "".join("1" if index in indices else "0" for index in reversed(range(len(SLICE_SRAMS))))
        result = SLICE_RESULT.search(text)
        known = re.search(r"^0 cycles with an unknown control output$", text, re.M)
        if not result:
            print(f"  bit {FAULT_BITS[step % len(FAULT_BITS)]} stuck in {names}: mbist_done never rose")
            problems.append(f"fault run {step} ({names}): mbist_done never rose")
            continue
        print(f"  bit {FAULT_BITS[step % len(FAULT_BITS)]} stuck in {names}: mbist_fail {result.group(2)}, "
              f"expected {expected}")
        if code != 0 or result.group(2) != expected or not known:
            problems.append(f"fault run {step} ({names}): mbist_fail {result.group(2)}, expected {expected}"
                            f"{'' if known else ', unknown control outputs'}")

    if problems:
        return [f"{SLICE_MODULE}: " + "; ".join(problems)]
    print(f"{SLICE_MODULE}: MBIST passes on the slice netlist and reports each stuck bit against its own SRAM. "
          f"The four slice instances of trk_top use this one netlist, so this run covers the 12 slice SRAMs")
    return []


# the slices are read as RTL here, so that the build takes minutes
def mbist_top(args, work, overrides):
    require_file(args.top, "top netlist")
    top_path, top_text = prepared_top(args.top, work)
    rtl = slice_rtl(top_text)
    macros = netlist_macros(top_text)
    for path in rtl:
        macros |= netlist_macros(path.read_text())
    models = cell_models(work, overrides) + sram_models(work, macros, overrides) + list(set(overrides.values()))
    build = work / "obj"
    image = build / "trk_tb"

    # flops get 10 ps here instead of 0.1 ns, because the testbench looks at
    # the ports 0.1 ns after a reset pin falls, and a reset synchronizer and
    # a port flop in series would take 0.2 ns
    command = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-TIMESCALEMOD", "-Wno-MULTIDRIVEN", "-Wno-ZERODLY",
               "-DFUNCTIONAL", "-DTRK_Q_DELAY=#(0.01)", "--top-module", "trk_tb", "--Mdir", build, "-o", "trk_tb"]
    command += rtl + [top_path] + models + [ROOT / "tb/trk_tb.sv"]
    compile_command = ["make", "-C", build, "-f", "Vtrk_tb.mk", "-j", args.jobs,
                       "OPT_FAST=-O1", "OPT_SLOW=-O0", "OPT_GLOBAL=-O0"]
    print(f"{TOP_MODULE}: MBIST of the top netlist {args.top}, with the slices as RTL")
    stamp = build_stamp(command)
    stamp_file = work / "build.stamp"
    if image.is_file() and stamp_file.is_file() and stamp_file.read_text() == stamp:
        print("  the testbench build is up to date")
    else:
        stamp_file.unlink(missing_ok=True)
        shutil.rmtree(build, ignore_errors=True)
        code, text, _ = run(command, work / "build.log", args.timeout)
        if code != 0:
            raise CheckError("verilator failed:\n" + tail(text))
        code, text, _ = run(compile_command, work / "compile.log", args.timeout)
        if code != 0 or not image.is_file():
            raise CheckError("the C++ build failed:\n" + tail(text))
        stamp_file.write_text(stamp)
    test = [image, "+test=mbist", "+period_ns=8.333"]
    faults = fault_runs(TOP_SRAMS)
    runs = [(test + args.plusarg, work / "mbist.log")]
    runs += [(test + fault_plusargs(TOP_SRAMS, indices, step), work / f"mbist_fault{step}.log")
             for step, indices in enumerate(faults)]
    results = run_parallel(runs, args.jobs, args.timeout)

    # plain run
    code, text, _ = results[0]
    for line in re.findall(r"^(?:test mbist.*|MBIST status.*|ERROR .*|.*%Error.*|BENCH \w+)$", text, re.M)[:16]:
        print(f"  {line}")
    problems = []
    status = TOP_STATUS.search(text)
    if not status:
        problems.append("no MBIST status line")
    else:
        value = int(status.group(1), 16)
        if not value & 1:
            problems.append("MBIST did not report done")
        for index, (name, _, _) in enumerate(TOP_SRAMS):
            failed = value >> (index + 2) & 1
            print(f"  {name:20} {'fail' if failed else 'pass'}")
            if failed:
                problems.append(f"{name} failed")
    problems += bist_coverage(text, TOP_SRAMS)
    if code != 0 or not verdict(text, "BENCH") or re.search(r"%Error|Assertion failed", text):
        problems.append(f"the testbench did not pass (exit {code})")

    # fault runs; the rest of the test fails on the stuck bits and is not judged
    for step, ((code, text, _), indices) in enumerate(zip(results[1:], faults)):
        expected = 1 | sum(1 << (index + 2) for index in indices)
        status = TOP_STATUS.search(text)
        found = f"0x{int(status.group(1), 16):04x}" if status else "no status line"
        print(f"  bit {FAULT_BITS[step % len(FAULT_BITS)]} stuck in {len(indices)} SRAMs: MBIST status {found}, "
              f"expected 0x{expected:04x}")
        if not status or int(status.group(1), 16) != expected:
            problems.append(f"fault run {step} ({fault_names(TOP_SRAMS, indices)}): MBIST status {found}, "
                            f"expected 0x{expected:04x}")

    if problems:
        return [f"{TOP_MODULE}: " + "; ".join(problems)]
    print(f"{TOP_MODULE}: the mbist run passes on the top netlist, all 14 SRAMs tested, and each status bit "
          f"reports its own SRAM")
    return []


def check_mbist(args):
    overrides = override_modules(args.model)
    problems = []
    for level, check in (("slice", mbist_slice), ("top", mbist_top)):
        if args.level in (level, "both"):
            work = args.work / "mbist" / level
            work.mkdir(parents=True, exist_ok=True)
            problems += check(args, work, overrides)
    if problems:
        raise CheckError("; ".join(problems))


def main():
    parser = argparse.ArgumentParser(description="Scan shift, reset and MBIST simulations of the netlists.")
    parser.add_argument("check", choices=["scan", "reset", "mbist"])
    parser.add_argument("top", type=Path, help="netlist or database of trk_top, unused by mbist --level slice")
    parser.add_argument("slice", type=Path, help="netlist or database of trk_slice, unused by mbist --level top")
    parser.add_argument("work", type=Path, help="folder for models, builds and logs")
    parser.add_argument("--level", choices=["slice", "top", "both"], default="both",
                        help="scan chains or MBIST run of which level")
    parser.add_argument("--model", type=Path, action="append", default=[],
                        help="Verilog whose modules replace the kit's models of the same names")
    parser.add_argument("--jobs", type=int, default=4, help="build threads for Verilator, and simulations at once")
    parser.add_argument("--plusarg", action="append", default=[],
                        help="added to the plain MBIST run, e.g. +sram_fault=u_snap_1 +sram_fault_bit=3")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=18000, help="seconds for each tool run")
    args = parser.parse_args()
    args.top = args.top.resolve()
    args.slice = args.slice.resolve()
    args.work = args.work.resolve()
    args.model = [path.resolve() for path in args.model]
    args.work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    try:
        netlists = args.work / args.check
        netlists.mkdir(exist_ok=True)
        if args.check != "mbist" or args.level != "top":
            args.slice = netlist_of(args.slice, netlists, "trk_slice_netlist")
        if args.check == "reset" or args.level != "slice":
            args.top = netlist_of(args.top, netlists, "trk_top_netlist")
        {"scan": check_scan, "reset": check_reset, "mbist": check_mbist}[args.check](args)
    except CheckError as error:
        print(f"FAIL {args.check}: {error}")
        print(f"{args.check}: {time.time() - started:.0f} s")
        return 1
    except (OSError, KeyError, ValueError, IndexError) as error:
        print(f"FAIL {args.check}: {type(error).__name__}: {error}")
        return 1
    print(f"PASS {args.check}, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
