import argparse
import concurrent.futures
import re
import sys
from pathlib import Path

from flat_timing import (CORNERS, MAX_JOBS, ROOT, SIGNOFF_HELPERS, SLICE_SRAMS, SLICES, TOP_SRAMS, Failure,
                         check_annotation, corner_path, liberty, missing_inputs, project_path, run_sta)

LEVELS = ["slice", "top", "flat"]
EXPECTED_CLOCKS = {"slice": ["clk_core"], "top": ["clk_core", "clk_fab", "tap_tck"],
                   "flat": ["clk_core", "clk_fab", "tap_tck"]}
SLICE_VIEW = "build/flow/trk_slice/results/ihp-sg13g2/trk_slice/base/trk_slice_{corner}.lib"

TIME = r"(-?\d+\.\d+)"
SINKS = re.compile(rf"clock: sinks (\S+) (\S+) (registers|sram|slice) (\d+) {TIME} {TIME} {TIME}")
SRAM = re.compile(rf"clock: sram (\S+) (A_CLK|B_CLK) (\S+) {TIME} (\d+) (?:{TIME} {TIME} {TIME}|- - -)")
UNCLOCKED = re.compile(r"clock: sram (\S+) (A_CLK|B_CLK) none")
UNANNOTATED = re.compile(r"clock: unannotated (\S+) loaded ([01])")
DONE = re.compile(r"clock: done")


def session_inputs(level, corner, options):
    netlists = {"slice": [options.slice_netlist], "top": [options.top_netlist],
                "flat": [options.top_netlist, options.slice_netlist]}[level]
    srams = {"slice": SLICE_SRAMS, "top": TOP_SRAMS, "flat": SLICE_SRAMS + TOP_SRAMS}[level]
    libraries = liberty(corner, srams)
    if level == "top":
        libraries.append(corner_path(options.slice_liberty, corner))
    spefs = []
    if not options.no_spef:
        top_spef = corner_path(options.top_spef, corner)
        slice_spef = corner_path(options.slice_spef, corner)
        spefs = {"slice": [("-", slice_spef)], "top": [("-", top_spef)],
                 "flat": [("-", top_spef)] + [(instance, slice_spef) for instance in options.slices]}[level]
    sdc = project_path("sdc/trk_slice.sdc" if level == "slice" else "sdc/trk_top.sdc")
    return netlists, libraries, spefs, sdc


def parse_log(log_path, level, with_parasitics):
    lines = [line.rstrip("\n") for line in open(log_path)]
    sinks = {}
    srams = []
    problems = []
    for line in lines:
        if not line.startswith("clock: "):
            continue
        if match := SINKS.fullmatch(line):
            group, clock, kind, count = match.group(1), match.group(2), match.group(3), int(match.group(4))
            low, mean, high = (float(match.group(index)) for index in (5, 6, 7))
            sinks[group, clock, kind] = (count, low, mean, high)
        elif match := SRAM.fullmatch(line):
            captures = None
            if match.group(6) is not None:
                captures = tuple(float(match.group(index)) for index in (6, 7, 8))
            srams.append((match.group(1), match.group(2), match.group(3), float(match.group(4)), int(match.group(5)),
                          captures))
        elif match := UNCLOCKED.fullmatch(line):
            problems.append(f"{level}: {match.group(1)}/{match.group(2)} has no clock in mode func")
        elif not DONE.fullmatch(line) and not UNANNOTATED.fullmatch(line):
            raise Failure(f"unparsed line in {log_path}: {line}")
    if sum(1 for line in lines if DONE.fullmatch(line)) != 1:
        raise Failure(f"the session did not finish its report, see {log_path}")
    for clock in EXPECTED_CLOCKS[level]:
        if ("all", clock, "registers") not in sinks:
            problems.append(f"{level}: {clock} reaches no register")
    if with_parasitics:
        check_annotation(lines, log_path, "clock")
    return sinks, srams, problems


