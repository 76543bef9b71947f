#!/usr/bin/env python3
"""Hold a placed level, its flow settings and the routed slice's supply vias to the floorplan and scan targets."""

import argparse
import fnmatch
import glob
import json
import os
import re
import sys

UTILIZATION_TOLERANCE = 1.0   # percentage points around the slice's target
CHANNEL_LIMIT = 12.0          # um between slices
SLVT_LIMIT = 32.0             # percent of cells
TAP_LIMIT = 30.0              # um from a point of a row to a tap centre in it, the kit's rule
TAP_CELLS = ("TAPCELL", "FILLER", "DECAP")
EXPECTED_TOP_LAYER = {"slice": "M6", "top": "M7"}
SLICES = 8
ROW_HEIGHT = 0.27
MEMORY = "fakeram7_256x32"
PIN_LAYER = "M4"               # every signal pin of the memory, on its left edge
PIN_EDGE_CUTS = {"V3", "V4"}   # cut layers that land on or leave M4
PIN_EDGE_KEEP_OUT = 0.2        # um from a supply via to a memory's pins


class CheckError(Exception):
    """An input that the check cannot read."""


def plain(name):
    return name.replace("\\", "")


# LEF

def read_lef(paths, masters):
    for path in paths:
        master = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = {"width": 0.0, "height": 0.0, "class": "", "pins": {}}
                    masters[words[1]] = master
                    pin = None
                elif master is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    master["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    master["width"], master["height"] = float(words[1]), float(words[3])
                elif words[0] == "PIN":
                    pin = {"direction": "", "rects": [], "layers": []}
                    master["pins"][words[1]] = pin
                    layer = None
                elif pin is not None and words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif pin is not None and words[0] == "LAYER":
                    layer = words[1]
                elif pin is not None and words[0] == "RECT":
                    pin["rects"].append(tuple(float(value) for value in words[1:5]))
                    pin["layers"].append(layer)
                elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] in master["pins"]:
                    pin = None


def read_lef_vias(path):
    """Fixed vias of a technology LEF, as lists of (layer, rect) in um."""
    vias = {}
    via = None
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) > 1:
                via = vias.setdefault(words[1], [])
                layer = None
            elif via is None:
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                via.append((layer, tuple(float(value) for value in words[1:5])))
            elif words[0] == "END":
                via = None
    return vias


# DEF

def def_statements(path, section):
    """Statements of one DEF section, each joined onto one line."""
    inside = False
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if not inside:
                if stripped.startswith(section + " "):
                    inside = True
                continue
            if stripped.startswith("END " + section):
                return
            statement.append(stripped)
            if stripped.endswith(";"):
                yield " ".join(statement)
                statement = []
    if not inside:
        raise CheckError(f"{path} has no {section} section")


