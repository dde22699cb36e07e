"""The kit's DRC decks, the main rules and the extra rules, on windows cut
out of a GDS.

signoff's drc leaves the kit's extra rules (sg13g2_maximal.drc) out of a
release run of over 10,000 cells, and trk_top's configuration leaves them
out of its other runs too, for their time on the whole die. Among them are
the slit rules (Slt.*), which hold the width of every metal shape that has
no slit to 30 um; the main deck has none of them. This check cuts windows
out of the GDS, each with a halo of context around it, and runs both decks
on each cut with KLayout, flat, so that every marker is placed in the cut's
top cell:

    python3 scripts/extra_rules.py GDS TOPCELL OUTDIR
        (--window NAME:X1,Y1,X2,Y2 ... | --margins N,S,E,W)
        [--halo UM] [--jobs N] [--threads N] [--timeout S]

--margins gives four windows from the top cell's bounding box: the bands
that many um deep along the north, south, east and west edges. The decks
run flat, where KLayout's threads help little, so --jobs checks that many
windows side by side. A marker counts when it reaches into its window; one
that lies wholly in the halo is left to the window that holds it, or
outside every window, since a cut makes false markers at its edge.

It fails on any marker that counts, and on a window that holds no shape,
a deck that is missing, a KLayout run that fails, times out or does not
print its end, and a report that is missing, unreadable, of another top
cell, without an items section, with an item that it does not parse or
with an item in another cell, whose place it would not know.
"""
import argparse
import concurrent.futures
import os
import re
import sys

import klayout.db as db

import klayout_deck

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc"
# deck file, the line that it prints at its end, and its report's file
RUNS = {
    "main": ("ihp-sg13g2.drc", "KLayout DRC run for tables 'main' completed in", "main.lyrdb"),
    "extra": ("rule_decks/sg13g2_maximal.drc", "KLayout DRC run for maximum ruleSet completed in", "extra.lyrdb"),
}
POLYGON = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
EDGE_PAIR = re.compile(r"^edge-pair: \(([-0-9.,;]+)\)(?:\||/)\(([-0-9.,;]+)\)$")
EDGE = re.compile(r"^edge: \(([-0-9.,;]+)\)$")
BOX = re.compile(r"^box: \(([-0-9.,;]+)\)$")
FLOAT = re.compile(r"^(?:\[#\w+\] )?float: ([-0-9.eE+]+|nan|inf)$")
TEXT = re.compile(r"^(?:\[#\w+\] )?text: .*$")


class Fail(Exception):
    pass


def parse_window(text):
    name, _, numbers = text.partition(":")
    try:
        x1, y1, x2, y2 = (float(v) for v in numbers.split(","))
    except ValueError:
        raise Fail(f"a window is NAME:X1,Y1,X2,Y2, not {text!r}")
    if not name or x2 <= x1 or y2 <= y1:
        raise Fail(f"the window {text!r} has no name or no area")
    return name, (x1, y1, x2, y2)


def margin_windows(bbox, margins):
    x1, y1, x2, y2 = bbox
    north, south, east, west = margins
    windows = [("north", (x1, y2 - north, x2, y2)), ("south", (x1, y1, x2, y1 + south)),
               ("east", (x2 - east, y1, x2, y2)), ("west", (x1, y1, x1 + west, y2))]
    for name, (a, b, c, d) in windows:
        if c <= a or d <= b or a < x1 or c > x2 or b < y1 or d > y2:
            raise Fail(f"the {name} margin window does not fit the top cell's box {bbox}")
    return windows


def cut(layout, top, name, window, halo, path):
    """writes the window with its halo as a GDS of its own; returns its top cell"""
    bbox = top.dbbox()
    x1, y1, x2, y2 = window
    box = db.DBox(max(x1 - halo, bbox.left), max(y1 - halo, bbox.bottom),
                  min(x2 + halo, bbox.right), min(y2 + halo, bbox.top))
    index = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    clipped = layout.cell(index)
    cell_name = f"{top.name}_{name}"
    clipped.name = cell_name
    if clipped.dbbox().empty():
        raise Fail(f"the {name} window holds no shape")
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.select_cell(index)
    layout.write(path, options)
    return cell_name, box


def run_deck(kind, gds, topcell, outdir, threads, timeout):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECKS)
    deck_file, last_line, report_name = RUNS[kind]
    deck = os.path.join(deck_dir, deck_file)
    if not os.path.isfile(deck):
        raise Fail(f"the kit's deck is missing: {deck}")
    report = os.path.join(outdir, report_name)
    if os.path.exists(report):
        os.remove(report)
    variables = {"input": gds, "topcell": topcell, "report": report,
                 "log": os.path.join(outdir, f"{kind}_deck.log"), "threads": threads, "run_mode": "flat"}
    seconds, peak = klayout_deck.run(deck, variables, os.path.join(outdir, f"{kind}.log"), timeout, last_line, Fail)
    return report, seconds, peak


def points(text):
    return [tuple(map(float, p.split(","))) for p in text.split(";")]


