#!/usr/bin/env python3
import argparse
import hashlib
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

LEVELS = ["eid_tile", "eid_top"]
FLAVOURS = ["RVT", "LVT", "SLVT"]
POWER_GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Total"]
TILES = 8


def fail(message):
    print(f"ERROR: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{path} is missing or empty")
    return path.read_text()


def vt_shares(path):
    text = read(path)
    shares = {}
    for flavour in FLAVOURS:
        found = re.search(rf"^{flavour}\s+(\d+)\s+([\d.]+)%$", text, re.M)
        if not found:
            fail(f"{path}: no {flavour} share")
        shares[flavour] = (int(found[1]), float(found[2]))
    counted = re.search(r"^counted: (\d+) standard cells", text, re.M)
    left_out = re.search(r"^left out: (.*)$", text, re.M)
    if not counted or not left_out:
        fail(f"{path}: no cell count")
    return shares, int(counted[1]), left_out[1]


# Leakage per group of report_power, in watts.
def leakage(path):
    text = read(path)
    found = {}
    for group in POWER_GROUPS:
        row = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.M)
        if not row:
            fail(f"{path}: no {group} row")
        try:
            found[group] = float(row[3])
        except ValueError:
            fail(f"{path}: unreadable leakage '{row[3]}' in the {group} row")
    return found


def summary(arguments):
    level = arguments.level
    work = Path(arguments.work)
    shares, counted, left_out = vt_shares(work / level / "vt_shares.txt")
    power = leakage(work / level / "power_tt.rpt")

    lines = [f"{level} hand-off figures", ""]
    lines += [f"Vt shares of the {counted} standard cells in {level}.v (tests/vt_shares.py, "
              f"left out: {left_out})", ""]
    lines += [f"{'flavour':8} {'cells':>8} {'share':>7}"]
    lines += [f"{flavour:8} {shares[flavour][0]:8d} {shares[flavour][1]:6.1f}%" for flavour in FLAVOURS]
    lines += ["", "Leakage at TT from report_power in the session that writes the TT view, "
              "with the tool's default state probabilities", ""]
    lines += [f"{'group':14} {'leakage uW':>11}"]
    lines += [f"{group:14} {power[group] * 1e6:11.3f}" for group in POWER_GROUPS]
    if level == "eid_top":
        tile = leakage(work / "eid_tile" / "power_tt.rpt")["Total"]
        total = power["Total"] + TILES * tile
        lines += ["",
                  "The Macro row holds the twelve SRAMs, from their typical-only model, so it is an estimate.",
                  "The tile's timing model carries no leakage, so the eight tiles are added here:",
                  f"{'with tiles':14} {total * 1e6:11.3f}  ({TILES} x {tile * 1e6:.3f} uW, estimate)"]
    output = Path(arguments.handoff) / level / f"{level}.summary.txt"
    output.write_text("\n".join(lines) + "\n")
    print(output.read_text(), end="")


def git(*command):
    try:
        result = subprocess.run(["git", *command], capture_output=True, text=True, timeout=120)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"git {' '.join(command)}: {error}")
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout


def sha256(path):
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def manifest(arguments):
    handoff = Path(arguments.handoff)
    commit = git("rev-parse", "HEAD").strip()
    if git("status", "--porcelain").strip():
        commit += "-dirty"

    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "MANIFEST")
    for level in LEVELS:
        if not any(path.parent.name == level for path in files):
            fail(f"{handoff / level} holds no views")
    empty = [str(path) for path in files if path.stat().st_size == 0]
    if empty:
        fail(f"empty views: {', '.join(empty)}")

    lines = ["Russellite-EID hand-off views",
             f"commit {commit}",
             f"written {datetime.now(timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}",
             ""]
    lines += ["Sources (size, sha256)"]
    for level in LEVELS:
        for name in ["6_final.odb", "6_final.gds", "6_final.v", "6_final.spef"]:
            path = Path("build") / level / name
            if not path.is_file():
                fail(f"{path} is missing")
            lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path}")
    lines += ["",
              "Notes",
              "- The platform's extraction rules hold one model, so the three SPEF files of a level are the same",
              "  extraction, written once for each corner name.",
              "- The SRAM has a typical-only timing model, derated by 10% in the SDC. Top figures that rest on it,",
              "  the SRAM arcs of eid_top_ss.lib and eid_top_ff.lib and the top's leakage, are estimates.",
              "- Each Liberty view comes from the functional constraints without input drivers, with scan_en",
              "  left free and cut, in a session that loads its own corner alone.",
              "- The SDC files stand alone. Their port budgets count from the register named above each group.",
              "",
              "Views (size, sha256)"]
    for path in files:
        lines.append(f"{path.stat().st_size:>12}  {sha256(path)}  {path.relative_to(handoff)}")
    output = handoff / "MANIFEST"
    output.write_text("\n".join(lines) + "\n")
    print(output.read_text(), end="")


def main():
    parser = argparse.ArgumentParser(description="Hand-off figures and manifest.")
    steps = parser.add_subparsers(dest="step", required=True)
    figures = steps.add_parser("summary", help="Vt shares and TT leakage of one level")
    figures.add_argument("handoff")
    figures.add_argument("work")
    figures.add_argument("level", choices=LEVELS)
    listing = steps.add_parser("manifest", help="sizes and sha256 of every view, and the commit")
    listing.add_argument("handoff")
    arguments = parser.parse_args()
    if arguments.step == "summary":
        summary(arguments)
    else:
        manifest(arguments)


if __name__ == "__main__":
    main()