def read_def(path):
    if not os.path.exists(path):
        raise CheckError(f"{path} does not exist")
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "blockages": []}
    with open(path) as text:
        for line in text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["units"] = float(words[3])
            elif words[0] == "DIEAREA":
                design["die_raw"] = [float(words[i]) for i in (2, 3, 6, 7)]
            elif words[0] == "ROW":
                design["rows"].append({"site": words[2], "x": float(words[3]), "y": float(words[4]),
                                       "count": int(words[7]), "step": float(words[11])})
            elif words[0] == "COMPONENTS":
                break
    if "units" not in design or "die_raw" not in design:
        raise CheckError(f"{path} has no UNITS or DIEAREA")
    scale = design["units"]
    design["die"] = [value / scale for value in design["die_raw"]]
    for row in design["rows"]:
        row["x"] /= scale
        row["y"] /= scale
        row["step"] /= scale

    placement = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        found = placement.search(statement)
        design["components"][words[1]] = {
            "master": words[2],
            "placed": bool(found),
            "x": int(found.group(2)) / scale if found else 0.0,
            "y": int(found.group(3)) / scale if found else 0.0,
            "orient": found.group(4) if found else "N",
        }

    layer = re.compile(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if "+ SPECIAL" in statement or "USE POWER" in statement or "USE GROUND" in statement:
            continue
        shape = layer.search(statement)
        found = placement.search(statement)
        if not shape or not found:
            design["pins"][words[1]] = {"placed": False}
            continue
        x0, y0, x1, y1 = (int(shape.group(i)) for i in range(2, 6))
        design["pins"][words[1]] = {
            "placed": True,
            "layer": shape.group(1),
            "x": (int(found.group(2)) + (x0 + x1) / 2) / scale,
            "y": (int(found.group(3)) + (y0 + y1) / 2) / scale,
        }

    connection = re.compile(r"\( (\S+) (\S+) \)")
    for statement in def_statements(path, "NETS"):
        words = statement.split()
        design["nets"][words[1]] = connection.findall(statement.split("+")[0])

    try:
        for statement in def_statements(path, "BLOCKAGES"):
            design["blockages"].append(statement)
    except CheckError:
        pass
    return design


def read_config(path):
    settings = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"^\s*(?:export\s+)?([A-Z0-9_]+)\s*[?:]?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


# Supply vias

ORIENTATIONS = {
    "N": lambda x, y, width, height: (x, y),
    "S": lambda x, y, width, height: (width - x, height - y),
    "FN": lambda x, y, width, height: (width - x, y),
    "FS": lambda x, y, width, height: (x, height - y),
    "W": lambda x, y, width, height: (height - y, x),
    "E": lambda x, y, width, height: (y, width - x),
    "FE": lambda x, y, width, height: (height - y, width - x),
    "FW": lambda x, y, width, height: (y, x),
}


def oriented(rect, orient, width=0.0, height=0.0):
    """A rect of a master in its placed frame. With no size it turns about the origin, as a via does."""
    if orient not in ORIENTATIONS:
        raise CheckError(f"unknown orientation {orient}")
    x0, y0 = ORIENTATIONS[orient](rect[0], rect[1], width, height)
    x1, y1 = ORIENTATIONS[orient](rect[2], rect[3], width, height)
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def tokens(statement):
    return statement.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def numbers(words):
    return [float(word) for word in words if word not in ("(", ")")]


def viarule_shapes(fields, scale):
    """Shapes of a via that the DEF makes from a via rule, in um about its origin."""
    for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE"):
        if key not in fields:
            raise CheckError(f"via rule without {key}")
    cut_x, cut_y = (float(value) / scale for value in fields["CUTSIZE"])
    space_x, space_y = (float(value) / scale for value in fields["CUTSPACING"])
    bottom, cut, top = fields["LAYERS"]
    enclosure = [float(value) / scale for value in fields["ENCLOSURE"]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", ("1", "1")))
    origin_x, origin_y = (float(value) / scale for value in fields.get("ORIGIN", ("0", "0")))
    offset = [float(value) / scale for value in fields.get("OFFSET", ("0",) * 4)]
    half_x = (columns * cut_x + (columns - 1) * space_x) / 2
    half_y = (rows * cut_y + (rows - 1) * space_y) / 2
    shapes = [(cut, (origin_x - half_x, origin_y - half_y, origin_x + half_x, origin_y + half_y))]
    for layer, (enclose_x, enclose_y), (shift_x, shift_y) in ((bottom, enclosure[0:2], offset[0:2]),
                                                              (top, enclosure[2:4], offset[2:4])):
        centre_x, centre_y = origin_x + shift_x, origin_y + shift_y
        shapes.append((layer, (centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                               centre_x + half_x + enclose_x, centre_y + half_y + enclose_y)))
    return shapes


def read_def_vias(path, scale):
    """Vias that a DEF defines in its VIAS section, as lists of (layer, rect) in um."""
    vias = {}
    try:
        statements = list(def_statements(path, "VIAS"))
    except CheckError:
        return vias
    for statement in statements:
        words = tokens(statement)
        if len(words) < 2 or words[0] != "-":
            raise CheckError(f"cannot read the via {statement[:60]}")
        clauses = [clause.split() for clause in " ".join(words[2:]).rstrip(" ;").split("+") if clause.strip()]
        shapes = []
        fields = {}
        layer = None
        for clause in clauses:
            key = clause[0]
            if key in ("RECT", "POLYGON"):
                layer = clause[1]
                values = numbers(clause[2:])
            elif key == "MASK" and layer is not None:
                values = numbers(clause[2:])
            else:
                fields[key] = clause[1:]
                layer = None
                continue
            if values:
                xs, ys = values[0::2], values[1::2]
                shapes.append((layer, (min(xs) / scale, min(ys) / scale, max(xs) / scale, max(ys) / scale)))
        if "VIARULE" in fields:
            shapes = viarule_shapes(fields, scale)
        if not shapes:
            raise CheckError(f"the via {words[1]} has no shapes")
        vias[words[1]] = shapes
    return vias


ROUTING_KEYS = ("ROUTED", "FIXED", "COVER", "SHIELD")


def supply_vias(path, scale, via_shapes):
    """Every via in the special wiring of the supply nets, with its shapes in um."""
    found = []
    supply_nets = 0
    for statement in def_statements(path, "SPECIALNETS"):
        words = tokens(statement)
        if "USE" not in words or words[words.index("USE") + 1] not in ("POWER", "GROUND"):
            continue
        supply_nets += 1
        net = words[1]
        position = words.index("+")
        routing = False
        point = None
        while position < len(words):
            word = words[position]
            if word == ";":
                break
            if word == "+":
                key = words[position + 1]
                if key in ROUTING_KEYS:
                    routing = True
                    position += 3 if key == "SHIELD" else 2
                    position += 2
                    point = None
                elif routing and key in ("SHAPE", "MASK", "STYLE"):
                    position += 3
                elif routing and key in ("RECT", "POLYGON"):
                    position += 3
                    while position < len(words) and words[position] == "(":
                        position += words.index(")", position) - position + 1
                else:
                    routing = False
                    position += 2
                    while position < len(words) and words[position] not in ("+", ";"):
                        position += 1
                continue
            if not routing:
                position += 1
                continue
            if word == "NEW":
                position += 3
                point = None
            elif word == "MASK":
                position += 2
            elif word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                x = point[0] if values[0] == "*" and point else float(values[0]) / scale
                y = point[1] if values[1] == "*" and point else float(values[1]) / scale
                point = (x, y)
                position = end + 1
            else:
                if word not in via_shapes:
                    raise CheckError(f"{net}: {word} is neither a via of the DEF nor of the technology LEF")
                if point is None:
                    raise CheckError(f"{net}: the via {word} has no point")
                position += 1
                orient = "N"
                if position < len(words) and words[position] in ORIENTATIONS:
                    orient = words[position]
                    position += 1
                repeat = (1, 1, 0.0, 0.0)
                if position < len(words) and words[position] == "DO":
                    repeat = (int(words[position + 1]), int(words[position + 3]),
                              float(words[position + 5]) / scale, float(words[position + 6]) / scale)
                    position += 7
                for column in range(repeat[0]):
                    for row in range(repeat[1]):
                        x = point[0] + column * repeat[2]
                        y = point[1] + row * repeat[3]
                        shapes = [(layer, oriented(rect, orient)) for layer, rect in via_shapes[word]]
                        shapes = [(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y))
                                  for layer, rect in shapes]
                        found.append({"net": net, "via": word, "x": x, "y": y, "shapes": shapes})
    if supply_nets == 0:
        raise CheckError(f"{path} has no special net of USE POWER or GROUND")
    return found


# Geometry

def component_box(component, masters):
    master = masters.get(component["master"])
    if master is None:
        raise CheckError(f"no LEF for {component['master']}")
    width, height = master["width"], master["height"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def is_block(master):
    return master["class"].startswith("BLOCK")


def is_physical(name):
    return name.startswith(TAP_CELLS)


def row_boxes(design):
    return [(row["x"], row["y"], row["x"] + row["count"] * row["step"], row["y"] + ROW_HEIGHT)
            for row in design["rows"]]


def nearest_edge(design, x, y):
    x0, y0, x1, y1 = design["die"]
    distances = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
    return min(distances, key=distances.get)


KEYS = {"utilization": "utilization", "keep-outs": "keepouts", "taps": "taps", "orientation": "orientation",
        "pin sides": "pins", "routing layers": "layers", "channels": "channels",
        "SLVT share": "slvt", "scan chains": "chains", "pin-edge vias": "pinvias"}


def read_pending(path):
    """Rows of the pending list, by key."""
    rows = {}
    if path and os.path.exists(path):
        with open(path) as text:
            for line in text:
                words = line.split(None, 1)
                if words and not line.startswith("#"):
                    rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


class Report:
    def __init__(self, quiet=False):
        self.failures = []
        self.failed_checks = []
        self.counts = {}
        self.quiet = quiet

    def check(self, name, problems, summary):
        if problems:
            self.failed_checks.append(name)
            self.counts[name] = len(problems)
            for problem in problems[:12]:
                self.failures.append(f"{name}: {problem}")
            if len(problems) > 12:
                self.failures.append(f"{name}: and {len(problems) - 12} more")
            if not self.quiet:
                print(f"FAIL {name}: {problems[0]}" + (f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""))
        elif not self.quiet:
            print(f"PASS {name}: {summary}")


# Checks

def check_utilization(report, start, masters, settings):
    target = float(settings.get("SLICE_UTILIZATION", "nan"))
    if target != target:
        raise CheckError("the configuration has no SLICE_UTILIZATION")
    rows = row_boxes(start)
    if not rows:
        raise CheckError("the floorplan DEF has no rows")
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    for component in start["components"].values():
        box = component_box(component, masters)
        used += (box[2] - box[0]) * (box[3] - box[1])
    utilization = 100 * used / core_area
    problems = []
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization at start is {utilization:.2f}%, target {target:.0f}% "
                        f"within {UTILIZATION_TOLERANCE} points")
    report.check("utilization", problems, f"{utilization:.2f}% of a {core_area:.0f} um2 core at start")


def check_keepouts(report, start, placed, masters, settings):
    halo_x = float(settings.get("MACRO_ROWS_HALO_X", "nan"))
    halo_y = float(settings.get("MACRO_ROWS_HALO_Y", "nan"))
    if halo_x != halo_x or halo_y != halo_y:
        raise CheckError("the configuration has no MACRO_ROWS_HALO_X or _Y")
    problems = []
    keepouts = []
    for name, component in placed["components"].items():
        if is_block(masters[component["master"]]):
            box = component_box(component, masters)
            keepouts.append((plain(name), (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)))
    cells = 0
    for name, component in placed["components"].items():
        if is_block(masters[component["master"]]) or not component["placed"]:
            continue
        cells += 1
        box = component_box(component, masters)
        for macro, keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"cell {plain(name)} lies in the keep-out of {macro}")
    for index, row in enumerate(row_boxes(start)):
        for macro, keepout in keepouts:
            if overlaps(row, keepout):
                problems.append(f"row {index} enters the keep-out of {macro}")
    report.check("keep-outs", problems,
                 f"{cells} cells and {len(start['rows'])} rows clear of {len(keepouts)} blocks by {halo_x} x {halo_y} um")


