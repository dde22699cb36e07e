import pathlib

from . import rules
from .tracker import CHANNELS, Tracker

GAP_LIMIT = 127


def dump_line(record, gap=0):
    if not 0 <= gap <= GAP_LIMIT:
        raise ValueError(f"gap {gap} does not fit in 7 bits")
    return (gap << 57) | record


def read_hex(path):
    return [int(line, 16) for line in pathlib.Path(path).read_text().split()]


def parse_stimulus(path):
    operations = []
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "w" and len(fields) == 3:
            operations.append(("w", int(fields[1], 16), int(fields[2], 16)))
        elif fields[0] == "d" and len(fields) == 2:
            operations.append(("d", int(fields[1], 16)))
        elif fields == ["q"]:
            operations.append(("q",))
        else:
            raise ValueError(f"{path}:{number}: cannot parse {line!r}")
    return operations


def read_case(folder):
    folder = pathlib.Path(folder)
    if (folder / "stimulus.txt").exists():
        return parse_stimulus(folder / "stimulus.txt")
    operations = [("w", word >> 32, word & 0xFFFFFFFF) for word in read_hex(folder / "setup.hex")]
    operations += [("d", word) for word in read_hex(folder / "dumps.hex")]
    return operations


def run_stimulus(operations, tracker=None):
    if tracker is None:
        tracker = Tracker()
    words = []
    for operation in operations:
        if operation[0] == "w":
            tracker.ahb_write(operation[1], operation[2])
            if tracker.trace_channel is not None:
                tracker.trace.append(f"write {operation[1]:04x} {operation[2]:08x}")
        elif operation[0] == "d":
            words += tracker.dump(rules.unsigned(operation[1], 57))
    return tracker, words


def measurement_image(tracker):
    state = tracker.state_image()
    image = []
    for channel in range(CHANNELS):
        image += state[channel * 16 + 2:channel * 16 + 9]
    return image


def hex_lines(words, digits):
    return "".join(f"{word:0{digits}x}\n" for word in words)


def write_case(folder, operations):
    folder = pathlib.Path(folder)
    folder.mkdir(parents=True, exist_ok=True)
    tracker, words = run_stimulus(operations)
    first_record = next((index for index, operation in enumerate(operations)
                         if operation[0] != "w"), len(operations))
    setup = operations[:first_record]
    dumps = [operation[1] for operation in operations if operation[0] == "d"]
    measurements = measurement_image(tracker)

    # a case with writes between records needs the ordered stimulus
    if len(setup) + len(dumps) == len(operations):
        counts = [len(setup), len(dumps), len(words), len(measurements)]
        (folder / "counts.hex").write_text(hex_lines(counts, 8))
        (folder / "setup.hex").write_text(hex_lines(
            [(operation[1] << 32) | operation[2] for operation in setup], 12))
        (folder / "dumps.hex").write_text(hex_lines(dumps, 16))
    else:
        lines = []
        for operation in operations:
            if operation[0] == "w":
                lines.append(f"w {operation[1]:04x} {operation[2]:08x}\n")
            elif operation[0] == "d":
                lines.append(f"d {operation[1]:016x}\n")
            else:
                lines.append("q\n")
        (folder / "stimulus.txt").write_text("".join(lines))

    (folder / "expect.hex").write_text(hex_lines(words, 16))
    (folder / "meas.hex").write_text(hex_lines(measurements, 8))
    (folder / "state.hex").write_text(hex_lines(tracker.state_image(), 8))
    (folder / "status.hex").write_text(hex_lines(tracker.status_image(), 8))
    return len(dumps), len(words)
