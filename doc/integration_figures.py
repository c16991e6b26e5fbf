#!/usr/bin/env python3
import fnmatch
import json
import os
import re
import sys
import textwrap
from collections import Counter

CORNERS = ("ss", "tt", "ff")
SRAM = "fakeram7_256x32"
TILE = "eid_tile"
COLUMNS_PER_RING = 10
RINGS_PER_ROW = 6
STRAP_LAYERS = ("M9", "M8", "M7")
DOC_DIR = os.path.dirname(os.path.abspath(__file__))
NOTES = os.path.join(DOC_DIR, "integration.rst")


class FigureError(Exception):
    pass


def need(mapping, key, where):
    if not isinstance(mapping, dict) or key not in mapping:
        raise FigureError(f"{where}: no '{key}'")
    return mapping[key]


def numeric(mapping, key, where):
    value = need(mapping, key, where)
    if isinstance(value, bool) or not isinstance(value, (int, float)):
        raise FigureError(f"{where}: '{key}' is {value!r}, not a number")
    return value


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    except json.JSONDecodeError as error:
        raise FigureError(f"{path}: not JSON ({error})")


def open_text(path):
    try:
        return open(path)
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")


# FORMATS
def grouped(value):
    return f"{value:,}"


def trimmed(value):
    text = f"{value:.3f}".rstrip("0").rstrip(".")
    return text if text != "-0" else "0"


def um(dbu, units):
    return f"{dbu / units:.3f}"


def milliwatts(value):
    return f"{value:.1f} mW" if value >= 10 else f"{value:.2f} mW"


def signed(value):
    return f"{value:+.1f}"


def span(name, values, units):
    values = sorted(set(values))
    if len(values) == 1:
        return f"{name} = {um(values[0], units)}"
    if len(values) == 2:
        return f"{name} = {um(values[0], units)} and {um(values[1], units)}"
    return f"{name} = {um(values[0], units)} to {um(values[-1], units)}"


def table(caption, header, rows):
    widths = [len(cell) for cell in header]
    for row in rows:
        if len(row) != len(header):
            raise FigureError(f"table '{caption}': a row has {len(row)} cells, not {len(header)}")
        widths = [max(width, len(cell)) for width, cell in zip(widths, row)]
    border = "   " + "  ".join("=" * width for width in widths)

    def line(cells):
        return ("   " + "  ".join(cell.ljust(width) for cell, width in zip(cells, widths))).rstrip()

    lines = [f".. table:: {caption}", "", border, line(header), border]
    lines += [line(row) for row in rows]
    lines += [border, ""]
    return "\n".join(lines)


def paragraph(text):
    return textwrap.fill(text, 76) + "\n"


def section(title):
    return f"{title}\n{'-' * len(title)}\n"


