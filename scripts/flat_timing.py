import argparse
import concurrent.futures
import json
import math
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF_HELPERS = Path("/opt/signoff/sdc.tcl")
SLICES = ["u_slice_0", "u_slice_1", "u_slice_2", "u_slice_3"]
MODES = ["func", "shift", "mbist"]
CORNERS = ["slow", "fast"]

# the flow's corners; note that the srams' fast view is at -55 C and the cells' at -40 C
CELL_VIEWS = {"slow": "sg13g2_stdcell_slow_1p08V_125C", "fast": "sg13g2_stdcell_fast_1p32V_m40C"}
SRAM_VIEWS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
SLICE_SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_256x32_c2_bm_bist"]
TOP_SRAMS = ["RM_IHPSG13_2P_512x32_c2_bm_bist"]
MAX_JOBS = 4


class Failure(Exception):
    pass


def environment_path(name, *parts):
    value = os.environ.get(name)
    if not value:
        raise Failure(f"environment variable {name} is not set")
    return Path(value, *parts)


def liberty(corner, srams):
    cells = environment_path("FLOW_HOME", "platforms", "ihp-sg13g2", "lib", CELL_VIEWS[corner] + ".lib")
    sram_folder = environment_path("PDK_ROOT", "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    return [cells] + [sram_folder / f"{name}_{SRAM_VIEWS[corner]}.lib" for name in srams]


def project_path(text):
    path = Path(text)
    return path if path.is_absolute() else ROOT / path


def corner_path(pattern, corner):
    exact = project_path(str(pattern).replace("{corner}", corner))
    if Path(exact).exists():
        return exact

    # signoff names its SPEF by the corner's library, as in slow_1p08V_125C.spef
    matches = sorted(Path(exact).parent.glob(Path(str(pattern).replace("{corner}", f"{corner}_*")).name))
    return matches[0] if len(matches) == 1 else exact


def missing_inputs(named):
    missing = []
    for what, path in named:
        if not Path(path).is_file():
            missing.append(f"missing {what}: {path}")
        elif Path(path).stat().st_size == 0:
            missing.append(f"empty {what}: {path}")
    return missing


def run_sta(script, variables, log_path, timeout):
    environment = dict(os.environ, **variables)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(script)], cwd=ROOT, env=environment,
                                    stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise Failure("sta is not in PATH")
        except subprocess.TimeoutExpired:
            raise Failure(f"sta timed out after {timeout} s, see {log_path}")
    seconds = time.monotonic() - start
    if result.returncode != 0:
        errors = [line.strip() for line in open(log_path) if line.startswith("Error") or "not found" in line]
        raise Failure(f"sta exited with {result.returncode}: {'; '.join(errors) or 'no error line'}, see {log_path}")
    return seconds


def number(text):
    if text in ("INF", "inf"):
        return math.inf
    if text in ("-INF", "-inf"):
        return -math.inf
    return float(text)


def one_match(pattern, lines, what, log_path):
    found = [match for match in (pattern.fullmatch(line) for line in lines) if match]
    if len(found) != 1:
        raise Failure(f"{what}: expected one line, found {len(found)}, in {log_path}")
    return found[0]


ANNOTATION = re.compile(r"Found (\d+) (unannotated|partially unannotated) drivers\.")
OWN_LINES = [
    re.compile(r"flat: instance (\S+) cells (\d+)"),
    re.compile(r"flat: failing (max|min) (\d+)"),
    re.compile(r"flat: done"),
    re.compile(r"flat: unannotated (\S+) loaded ([01])"),
]


def check_annotation(lines, log_path, prefix):
    counts = {match.group(2): int(match.group(1)) for match in (ANNOTATION.fullmatch(line) for line in lines) if match}
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise Failure(f"no parasitic annotation report in {log_path}")
    unannotated = re.compile(rf"{prefix}: unannotated (\S+) loaded ([01])")
    drivers = [match for match in (unannotated.fullmatch(line) for line in lines) if match]
    if len(drivers) != counts["unannotated"]:
        raise Failure(f"{counts['unannotated']} drivers without parasitics but {len(drivers)} listed, in {log_path}")
    loaded = [match.group(1) for match in drivers if match.group(2) == "1"]
    if loaded or counts["partially unannotated"]:
        raise Failure(f"{len(loaded)} loaded drivers without parasitics ({', '.join(loaded[:3]) or 'none'}) and "
                      f"{counts['partially unannotated']} partially annotated, see {log_path}")