def check_taps(report, placed, masters):
    """Every point of every row piece lies within TAP_LIMIT of a tap in that piece.

    A tap serves both wells of its own row, so a cell on a covered row piece
    is served on both of its wells. Taps in the rows above and below are not
    counted, which is stricter than the rule."""
    rows = row_boxes(placed)
    if not rows:
        raise CheckError("the placed DEF has no rows")
    centres = {}
    for component in placed["components"].values():
        if masters[component["master"]]["class"] == "CORE WELLTAP" and component["placed"]:
            box = component_box(component, masters)
            centres.setdefault(round(box[1] * 1000), []).append((box[0] + box[2]) / 2)
    problems = []
    worst = 0.0
    pieces = {}
    for row in rows:
        key = round(row[1] * 1000)
        pieces.setdefault(key, []).append(row)
        inside = sorted(x for x in centres.get(key, []) if row[0] <= x <= row[2])
        where = f"row piece at y {row[1]:.3f} from x {row[0]:.3f} to {row[2]:.3f}"
        if not inside:
            problems.append(f"{where} has no tap")
            continue
        gaps = [(right - left) / 2 for left, right in zip(inside, inside[1:])]
        far = max([inside[0] - row[0], row[2] - inside[-1]] + gaps)
        worst = max(worst, far)
        if far > TAP_LIMIT:
            problems.append(f"{where} has a point {far:.1f} um from its nearest tap, limit {TAP_LIMIT:.0f} um")
    cells = 0
    for name, component in placed["components"].items():
        master = masters[component["master"]]
        if is_block(master) or master["class"] == "CORE WELLTAP" or not component["placed"]:
            continue
        cells += 1
        box = component_box(component, masters)
        centre = (box[0] + box[2]) / 2
        if not any(row[0] <= centre <= row[2] for row in pieces.get(round(box[1] * 1000), [])):
            problems.append(f"cell {plain(name)} stands on no row piece, so no tap serves it")
    report.check("taps", problems, f"{len(rows)} row pieces and {cells} cells within {worst:.1f} um "
                 f"of a tap in their row, limit {TAP_LIMIT:.0f} um")


