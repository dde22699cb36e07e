"""Each SRAM input's antenna ratio in a routed database, with the SRAM's
own metal counted.

OpenROAD's check_antennas -verbose is run on the net of every input pin of
every SRAM instance. It gives, for each metal layer, the partial ratio of
that layer's metal joined to the gate over the gate area that the database
holds, and the ratio required there, which is the kit's 200 where no
diffusion is joined at that layer and far higher where one is. Following
the stricter deck, where a layer with a diffusion joined counts nothing,
this script reports for the pin

    ratio = s x (sum of the partial ratios of the layers required at 200) + c

where c is the cumulative ratio of the pin's own metal inside the SRAM
(ANTENNAMAXAREACAR in the kit's LEF), counted while Metal2 has no diffusion
joined, and s the factor by which the database's gate area differs from
the kit's: 1 for a database built with the kit's LEFs, (190 - c) / 200 for
one built with the flow's run-time copies (scripts/sram_antenna_lef.py,
--scaled). It is an estimate from OpenROAD's reading of the wires; the
stricter deck of scripts/antenna_check.py is the check. On the final
database of release 1.0's slice it gave 251.8 and 201.4 where the deck
marked 252.1 and 201.7.

    python3 scripts/sram_antenna_report.py ODB OUT [--scaled]
"""
import argparse
import os
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(__file__))
import sram_antenna_lef  # noqa: E402

TCL = r"""
read_db {odb}
set block [ord::get_db_block]
foreach inst [$block getInsts] {{
  set master [$inst getMaster]
  if {{![string match RM_IHPSG13_* [$master getName]]}} {{ continue }}
  foreach iterm [$inst getITerms] {{
    set net [$iterm getNet]
    if {{$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] in {{POWER GROUND}}}} {{ continue }}
    puts "trk-pin [$inst getName] [$master getName] [[$iterm getMTerm] getName] [$net getName]"
    check_antennas -net [$net getName] -verbose
  }}
}}
puts "trk-done"
"""


def own_ratios():
    ratios = {}
    lef_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    for name in os.listdir(lef_dir):
        if not name.endswith(".lef"):
            continue
        with open(os.path.join(lef_dir, name)) as f:
            text = f.read()
        for m in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1$", text, re.S | re.M):
            ratios[(name[:-4], m.group(1))] = sram_antenna_lef.pin_ratio(m.group(2).split("\n"))
    return ratios


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--scaled", action="store_true")
    args = parser.parse_args()
    script = args.out + ".tcl"
    with open(script, "w") as f:
        f.write(TCL.format(odb=args.odb))
    result = subprocess.run(["openroad", "-no_splash", "-no_init", "-exit", script],
                            capture_output=True, text=True)
    lines = result.stdout.split("\n")
    if result.returncode != 0 or "trk-done" not in lines:
        sys.exit(f"sram_antenna_report: openroad failed ({result.returncode}): {result.stderr[-2000:]}")
    own = own_ratios()
    rows = []
    current = None
    layer = None
    pending = None
    for line in lines:
        words = line.split()
        if words[:1] == ["trk-pin"]:
            current = {"inst": words[1], "master": words[2], "pin": words[3], "net": words[4],
                       "layers": {}, "ours": False}
            rows.append(current)
        elif current is None:
            continue
        elif words[:1] == ["Pin:"]:
            current["ours"] = words[1] == f"{current['inst']}/{current['pin']}"
            layer = None
        elif not current["ours"]:
            continue
        elif words[:1] == ["Layer:"]:
            layer = words[1] if re.match(r"(Top)?Metal\d$", words[1]) else None
            pending = None
            if layer:
                current["layers"][layer] = {}
        elif layer and line.strip().startswith("Partial area ratio:") and "par" not in current["layers"][layer]:
            current["layers"][layer]["par"] = float(words[-1])
        elif layer and line.strip().startswith("Cumulative area ratio:") and pending is None:
            pending = float(words[-1])
        elif layer and pending is not None and line.strip().endswith("(Cumulative area)"):
            current["layers"][layer]["car"] = pending
            current["layers"][layer]["required"] = float(words[2])
            pending = -1.0
    if not rows:
        sys.exit("sram_antenna_report: no SRAM input pin found")
    for row in rows:
        c = own[(row["master"], row["pin"])]
        s = (sram_antenna_lef.TARGET - c) / sram_antenna_lef.LIMIT if args.scaled else 1.0
        layers = row["layers"]
        if not layers or any("par" not in v or "required" not in v for v in layers.values()):
            sys.exit(f"sram_antenna_report: no ratios read for {row['inst']}/{row['pin']}")
        # a layer whose required ratio is the kit's 200 has no diffusion joined at that level
        open_layers = [name for name, v in layers.items() if v["required"] <= sram_antenna_lef.LIMIT + 1e-6]
        row["own"] = c if "Metal2" in open_layers or "Metal2" not in layers else 0.0
        row["car"] = sum(layers[name]["par"] for name in open_layers)
        row["ratio"] = row["car"] * s + row["own"]
        row["open"] = ",".join(name.replace("Metal", "M").replace("TopM", "TM") for name in open_layers) or "none"
    rows.sort(key=lambda r: -r["ratio"])
    with open(args.out, "w") as f:
        f.write(f"# {args.odb}: {len(rows)} SRAM input pins; ratio = OpenROAD's cumulative x "
                f"{'(190 - own) / 200' if args.scaled else '1'} + own; columns: ratio, OpenROAD's sum, own, "
                "layers with no diffusion, pin, net\n")
        for row in rows:
            f.write(f"{row['ratio']:7.1f} {row['car']:7.1f} {row['own']:5.1f} {row['open']:14} "
                    f"{row['inst']}/{row['pin']} {row['net']}\n")
    for row in rows[:10]:
        print(f"{row['ratio']:7.1f} (OpenROAD {row['car']:.1f} on {row['open']}, own {row['own']:.1f}) "
              f"{row['inst']}/{row['pin']}")
    print(f"sram_antenna_report: {len(rows)} pins, {sum(r['ratio'] > 200 for r in rows)} over 200, "
          f"{sum(r['ratio'] > 190 for r in rows)} over 190")


if __name__ == "__main__":
    main()