# DEF
def read_def(path, sections):
    """Die, rows and the named sections of a DEF, up to its signal nets."""
    design = {"path": path, "rows": [], "components": [], "pins": {}, "straps": [], "pin_count": None}
    section_name = None
    pin = None
    net = None
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            where = f"{path}:{line_number}"
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if section_name is None:
                if keyword == "UNITS":
                    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
                    if not match:
                        raise FigureError(f"{where}: can't read the units")
                    design["units"] = int(match.group(1))
                elif keyword == "DIEAREA":
                    match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", line.strip())
                    if not match:
                        raise FigureError(f"{where}: can't read the die area")
                    design["die"] = tuple(int(value) for value in match.groups())
                elif keyword == "ROW":
                    match = re.match(r"ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", line.strip())
                    if not match:
                        raise FigureError(f"{where}: can't read the row")
                    design["rows"].append(tuple(int(value) for value in match.groups()))
                elif keyword == "NETS":
                    break
                elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS") and keyword in sections:
                    section_name = keyword
                    if keyword == "PINS":
                        match = re.match(r"PINS (\d+) ;", line.strip())
                        if not match:
                            raise FigureError(f"{where}: can't read the pin count")
                        design["pin_count"] = int(match.group(1))
                elif keyword in ("COMPONENTS", "PINS", "SPECIALNETS"):
                    section_name = "skip " + keyword
                continue
            if keyword == "END" and len(words) > 1 and section_name.endswith(words[1]):
                section_name = None
                continue
            if section_name.startswith("skip"):
                continue

            if section_name == "COMPONENTS":
                if keyword == "-" and len(words) > 2 and words[2] in (TILE, SRAM):
                    match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+) ;", line)
                    if not match:
                        raise FigureError(f"{where}: can't read the placement of {words[1]}")
                    design["components"].append(
                        (words[1].replace("\\", ""), words[2], int(match.group(1)), int(match.group(2)), match.group(3)))
            elif section_name == "PINS":
                if keyword == "-":
                    pin = {"name": words[1].replace("\\", ""), "layers": [], "place": None}
                    use = re.search(r"\+ USE (\S+)", line)
                    pin["use"] = use.group(1) if use else "SIGNAL"
                    design["pins"][pin["name"]] = pin
                elif pin is None:
                    raise FigureError(f"{where}: pin shape before any pin")
                elif keyword == "+" and words[1] == "LAYER":
                    match = re.match(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line.strip())
                    if not match:
                        raise FigureError(f"{where}: can't read the shape of pin {pin['name']}")
                    pin["layers"].append((match.group(1), *(int(value) for value in match.groups()[1:])))
                elif keyword == "+" and words[1] in ("PLACED", "FIXED"):
                    match = re.match(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line.strip())
                    if not match:
                        raise FigureError(f"{where}: can't read the place of pin {pin['name']}")
                    pin["place"] = (int(match.group(1)), int(match.group(2)), match.group(3))
            elif section_name == "SPECIALNETS":
                if keyword == "-":
                    net = words[1]
                    continue
                match = re.search(r"(M\d+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line)
                if not match:
                    continue
                if net is None:
                    raise FigureError(f"{where}: wire before any special net")
                layer, width, x1, y1, x2, y2 = match.groups()
                try:
                    x1, y1 = int(x1), int(y1)
                    x2 = x1 if x2 == "*" else int(x2)
                    y2 = y1 if y2 == "*" else int(y2)
                except ValueError:
                    raise FigureError(f"{where}: can't read the wire of {net}")
                design["straps"].append((net, layer, int(width), x1, y1, x2, y2))
    if section_name is not None:
        raise FigureError(f"{path}: the {section_name.replace('skip ', '')} section does not end")
    for key in ("units", "die"):
        if key not in design:
            raise FigureError(f"{path}: no {key.upper() if key == 'units' else 'DIEAREA'} line")
    if not design["rows"]:
        raise FigureError(f"{path}: no ROW lines")
    for name in sections:
        if name == "PINS" and design["pin_count"] is None:
            raise FigureError(f"{path}: no PINS section")
        if name == "PINS" and len(design["pins"]) != design["pin_count"]:
            raise FigureError(f"{path}: PINS announces {design['pin_count']} pins, {len(design['pins'])} were read")
        if name == "SPECIALNETS" and not design["straps"]:
            raise FigureError(f"{path}: no supply wires in SPECIALNETS")
        if name == "COMPONENTS" and not design["components"]:
            raise FigureError(f"{path}: no {TILE} or {SRAM} in COMPONENTS")
    return design


def core_area(design):
    rows = design["rows"]
    heights = sorted({y for _, y, _, _, _, _ in rows})
    pitches = [b - a for a, b in zip(heights, heights[1:])]
    if not pitches:
        raise FigureError(f"{design['path']}: a single row gives no row height")
    height = min(pitches)
    x_low = min(x for x, _, _, _, _, _ in rows)
    x_high = max(x + count * step for x, _, count, _, step, _ in rows)
    return x_high - x_low, heights[-1] + height - heights[0]


def lef_size(path, macro):
    inside = False
    with open_text(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:1] == ["SIZE"]:
                match = re.match(r"SIZE ([\d.]+) BY ([\d.]+) ;", line.strip())
                if not match:
                    raise FigureError(f"{path}: can't read the size of {macro}")
                return float(match.group(1)), float(match.group(2))
    raise FigureError(f"{path}: no SIZE for {macro}")


# OUTLINE
def outline(top, tile, sram_lef, run):
    rows = []
    for name, design in (("``eid_top``", top), ("``eid_tile``", tile)):
        units = design["units"]
        x0, y0, x1, y1 = design["die"]
        width, height = core_area(design)
        rows.append([name, f"{um(x1 - x0, units)} x {um(y1 - y0, units)}",
                     f"{um(width, units)} x {um(height, units)}", None])
    sram_width, sram_height = lef_size(sram_lef, SRAM)

    units = top["units"]
    for master in (TILE, SRAM):
        placed = [component for component in top["components"] if component[1] == master]
        if not placed:
            raise FigureError(f"{top['path']}: no {master} placed")
        xs = [component[2] for component in placed]
        ys = [component[3] for component in placed]
        orients = sorted({component[4] for component in placed})
        text = f"{len(placed)} at {span('y', ys, units)}, {span('x', xs, units)}, {' and '.join(orients)}"
        if master == TILE:
            rows[1][3] = text
        else:
            rows.append(["SRAM", f"{sram_width:.3f} x {sram_height:.3f}", "--", text])
    rows[0][3] = "--"
    return table(f"Outline ({run})", ["level", "die (um)", "core (um)", "placed at"], rows)


# PINS
PIN_GROUPS = [
    ("``col_long``, ``col_short``", ("col_long", "col_short")),
    ("``col_bx``, ``col_valid``, ``col_start``", ("col_bx", "col_valid", "col_start")),
    ("``clk``, ``rst_n``", ("clk", "rst_n")),
    ("``cand_*``", ("cand_*",)),
    ("``scan_en``, ``scan_in``", ("scan_en", "scan_in")),
    ("``pclk``, ``presetn``, ``apb_*``", ("pclk", "presetn", "apb_*")),
    ("``scan_out``", ("scan_out",)),
]


def pin_geometry(top):
    """Centre, edge, layer and size of every signal pin."""
    x0, y0, x1, y1 = top["die"]
    found = {}
    for name, pin in top["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if len(pin["layers"]) != 1 or pin["place"] is None:
            raise FigureError(f"{top['path']}: pin {name} has {len(pin['layers'])} shapes and "
                              f"{'a' if pin['place'] else 'no'} place, not one of each")
        layer, left, bottom, right, top_edge = pin["layers"][0]
        x, y, orient = pin["place"]
        if orient != "N":
            raise FigureError(f"{top['path']}: pin {name} has orientation {orient}, which is not read")
        box = (x + left, y + bottom, x + right, y + top_edge)
        edges = [edge for edge, touches in (("west", box[0] == x0), ("east", box[2] == x1),
                                            ("south", box[1] == y0), ("north", box[3] == y1)) if touches]
        if len(edges) != 1:
            raise FigureError(f"{top['path']}: pin {name} is not on exactly one die edge")
        found[name] = {"edge": edges[0], "layer": layer, "x": (box[0] + box[2]) // 2,
                       "y": (box[1] + box[3]) // 2, "size": tuple(sorted((box[2] - box[0], box[3] - box[1])))}
    return found


def pin_group(name):
    base = re.sub(r"\[\d+\]$", "", name)
    matches = [label for label, patterns in PIN_GROUPS
               if any(fnmatch.fnmatchcase(base, pattern) for pattern in patterns)]
    if len(matches) != 1:
        raise FigureError(f"pin {name} falls in {len(matches)} pin groups, not one")
    return matches[0]


def signal_pins(top, pins, run):
    units = top["units"]
    members = {label: [] for label, _ in PIN_GROUPS}
    for name, pin in pins.items():
        members[pin_group(name)].append(pin)
    rows = []
    for label, _ in PIN_GROUPS:
        group = members[label]
        if not group:
            raise FigureError(f"{top['path']}: no pin of {label}")
        edges = sorted({pin["edge"] for pin in group})
        layers = sorted({pin["layer"] for pin in group})
        if len(edges) != 1:
            raise FigureError(f"{top['path']}: the pins of {label} lie on the {', '.join(edges)} edges")
        along = "x" if edges[0] in ("north", "south") else "y"
        rows.append([label, str(len(group)), edges[0], ", ".join(layers),
                     span(along, [pin[along] for pin in group], units)])
    sizes = sorted({pin["size"] for pin in pins.values()})
    shapes = " or ".join(f"{um(a, units)} x {um(b, units)}" for a, b in sizes)
    text = paragraph(f"The block has {grouped(len(pins))} signal pins, each a {shapes} um rectangle on the die edge.")
    return text + "\n" + table(f"Signal pins ({run})", ["ports", "pins", "edge", "layer", "span (um)"], rows)


def ring_pins(top, pins, run):
    units = top["units"]
    widths = {}
    for bus in ("col_long", "col_short"):
        bits = [int(match.group(1)) for name in pins for match in [re.fullmatch(rf"{bus}\[(\d+)\]", name)] if match]
        if not bits or sorted(bits) != list(range(len(bits))):
            raise FigureError(f"{top['path']}: {bus} is not a whole bus")
        widths[bus] = len(bits)
    if widths["col_long"] != widths["col_short"] or widths["col_long"] % COLUMNS_PER_RING:
        raise FigureError(f"{top['path']}: col_long and col_short have {widths['col_long']} and "
                          f"{widths['col_short']} bits, not {COLUMNS_PER_RING} per ring each")
    rings = widths["col_long"] // COLUMNS_PER_RING
    west = []
    for ring in range(rings):
        bits = range(COLUMNS_PER_RING * ring, COLUMNS_PER_RING * (ring + 1))
        west.append(min(pins[f"{bus}[{bit}]"]["x"] for bus in ("col_long", "col_short") for bit in bits))
    rows = []
    for first in range(0, rings, RINGS_PER_ROW):
        chunk = range(first, min(first + RINGS_PER_ROW, rings))
        cells = [str(ring) for ring in chunk]
        values = [um(west[ring], units) for ring in chunk]
        pad = [""] * (RINGS_PER_ROW - len(cells))
        rows.append(["ring"] + cells + pad)
        rows.append(["x (um)"] + values + pad)
    return table(f"West end of each ring's column pins ({run})", rows[0], rows[1:])


# SUPPLY STRAPS
def strap_positions(centres, units):
    """Centres as 'n at a + pk', with any centres off that grid named."""
    centres = sorted(set(centres))
    if len(centres) == 1:
        return f"1 at {{axis}} = {trimmed(centres[0] / units)}"
    pitch = Counter(b - a for a, b in zip(centres, centres[1:])).most_common(1)[0][0]
    residue = Counter(centre % pitch for centre in centres).most_common(1)[0][0]
    grid = [centre for centre in centres if centre % pitch == residue]
    others = [centre for centre in centres if centre % pitch != residue]
    steps = [(centre - grid[0]) // pitch for centre in grid]
    if steps == list(range(len(grid))):
        text = f"{len(grid)} at {{axis}} = {trimmed(grid[0] / units)} + {trimmed(pitch / units)}k"
    else:
        text = (f"{len(grid)} at {{axis}} = {trimmed(grid[0] / units)} to {trimmed(grid[-1] / units)}, "
                f"{trimmed(pitch / units)} apart with gaps")
    if others:
        names = [trimmed(centre / units) for centre in others]
        listed = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        text += f", {len(others)} more at {{axis}} = {listed}"
    return text


def supply_straps(top, run):
    units = top["units"]
    rows = []
    for layer in STRAP_LAYERS:
        wires = [wire for wire in top["straps"] if wire[1] == layer and wire[2] > 0]
        if not wires:
            raise FigureError(f"{top['path']}: no supply straps on {layer}")
        vertical = [wire for wire in wires if wire[3] == wire[5]]
        horizontal = [wire for wire in wires if wire[4] == wire[6]]
        if vertical and horizontal:
            raise FigureError(f"{top['path']}: the {layer} straps run both ways")
        direction = "vertical" if vertical else "horizontal"
        axis = "x" if vertical else "y"
        widths = sorted({wire[2] for wire in wires})
        cells = [layer, direction, ", ".join(trimmed(width / units) for width in widths)]
        for net in ("VSS", "VDD"):
            centres = [wire[3] if vertical else wire[4] for wire in wires if wire[0] == net]
            if not centres:
                raise FigureError(f"{top['path']}: no {net} straps on {layer}")
            cells.append(strap_positions(centres, units).format(axis=axis))
        rows.append(cells)
    return table(f"Top supply straps ({run})", ["layer", "direction", "width (um)", "VSS", "VDD"], rows)


# SIGN-OFF REPORTS
def check(report, name, where):
    return need(need(report, "checks", where), name, f"{where}, checks")


def items(report, name, where):
    found = need(check(report, name, where), "items", f"{where}, check {name}")
    if not isinstance(found, list):
        raise FigureError(f"{where}, check {name}: items are not a list")
    return {need(item, "name", f"{where}, check {name}"): need(item, "text", f"{where}, check {name}")
            for item in found}


def ir_drops(report, where):
    drops = {}
    for name, text in items(report, "ir", where).items():
        if not name.startswith("drop/"):
            continue
        match = re.match(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(", text)
        if not match:
            raise FigureError(f"{where}, check ir, item {name}: can't read '{text}'")
        drops[name[5:]] = (float(match.group(1)), float(match.group(2)), float(match.group(3)), match.group(4))
    if not drops:
        raise FigureError(f"{where}, check ir: no drop/ items")
    return drops


def drop_place(instance):
    match = re.fullmatch(r"gen_ring\[(\d+)\]\.u_ring_slice\.u_sram\.u_ram", instance)
    return f"ring {match.group(1)}'s SRAM" if match else f"``{instance}``"


def estimated(report, where):
    notes = need(check(report, "power", where), "notes", f"{where}, check power")
    return any("estimates" in note for note in notes)


def ir_table(top_report, tile_report, paths, run):
    top = ir_drops(top_report, paths["eid_top"])
    tile = ir_drops(tile_report, paths["eid_tile"])
    if sorted(top) != sorted(tile):
        raise FigureError(f"the rails differ: {', '.join(sorted(top))} at the top, {', '.join(sorted(tile))} in the tile")
    top_limits = {limit for _, limit, _, _ in top.values()}
    tile_limits = {limit for _, limit, _, _ in tile.values()}
    if len(top_limits) != 1 or len(tile_limits) != 1:
        raise FigureError("the IR drop limits differ between rails")
    top_limit, tile_limit = top_limits.pop(), tile_limits.pop()
    rows = []
    for rail in sorted(top):
        percent, _, millivolts, instance = top[rail]
        tile_percent, _, tile_millivolts, _ = tile[rail]
        rows.append([rail, f"{percent:.2f}% ({millivolts:.1f} mV) at {drop_place(instance)}",
                     f"{tile_percent:.2f}% ({tile_millivolts:.1f} mV)", f"at most {percent + tile_percent:.2f}%"])
    header = ["rail", f"top, limit {trimmed(top_limit)}%", f"tile, limit {trimmed(tile_limit)}%",
              f"both, limit {trimmed(top_limit + tile_limit)}%"]
    caption = f"Static IR drop per rail ({run}, estimates)" if estimated(top_report, paths["eid_top"]) \
        else f"Static IR drop per rail ({run})"
    return table(caption, header, rows)


def figure(report, key, where):
    return numeric(need(report, "figures", where), key, f"{where}, figures")


def port_skew_limit(report, where):
    limits = set()
    for name, text in items(report, "clocks", where).items():
        if re.fullmatch(r"port_skew/func/[A-Z]+/clk", name):
            match = re.search(r"\(at most ([\d.]+)\)", text)
            if not match:
                raise FigureError(f"{where}, check clocks, item {name}: can't read '{text}'")
            limits.add(float(match.group(1)))
    if len(limits) != 1:
        raise FigureError(f"{where}, check clocks: {len(limits)} port skew limits for clk in func, not one")
    return limits.pop() * 1000


def power_corner(report, where):
    text = items(report, "power", where).get("total")
    if text is None:
        raise FigureError(f"{where}, check power: no item 'total'")
    match = re.search(r"corner (\w+)", text)
    if not match:
        raise FigureError(f"{where}, check power, item total: can't read '{text}'")
    return match.group(1)


def signoff_table(reports, paths, run):
    levels = ("eid_tile", "eid_top")
    cells = {}
    for level in levels:
        report, where = reports[level], paths[level]
        if need(report, "top", where) != level:
            raise FigureError(f"{where}: the report is of {report['top']}, not {level}")

        def value(key):
            return figure(report, key, where)

        failed = [name for name, entry in need(report, "checks", where).items()
                  if need(entry, "status", f"{where}, check {name}") == "fail"]
        verdict = need(report, "verdict", where)
        if verdict != "PASS" and not failed:
            raise FigureError(f"{where}: verdict {verdict} with no failed check")
        modes = ("func", "shift")
        setup = min(value(f"setup_slack_{mode}_SS_ns") for mode in modes) * 1000
        hold = min(value(f"hold_slack_{mode}_FF_ns") for mode in modes) * 1000
        corner = power_corner(report, where)
        power = milliwatts(value("power_mw"))
        if value("macro_power_mw") > 0:
            power += f" (macros {milliwatts(value('macro_power_mw'))})"
        leakage = value("leakage_power_mw")
        if "period_pclk_ns" in need(report, "figures", where):
            pclk = " / ".join(f"{value(f'clock_arrival_pclk_func_{c}_ns') * 1000:.1f}" for c in ("SS", "TT", "FF")) + " ps"
        else:
            pclk = "--"
        cells[level] = {
            "verdict": verdict + (f" ({', '.join(failed)})" if failed else ""),
            "setup": f"{signed(setup)} ps",
            "hold": f"{signed(hold)} ps",
            "skew": f"{value('port_skew_ns') * 1000:.1f} ps (limit {port_skew_limit(report, where):.1f} ps)",
            "clk": " / ".join(f"{value(f'clock_arrival_clk_func_{c}_ns') * 1000:.1f}" for c in ("SS", "TT", "FF")) + " ps",
            "pclk": pclk,
            "ir": f"{value('ir_drop_pct'):.2f}% ({value('ir_drop_mv'):.1f} mV)",
            "power": (corner, power),
            "leakage": f"{leakage * 1000:.1f} uW" if leakage < 0.1 else milliwatts(leakage),
            "cells": grouped(int(value("placed_cells"))),
        }
    corners = {cells[level]["power"][0] for level in levels}
    if len(corners) != 1:
        raise FigureError(f"the levels' power is at different corners: {', '.join(sorted(corners))}")
    corner = corners.pop()
    labels = [
        ("verdict", "verdict (failed checks)"),
        ("setup", "setup slack at SS, both modes"),
        ("hold", "hold slack at FF, both modes"),
        ("skew", "port skew against the mean, ``clk``"),
        ("clk", "``clk`` mean arrival, SS / TT / FF"),
        ("pclk", "``pclk`` mean arrival, SS / TT / FF"),
        ("ir", "static IR drop, worst rail"),
        ("power", f"power at {corner}, sign-off workload"),
        ("leakage", f"leakage at {corner}"),
        ("cells", "placed standard cells"),
    ]
    rows = []
    for key, label in labels:
        row = [label]
        for level in levels:
            cell = cells[level][key]
            row.append(cell[1] if key == "power" else cell)
        rows.append(row)
    caption = f"Sign-off figures ({run})"
    if estimated(reports["eid_top"], paths["eid_top"]):
        caption = f"Sign-off figures ({run}; the top's rest on the SRAM's typical-only model and are estimates)"
    return table(caption, ["figure", "``eid_tile``", "``eid_top``"], rows)


# CLOCKS
CLOCK_ROWS = [
    ("top_registers", "``clk``, top registers"),
    ("tile_flops", "``clk``, tile flops"),
    ("tile_pins", "``clk``, tile clock pins"),
    ("sram_pins", "``clk``, SRAM pins (estimates)"),
    ("pclk_registers", "``pclk``, registers"),
]


def corner_figures(build):
    figures = {}
    for corner in CORNERS:
        path = os.path.join(build, "integration", f"{corner}.json")
        data = read_json(path)
        if need(data, "corner", path) != corner or need(data, "unit", path) != "ps":
            raise FigureError(f"{path}: not the {corner} figures in ps")
        figures[corner] = (path, data)
    return figures


def clock_table(figures, run):
    rows = []
    for key, label in CLOCK_ROWS:
        counts = set()
        cells = []
        for corner in CORNERS:
            path, data = figures[corner]
            entry = need(need(data, "arrivals", path), key, f"{path}, arrivals")
            where = f"{path}, arrivals, {key}"
            counts.add(numeric(entry, "count", where))
            cells.append(" / ".join(f"{numeric(entry, side, where):.1f}" for side in ("min", "mean", "max")))
        if len(counts) != 1:
            raise FigureError(f"the {key} count differs between corners: {sorted(counts)}")
        count = grouped(int(counts.pop()))
        rows.append([label, f"{count} tiles" if key == "tile_flops" else count] + cells)
    views = []
    for corner in CORNERS:
        path, data = figures[corner]
        view = need(data, "tile_view", path)
        views.append(f"{numeric(view, 'shortest', path + ', tile_view'):.1f} to "
                     f"{numeric(view, 'longest', path + ', tile_view'):.1f} ps at {corner.upper()}")
    text = paragraph("Tile flops count the tile's clock pin plus the view's clock tree paths "
                     f"({', '.join(views[:-1])} and {views[-1]}), with the view's midpoint for the mean.")
    return text + "\n" + table(f"Clock insertion delay, min / mean / max (ps, {run})",
                        ["sinks", "count"] + [corner.upper() for corner in CORNERS], rows)


# PORT BUDGETS
BUDGET_ROWS = {
    "``col_*``": "col",
    "``cand_*``": "cand",
    "``scan_in[15:0]``": "scan_in_clk",
    "``scan_out[15:0]``": "scan_out_clk",
    "``apb_*`` inputs": "apb_inputs",
    "``apb_*`` outputs": "apb_outputs",
    "``scan_in[16]``": "scan_in_pclk",
    "``scan_out[16]``": "scan_out_pclk",
    "``rst_n``": "rst_n",
    "``presetn``": "presetn",
    "``scan_en``": None,
}


def notes_budgets(path):
    """The first four columns of the notes' own port budget table."""
    with open_text(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.startswith(".. table:: Port budgets")), None)
    if start is None:
        raise FigureError(f"{path}: no Port budgets table")
    borders = [index for index in range(start + 1, len(lines)) if re.fullmatch(r"\s+=[= ]*", lines[index])]
    if len(borders) < 3:
        raise FigureError(f"{path}: the Port budgets table is not closed")
    border = lines[borders[0]]
    columns = [(match.start(), match.end()) for match in re.finditer(r"=+", border)]

    def cells(line):
        found = []
        for index, (begin, end) in enumerate(columns):
            stop = columns[index + 1][0] if index + 1 < len(columns) else len(line)
            found.append(line[begin:stop].strip())
        return found

    header = cells(lines[borders[0] + 1])
    if header[:4] != ["ports", "clock", "func", "shift"]:
        raise FigureError(f"{path}: the Port budgets table starts with {header[:4]}, not ports, clock, func, shift")
    rows = []
    for line in lines[borders[1] + 1:borders[2]]:
        row = cells(line)
        if row[0] not in BUDGET_ROWS:
            raise FigureError(f"{path}: port budget row '{row[0]}' has no port group")
        rows.append(row[:4])
    missing = set(BUDGET_ROWS) - {row[0] for row in rows}
    if missing:
        raise FigureError(f"{path}: the Port budgets table lacks {', '.join(sorted(missing))}")
    return rows


def budget_table(figures, run):
    ss_path, ss = figures["ss"]
    ff_path, ff = figures["ff"]
    setup = need(ss, "port_slack", ss_path)
    hold = need(ff, "port_slack", ff_path)
    rows = []
    for ports, clock, func, shift in notes_budgets(NOTES):
        key = BUDGET_ROWS[ports]
        if key is None:
            slack = "not timed"
        else:
            entry = need(setup, key, f"{ss_path}, port_slack")
            if need(entry, "check", f"{ss_path}, port_slack, {key}") != "setup":
                raise FigureError(f"{ss_path}, port_slack, {key}: not a setup check")
            late = signed(numeric(entry, "slack", f"{ss_path}, port_slack, {key}"))
            if "no hold" in func:
                early = "--"
            else:
                entry = need(hold, key, f"{ff_path}, port_slack")
                if need(entry, "check", f"{ff_path}, port_slack, {key}") != "hold":
                    raise FigureError(f"{ff_path}, port_slack, {key}: not a hold check")
                early = signed(numeric(entry, "slack", f"{ff_path}, port_slack, {key}"))
            slack = f"{late} / {early}"
        rows.append([ports, clock, func, shift, slack])
    return table(f"Port budgets, max / min, and {run} slack, setup at SS / hold at FF (ps)",
                 ["ports", "clock", "func", "shift", "slack, SS / FF"], rows)


# SCAN CHAINS
def read_chains(path):
    chains = {}
    members = {}
    with open_text(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line == "chain order instance":
                continue
            if line.startswith("#"):
                match = re.fullmatch(r"# chain (\d+) clock (\S+) (flops|blocks) (\d+) polarity (\S+)", line)
                if not match:
                    raise FigureError(f"{path}:{line_number}: can't read '{line}'")
                chains[int(match.group(1))] = {"clock": match.group(2), "kind": match.group(3),
                                               "length": int(match.group(4)), "polarity": match.group(5)}
                continue
            match = re.fullmatch(r"(\d+) (\d+) (\S+)", line)
            if not match:
                raise FigureError(f"{path}:{line_number}: can't read '{line}'")
            members.setdefault(int(match.group(1)), []).append((int(match.group(2)), match.group(3)))
    if not chains:
        raise FigureError(f"{path}: no chains")
    for index, chain in chains.items():
        listed = sorted(members.get(index, []))
        if len(listed) != chain["length"] or [order for order, _ in listed] != list(range(chain["length"])):
            raise FigureError(f"{path}: chain {index} lists {len(listed)} members, not {chain['length']} in order")
        chain["members"] = [name for _, name in listed]
    if sorted(chains) != list(range(len(chains))):
        raise FigureError(f"{path}: chains are not numbered 0 to {len(chains) - 1}")
    return chains


def scan_table(build, run):
    top_path = os.path.join(build, "eid_top", "scan_chains.txt")
    tile_path = os.path.join(build, "eid_tile", "scan_chains.txt")
    top = read_chains(top_path)
    tile = read_chains(tile_path)
    rows = []
    total = 0
    longest = 0
    for index in sorted(top):
        chain = top[index]
        if chain["kind"] == "blocks":
            # The top's list marks a chain through tiles by its count of tiles
            # only, so the polarity comes from the tile's own list.
            if index not in tile:
                raise FigureError(f"{tile_path}: no chain {index} for {top_path}'s chain {index}")
            tiles = []
            for name in chain["members"]:
                match = re.fullmatch(r"gen_tile\[(\d+)\]\.u_tile", name)
                if not match:
                    raise FigureError(f"{top_path}: chain {index} passes {name}, which is no tile")
                tiles.append(int(match.group(1)))
            inverted = tile[index]["polarity"] == "inverted" and len(tiles) % 2 == 1
            length = len(tiles) * tile[index]["length"]
            flops = f"{grouped(length)} ({len(tiles)} x {grouped(tile[index]['length'])})"
            order = (f"tiles {tiles[0]} to {tiles[-1]}" if tiles == list(range(tiles[0], tiles[-1] + 1))
                     else "tiles " + ", ".join(str(tile_index) for tile_index in tiles))
            route = ("chain {} of " + order, index)
        else:
            if chain["polarity"] not in ("true", "inverted"):
                raise FigureError(f"{top_path}: chain {index} has polarity {chain['polarity']}")
            inverted = chain["polarity"] == "inverted"
            length = chain["length"]
            flops = grouped(length)
            route = ("top flops", index)
        total += length
        longest = max(longest, length)
        rows.append([index, f"``{chain['clock']}``", flops, route, "inverted" if inverted else "true", chain["kind"]])

    # Neighbouring chains with the same figures share a row.
    merged = []
    for row in rows:
        last = merged[-1] if merged else None
        if (last and last[1:3] == row[1:3] and last[3][0] == row[3][0] and last[4:] == row[4:]
                and last[0][1] + 1 == row[0]):
            last[0] = (last[0][0], row[0])
            continue
        merged.append([(row[0], row[0])] + row[1:])
    table_rows = []
    for (first, last), clock, flops, (route, _), polarity, kind in merged:
        if first == last:
            table_rows.append([str(first), clock, flops, route.format(first), polarity])
            continue
        chains = f"{first} {'and' if last == first + 1 else 'to'} {last}"
        table_rows.append([chains, clock, flops if kind == "blocks" else f"{flops} each",
                           route.format("``k``"), polarity])
    text = paragraph(f"The block has {len(top)} chains with {grouped(total)} flops on them. "
                     f"The longest chain, {grouped(longest)} flops, sets the shift time.")
    return text + "\n" + table(f"Scan chains ({run})", ["chain", "clock", "flops", "route", "at ``scan_out``"], table_rows)


# DOCUMENT
def main(arguments):
    if len(arguments) != 3:
        raise FigureError("usage: integration_figures.py BUILD_DIR OUTPUT.rst RUN_NAME")
    build, output, run = arguments
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise FigureError("FLOW_HOME is not set, so the SRAM's LEF can't be found")
    sram_lef = os.path.join(flow_home, "platforms", "asap7", "lef", f"{SRAM}.lef")

    figures = corner_figures(build)
    paths = {level: os.path.join(build, "signoff", level, "report.json") for level in ("eid_tile", "eid_top")}
    reports = {level: read_json(path) for level, path in paths.items()}
    top = read_def(os.path.join(build, "eid_top", "6_final.def"), ("COMPONENTS", "PINS", "SPECIALNETS"))
    tile = read_def(os.path.join(build, "eid_tile", "6_final.def"), ())
    pins = pin_geometry(top)

    title = f"Russellite-EID integration figures of {run}"
    parts = [
        ".. Generated by doc/integration_figures.py from a finished build. Do not edit by hand.\n",
        f"{title}\n{'=' * len(title)}\n",
        paragraph(f"These are the figures of run {run} for Russellite-EID integration notes, read from the "
                  "run's final databases, parasitics and sign-off reports. The notes define each figure. "
                  "A placement gives the lower-left corner of the instance."),
        section("Outline"),
        outline(top, tile, sram_lef, run),
        section("Pins"),
        signal_pins(top, pins, run),
        ring_pins(top, pins, run),
        section("Supply grid"),
        supply_straps(top, run),
        ir_table(reports["eid_top"], reports["eid_tile"], paths, run),
        section("Clocks"),
        clock_table(figures, run),
        section("Port budgets"),
        paragraph("The budgets are those of the notes. The slack is measured in func mode, setup at SS and "
                  "hold at FF."),
        budget_table(figures, run),
        section("Scan"),
        scan_table(build, run),
        section("Sign-off figures"),
        signoff_table(reports, paths, run),
    ]
    text = "\n".join(parts).rstrip() + "\n"
    partial = output + ".part"
    with open(partial, "w") as handle:
        handle.write(text)
    os.replace(partial, output)


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except FigureError as error:
        sys.exit(f"integration_figures.py: {error}")