def pin_edge_x(component, master):
    """x of the macro side that carries its signal pins, and the direction it faces."""
    xs = [rect[0] for pin in master["pins"].values() if pin["direction"] != "INOUT" for rect in pin["rects"]]
    if not xs:
        raise CheckError(f"{component['master']} has no signal pins")
    on_left = min(xs) < master["width"] / 2
    mirrored = component["orient"] in ("FN", "S")
    if on_left != mirrored:
        return component["x"], -1
    return component["x"] + master["width"], 1


def check_orientation(report, level, start, placed, masters, settings):
    problems = []
    count = 0
    if level == "slice":
        halo = float(settings.get("MACRO_ROWS_HALO_X", "2"))
        rows = row_boxes(start)
        for name, component in placed["components"].items():
            master = masters[component["master"]]
            if not is_block(master):
                continue
            count += 1
            edge, direction = pin_edge_x(component, master)
            box = component_box(component, masters)
            near = edge + direction * (halo + 0.5)
            covered = 0.0
            for row in rows:
                if row[0] <= near <= row[2] and box[1] <= row[1] and row[3] <= box[3]:
                    covered += row[3] - row[1]
            if covered < 0.9 * (box[3] - box[1]):
                side = "east" if direction > 0 else "west"
                problems.append(f"{plain(name)} ({component['orient']}) has its pins on the {side} side, "
                                f"which faces no logic rows")
    else:
        for name, component in placed["components"].items():
            if component["master"] == "oam_slice":
                count += 1
                if component["orient"] != "N":
                    problems.append(f"{plain(name)} is in orientation {component['orient']}, not R0")
    report.check("orientation", problems, f"{count} blocks face their logic")


def slice_pin_rules(placed, masters):
    """Edge and x range for each slice pin."""
    pair = None
    tx = sorted((c for n, c in placed["components"].items()
                 if "tx_state" in n and is_block(masters[c["master"]])), key=lambda c: c["x"])
    if len(tx) == 2:
        pair = (component_box(tx[0], masters)[0], component_box(tx[1], masters)[2])
    rules = {}
    for name in placed["pins"]:
        if name.startswith("pkt_"):
            rules[name] = ("north", pair, "over the centre pair")
        else:
            rules[name] = ("south", None, "")
    return rules