def report_session(level, corner, options):
    netlists, libraries, spefs, sdc = session_inputs(level, corner, options)
    log_path = options.out / f"{level}_{corner}.log"
    variables = {
        "SIGNOFF_MODE": "func",
        "SIGNOFF_CORNER": corner,
        "CLOCK_LEVEL": level,
        "CLOCK_TOP": "trk_slice" if level == "slice" else "trk_top",
        "CLOCK_LIBERTY": " ".join(str(path) for path in libraries),
        "CLOCK_NETLISTS": " ".join(str(path) for path in netlists),
        "CLOCK_SPEF": " ".join(f"{path} {spef}" for path, spef in spefs),
        "CLOCK_SLICES": "" if level == "slice" else " ".join(options.slices),
        "CLOCK_SDC": str(sdc),
    }
    seconds = None
    if not options.reuse_logs:
        seconds = run_sta(ROOT / "scripts" / "clock_report.tcl", variables, log_path, options.timeout)
    if not log_path.is_file():
        raise Failure(f"no log {log_path}")
    sinks, srams, problems = parse_log(log_path, level, bool(spefs))
    return {"sinks": sinks, "srams": srams, "problems": problems, "seconds": seconds}


def summary(options, results, problems):
    lines = ["Clock arrival in mode func, at each level alone and flat", ""]
    if options.no_spef:
        lines += ["NOT SIGN-OFF GRADE: no parasitics", ""]
    if options.reuse_logs:
        lines += [f"Read again from the logs in {options.out}, which were written with these inputs.", ""]
    uses_top = {"top", "flat"} & set(options.levels)
    uses_slice = {"slice", "flat"} & set(options.levels)
    if uses_top:
        lines.append(f"top netlist    {options.top_netlist}")
    if uses_slice:
        lines.append(f"slice netlist  {options.slice_netlist}")
    if "top" in options.levels:
        lines.append(f"slice view     {options.slice_liberty}")
    if options.no_spef:
        lines.append("parasitics     none")
    else:
        if uses_top:
            lines.append(f"top SPEF       {options.top_spef}")
        if uses_slice:
            lines.append(f"slice SPEF     {options.slice_spef}")
    lines += ["", "Arrival in ns from the clock's source, the mean of early and late. The top level alone times",
              "the slices by their Liberty view and counts only its own registers.", ""]
    lines.append(f"{'level':5} {'corner':6} {'clock':8} {'sinks':9} {'where':9} {'count':>6} {'min':>7} {'mean':>7} "
                 f"{'max':>7} {'spread':>7}")
    for level in options.levels:
        for corner in options.corners:
            result = results.get((level, corner))
            if result is None:
                lines.append(f"{level:5} {corner:6} not measured")
                continue
            for (group, clock, kind), (count, low, mean, high) in sorted(
                    result["sinks"].items(), key=lambda item: (item[0][1], item[0][2], item[0][0] != "all", item[0][0])):
                sinks = {"registers": "registers", "sram": "SRAM pins", "slice": "slice pins"}[kind]
                lines.append(f"{level:5} {corner:6} {clock:8} {sinks:9} {group:9} {count:6d} {low:7.3f} {mean:7.3f} "
                             f"{high:7.3f} {high - low:7.3f}")
    lines += ["", "SRAM clock pins against the registers that capture their read data. The lead is the",
              "capture registers' mean arrival less the pin's arrival.", ""]
    lines.append(f"{'level':5} {'corner':6} {'pin':44} {'clock':8} {'arrival':>7} {'capture':>7} {'min':>7} "
                 f"{'mean':>7} {'max':>7} {'lead':>7}")
    for level in options.levels:
        for corner in options.corners:
            result = results.get((level, corner))
            if result is None:
                continue
            for instance, port, clock, arrival, count, captures in sorted(result["srams"]):
                if captures is None:
                    figures = f"{count:7d} {'-':>7} {'-':>7} {'-':>7} {'-':>7}"
                else:
                    low, mean, high = captures
                    figures = f"{count:7d} {low:7.3f} {mean:7.3f} {high:7.3f} {mean - arrival:7.3f}"
                lines.append(f"{level:5} {corner:6} {instance + '/' + port:44} {clock:8} {arrival:7.3f} {figures}")
    lines.append("")
    if results and not options.reuse_logs:
        lines.append("sta sessions: " + ", ".join(f"{level} {corner} {result['seconds']:.0f} s"
                                                  for (level, corner), result in sorted(results.items())))
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("CLOCK REPORT FAIL" if problems else "CLOCK REPORT PASS")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Clock arrival at registers and SRAM clock pins, per level and flat.")
    parser.add_argument("--top-run", default="build/signoff/trk_top", help="signoff output folder of trk_top")
    parser.add_argument("--slice-run", default="build/signoff/trk_slice", help="signoff output folder of trk_slice")
    parser.add_argument("--top-netlist", help="default: TOP_RUN/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE_RUN/layout/final.v")
    parser.add_argument("--top-spef", help="{corner} is replaced; default: TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--slice-spef", help="{corner} is replaced; default: SLICE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--slice-liberty", default=SLICE_VIEW, help="the slice's timing view for the top alone")
    parser.add_argument("--no-spef", action="store_true", help="development only: without parasitics")
    parser.add_argument("--levels", nargs="+", default=LEVELS, choices=LEVELS)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--slices", nargs="+", default=SLICES)
    parser.add_argument("--out", default="build/own/sta/clock_report")
    parser.add_argument("--jobs", type=int, default=2, help=f"sta sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--reuse-logs", action="store_true", help="read the logs in OUT again without running sta")
    options = parser.parse_args()
    options.jobs = max(1, min(options.jobs, MAX_JOBS))
    options.out = project_path(options.out)
    options.top_netlist = project_path(options.top_netlist or Path(options.top_run, "layout", "final.v"))
    options.slice_netlist = project_path(options.slice_netlist or Path(options.slice_run, "layout", "final.v"))
    options.top_spef = options.top_spef or str(Path(options.top_run, "parasitics", "{corner}.spef"))
    options.slice_spef = options.slice_spef or str(Path(options.slice_run, "parasitics", "{corner}.spef"))

    sessions = [(level, corner) for level in options.levels for corner in options.corners]
    named = [("signoff's constraint helpers", SIGNOFF_HELPERS)]
    try:
        for level, corner in sessions:
            netlists, libraries, spefs, sdc = session_inputs(level, corner, options)
            named += [(f"{level} netlist", path) for path in netlists]
            named += [(f"{corner} Liberty", path) for path in libraries]
            named += [(f"{corner} SPEF", spef) for path, spef in spefs]
            named.append((f"{level} constraints", sdc))
    except Failure as error:
        sys.exit(f"FAIL {error}")
    unique = {}
    for what, path in named:
        unique.setdefault(path, what)
    missing = [] if options.reuse_logs else missing_inputs((what, path) for path, what in unique.items())
    if missing:
        print("\n".join(missing))
        sys.exit("CLOCK REPORT FAIL: inputs are missing")
    options.out.mkdir(parents=True, exist_ok=True)

    problems = []
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(report_session, level, corner, options): (level, corner) for level, corner in sessions}
        for future in concurrent.futures.as_completed(running):
            level, corner = running[future]
            try:
                results[level, corner] = future.result()
                problems += results[level, corner]["problems"]
                print(f"{level} {corner}: read", flush=True)
            except Failure as error:
                problems.append(f"{level} {corner}: {error}")
                print(f"{level} {corner}: {error}", flush=True)

    text = summary(options, results, problems)
    name = "summary_not_signoff_grade.txt" if options.no_spef else "summary.txt"
    (options.out / name).write_text(text)
    print(text, end="")
    print(f"written to {options.out / name}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
