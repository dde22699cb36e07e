import re
import sys

NOT_LOGIC = re.compile(r"sg13g2_(buf|tiehi|tielo|fill|decap|antennanp)_?")
CELL = re.compile(r"^\s*(\d+)\s+\S+\s+((?:sg13g2|RM_IHPSG13)_\w+)\s*$")


def count(path):
    logic = buffers = flops = macros = 0
    with open(path) as report:
        for line in report:
            match = CELL.match(line)
            if not match:
                continue
            number, name = int(match.group(1)), match.group(2)
            if name.startswith("RM_IHPSG13"):
                macros += number
            elif NOT_LOGIC.match(name):
                buffers += number
            else:
                logic += number
                if re.match(r"sg13g2_s?df", name):
                    flops += number
    return logic, flops, buffers, macros


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: count_cells.py synth_stat.txt")
    logic, flops, buffers, macros = count(sys.argv[1])
    if logic == 0:
        sys.exit(f"count_cells: no cells found in {sys.argv[1]}")
    print(f"logic cells {logic} (flops {flops}), buffers and ties {buffers}, macros {macros}")


if __name__ == "__main__":
    main()
