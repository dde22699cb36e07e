"""The kit's antenna rules on a GDS, in the stricter form that counts each
layer's metal only where nothing protects the gate at that layer.

The kit's antenna deck treats a gate as protected once any diffusion joins
its net, even where only a higher metal joins it. The signoff command's
help, topic closing, section ihp-sg13g2, gives a stricter copy of the deck
(three sed substitutions) in which a diffusion of over 0.16 um2 protects
the gate only from the layer at which it joins. This check writes that
copy into its output folder at run time, runs it with KLayout on the GDS,
and reads the report:

    python3 scripts/antenna_check.py GDS TOPCELL OUTDIR [--threads N]
        [--timeout S] [--allow FILE]

It fails on any gate that the deck marks, on a deck that the substitutions
did not change, on a KLayout run that fails, times out or does not reach
the deck's last rule, and on a report that is missing, unreadable or holds
a line that it does not parse. A gate marked only by the cumulative metal
rule (Ant.b) at a ratio of at most 220, which the help lets stand, passes
only if the allow file lists it, with its cell, its location and a reason.
"""
import argparse
import os
import re
import subprocess
import sys

import klayout_deck

DECKS = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
# the help's substitutions, as sed expressions
SED = ['s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/']
LIMIT = 200.0
STANDS = 220.0
LAST_RULE = "Executing rule Ant.i"
STEP_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
POLYGON = re.compile(r"^polygon: \(([-0-9.,;]+)\)$")
FLOAT = re.compile(r"^\[#(\w+)\] float: ([-0-9.eE+]+|nan|inf)$")


class Fail(Exception):
    pass


def strict_deck(outdir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), DECKS)
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        raise Fail(f"the kit's antenna deck is missing: {source}")
    path = os.path.join(outdir, "antenna_strict.drc")
    with open(path, "w") as out:
        subprocess.run(["sed", "-e", SED[0], "-e", f"s|^ *script_dir = .*|script_dir = '{deck_dir}'|", source],
                       stdout=out, check=True)
    with open(source) as f:
        before = f.read()
    with open(path) as f:
        after = f.read()
    changes = {
        "diode flag": ("put('has_diode', 0)" in after and "put('has_diode', 0)" not in before),
        "diode into each layer's nets": ('{ "d" => diode, var =>' in after),
        "protected layer counted as 0": ("area(d) > 0.16 ? 0 : area(#{var})" in after),
        "script folder": (f"script_dir = '{deck_dir}'" in after),
    }
    missing = [name for name, done in changes.items() if not done]
    if missing:
        raise Fail(f"the deck copy lacks: {', '.join(missing)}")
    return path


def run_deck(deck, gds, topcell, outdir, threads, timeout):
    report = os.path.join(outdir, "antenna.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    seconds, peak = klayout_deck.run(deck, {"input": gds, "topcell": topcell, "report": report, "threads": threads},
                                     os.path.join(outdir, "antenna.log"), timeout, LAST_RULE, Fail)
    return report, seconds, peak


def read_report(report, topcell):
    root = klayout_deck.open_report(report, topcell, Fail)
    names = {c.findtext("name") for c in root.iter("category")}
    for needed in ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [f"Ant.b_{m}" for m in STEP_RATIO]:
        if needed not in names:
            raise Fail(f"the report has no category {needed}")
    items = root.find("items")
    if items is None:
        raise Fail("the report has no items section")
    gates = {}
    others = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell")
        polygon = None
        values = {}
        for value in item.iter("value"):
            text = (value.text or "").strip()
            m = POLYGON.match(text)
            if m:
                polygon = m.group(1)
                continue
            m = FLOAT.match(text)
            if m:
                values[m.group(1)] = float(m.group(2))
                continue
            raise Fail(f"an item of {category} holds a value that is not parsed: {text!r}")
        if polygon is None:
            raise Fail(f"an item of {category} has no polygon")
        points = [tuple(map(float, p.split(","))) for p in polygon.split(";")]
        x = sum(p[0] for p in points) / len(points)
        y = sum(p[1] for p in points) / len(points)
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.e") and layer in STEP_RATIO:
            ratio = values.get(STEP_RATIO[layer])
            if ratio is None:
                raise Fail(f"an item of {category} has no {STEP_RATIO[layer]} value")
            gate = gates.setdefault((cell, round(x, 3), round(y, 3)), {"ratio": 0.0, "rules": [], "diode": rule})
            gate["ratio"] = max(gate["ratio"], ratio)
            gate["rules"].append(category)
        else:
            others.append((category, cell, round(x, 3), round(y, 3), values))
    return gates, others


def read_allow(path):
    allowed = {}
    if not path:
        return allowed
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.split(None, 3)
            if len(words) < 4:
                raise Fail(f"{path}:{number}: want CELL X Y REASON")
            allowed[(words[0], round(float(words[1]), 3), round(float(words[2]), 3))] = words[3]
    return allowed


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("outdir")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--allow")
    parser.add_argument("--report", help="read this report and run nothing")
    args = parser.parse_args()
    # KLayout opens a relative report path from the GDS's folder
    args.gds, args.outdir = os.path.abspath(args.gds), os.path.abspath(args.outdir)
    os.makedirs(args.outdir, exist_ok=True)
    summary = os.path.join(args.outdir, "antenna.txt")
    lines = []
    try:
        if args.report:
            report, seconds, peak = args.report, 0.0, 0
        else:
            if not os.path.isfile(args.gds):
                raise Fail(f"no GDS: {args.gds}")
            deck = strict_deck(args.outdir)
            report, seconds, peak = run_deck(deck, args.gds, args.topcell, args.outdir, args.threads, args.timeout)
        gates, others = read_report(report, args.topcell)
        allowed = read_allow(args.allow)
        lines.append(f"antenna_check: {args.gds} ({args.topcell}), stricter deck, {seconds:.0f} s, "
                     f"peak {peak / 1048576:.1f} GB")
        failed = 0
        for (cell, x, y), gate in sorted(gates.items(), key=lambda kv: -kv[1]["ratio"]):
            reason = allowed.get((cell, x, y))
            ok = reason is not None and gate["ratio"] <= STANDS and gate["diode"] == "Ant.b"
            failed += not ok
            lines.append(f"  {'stands' if ok else 'FAIL  '} gate in {cell} at ({x}, {y}): cumulative ratio "
                         f"{gate['ratio']:.1f}, first over at {gate['rules'][0]}"
                         + (f"; {reason}" if ok else ""))
        for category, cell, x, y, values in others:
            failed += 1
            lines.append(f"  FAIL   {category} in {cell} at ({x}, {y})")
        lines.append(f"antenna_check: {len(gates)} gates over the cumulative ratio of {LIMIT:g}, "
                     f"{len(others)} other markers, {failed} not allowed")
        lines.append("ANTENNA " + ("PASS" if failed == 0 else "FAIL"))
        status = 0 if failed == 0 else 1
    except (Fail, OSError, ValueError, subprocess.CalledProcessError) as error:
        lines.append(f"antenna_check: {error}")
        lines.append("ANTENNA FAIL")
        status = 1
    with open(summary, "w") as f:
        f.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(status)


if __name__ == "__main__":
    main()