def top_pin_rules(placed, masters):
    slices = sorted((c for n, c in placed["components"].items() if c["master"] == "oam_slice"),
                    key=lambda c: c["x"])
    if len(slices) != SLICES:
        raise CheckError(f"the top has {len(slices)} slices")
    spans = [(component_box(c, masters)[0], component_box(c, masters)[2]) for c in slices]
    die = placed["die"]
    middle = (die[0] + die[2]) / 2
    widths = {}
    for name in placed["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    rules = {}
    for name in placed["pins"]:
        match = re.match(r"^(.*)\[(\d+)\]$", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, 0)
        per_slice = max(1, widths.get(base, 1) // SLICES)
        if base.startswith("pkt_"):
            rules[name] = ("north", spans[bit // per_slice], f"above slice {bit // per_slice}")
        elif base.startswith("fr_cmd_"):
            rules[name] = ("south", spans[bit // per_slice], f"below slice {bit // per_slice}")
        elif base.startswith("fr_alarm_") or base in ("alarm_clk", "alarm_rst_n"):
            rules[name] = ("south", (die[0], spans[0][0]), "at the west end")
        elif base in ("clk", "rst_n"):
            rules[name] = ("south", (middle - 0.05 * (die[2] - die[0]), middle + 0.05 * (die[2] - die[0])),
                           "at the middle")
        elif base.startswith("s_axi_") or base in ("axi_clk", "axi_rst_n", "irq"):
            rules[name] = ("west", None, "")
        elif base.startswith("scan_") or base == "test_mode":
            rules[name] = ("south", None, "")
        else:
            rules[name] = ("none", None, "has no rule")
    return rules


def check_pins(report, level, placed, masters):
    rules = slice_pin_rules(placed, masters) if level == "slice" else top_pin_rules(placed, masters)
    problems = []
    for name, pin in sorted(placed["pins"].items()):
        edge, span, where = rules[name]
        if edge == "none":
            problems.append(f"{name} {where}")
            continue
        if not pin["placed"]:
            problems.append(f"{name} is not placed")
            continue
        actual = nearest_edge(placed, pin["x"], pin["y"])
        if actual != edge:
            problems.append(f"{name} is on the {actual} edge, not the {edge}")
        elif span is not None and not span[0] <= pin["x"] <= span[1]:
            problems.append(f"{name} at x {pin['x']:.3f} is not {where} ({span[0]:.3f} to {span[1]:.3f})")
        elif span is None and where:
            problems.append(f"{name} cannot be placed {where}: no such pair")
    report.check("pin sides", problems, f"{len(placed['pins'])} pins on their edges")


def check_layers(report, level, placed, settings):
    problems = []
    top_layer = settings.get("MAX_ROUTING_LAYER")
    expected = EXPECTED_TOP_LAYER[level]
    if top_layer != expected:
        problems.append(f"MAX_ROUTING_LAYER is {top_layer}, the {level} may route up to {expected} only")
    limit = int(expected[1:])
    for name, pin in placed["pins"].items():
        if pin["placed"] and int(pin["layer"][1:]) > limit:
            problems.append(f"pin {name} is on {pin['layer']}, above {expected}")
    report.check("routing layers", problems, f"signals on M1 to {expected}")


def check_channels(report, placed, masters):
    slices = sorted((component_box(c, masters) for c in placed["components"].values()
                     if c["master"] == "oam_slice"), key=lambda box: box[0])
    problems = []
    gaps = []
    for west, east in zip(slices, slices[1:]):
        gap = east[0] - west[2]
        gaps.append(gap)
        if gap > CHANNEL_LIMIT or gap < 0:
            problems.append(f"channel of {gap:.3f} um at x {west[2]:.3f}, limit {CHANNEL_LIMIT} um")
    report.check("channels", problems, f"{len(gaps)} channels, widest {max(gaps, default=0):.3f} um")


def check_slvt(report, placed):
    cells = [c["master"] for n, c in placed["components"].items() if not is_physical(n)
             and c["master"].split("_ASAP7_75t_")[-1] in ("R", "L", "SL")
             and not c["master"].startswith(TAP_CELLS)]
    if not cells:
        raise CheckError("the placed DEF has no standard cells")
    slvt = sum(1 for master in cells if master.endswith("_ASAP7_75t_SL"))
    share = 100 * slvt / len(cells)
    problems = [f"{share:.1f}% of {len(cells)} cells are SLVT, limit {SLVT_LIMIT:.0f}%"] if share > SLVT_LIMIT else []
    report.check("SLVT share", problems, f"{share:.1f}% of {len(cells)} cells")


def memory_pin_columns(path, masters, scale):
    """The box around each memory's signal pins, placed."""
    master = masters.get(MEMORY)
    if master is None:
        raise CheckError(f"no LEF for {MEMORY}")
    rects = [rect for pin in master["pins"].values() if pin["direction"] != "INOUT"
             for layer, rect in zip(pin["layers"], pin["rects"]) if layer == PIN_LAYER]
    if not rects:
        raise CheckError(f"{MEMORY} has no signal pins on {PIN_LAYER}")
    column = (min(r[0] for r in rects), min(r[1] for r in rects), max(r[2] for r in rects), max(r[3] for r in rects))
    placement = re.compile(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    columns = {}
    for statement in def_statements(path, "COMPONENTS"):
        words = statement.split()
        if words[2] != MEMORY:
            continue
        found = placement.search(statement)
        if not found:
            raise CheckError(f"{plain(words[1])} is not placed")
        x, y = int(found.group(1)) / scale, int(found.group(2)) / scale
        box = oriented(column, found.group(3), master["width"], master["height"])
        columns[plain(words[1])] = (box[0] + x, box[1] + y, box[2] + x, box[3] + y)
    return columns


def def_units(path):
    with open(path) as text:
        for line in text:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                return float(words[3])
            if words and words[0] == "COMPONENTS":
                break
    raise CheckError(f"{path} has no UNITS")


def rect_distance(a, b):
    dx = max(0.0, b[0] - a[2], a[0] - b[2])
    dy = max(0.0, b[1] - a[3], a[1] - b[3])
    return (dx * dx + dy * dy) ** 0.5


def check_pin_edge_vias(report, layouts, masters, tech_vias):
    """No supply via on V3 or V4 comes within PIN_EDGE_KEEP_OUT of a memory's pin column."""
    problems = []
    summaries = []
    for stage, path in layouts:
        if not os.path.exists(path):
            raise CheckError(f"{path} does not exist")
        scale = def_units(path)
        via_shapes = dict(tech_vias)
        via_shapes.update(read_def_vias(path, scale))
        columns = memory_pin_columns(path, masters, scale)
        if not columns:
            raise CheckError(f"{path} has no {MEMORY}")
        vias = [via for via in supply_vias(path, scale, via_shapes)
                if PIN_EDGE_CUTS & {layer for layer, rect in via["shapes"]}]
        if not vias:
            raise CheckError(f"{path} has no supply via on {' or '.join(sorted(PIN_EDGE_CUTS))}")
        nearest = (float("inf"), "")
        for via in vias:
            for memory, column in columns.items():
                distance = min(rect_distance(rect, column) for layer, rect in via["shapes"])
                if distance < nearest[0]:
                    nearest = (distance, memory)
                if distance < PIN_EDGE_KEEP_OUT - 1e-6:
                    problems.append(f"{stage}: {via['net']} via {via['via']} at ({via['x']:.3f}, {via['y']:.3f}) "
                                    f"comes {distance:.3f} um from the pins of {memory}, "
                                    f"keep-out {PIN_EDGE_KEEP_OUT} um")
        summaries.append(f"{stage}, {len(vias)} supply vias on {' or '.join(sorted(PIN_EDGE_CUTS))} beside "
                         f"{len(columns)} memories, nearest {nearest[0]:.3f} um from the pins of {nearest[1]}")
    report.check("pin-edge vias", problems,
                 "; ".join(summaries) + f", keep-out {PIN_EDGE_KEEP_OUT} um")


# Chains

class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.net_of = {}
        self.driver = {}
        self.loads = {}
        for net, pins in design["nets"].items():
            for owner, pin in pins:
                self.net_of[(owner, pin)] = net
                if owner == "PIN":
                    direction = "OUTPUT" if self.port_is_input(pin) else "INPUT"
                else:
                    direction = self.pin_direction(owner, pin)
                if direction == "OUTPUT":
                    self.driver[net] = (owner, pin)
                else:
                    self.loads.setdefault(net, []).append((owner, pin))

    def port_is_input(self, port):
        return port in self.design["inputs"]

    def pin_direction(self, component, pin):
        master = self.masters[self.design["components"][component]["master"]]
        if pin not in master["pins"]:
            raise CheckError(f"{component} has no pin {pin}")
        return master["pins"][pin]["direction"]

    def master(self, component):
        return self.design["components"][component]["master"]


def port_directions(path):
    inputs = set()
    for statement in def_statements(path, "PINS"):
        words = statement.split()
        if "DIRECTION INPUT" in statement:
            inputs.add(words[1])
    return inputs


PASS_THROUGH = ("BUF", "INV", "HB")


def scan_successors(netlist, net):
    """SI pins and ports reached from a net through buffers and inverters."""
    found = []
    seen = set()
    stack = [net]
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for owner, pin in netlist.loads.get(current, []):
            if owner == "PIN":
                found.append(("PIN", pin))
            elif pin == "SI":
                found.append((owner, pin))
            elif netlist.master(owner).startswith(PASS_THROUGH):
                output = netlist.net_of.get((owner, "Y"))
                if output:
                    stack.append(output)
    return found


def clock_root(netlist, component, cache):
    net = netlist.net_of.get((component, "CLK"))
    path = []
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        path.append(net)
        owner, pin = netlist.driver.get(net, (None, None))
        if owner is None:
            root = None
            break
        if owner == "PIN":
            root = pin
            break
        master = netlist.master(owner)
        if master.startswith("ICG"):
            net = netlist.net_of.get((owner, "CLK"))
        elif master.startswith(PASS_THROUGH) or master.startswith("CKINV"):
            net = netlist.net_of.get((owner, "A"))
        else:
            root = None
            break
    else:
        root = None
    for visited in path:
        cache[visited] = root
    return root


def fanin_flops(netlist, net, depth):
    owner, pin = netlist.driver.get(net, (None, None))
    if owner is None or owner == "PIN":
        return set()
    master = netlist.master(owner)
    if master.startswith("SDF"):
        return {owner}
    if depth == 0 or is_block(netlist.masters[master]):
        return set()
    found = set()
    for input_pin, data in netlist.masters[master]["pins"].items():
        if data["direction"] == "INPUT" and (owner, input_pin) in netlist.net_of:
            found |= fanin_flops(netlist, netlist.net_of[(owner, input_pin)], depth - 1)
    return found


def check_chains(report, placed, masters, settings, placed_path):
    chains_setting = settings.get("SCAN_CHAINS", "").split()
    if not chains_setting:
        raise CheckError("the configuration has no SCAN_CHAINS")
    placed["inputs"] = port_directions(placed_path)
    netlist = Netlist(placed, masters)
    flops = sorted(name for name, c in placed["components"].items() if c["master"].startswith("SDF"))
    problems = []
    if not flops:
        problems.append("the design has no scan flops")
    plain_flops = [name for name, c in placed["components"].items()
                   if re.match(r"^(DFF|DHL|DLL)", c["master"])]
    for name in plain_flops:
        problems.append(f"{plain(name)} is a {placed['components'][name]['master']}, not a scan flop")

    # Synchronizer stages
    patterns = settings.get("SCAN_SYNC_PATTERNS", "").split()
    groups = {}
    for name in flops:
        parent = re.sub(r"[./][^./]+$", "", plain(name))
        if any(fnmatch.fnmatchcase(parent, pattern) for pattern in patterns):
            groups.setdefault(parent, []).append(name)
    first_stages = set()
    follows = {}
    for parent, stages in groups.items():
        members = set(stages)
        for stage in stages:
            sources = fanin_flops(netlist, netlist.net_of.get((stage, "D")), 3) & members - {stage}
            if len(sources) == 1:
                follows[stage] = sources.pop()
            else:
                first_stages.add(stage)

    # Follow every chain from its scan input
    on_chain = {}
    clock_cache = {}
    lengths = {}
    for entry in chains_setting:
        domain, index = entry.split(":")
        port_in, port_out = f"scan_in[{index}]", f"scan_out[{index}]"
        net = netlist.net_of.get(("PIN", port_in))
        if net is None:
            problems.append(f"chain {index} has no {port_in}")
            continue
        chain = []
        ended = False
        while True:
            successors = [s for s in scan_successors(netlist, net) if s[0] != "PIN" or s[1] == port_out]
            flops_next = [s for s in successors if s[0] != "PIN"]
            if any(s[0] == "PIN" for s in successors) and not flops_next:
                ended = True
                break
            if len(flops_next) != 1:
                problems.append(f"chain {index} forks or stops after {len(chain)} flops "
                                f"({len(flops_next)} scan inputs follow)")
                break
            flop = flops_next[0][0]
            if flop in on_chain:
                problems.append(f"{plain(flop)} is on chains {on_chain[flop]} and {index}")
                break
            on_chain[flop] = index
            chain.append(flop)
            root = clock_root(netlist, flop, clock_cache)
            if root != domain:
                problems.append(f"{plain(flop)} on chain {index} ({domain}) is clocked from {root}")
            net = netlist.net_of.get((flop, "QN"))
            if net is None:
                problems.append(f"{plain(flop)} on chain {index} drives nothing")
                break
        if not ended:
            continue
        lengths[index] = (domain, len(chain))
        if chain and chain[-1] in first_stages:
            problems.append(f"chain {index} ends on {plain(chain[-1])}, a synchronizer's first stage")
        for position, flop in enumerate(chain):
            if flop in follows and (position == 0 or chain[position - 1] != follows[flop]):
                problems.append(f"{plain(flop)} does not follow its stage {plain(follows[flop])} on chain {index}")

    for flop in flops:
        if flop not in on_chain:
            problems.append(f"{plain(flop)} is on no chain")

    by_domain = {}
    for index, (domain, length) in lengths.items():
        by_domain.setdefault(domain, []).append((length, index))
    for domain, entries in by_domain.items():
        longest = max(entries)[0]
        shortest = min(entries)[0]
        allowed = max(3, 0.01 * longest)
        if longest - shortest > allowed:
            problems.append(f"chains of {domain} run from {shortest} to {longest} flops, "
                            f"more than {allowed:.0f} apart")
    summary = ", ".join(f"{index}: {length}" for index, (domain, length) in sorted(lengths.items(), key=lambda x: int(x[0])))
    report.check("scan chains", problems, f"{len(flops)} scan flops on chains ({summary})")


# Driver

def run(level, platform, config, start_path, placed_path, extra_lefs, quiet=False, routed_path=None):
    masters = {}
    lefs = sorted(glob.glob(os.path.join(platform, "lef", "asap7sc7p5t_28_*_1x_220121a.lef")))
    lefs.append(os.path.join(platform, "lef", "fakeram7_256x32.lef"))
    lefs += extra_lefs
    tech_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")
    for lef in lefs + [tech_lef]:
        if not os.path.exists(lef):
            raise CheckError(f"{lef} does not exist")
    read_lef(lefs, masters)
    settings = read_config(config)
    placed = read_def(placed_path)
    start = read_def(start_path) if start_path else placed
    for design in (start, placed):
        for component in design["components"].values():
            if component["master"] not in masters:
                raise CheckError(f"no LEF for {component['master']}")

    report = Report(quiet)
    if level == "slice":
        check_utilization(report, start, masters, settings)
    check_keepouts(report, start, placed, masters, settings)
    check_taps(report, placed, masters)
    check_orientation(report, level, start, placed, masters, settings)
    check_pins(report, level, placed, masters)
    check_layers(report, level, placed, settings)
    if level == "top":
        check_channels(report, placed, masters)
    check_slvt(report, placed)
    check_chains(report, placed, masters, settings, placed_path)
    if level == "slice":
        layouts = [("placed", placed_path)] + ([("routed", routed_path)] if routed_path else [])
        check_pin_edge_vias(report, layouts, masters, read_lef_vias(tech_lef))
    return report


def run_cases(folder, platform):
    """Every bad case must fail with the message that its case.json expects, and a good one pass."""
    cases = sorted(path for path in glob.glob(os.path.join(folder, "*")) if os.path.isdir(path))
    if not cases:
        print(f"check_floorplan: no cases in {folder}")
        return 1
    missed = 0
    for case in cases:
        with open(os.path.join(case, "case.json")) as text:
            spec = json.load(text)
        lefs = [os.path.join(case, lef) for lef in spec.get("lefs", [])]
        routed = os.path.join(case, spec["routed"]) if spec.get("routed") else None
        try:
            report = run(spec["level"], platform, os.path.join(case, "config.mk"), None,
                         os.path.join(case, "placed.def"), lefs, quiet=True, routed_path=routed)
            failures = report.failures
        except CheckError as error:
            failures = [f"input: {error}"]
        hits = [failure for failure in failures if spec["expect"] in failure]
        if not spec["expect"]:
            if failures:
                missed += 1
                print(f"case {os.path.basename(case)}: MISSED, a good input failed: {failures[0]}")
            else:
                print(f"case {os.path.basename(case)}: passes, as a good input must")
        elif hits:
            print(f"case {os.path.basename(case)}: fails as expected: {hits[0]}")
        else:
            missed += 1
            print(f"case {os.path.basename(case)}: MISSED, expected '{spec['expect']}', got {failures or 'a pass'}")
    print(f"check_floorplan cases: {len(cases) - missed} of {len(cases)} as expected")
    return 1 if missed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=("slice", "top"))
    parser.add_argument("--platform", required=True)
    parser.add_argument("--config")
    parser.add_argument("--start", help="DEF after the floorplan, with taps")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--routed", help="DEF after routing, of the slice")
    parser.add_argument("--lef", nargs="*", default=[], help="LEFs beyond the platform's")
    parser.add_argument("--cases", help="folder of bad inputs, each of which must fail")
    parser.add_argument("--pending", help="the project's list of open items")
    args = parser.parse_args()

    if args.cases:
        sys.exit(run_cases(args.cases, args.platform))
    if not (args.level and args.config and args.placed):
        parser.error("--level, --config and --placed are needed")
    if args.routed and args.level != "slice":
        parser.error("--routed is read for the slice only")
    try:
        report = run(args.level, args.platform, args.config, args.start, args.placed, args.lef,
                     routed_path=args.routed)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"check_floorplan: FAIL, cannot check: {error}")
        sys.exit(1)
    pending = read_pending(args.pending)
    prefix = f"floorplan_{args.level}_"
    failed_keys = {prefix + KEYS[name] for name in report.failed_checks}
    stale = sorted(key for key in pending if key.startswith(prefix) and key not in failed_keys)
    open_keys = sorted(key for key in failed_keys if key in pending)
    unlisted = [failure for failure in report.failures
                if prefix + KEYS[failure.split(":")[0]] not in pending]
    for key in stale:
        print(f"check_floorplan: {key} is on the pending list, but that check passes: remove the row")
    for key in open_keys:
        print(f"check_floorplan: OPEN {key}: {pending[key]}")
    if unlisted or stale:
        count = sum(report.counts[name] for name in report.failed_checks if prefix + KEYS[name] not in pending)
        print(f"check_floorplan: FAIL, {count} problems in the {args.level} and {len(stale)} stale pending rows")
        for failure in unlisted:
            print(f"  {failure}")
        sys.exit(1)
    if open_keys:
        print(f"check_floorplan: OPEN, the {args.level} misses only targets on the pending list")
        return
    print(f"check_floorplan: PASS, the {args.level} meets its floorplan and scan targets")


if __name__ == "__main__":
    main()
