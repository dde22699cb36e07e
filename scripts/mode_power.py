#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "scripts/mode_power"
sys.path.insert(0, str(ROOT / "scripts"))
import netlist_sim  # noqa: E402

SLICE = "trk_slice"
TOP = "trk_top"
LEVELS = (SLICE, TOP)
MODES = ("idle", "shift", "mbist")
SLICES_IN_TOP = 4
CORNER = "typ_1p20V_25C"
SHIFT_PERIOD_NS = 40.0
MIN_ANNOTATED = 0.95
WORKLOAD_LIMIT = 1.25

CLOCKS = {
    "idle": "clk_core 120 MHz, clk_fab 60 MHz, tap_tck 25 MHz",
    "shift": "clk_core, clk_fab and tap_tck 25 MHz from the tester",
    "mbist": "clk_core 120 MHz, clk_fab 60 MHz, tap_tck 25 MHz",
}


class PowerError(Exception):
    pass


def results(build, level):
    return build / "flow" / level / "results/ihp-sg13g2" / level / "base"


def require(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        raise PowerError(f"{what} {path} is missing or empty")
    return path


def require_tools(names):
    missing = [name for name in names if shutil.which(name) is None]
    if missing:
        raise PowerError(f"not installed or not on PATH: {', '.join(missing)}")


def run(command, log, timeout):
    try:
        return netlist_sim.run(command, log, timeout, cwd=log.parent)
    except netlist_sim.CheckError as error:
        raise PowerError(str(error)) from None


def tail(text, lines=12):
    return "\n".join(text.splitlines()[-lines:])


# activity from a VCD of one or more netlist scopes

class Activity:
    def __init__(self):
        self.nets = {}
        self.duration_ns = 0.0


VECTOR_NAME = re.compile(r"^(\S+) \[(\d+):(\d+)\]$")
BIT_NAME = re.compile(r"^(\S+) \[(\d+)\]$")


def var_bits(name, width):
    name = name[1:] if name.startswith("\\") else name
    single = BIT_NAME.match(name)
    if single and width == 1:
        return [f"{single.group(1)}[{single.group(2)}]"]
    match = VECTOR_NAME.match(name)
    if not match:
        if width != 1:
            raise PowerError(f"VCD vector {name} of {width} bits has no range")
        return [name]
    base, msb, lsb = match.group(1), int(match.group(2)), int(match.group(3))
    step = -1 if msb >= lsb else 1
    bits = [f"{base}[{index}]" for index in range(msb, lsb + step, step)]
    if len(bits) != width:
        raise PowerError(f"VCD vector {name} declares {width} bits")
    return bits


def read_vcd(path, scopes, start_ns, end_ns):
    require(path, "activity file")
    wanted = {scope: Activity() for scope in scopes}
    scale = None
    stack = []
    owners = {}
    widths = {}
    with open(path, errors="replace") as handle:
        header = []
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
        else:
            raise PowerError(f"{path} has no $enddefinitions, the simulation wrote no activity")
        tokens = " ".join(header).split()
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "$timescale":
                text = ""
                index += 1
                while tokens[index] != "$end":
                    text += tokens[index]
                    index += 1
                match = re.fullmatch(r"(\d+)(s|ms|us|ns|ps|fs)", text)
                if not match:
                    raise PowerError(f"{path}: timescale {text} not understood")
                scale = int(match.group(1)) * {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3,
                                               "fs": 1e-6}[match.group(2)]
            elif token == "$scope":
                stack.append(tokens[index + 2])
                index += 3
            elif token == "$upscope":
                stack.pop()
                index += 1
            elif token == "$var":
                end = tokens.index("$end", index)
                width, code, name = int(tokens[index + 2]), tokens[index + 3], " ".join(tokens[index + 4:end])
                scope = ".".join(stack)
                if scope in wanted:
                    owners.setdefault(code, []).append((wanted[scope], var_bits(name, width)))
                    widths[code] = width
                index = end
            index += 1
        if scale is None:
            raise PowerError(f"{path} has no timescale")
        for scope, activity in wanted.items():
            if not any(owner is activity for entries in owners.values() for owner, _ in entries):
                raise PowerError(f"{path} holds no nets of scope {scope}")

        # per code and bit: value, time of the last change, toggles, time at 1
        state = {code: [["x"] * width, [0.0] * width, [0] * width, [0.0] * width] for code, width in widths.items()}
        start = start_ns / scale
        end = end_ns / scale
        now = None
        changes = 0
        for line in handle:
            first = line[:1]
            if first == "#":
                now = float(line[1:])
                if now > end:
                    break
                continue
            if first and first in "01xzXZ":
                code, text = line[1:].strip(), first.lower()
            elif first in "bB":
                text, code = line[1:].split()
                text = text.lower()
            else:
                continue
            if code not in state:
                continue
            if now is None:
                raise PowerError(f"{path}: value change before the first time stamp")
            values, since, toggles, high = state[code]
            width = len(values)
            if len(text) < width:
                text = (text[0] if text[0] in "xz" else "0") * (width - len(text)) + text
            at = max(now, start)
            for bit in range(width):
                new = text[len(text) - width + bit]
                old = values[bit]
                if new == old:
                    continue
                if old == "1":
                    high[bit] += at - since[bit]
                if at > start and (old, new) in (("0", "1"), ("1", "0")):
                    toggles[bit] += 1
                    changes += 1
                values[bit] = new
                since[bit] = at
    if now is None:
        raise PowerError(f"{path} has no value changes")
    if now * scale < end_ns - 1.0:
        raise PowerError(f"{path} ends at {now * scale:.1f} ns, before the window's end at {end_ns:.1f} ns")
    duration = end - start
    for code, (values, since, toggles, high) in state.items():
        for bit, value in enumerate(values):
            if value == "1":
                high[bit] += end - since[bit]
        for activity, names in owners[code]:
            for bit, name in enumerate(names):
                activity.nets[name] = (toggles[bit] / (duration * scale), high[bit] / duration)
    for activity in wanted.values():
        activity.duration_ns = duration * scale
    if changes == 0:
        raise PowerError(f"{path}: no net toggled in the window")
    return wanted


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        raise PowerError(f"net name {text!r} cannot be written to Tcl")
    return "{" + text + "}"


def write_activity(activity, path):
    with open(path, "w") as handle:
        handle.write("array set net_activity {\n")
        for name, (density, duty) in sorted(activity.nets.items()):
            handle.write(f"{tcl_word(name)} {{{density:.6g} {duty:.6g}}}\n")
        handle.write("}\n")


# simulations

def window_line(text, bench):
    match = re.search(r"^WINDOW ([\d.]+) ns from ([\d.]+) ns", text, re.M)
    if not match:
        raise PowerError(f"{bench}: the simulation ended before its activity window closed")
    length, start = float(match.group(1)), float(match.group(2))
    return start, start + length


def check_bench(text, bench, code):
    problems = []
    if code != 0:
        problems.append(f"exit code {code}")
    problems += re.findall(r"^(?:ERROR.*|mismatch .*|unknown scan_out.*|.*POWER BENCH FAIL.*)$", text, re.M)
    if problems:
        raise PowerError(f"{bench}: " + "; ".join(problems[:6]))


# every SRAM port that the engines test in the first step of the run
def check_mbist(text):
    counts = re.findall(r"^SRAM \S*?dut\.(\S+)\.u_macro\.\S+ port (\w): (\d+) words, BIST wrote (\d+), read (\d+)$",
                        text, re.M)
    tested = {(instance, port) for instance, port, _, written, read in counts if int(written) and int(read)}
    expected = {(f"u_slice_{index}.{sram}", "A") for index in range(SLICES_IN_TOP)
                for sram in ("u_bank_even", "u_bank_odd", "u_state")}
    expected |= {("u_snap_0", "A"), ("u_snap_1", "A")}
    missing = sorted(f"{instance} port {port}" for instance, port in expected - tested)
    if missing:
        raise PowerError(f"mbist: no BIST access to {', '.join(missing)}")


def trace(slice_text, top_text, models):
    ports = netlist_sim.model_ports(models)
    slice_module = netlist_sim.parse_netlist(slice_text).get(SLICE)
    top_module = netlist_sim.parse_netlist(top_text).get(TOP)
    if slice_module is None or top_module is None:
        raise PowerError("the netlists do not define trk_slice and trk_top")
    slice_chains, _ = netlist_sim.trace_chains(netlist_sim.Graph(slice_module, ports))
    ports[SLICE] = {name: (direction, slice_module.ranges.get(name))
                    for name, direction in slice_module.ports.items()}
    inner = {int(chain["start"][8:-1]): (chain["length"], chain["parity"], int(chain["end"][9:-1]))
             for chain in slice_chains}
    top_chains, _ = netlist_sim.trace_chains(netlist_sim.Graph(top_module, ports), inner)
    return slice_chains, top_chains


def chain_plusargs(chains, seed):
    plusargs = [f"+seed={seed}"]
    for index, chain in enumerate(chains):
        plusargs += [f"+length{index}={chain['length']}", f"+parity{index}={chain['parity']}"]
    return plusargs


def build(work, name, roots, sources, defines, timeout):
    image = work / f"{name}.vvp"
    command = ["iverilog", "-g2012", "-o", image] + [f"-s{root}" for root in roots]
    command += [f"-D{item}" for item in defines] + sources
    code, text, seconds = run(command, work / f"{name}_build.log", timeout)
    if code != 0 or not image.is_file():
        raise PowerError(f"iverilog failed on {name}:\n" + tail(text))
    return image, seconds


def simulate(args, work, netlists):
    slice_netlist, top_netlist = netlists
    models_work = work / "models"
    models_work.mkdir(parents=True, exist_ok=True)
    top_path, top_text = netlist_sim.prepared_top(top_netlist, models_work)
    slice_text = slice_netlist.read_text()
    macros = netlist_sim.netlist_macros(top_text) | netlist_sim.netlist_macros(slice_text)
    models = netlist_sim.cell_models(models_work, {}) + netlist_sim.sram_models(models_work, macros, {})
    slice_chains, top_chains = trace(slice_text, top_text, models)
    for level, chains in ((SLICE, slice_chains), (TOP, top_chains)):
        print(f"{level}: {len(chains)} scan chains, {max(chain['length'] for chain in chains)} flops the longest")

    # workload set-up
    case = ROOT / "tests/cases/workload"
    setup_count = int(require(case / "counts.hex", "workload counts").read_text().split()[0], 16)
    require(case / "setup.hex", "workload set-up")

    # images
    core_window = args.window_cycles
    shift_window = args.shift_cycles
    stub = BENCH / "slice_shift_stub.sv"
    window = BENCH / "power_window.sv"
    scan = [ROOT / "tb/scan_shift.sv"]
    images = [
        ("top_power_tb", ["top_power_tb"], [BENCH / "top_power_tb.sv", top_path, slice_netlist] + models, []),
        ("slice_scan_tb", ["slice_scan_tb", "power_window"],
         scan + [ROOT / "tb/slice_scan_tb.sv", window, slice_netlist] + models, ["WINDOW_SCOPE=slice_scan_tb.dut"]),
        ("top_scan_tb", ["top_scan_tb", "power_window"],
         scan + [ROOT / "tb/top_scan_tb.sv", window, stub, top_path] + models, ["WINDOW_SCOPE=top_scan_tb.dut"]),
    ]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        built = list(pool.map(lambda item: build(work, item[0], item[1], item[2], item[3] + ["FUNCTIONAL"],
                                                 args.timeout), images))
    image = {name: result[0] for (name, *_), result in zip(images, built)}

    # runs; the scan windows open once the longest chain holds random data
    core_plusargs = [f"+window_cycles={core_window}", f"+settle_cycles={args.settle_cycles}"]
    slice_fill = max(chain["length"] for chain in slice_chains) + 16
    top_fill = max(chain["length"] for chain in top_chains) + 16
    stub_plusargs = []
    for index, chain in enumerate(slice_chains):
        stub_plusargs += [f"+slice_length{index}={chain['length']}", f"+slice_parity{index}={chain['parity']}"]
    runs = [
        ("idle", ["vvp", "-n", image["top_power_tb"], f"+setup={case / 'setup.hex'}", f"+setup_count={setup_count}",
                  "+vcd=idle.vcd"] + core_plusargs),
        ("mbist", ["vvp", "-n", image["top_power_tb"], "+mbist", "+vcd=mbist.vcd"] + core_plusargs),
        ("shift_slice", ["vvp", "-n", image["slice_scan_tb"], "+vcd=shift_slice.vcd",
                         f"+window_delay_ns={slice_fill * SHIFT_PERIOD_NS}",
                         f"+window_ns={shift_window * SHIFT_PERIOD_NS}"] + chain_plusargs(slice_chains, args.seed)),
        ("shift_top", ["vvp", "-n", image["top_scan_tb"], "+vcd=shift_top.vcd",
                       f"+window_delay_ns={top_fill * SHIFT_PERIOD_NS}",
                       f"+window_ns={shift_window * SHIFT_PERIOD_NS}"]
         + chain_plusargs(top_chains, args.seed) + stub_plusargs),
    ]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        done = list(pool.map(lambda item: run(item[1], work / f"{item[0]}.log", args.timeout), runs))
    seconds = {}
    windows = {}
    for (name, _), (code, text, elapsed) in zip(runs, done):
        check_bench(text, name, code)
        windows[name] = window_line(text, name)
        seconds[name] = elapsed
        print(f"  {name}: simulated in {elapsed:.0f} s, window {windows[name][1] - windows[name][0]:.0f} ns")
    check_mbist(done[1][1])

    # activity per level and mode
    activity = {}
    for name, vcd_scopes in (("idle", {"top_power_tb.dut": TOP, "top_power_tb.dut.u_slice_0": SLICE}),
                             ("mbist", {"top_power_tb.dut": TOP, "top_power_tb.dut.u_slice_0": SLICE}),
                             ("shift_slice", {"slice_scan_tb.dut": SLICE}),
                             ("shift_top", {"top_scan_tb.dut": TOP})):
        started = time.time()
        mode = name.split("_")[0]
        found = read_vcd(work / f"{name}.vcd", list(vcd_scopes), *windows[name])
        for scope, level in vcd_scopes.items():
            path = work / f"activity_{level}_{mode}.tcl"
            write_activity(found[scope], path)
            activity[(level, mode)] = (path, len(found[scope].nets), found[scope].duration_ns)
        seconds[name] += time.time() - started
    return activity, seconds


# power

def port_constraints(sdc, out):
    lines = [line for line in require(sdc, "constraints").read_text().splitlines()
             if line.startswith(("set_load", "set_driving_cell"))]
    if not lines:
        raise PowerError(f"{sdc} sets no port loads or drivers")
    out.write_text("\n".join(lines) + "\n")
    return out


def liberty_files(level, build_root):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    files = [platform / f"sg13g2_stdcell_{CORNER}.lib"]
    files += [sram / f"{macro}_{CORNER}.lib" for macro in
              ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist")]
    if level == TOP:
        files.append(results(build_root, SLICE) / "trk_slice_typ.lib")
    for path in files:
        require(path, "Liberty")
    return files


def tcl_list(paths):
    return "{" + " ".join(str(path) for path in paths) + "}"


POWER_LINE = re.compile(r"^power (\S+) ([-+\d.eE]+) ([-+\d.eE]+) ([-+\d.eE]+) ([-+\d.eE]+)$", re.M)
PINS_LINE = re.compile(r"^pins (\S+) (\d+) (\d+)$", re.M)


def parse_power(text, mode):
    pins = PINS_LINE.search(text)
    power = POWER_LINE.search(text)
    if not pins or not power or pins.group(1) != mode or power.group(1) != mode:
        raise PowerError(f"the power report of mode {mode} cannot be parsed")
    annotated, total = int(pins.group(2)), int(pins.group(3))
    if total == 0:
        raise PowerError(f"mode {mode}: no pins in the design")
    values = [float(value) * 1e3 for value in power.groups()[1:]]
    if any(value < 0 or value != value for value in values):
        raise PowerError(f"mode {mode}: power figures out of range: {values}")
    if abs(values[0] + values[1] + values[2] - values[3]) > 1e-6 * max(values[3], 1e-9) + 1e-9:
        raise PowerError(f"mode {mode}: internal, switching and leakage do not add up to the total")
    return {"annotated": annotated, "pins": total, "internal_mw": values[0], "switching_mw": values[1],
            "leakage_mw": values[2], "total_mw": values[3]}


def check_annotation(figures, level, mode):
    share = figures["annotated"] / figures["pins"]
    if share < MIN_ANNOTATED:
        raise PowerError(f"{level} {mode}: {figures['annotated']} of {figures['pins']} pins ({share:.1%}) "
                         f"have an activity, at least {MIN_ANNOTATED:.0%} are required")


def power_run(args, work, level, mode, activity):
    folder = work / "power"
    folder.mkdir(exist_ok=True)
    base = results(args.build, level)
    settings = folder / f"{level}_{mode}.tcl"
    report = folder / f"{level}_{mode}.txt"
    report.unlink(missing_ok=True)
    settings.write_text(
        f"set libraries {tcl_list(liberty_files(level, args.build))}\n"
        f"set database {{{require(args.odb[level], 'database')}}}\n"
        f"set parasitics {{{require(args.spef[level], 'parasitics')}}}\n"
        f"set ports {{{port_constraints(base / '6_final.sdc', folder / f'{level}_ports.sdc')}}}\n"
        f"set activity {{{activity}}}\n"
        f"set mode {mode}\n"
        f"set report {{{report}}}\n"
        f"source {{{BENCH / 'power.tcl'}}}\n")
    code, text, seconds = run(["openroad", "-no_init", "-no_splash", "-exit", settings],
                              folder / f"{level}_{mode}.log", args.timeout)
    if code != 0 or not report.is_file():
        raise PowerError(f"openroad failed on {level} {mode}:\n" + tail(text))
    figures = parse_power(report.read_text(), mode)
    check_annotation(figures, level, mode)
    figures["seconds"] = seconds
    return figures


# workload figure from signoff

def workload_power(path):
    if path is None or not path.is_file():
        return None
    try:
        value = json.loads(path.read_text())["figures"]["power_mw"]
    except (ValueError, KeyError, TypeError):
        raise PowerError(f"{path} gives no figures.power_mw")
    if not isinstance(value, (int, float)) or value <= 0:
        raise PowerError(f"{path}: power_mw {value!r} is not a positive number")
    return float(value)


def top_figure(own, slice_figures):
    return {key: own[key] + SLICES_IN_TOP * slice_figures[key]
            for key in ("internal_mw", "switching_mw", "leakage_mw", "total_mw")}


def summarize(figures, workload):
    lines = []
    warnings = []
    header = f"{'level':10} {'mode':6} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'workload':>9} {'ratio':>6}"
    lines.append(header + "  (mW)")
    for level in LEVELS:
        for mode in MODES:
            values = figures[(level, mode)]
            reference = workload.get(level)
            ratio = values["total_mw"] / reference if reference else None
            lines.append(f"{level:10} {mode:6} {values['internal_mw']:9.3f} {values['switching_mw']:9.3f} "
                         f"{values['leakage_mw']:9.4f} {values['total_mw']:9.3f} "
                         f"{reference if reference else float('nan'):9.2f} "
                         f"{ratio if ratio is not None else float('nan'):6.3f}")
            if ratio is not None and ratio > WORKLOAD_LIMIT:
                warnings.append(f"{level} in {mode} draws {values['total_mw']:.2f} mW, {ratio:.2f} times the "
                                f"workload's {reference:.2f} mW, above {WORKLOAD_LIMIT} times")
    return lines, warnings


def main():
    parser = argparse.ArgumentParser(description="Power of trk_slice and trk_top in idle, scan shift and MBIST.")
    parser.add_argument("out", type=Path, nargs="?", default=ROOT / "build/own/mode_power")
    parser.add_argument("--build", type=Path, default=ROOT / "build",
                        help="folder holding flow/ and signoff/ of the run")
    for level in LEVELS:
        name = level.split("_")[1]
        parser.add_argument(f"--{name}-netlist", type=Path)
        parser.add_argument(f"--{name}-odb", type=Path)
        parser.add_argument(f"--{name}-spef", type=Path)
        parser.add_argument(f"--{name}-report", type=Path, help="signoff report.json with the workload's power_mw")
    parser.add_argument("--window-cycles", type=int, default=4000, help="clk_core cycles of idle and MBIST activity")
    parser.add_argument("--settle-cycles", type=int, default=400, help="clk_core cycles before the window")
    parser.add_argument("--shift-cycles", type=int, default=1000, help="shift cycles of scan activity")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    args = parser.parse_args()

    args.build = args.build.resolve()
    args.out = args.out.resolve()
    args.netlist, args.odb, args.spef, args.report = {}, {}, {}, {}
    for level in LEVELS:
        name = level.split("_")[1]
        base = results(args.build, level)
        signoff = args.build / "signoff" / level
        args.netlist[level] = (getattr(args, f"{name}_netlist") or base / "6_final.v").resolve()
        args.odb[level] = (getattr(args, f"{name}_odb") or base / "6_final.odb").resolve()
        args.spef[level] = (getattr(args, f"{name}_spef") or signoff / f"parasitics/{CORNER}.spef").resolve()
        args.report[level] = (getattr(args, f"{name}_report") or signoff / "report.json").resolve()

    started = time.time()
    try:
        require_tools(["iverilog", "vvp", "openroad"])
        if "PDK_ROOT" not in os.environ:
            raise PowerError("PDK_ROOT is not set")
        for level in LEVELS:
            require(args.netlist[level], f"{level} netlist")
            require(args.odb[level], f"{level} database")
            require(args.spef[level], f"{level} parasitics")
        args.out.mkdir(parents=True, exist_ok=True)
        for stale in args.out.glob("*.vcd"):
            stale.unlink()

        activity, seconds = simulate(args, args.out, (args.netlist[SLICE], args.netlist[TOP]))
        for (level, mode), (_, nets, duration) in sorted(activity.items()):
            print(f"  {level} {mode}: {nets} nets over {duration:.0f} ns")

        jobs = [(level, mode) for level in LEVELS for mode in MODES]
        with ThreadPoolExecutor(max_workers=max(1, min(args.jobs, 3))) as pool:
            done = list(pool.map(lambda job: power_run(args, args.out, job[0], job[1], activity[job][0]), jobs))
        figures = dict(zip(jobs, done))
        for (level, mode), values in figures.items():
            print(f"  {level} {mode}: {values['annotated']} of {values['pins']} pins annotated, "
                  f"power in {values['seconds']:.0f} s")

        own = {mode: figures[(TOP, mode)] for mode in MODES}
        for mode in MODES:
            figures[(TOP, mode)] = dict(own[mode], **top_figure(own[mode], figures[(SLICE, mode)]),
                                        own_mw=own[mode]["total_mw"])
        workload = {level: workload_power(args.report[level]) for level in LEVELS}
        lines, warnings = summarize(figures, workload)
    except (PowerError, netlist_sim.CheckError, OSError) as error:
        print(f"FAIL mode power: {error}")
        print(f"mode power: {time.time() - started:.0f} s")
        return 1

    print(f"\npower at {CORNER}, the top with {SLICES_IN_TOP} times the slice's figure of the same mode")
    for line in lines:
        print(line)
    own_line = "trk_top own cells: " + ", ".join(f"{mode} {figures[(TOP, mode)]['own_mw']:.3f} mW" for mode in MODES)
    print(own_line)
    for level in LEVELS:
        if workload[level] is None:
            print(f"no workload figure for {level}: {args.report[level]} is missing")
    for warning in warnings:
        print(f"ABOVE LIMIT: {warning}")
    durations = {"idle": seconds["idle"], "mbist": seconds["mbist"],
                 "shift": max(seconds["shift_slice"], seconds["shift_top"])}
    for mode in MODES:
        power_seconds = max(figures[(level, mode)].get("seconds", 0) for level in LEVELS)
        print(f"{mode}: simulation and activity {durations[mode]:.0f} s, power up to {power_seconds:.0f} s")

    summary = {
        "corner": CORNER,
        "clocks": CLOCKS,
        "workload_mw": workload,
        "figures": {f"{level}/{mode}": values for (level, mode), values in figures.items()},
        "above_limit": warnings,
    }
    (args.out / "summary.json").write_text(json.dumps(summary, indent=2) + "\n")
    (args.out / "summary.txt").write_text("\n".join(lines + [own_line] + [f"ABOVE LIMIT: {item}" for item in warnings])
                                          + "\n")
    print(f"PASS mode power, {time.time() - started:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