def read_report(report, topcell):
    """the report's markers as (rule, x1, y1, x2, y2) in um"""
    root = klayout_deck.open_report(report, topcell, Fail)
    items = root.find("items")
    if items is None:
        raise Fail(f"the report {report} has no items section")
    markers = []
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        if cell != topcell:
            raise Fail(f"an item of {rule} in {report} lies in cell {cell}, not in the top cell {topcell}, "
                       "so its place is not known")
        corners = []
        for value in item.iter("value"):
            text = (value.text or "").strip()
            for pattern in (POLYGON, EDGE, BOX):
                m = pattern.match(text)
                if m:
                    corners += points(m.group(1))
                    break
            else:
                m = EDGE_PAIR.match(text)
                if m:
                    corners += points(m.group(1)) + points(m.group(2))
                elif not (FLOAT.match(text) or TEXT.match(text)):
                    raise Fail(f"an item of {rule} holds a value that is not parsed: {text!r}")
        if not rule or not corners:
            raise Fail(f"an item of {rule or 'no category'} in {report} has no rule or no shape")
        xs = [p[0] for p in corners]
        ys = [p[1] for p in corners]
        markers.append((rule, min(xs), min(ys), max(xs), max(ys)))
    return markers


def reaches(marker, window):
    _, a, b, c, d = marker
    x1, y1, x2, y2 = window
    return c >= x1 and a <= x2 and d >= y1 and b <= y2


def check_window(name, window, folder, path, cell_name, box, threads, timeout):
    """both decks on one window's cut; returns the lines to print and the
    number of markers that count"""
    lines = [f"window {name}: {window[0]:.2f},{window[1]:.2f} to {window[2]:.2f},{window[3]:.2f} um, "
             f"cut {box.left:.2f},{box.bottom:.2f} to {box.right:.2f},{box.top:.2f} um"]
    failed = 0
    for kind in RUNS:
        report, seconds, peak = run_deck(kind, path, cell_name, folder, threads, timeout)
        markers = read_report(report, cell_name)
        counted = [m for m in markers if reaches(m, window)]
        rules = {}
        for m in counted:
            rules.setdefault(m[0], []).append(m)
        lines.append(f"  {kind} rules: {len(markers)} markers, {len(counted)} in the window, "
                     f"{seconds:.0f} s, {peak / 1024:.0f} MB")
        for rule in sorted(rules):
            first = rules[rule][0]
            lines.append(f"    {rule}: {len(rules[rule])}, first at {first[1]:.3f},{first[2]:.3f} "
                         f"to {first[3]:.3f},{first[4]:.3f} um")
        failed += len(counted)
    return lines, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--window", action="append", default=[], help="NAME:X1,Y1,X2,Y2 in um")
    parser.add_argument("--margins", help="N,S,E,W: depths of the edge windows in um")
    parser.add_argument("--halo", type=float, default=60.0, help="context around each window (um)")
    parser.add_argument("--threads", type=int, default=1, help="KLayout's threads for each deck")
    parser.add_argument("--jobs", type=int, default=1, help="windows checked side by side")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each deck on each window")
    args = parser.parse_args()
    args.outdir = os.path.abspath(args.outdir)
    args.gds = os.path.abspath(args.gds)
    os.makedirs(args.outdir, exist_ok=True)
    try:
        if not os.path.isfile(args.gds):
            raise Fail(f"no GDS: {args.gds}")
        layout = db.Layout()
        layout.read(args.gds)
        if not layout.has_cell(args.topcell):
            raise Fail(f"the GDS has no cell {args.topcell}")
        top = layout.cell(args.topcell)
        bbox = top.dbbox()
        windows = [parse_window(w) for w in args.window]
        if args.margins:
            try:
                margins = [float(v) for v in args.margins.split(",")]
            except ValueError:
                raise Fail(f"--margins is N,S,E,W, not {args.margins!r}")
            if len(margins) != 4 or min(margins) <= 0:
                raise Fail(f"--margins needs four positive depths, not {args.margins!r}")
            windows += margin_windows((bbox.left, bbox.bottom, bbox.right, bbox.top), margins)
        if not windows:
            raise Fail("no window given")
        if len({name for name, _ in windows}) != len(windows):
            raise Fail("two windows share a name")
        cuts = []
        for name, window in windows:
            folder = os.path.join(args.outdir, name)
            os.makedirs(folder, exist_ok=True)
            path = os.path.join(folder, f"{name}.gds")
            cell_name, box = cut(layout, top, name, window, args.halo, path)
            cuts.append((name, window, folder, path, cell_name, box))
        del layout
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            results = list(pool.map(lambda c: check_window(*c, args.threads, args.timeout), cuts))
        failed = 0
        for lines, counted in results:
            print("\n".join(lines))
            failed += counted
        if failed:
            print(f"extra rules check failed: {failed} markers in the windows")
            return 1
        print(f"extra rules check passed: no marker in {len(cuts)} windows")
        return 0
    except Fail as error:
        print(f"extra rules check failed: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
