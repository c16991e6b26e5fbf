#!/usr/bin/env python3
import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LAYER = "M9"
NETS = ("VDD", "VSS")

WIRES_TCL = """
read_db $::env(POWER_ODB)
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
foreach name $::env(POWER_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        set via [$wire getTechVia]
        if {$via eq "NULL"} {
          set via [$wire getBlockVia]
        }
        if {[[$via getTopLayer] getName] ne $::env(POWER_LAYER)} {
          continue
        }
        set kind VIA
      } elseif {[[$wire getTechLayer] getName] eq $::env(POWER_LAYER)} {
        set kind WIRE
      } else {
        continue
      }
      puts [format "%s %s %.4f %.4f %.4f %.4f" $kind $name \\
        [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \\
        [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
    }
  }
}
"""


def fail(message):
    sys.exit(f"power_sources: {message}")


def latest_database():
    found = sorted((ROOT / "build/eid_top").glob("[0-9]_*.odb"))
    if not found:
        fail("no database in build/eid_top")
    return found[-1].relative_to(ROOT)


def pad_size():
    text = (ROOT / "flow/eid_top.tcl").read_text()
    match = re.search(r"^set bump_pad\s+([\d.]+)", text, re.M)
    if not match:
        fail("flow/eid_top.tcl sets no bump_pad")
    return float(match[1])


# DATABASE

def read_shapes(odb):
    """{(kind, net): [box]} of the top-layer straps and the vias that land on them."""
    environment = os.environ | {"POWER_ODB": str(odb), "POWER_NETS": " ".join(NETS), "POWER_LAYER": LAYER}
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as script:
        script.write(WIRES_TCL)
        script.flush()
        run = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", script.name],
                             env=environment, capture_output=True, text=True)
    if run.returncode:
        fail(f"openroad could not read {odb}:\n{run.stdout[-2000:]}{run.stderr[-2000:]}")
    shapes = {(kind, net): [] for kind in ("WIRE", "VIA") for net in NETS}
    for line in run.stdout.splitlines():
        words = line.split()
        if len(words) == 6 and words[0] in ("WIRE", "VIA"):
            shapes[words[0], words[1]].append(tuple(map(float, words[2:])))
    for net in NETS:
        if not shapes["WIRE", net]:
            fail(f"{odb} has no {LAYER} wire on {net}")
    return shapes


def inside(x, y, box):
    return box[0] <= x <= box[2] and box[1] <= y <= box[3]


def centre(box):
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# SOURCE POINTS

def read_bumps(path):
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        fail(f"{path} lists no bump")
    wanted = {"bump", "net", "pad_x_um", "pad_y_um", "layer", "feed_x_um", "feed_y_um"}
    if wanted - rows[0].keys():
        fail(f"{path} lacks the columns {', '.join(sorted(wanted - rows[0].keys()))}")
    for row in rows:
        if row["net"] not in NETS or row["layer"] != LAYER:
            fail(f"bump {row['bump']}: {row['net']} on {row['layer']} is not a {LAYER} strap of {' or '.join(NETS)}")
    numbers = sorted({int(row["bump"]) for row in rows})
    if numbers != list(range(len(numbers))):
        fail(f"{path} skips bumps, so some pad feeds no strap of its net")
    return rows


def source_points(rows, shapes, pad):
    """The vias onto each strap under a bump's pad.

    The pad feeds its straps along their whole overlap, and M9 is thin, so one
    point at the pad's centre would overstate the drop. The solver has its
    nodes at these vias, so no point needs moving onto one.
    """
    points = {net: [] for net in NETS}
    for row in rows:
        net = row["net"]
        pad_x, pad_y = float(row["pad_x_um"]), float(row["pad_y_um"])
        feed_x, feed_y = float(row["feed_x_um"]), float(row["feed_y_um"])
        straps = [box for box in shapes["WIRE", net] if inside(feed_x, feed_y, box)]
        if not straps:
            fail(f"bump {row['bump']}: the feed at ({feed_x}, {feed_y}) is on no {LAYER} strap of {net}")
        under = []
        for via in shapes["VIA", net]:
            x, y = centre(via)
            if inside(x, y, straps[0]) and abs(x - pad_x) <= pad / 2 and abs(y - pad_y) <= pad / 2:
                under.append((round(x, 4), round(y, 4)))
        if not under:
            fail(f"bump {row['bump']}: the {net} strap at x {feed_x} has no via under the pad")
        points[net] += sorted(under)
    return points


# CHECK

def off_straps(points, shapes):
    """The points that lie on no top-layer wire of their own net."""
    return [f"{net} ({x}, {y})" for net, listed in points.items() for x, y in listed
            if not any(inside(x, y, box) for box in shapes["WIRE", net])]


def read_points(path):
    try:
        power = tomllib.loads(Path(path).read_text()).get("power", {})
    except (OSError, ValueError) as error:
        fail(f"{path}: {error}")
    sources = power.get("sources", {})
    if set(sources) != set(NETS):
        fail(f"{path} gives sources for {', '.join(sorted(sources)) or 'no net'}, and the nets are {', '.join(NETS)}")
    points = {net: [] for net in NETS}
    for net, listed in sources.items():
        for point in listed:
            if len(point) != 3 or point[0] != LAYER:
                fail(f"{path}: {point} is no [\"{LAYER}\", x, y] point")
            points[net].append((point[1], point[2]))
    return points


# OUTPUT

def power_table(points, bumps):
    lines = [f"# Written by flow/power_sources.py from {bumps}. Run it again after a new floorplan, and do not edit this file.",
             "[power]"]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        lines += [f'  ["{LAYER}", {x}, {y}],' for x, y in points[net]]
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="IR-drop feed points on the top straps under each bump pad")
    parser.add_argument("--bumps", default="build/eid_top/reports/bumps.tsv")
    parser.add_argument("--odb", help="default: the latest database in build/eid_top")
    parser.add_argument("--out", default="signoff/eid_top.power.toml")
    parser.add_argument("--check", metavar="TOML", help="only check the points of this file against the database")
    options = parser.parse_args()
    os.chdir(ROOT)
    odb = Path(options.odb) if options.odb else latest_database()
    shapes = read_shapes(odb)

    if options.check:
        points = read_points(options.check)
    else:
        rows = read_bumps(options.bumps)
        points = source_points(rows, shapes, pad_size())

    missed = off_straps(points, shapes)
    if missed:
        fail(f"{len(missed)} points lie on no {LAYER} strap of their net in {odb}: {', '.join(missed[:5])}")
    counts = ", ".join(f"{len(points[net])} on {net}" for net in NETS)

    if options.check:
        print(f"{options.check}: {counts}, each on an {LAYER} strap of its net in {odb}")
        return
    Path(options.out).write_text(power_table(points, options.bumps))
    print(f"{options.out}: {counts} from {len(rows)} straps under {len({row['bump'] for row in rows})} bumps, "
          f"each on an {LAYER} strap of its net in {odb}")


if __name__ == "__main__":
    main()