def parse_log(log_path, slices, with_parasitics):
    lines = [line.rstrip("\n") for line in open(log_path)]
    for line in lines:
        if line.startswith("flat: ") and not any(pattern.fullmatch(line) for pattern in OWN_LINES):
            raise Failure(f"unparsed line in {log_path}: {line}")
    one_match(OWN_LINES[2], lines, "end of session", log_path)
    figures = {}
    for side, check in (("max", "setup"), ("min", "hold")):
        worst = one_match(re.compile(rf"worst slack {side} (\S+)"), lines, f"worst {check} slack", log_path)
        total = one_match(re.compile(rf"tns {side} (\S+)"), lines, f"{check} TNS", log_path)
        failing = one_match(re.compile(rf"flat: failing {side} (\d+)"), lines, f"failing {check} endpoints", log_path)
        try:
            figures[check] = (number(worst.group(1)), number(total.group(1)), int(failing.group(1)))
        except ValueError as error:
            raise Failure(f"{check} figures in {log_path}: {error}")
    linked = {match.group(1) for match in (OWN_LINES[0].fullmatch(line) for line in lines) if match}
    if linked != set(slices):
        raise Failure(f"slice instances checked {sorted(linked)}, expected {slices}, in {log_path}")
    if with_parasitics:
        check_annotation(lines, log_path, "flat")
    figures["warnings"] = sum(1 for line in lines if line.startswith("Warning"))
    return figures


def region(pin, slices):
    for instance in slices:
        if pin.startswith(instance + "/"):
            return instance
    return "top"


def crossing_paths(json_path, slices, count):
    try:
        with open(json_path) as report:
            lines = report.read().splitlines(keepends=True)

        # sta writes its own warnings into the same file ahead of the json
        while lines and lines[0].startswith("Warning "):
            lines.pop(0)
        checks = json.loads("".join(lines))["checks"]
        paths = [(check["slack"] * 1e9, check["path_group"], check["startpoint"], check["endpoint"]) for check in checks]
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read paths from {json_path}: {error}")
    crossing = [path for path in paths if region(path[2], slices) != region(path[3], slices)]
    crossing.sort(key=lambda path: path[0])
    return crossing[:count], len(paths) - len(crossing)


def time_session(mode, corner, options, netlists, spefs):
    prefix = options.out / f"{mode}_{corner}"
    variables = {
        "SIGNOFF_MODE": mode,
        "SIGNOFF_CORNER": corner,
        "FLAT_LIBERTY": " ".join(str(path) for path in liberty(corner, SLICE_SRAMS + TOP_SRAMS)),
        "FLAT_TOP_NETLIST": str(netlists["top"]),
        "FLAT_SLICE_NETLIST": str(netlists["slice"]),
        "FLAT_TOP_SPEF": str(spefs[corner]["top"]) if spefs else "",
        "FLAT_SLICE_SPEF": str(spefs[corner]["slice"]) if spefs else "",
        "FLAT_SLICES": " ".join(options.slices),
        "FLAT_SDC": str(project_path(options.sdc)),
        "FLAT_CLOCKS": "ideal" if options.ideal_clocks else "propagated",
        "FLAT_OUT": str(prefix),
        "FLAT_PATHS": str(options.paths),
    }
    seconds = None
    if not options.reuse_logs:
        for side in ("max", "min"):
            Path(f"{prefix}.crossing_{side}.json").unlink(missing_ok=True)
        seconds = run_sta(ROOT / "scripts" / "flat_timing.tcl", variables, prefix.with_suffix(".log"), options.timeout)
    if not prefix.with_suffix(".log").is_file():
        raise Failure(f"no log {prefix.with_suffix('.log')}")
    figures = parse_log(prefix.with_suffix(".log"), options.slices, bool(spefs))
    figures["seconds"] = seconds
    for side, check in (("max", "setup"), ("min", "hold")):
        figures[check + "_crossing"] = crossing_paths(Path(f"{prefix}.crossing_{side}.json"), options.slices, options.paths)
    return figures


