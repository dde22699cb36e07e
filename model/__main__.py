import argparse
import pathlib

from .stimulus import read_case, run_stimulus
from .tracker import Tracker


def main():
    parser = argparse.ArgumentParser(
        prog="python3 -m model",
        description="Print every record of one channel of a case with the model's intermediate values.")
    parser.add_argument("case", type=pathlib.Path, help="case folder")
    parser.add_argument("channel", type=int, help="global channel, 0 to 63")
    args = parser.parse_args()

    tracker = Tracker()
    tracker.trace_channel = args.channel
    run_stimulus(read_case(args.case), tracker)
    for line in tracker.trace:
        print(line)


if __name__ == "__main__":
    main()
