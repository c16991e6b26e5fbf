#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import tempfile
from collections import Counter
from pathlib import Path

SLVT_LIMIT = 25.0
RVT_LIMIT = 35.0
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PHYSICAL_NAMES = {"TAPCELL": "tap cells", "FILLER": "fill cells", "DECAP": "decap cells"}
STANDARD = re.compile(r"^\w+_ASAP7_75t_(\w+)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}

passed = 0
failed = 0


def check(name, ok, detail=""):
    global passed, failed
    if ok:
        passed += 1
    else:
        failed += 1
    print(f"{name}: {'pass' if ok else 'FAIL'}{'  ' + detail if detail else ''}")


def finish():
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


def masters_from_database(path):
    script = (f"read_db {path}\n"
              "set counts [dict create]\n"
              "foreach inst [[ord::get_db_block] getInsts] {\n"
              "  dict incr counts [[$inst getMaster] getName]\n"
              "}\n"
              "dict for {master count} $counts {\n"
              "  puts \"MASTER $master $count\"\n"
              "}\n")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as file:
        file.write(script)
    try:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", file.name],
                                capture_output=True, text=True, timeout=600)
    except (OSError, subprocess.TimeoutExpired) as error:
        return None, str(error)
    finally:
        Path(file.name).unlink()
    counts = Counter()
    for line in result.stdout.splitlines():
        found = re.match(r"MASTER (\S+) (\d+)$", line)
        if found:
            counts[found[1]] += int(found[2])
    if result.returncode != 0 or not counts:
        lines = (result.stderr or result.stdout).strip().splitlines()
        return None, lines[-1] if lines else "no instances"
    return counts, ""


def masters_from_netlist(path, level):
    text = Path(path).read_text()
    start = re.search(rf"^module\s+{re.escape(level)}\s*\(", text, re.M)
    if not start:
        return None, f"no module {level}"
    end = text.find("endmodule", start.end())
    counts = Counter()
    for found in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                             text[start.end():end if end >= 0 else len(text)], re.M):
        if found[1] not in KEYWORDS:
            counts[found[1]] += 1
    if not counts:
        return None, "no cell instances"
    return counts, ""


def load(path, level):
    if not path.is_file():
        check(f"file {path}", False, "not found")
        return None
    if path.suffix == ".odb":
        counts, problem = masters_from_database(path)
    else:
        counts, problem = masters_from_netlist(path, level)
    if counts is None:
        check(f"cells of {path}", False, str(problem))
    return counts


def classify(counts):
    flavours = Counter()
    left_out = Counter()
    unknown = Counter()
    for master, count in counts.items():
        standard = STANDARD.match(master)
        if not standard:
            left_out[f"{master} macros"] += count
        elif PHYSICAL.match(master):
            left_out[PHYSICAL_NAMES[PHYSICAL.match(master)[1]]] += count
        elif standard[1] in FLAVOURS:
            flavours[FLAVOURS[standard[1]]] += count
        else:
            unknown[master] += count
    return flavours, left_out, unknown


def judge(name, flavours):
    total = sum(flavours.values())
    print(f"\n{name}")
    print(f"{'flavour':8} {'cells':>8} {'share':>7}")
    shares = {}
    for flavour in ["RVT", "LVT", "SLVT"]:
        shares[flavour] = 100.0 * flavours[flavour] / total if total else 0.0
        print(f"{flavour:8} {flavours[flavour]:8d} {shares[flavour]:6.1f}%")
    check(f"{name}: standard cells found", total > 0, f"{total} counted")
    check(f"{name}: SLVT at most {SLVT_LIMIT:.0f}%", total > 0 and shares["SLVT"] <= SLVT_LIMIT, f"{shares['SLVT']:.1f}%")
    check(f"{name}: RVT at least {RVT_LIMIT:.0f}%", total > 0 and shares["RVT"] >= RVT_LIMIT, f"{shares['RVT']:.1f}%")


def describe(level, path, flavours, left_out, unknown):
    print(f"{level}, {path}")
    print(f"counted: {sum(flavours.values())} standard cells (logic, flops, clock gates, buffers and tie cells)")
    print(f"left out: {', '.join(f'{count} {name}' for name, count in sorted(left_out.items())) or 'nothing'}")
    check(f"{level}: every standard cell has a known flavour", not unknown,
          ", ".join(f"{count} {name}" for name, count in sorted(unknown.items())))


def main():
    parser = argparse.ArgumentParser(description="Vt shares of the standard cells of one level, and of the whole block.")
    parser.add_argument("level", choices=["eid_tile", "eid_top"])
    parser.add_argument("design", help="OpenROAD database (.odb) or Verilog netlist of the level")
    parser.add_argument("--tile", help="database or netlist of the tile, which the top needs for the whole block")
    arguments = parser.parse_args()

    counts = load(Path(arguments.design), arguments.level)
    if counts is None:
        finish()
    flavours, left_out, unknown = classify(counts)
    describe(arguments.level, arguments.design, flavours, left_out, unknown)
    own_name = "eid_top own cells" if arguments.level == "eid_top" else "eid_tile"
    judge(own_name, flavours)
    if arguments.level == "eid_tile":
        finish()

    # WHOLE BLOCK
    # Every tile copy is the same hardened block, so its cells count once per instance.
    tiles = counts.get("eid_tile", 0)
    check("eid_top: tile instances found", tiles > 0, f"{tiles} eid_tile")
    if not arguments.tile:
        check("eid_top: tile design given", False, "the whole block needs --tile")
        finish()
    tile_counts = load(Path(arguments.tile), "eid_tile")
    if tile_counts is None or tiles == 0:
        finish()
    print()
    tile_flavours, tile_left_out, tile_unknown = classify(tile_counts)
    describe("eid_tile", arguments.tile, tile_flavours, tile_left_out, tile_unknown)
    block = Counter(flavours)
    for flavour, count in tile_flavours.items():
        block[flavour] += tiles * count
    judge(f"block (eid_top own cells and {tiles} x eid_tile)", block)
    finish()


if __name__ == "__main__":
    main()