def signoff_figures(report_path, modes, corners):
    if not report_path.is_file():
        raise Failure(f"the signoff report {report_path} is missing, so the top's own figures cannot be compared")
    try:
        with open(report_path) as report:
            figures = json.load(report)["figures"]
        found = {}
        for mode in modes:
            for corner in corners:
                # signoff names its corners by the cells' library
                name = CELL_VIEWS[corner].removeprefix("sg13g2_stdcell_")
                setup = figures[f"setup_slack_{mode}_{name}_ns"]
                hold = figures[f"hold_slack_{mode}_{name}_ns"]
                found[mode, corner] = (float(setup), None if hold is None else float(hold))
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Failure(f"cannot read the top's slack figures from {report_path}: {error!r}")
    return found


def cell(value, width=10):
    if value is None:
        return "-".rjust(width)
    if isinstance(value, int):
        return str(value).rjust(width)
    return f"{value:.3f}".rjust(width)


def summary(options, netlists, spefs, results, problems, reference):
    lines = ["Flat timing of trk_top with trk_slice at " + ", ".join(options.slices), ""]
    if not spefs or options.ideal_clocks:
        lines += ["NOT SIGN-OFF GRADE: " + ", ".join(
            (["no parasitics"] if not spefs else []) + (["ideal clocks"] if options.ideal_clocks else [])), ""]
    if options.reuse_logs:
        lines += [f"Read again from the logs in {options.out}, which were written with these inputs.", ""]
    lines.append(f"top netlist     {netlists['top']}")
    lines.append(f"slice netlist   {netlists['slice']}")
    for corner in options.corners:
        if spefs:
            lines.append(f"{corner} parasitics {spefs[corner]['top']}, {spefs[corner]['slice']} per slice")
        else:
            lines.append(f"{corner} parasitics none")
    lines.append(f"clocks          {'ideal' if options.ideal_clocks else 'propagated'}")
    lines.append(f"signoff report  {options.signoff_report}")
    lines.append("")
    lines.append("Slack in ns. The signoff columns time the slices by their Liberty view.")
    if not options.ideal_clocks:
        lines.append("Port delays count from the mean clock arrival over every register of the flat netlist,")
        lines.append("the slices' registers and the SRAM clock pins included, so port paths differ a little")
        lines.append("from signoff's top run.")
    lines.append("")
    lines.append(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'failing':>10} {'hold WNS':>10} "
                 f"{'hold TNS':>10} {'failing':>10} {'signoff':>10} {'signoff':>10} {'warnings':>10} {'seconds':>10}")
    lines.append(f"{'':13} {'':>10} {'':>10} {'':>10} {'':>10} {'':>10} {'':>10} {'setup':>10} {'hold':>10}")
    for mode in options.modes:
        for corner in options.corners:
            result = results.get((mode, corner))
            setup, hold = reference.get((mode, corner), (None, None))
            if result is None:
                lines.append(f"{mode:6} {corner:6} {'failed':>10}")
                continue
            lines.append(f"{mode:6} {corner:6} " + " ".join(cell(value) for value in (
                *result["setup"], *result["hold"], setup, hold, result["warnings"],
                None if result["seconds"] is None else int(result["seconds"]))))
    for mode in options.modes:
        for corner in options.corners:
            result = results.get((mode, corner))
            if result is None:
                continue
            for check in ("setup", "hold"):
                paths, excluded = result[check + "_crossing"]
                lines += ["", f"Worst {check} paths across the slice boundary, {mode} at {corner}"]
                if not paths:
                    lines.append("  none")
                for slack, group, start, end in paths:
                    lines.append(f"  {slack:8.3f}  {group:14}  {start}  ->  {end}")
                if excluded:
                    lines.append(f"  ({excluded} paths through the boundary pins start and end in one region)")
    lines.append("")
    lines += [f"FAIL {problem}" for problem in problems]
    lines.append("FLAT TIMING FAIL" if problems else "FLAT TIMING PASS")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Flat timing of trk_top with its four trk_slice instances in OpenSTA.")
    parser.add_argument("--top-run", default="build/signoff/trk_top", help="signoff output folder of trk_top")
    parser.add_argument("--slice-run", default="build/signoff/trk_slice", help="signoff output folder of trk_slice")
    parser.add_argument("--top-netlist", help="default: TOP_RUN/layout/final.v")
    parser.add_argument("--slice-netlist", help="default: SLICE_RUN/layout/final.v")
    parser.add_argument("--top-spef", help="{corner} is replaced; default: TOP_RUN/parasitics/{corner}.spef")
    parser.add_argument("--slice-spef", help="{corner} is replaced; default: SLICE_RUN/parasitics/{corner}.spef")
    parser.add_argument("--no-spef", action="store_true", help="development only: time without parasitics")
    parser.add_argument("--ideal-clocks", action="store_true", help="development only: for netlists without a clock tree")
    parser.add_argument("--modes", nargs="+", default=MODES, choices=MODES)
    parser.add_argument("--corners", nargs="+", default=CORNERS, choices=CORNERS)
    parser.add_argument("--slices", nargs="+", default=SLICES)
    parser.add_argument("--sdc", default="sdc/trk_top.sdc")
    parser.add_argument("--signoff-report", help="default: TOP_RUN/report.json")
    parser.add_argument("--paths", type=int, default=10)
    parser.add_argument("--out", default="build/own/sta/flat_timing")
    parser.add_argument("--jobs", type=int, default=2, help=f"sta sessions at once, at most {MAX_JOBS}")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each sta session")
    parser.add_argument("--reuse-logs", action="store_true", help="read the logs in OUT again without running sta")
    options = parser.parse_args()
    options.jobs = max(1, min(options.jobs, MAX_JOBS))
    options.out = project_path(options.out)
    options.signoff_report = project_path(options.signoff_report or Path(options.top_run, "report.json"))

    try:
        netlists = {
            "top": project_path(options.top_netlist or Path(options.top_run, "layout", "final.v")),
            "slice": project_path(options.slice_netlist or Path(options.slice_run, "layout", "final.v")),
        }
        spefs = {}
        if not options.no_spef:
            for corner in options.corners:
                spefs[corner] = {
                    "top": corner_path(options.top_spef or Path(options.top_run, "parasitics", "{corner}.spef"), corner),
                    "slice": corner_path(options.slice_spef or Path(options.slice_run, "parasitics", "{corner}.spef"), corner),
                }
        named = [("top netlist", netlists["top"]), ("slice netlist", netlists["slice"]),
                 ("top constraints", project_path(options.sdc)), ("signoff's constraint helpers", SIGNOFF_HELPERS)]
        for corner in options.corners:
            named += [(f"{corner} Liberty", path) for path in liberty(corner, SLICE_SRAMS + TOP_SRAMS)]
            if spefs:
                named += [(f"{corner} top SPEF", spefs[corner]["top"]), (f"{corner} slice SPEF", spefs[corner]["slice"])]
    except Failure as error:
        sys.exit(f"FAIL {error}")
    missing = [] if options.reuse_logs else missing_inputs(named)
    if missing:
        print("\n".join(missing))
        sys.exit("FLAT TIMING FAIL: inputs are missing")
    options.out.mkdir(parents=True, exist_ok=True)

    problems = []
    results = {}
    sessions = [(mode, corner) for mode in options.modes for corner in options.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(time_session, mode, corner, options, netlists, spefs): (mode, corner)
                   for mode, corner in sessions}
        for future in concurrent.futures.as_completed(running):
            mode, corner = running[future]
            try:
                results[mode, corner] = future.result()
                print(f"{mode} {corner}: read", flush=True)
            except Failure as error:
                problems.append(f"{mode} {corner}: {error}")
                print(f"{mode} {corner}: {error}", flush=True)

    for (mode, corner), result in sorted(results.items()):
        for check in ("setup", "hold"):
            worst, total, failing = result[check]
            if worst < 0:
                problems.append(f"{mode} {corner}: {check} WNS {worst:.3f} ns, TNS {total:.3f} ns, {failing} endpoints")
    reference = {}
    try:
        reference = signoff_figures(options.signoff_report, options.modes, options.corners)
    except Failure as error:
        problems.append(str(error))

    text = summary(options, netlists, spefs, results, problems, reference)
    name = "summary.txt" if spefs and not options.ideal_clocks else "summary_not_signoff_grade.txt"
    (options.out / name).write_text(text)
    print(text, end="")
    print(f"written to {options.out / name}")
    sys.exit(1 if problems else 0)


if __name__ == "__main__":
    main()
