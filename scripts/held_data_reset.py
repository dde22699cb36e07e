import argparse
import fnmatch
import re
import sys

# signoff's crossings check does not judge reset-domain crossings, so this
# check stands in for it: a register that holds data for another clock
# domain must have its reset and set pins tied inactive
ASYNC_PINS = ("RESET_B", "SET_B")
TIE_HIGH = {"sg13g2_tiehi": "L_HI"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


class CheckError(Exception):
    pass


def plain(name):
    return name[1:] if name.startswith("\\") else name


def register_name(instance):
    stem = instance.split("$")[0]
    return re.sub(r"\[\d+\]$", "", stem)


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    cells = []
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign", "reg"):
            continue
        pins = {pin: plain(net.strip()) for pin, net in CONNECTION.findall(body)}
        cells.append((master, plain(name), pins))
    if not cells:
        raise CheckError(f"no cell instance found in {path}")
    return cells


def check(netlist, patterns):
    cells = read_netlist(netlist)
    tie_nets = set()
    for master, name, pins in cells:
        if master in TIE_HIGH and TIE_HIGH[master] in pins:
            tie_nets.add(pins[TIE_HIGH[master]])

    registers = [cell for cell in cells if "Q" in cell[2] and "CLK" in cell[2]]
    failures = 0
    for pattern in patterns:
        found = [cell for cell in registers if fnmatch.fnmatchcase(register_name(cell[1]), pattern)]
        if not found:
            print(f"FAIL {pattern}: no register in the netlist")
            failures += 1
            continue
        reset = []
        for master, name, pins in found:
            for pin in ASYNC_PINS:
                net = pins.get(pin)
                if net is not None and net not in tie_nets and net not in ("1'b1", "1'h1"):
                    reset.append(f"{name} ({master}) {pin} on {net}")
        if reset:
            failures += 1
            print(f"FAIL {pattern}: {len(reset)} of {len(found)} registers have an asynchronous reset or set")
            for line in reset[:8]:
                print(f"     {line}")
        else:
            print(f"ok   {pattern}: {len(found)} registers, reset and set tied inactive")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("registers", nargs="+")
    args = parser.parse_args()
    try:
        failures = check(args.netlist, args.registers)
    except CheckError as error:
        print(f"FAIL {error}")
        return 1
    print("HELD DATA RESET " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
