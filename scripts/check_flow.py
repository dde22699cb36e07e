import os
import re
import sys

import odb
from openroad import Design, Tech

SUPPLY_PINS = re.compile(r"^(VDD|VSS|VDD!|VSS!|VDDARRAY!)$")
UNMATCHED = re.compile(r"(not found|matched no|no objects|unknown port|unknown pin)", re.IGNORECASE)


def fail(problems, text):
    problems.append(text)
    print("FAIL " + text)


def load(tech, design, odb_path, corner_libs):
    for lib in corner_libs:
        tech.readLiberty(lib)
    design.readDb(odb_path)
    return design.getBlock()


def check_macros(block, problems):
    die = block.getDieArea()
    grid = block.getTech().getManufacturingGrid() if block.getTech().hasManufacturingGrid() else 1
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    if not macros:
        fail(problems, "no macros found")
    for inst in macros:
        name = inst.getName()
        box = inst.getBBox()
        if not inst.isPlaced():
            fail(problems, f"macro {name} is not placed")
            continue
        if not (die.xMin() <= box.xMin() and box.xMax() <= die.xMax() and die.yMin() <= box.yMin() and box.yMax() <= die.yMax()):
            fail(problems, f"macro {name} lies outside the die")
        x, y = inst.getLocation()
        if x % grid or y % grid:
            fail(problems, f"macro {name} is off the manufacturing grid")
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            fail(problems, f"macro {name} is {inst.getPlacementStatus()}, not fixed")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                fail(problems, f"macros {first.getName()} and {second.getName()} overlap")
    print(f"checked {len(macros)} macros")


def check_supplies(block, problems):
    unconnected = 0
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            mterm = iterm.getMTerm()
            if mterm.getSigType() not in ("POWER", "GROUND") and not SUPPLY_PINS.match(mterm.getName()):
                continue
            net = iterm.getNet()
            if net is None or net.getSigType() not in ("POWER", "GROUND"):
                unconnected += 1
                if unconnected <= 10:
                    fail(problems, f"supply pin {inst.getName()}/{mterm.getName()} is not on a supply net")
    if unconnected > 10:
        fail(problems, f"{unconnected} supply pins are not on a supply net in all")
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        if net is None or not net.getSWires():
            fail(problems, f"supply net {name} has no grid")


def check_timing(design, sdc, problems):
    log = design.evalTclString(
        "sta::redirect_string_begin; "
        f"read_sdc {sdc}; "
        "sta::redirect_string_end")
    for line in log.splitlines():
        if UNMATCHED.search(line):
            fail(problems, "constraint matches nothing: " + line.strip())
    report = design.evalTclString(
        "sta::redirect_string_begin; "
        "check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks; "
        "sta::redirect_string_end")
    lines = [line for line in report.splitlines() if line.strip()]
    if lines:
        fail(problems, f"check_setup reports {len(lines)} lines, first: {lines[0].strip()}")
        for line in lines[:20]:
            print("     " + line)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python check_flow.py LEVEL SDC DATABASE")
    level, sdc, odb_path = sys.argv[1:]
    for path in (sdc, odb_path):
        if not os.path.exists(path):
            sys.exit(f"check_flow: {path} is missing")
    tech = Tech()
    libs = os.environ.get("TRK_CHECK_LIBS", "").split()
    if not libs:
        sys.exit("check_flow: TRK_CHECK_LIBS names no Liberty files")
    design = Design(tech)
    block = load(tech, design, odb_path, libs)
    problems = []
    check_macros(block, problems)
    check_supplies(block, problems)
    check_timing(design, sdc, problems)
    if problems:
        print(f"check_flow {level}: {len(problems)} problems")
        sys.exit(1)
    print(f"check_flow {level}: clean")


if __name__ == "__main__":
    main()
