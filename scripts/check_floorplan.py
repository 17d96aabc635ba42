#!/usr/bin/env python3
"""Floorplan and scan check of a placed design"""
import argparse
import math
import os
import re
import sys
import tomllib
from collections import Counter

# Targets of the specification
UTILIZATION_PCT = 53.0
UTILIZATION_TOLERANCE = 1.0
REPAIR_NAME = re.compile(r"(rebuffer|split|wire|max_length|max_cap|load_slew|gate_clone|clone)\d")
ASPECT_TOLERANCE = 0.02
SCAN_CHAINS = 16
CLOCK_PORTS = ("wclk", "fclk")
HOLD_MASTER = "fakeram_256x128"
SNAPSHOT_MASTERS = ("fakeram7_64x256", "fakeram7_64x28")
SNAPSHOT_ROLES = {"taps": "fakeram7_64x256", "tags": "fakeram7_64x28"}
ALLOWED_ORIENTS = {"N": "R0", "FN": "MY"}
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")

# Each layout's aspect ratio and locked limits
LAYOUTS = {
    "release": {"aspect_ratio": 1.6, "limits": "signoff/fsync.limits.toml"},
    "corner": {"aspect_ratio": 1.0, "limits": "signoff/fsync_corner.limits.toml"},
}
LAYOUT_KEYS = ("aspect_ratio", "frozen_core_width", "frozen_core_height", "memory_plan", "pin_order_file", "pin_edges")

# Pin edges: the coordinate that runs along each, and its direction
EDGE_AXES = {"south": "X", "north": "X", "east": "Y", "west": "Y"}
EDGE_COURSES = {"south": "west to east", "north": "west to east", "east": "south to north", "west": "south to north"}


class CheckError(Exception):
    pass


def tcl_words(text):
    """Words of a Tcl list, each braced word without its outer braces."""
    words, word, depth, braced = [], "", 0, False
    for char in text.strip() + " ":
        if depth == 0 and char.isspace():
            if word or braced:
                words.append(word)
            word, braced = "", False
        elif char == "{":
            if depth == 0 and not word:
                braced = True
            else:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise CheckError(f"unbalanced braces in '{text}'")
            if depth or not braced:
                word += char
        else:
            word += char
    if depth:
        raise CheckError(f"unbalanced braces in '{text}'")
    return words


def read_tcl_settings(path):
    settings = {}
    name, value = None, ""
    for line in open(path):
        if name is None:
            found = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if not found:
                continue
            name, value = found.groups()
        else:
            value += " " + line.strip()

        # Read a braced value over as many lines as it takes to close
        if value.count("{") > value.count("}"):
            continue
        if value.startswith("{") and len(tcl_words(value)) == 1:
            value = tcl_words(value)[0]
        settings[name] = value.strip()
        name = None
    return settings


def read_settings(path, layout):
    """The flow's settings, then those of the layout, as flow/settings.tcl sources them."""
    settings = read_tcl_settings(path)
    layout_path = os.path.join(os.path.dirname(path), "layouts", f"{layout}.tcl")
    own = read_tcl_settings(layout_path)
    for key in LAYOUT_KEYS:
        if key not in own:
            raise CheckError(f"{layout_path}: no setting {key}")
    settings.update(own)
    for key in ("utilization", "die_margin", "macro_halo", "macro_channel", "site_width", "signal_layers",
                "clock_layers", "scan_chains", "repair_allowance", "hold_allowance", "tree_sinks_per_buffer",
                "spare_cells", "spare_tie_low", "spare_tie_high", "spare_clusters") + LAYOUT_KEYS:
        if key not in settings:
            raise CheckError(f"{path}: no setting {key}")
    return settings


def pin_edges(settings):
    """Each edge that takes pins, in the settings' order, with its two layers."""
    words = tcl_words(settings["pin_edges"])
    edges = dict(zip(words[0::2], (tcl_words(pair) for pair in words[1::2])))
    if len(words) % 2 or not edges or len(edges) != len(words) // 2:
        raise CheckError(f"cannot read the pin edges '{settings['pin_edges']}'")
    for edge, layers in edges.items():
        if edge not in EDGE_AXES or len(layers) != 2 or layers[0] == layers[1]:
            raise CheckError(f"pin edges: cannot read '{edge} {{{' '.join(layers)}}}'")
    return edges


def memory_plan(settings):
    """Entries of the memory plan, read as the floorplan reads them."""
    plan = []
    for entry in tcl_words(settings["memory_plan"]):
        words = tcl_words(entry)
        if len(words) != 9:
            raise CheckError(f"memory plan: cannot read '{entry}'")
        kind, group, members, from_key, side, top_key, top_rule, orients_key, orients = words
        if from_key != "from" or top_key != "top" or orients_key != "orients" or side not in ("west", "east") \
                or not (kind == "row" and group == "hold" or kind == "stack" and group == "snapshot"):
            raise CheckError(f"memory plan: cannot read '{entry}'")
        orients = tcl_words(orients)
        if not orients or any(orient not in ALLOWED_ORIENTS.values() for orient in orients):
            raise CheckError(f"memory plan: orientations other than R0 and MY in '{entry}'")
        under = re.match(r"^under (\d+) gap ([0-9.]+)$", top_rule)
        if top_rule == "north":
            top = None
        elif under and int(under.group(1)) < len(plan):
            top = (int(under.group(1)), float(under.group(2)))
        else:
            raise CheckError(f"memory plan: cannot read the top '{top_rule}'")
        if kind == "row":
            bounds = tcl_words(members)
            if len(bounds) != 2 or not all(bound.isdigit() for bound in bounds):
                raise CheckError(f"memory plan: cannot read the members '{members}'")
            members = list(range(int(bounds[0]), int(bounds[1]) + 1))
        else:
            members = tcl_words(members)
            if not members or any(member not in SNAPSHOT_ROLES for member in members):
                raise CheckError(f"memory plan: cannot read the members '{members}'")
        plan.append({"kind": kind, "members": members, "side": side, "top": top, "orients": orients})
    rows = [index for entry in plan if entry["kind"] == "row" for index in entry["members"]]
    stacks = [role for entry in plan if entry["kind"] == "stack" for role in entry["members"]]
    if sorted(rows) != list(range(9)) or sorted(stacks) != sorted(SNAPSHOT_ROLES):
        raise CheckError("the memory plan does not place each memory exactly once")
    return plan


def read_lef(paths):
    """Size, class, pin directions and signal pin shapes of each macro, the routing layers in order with their pitches, and site heights."""
    masters, layers, sites, pitches = {}, [], {}, {}
    for path in paths:
        name = None
        pin = None
        layer = None
        site = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and name is None and len(words) == 2:
                site = words[1]
            elif site and words[0] == "SIZE":
                sites[site] = float(words[3])
                site = None
            elif words[0] == "LAYER" and name is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer and words[1] == "ROUTING":
                layers.append(layer)
            elif words[0] == "PITCH" and layer and name is None and words[-1] == ";":
                pitches[layer] = float(words[1])
            elif words[0] == "DIRECTION" and layer and name is None:
                pitches.setdefault("direction", {})[layer] = words[1]
            elif words[0] == "END" and layer and len(words) > 1 and words[1] == layer:
                layer = None
            elif words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": None, "class": None, "pins": {}, "pin_rects": []}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "CLASS" and masters[name]["class"] is None:
                masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and pin and words[0] == "USE":
                use = words[1]
            elif name and pin and words[0] == "RECT" and use not in ("POWER", "GROUND"):
                masters[name]["pin_rects"].append(tuple(float(value) for value in words[-5:-1]))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters, layers, sites, pitches


# A pin shape's corner under each placement orientation
PIN_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "rows": [], "nets": {}, "special_layers": set(), "wire_layers": set(), "tracks": {}}
    section = None
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CheckError(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["die_dbu"] = tuple(int(value) for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.group(1), *(int(value) for value in row.groups()[1:])
        design["rows"].append((site, x / scale, y / scale, (x + count_x * max(step_x, 1)) / scale))
    for track in re.finditer(r"^TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+) ;", text, re.M):
        way, start, count, step, layer = track.groups()
        design["tracks"].setdefault((layer, way), set()).add((int(start), int(count), int(step)))
    design["scale"] = scale

    statement = ""
    for line in text.splitlines():
        stripped = line.strip()
        if re.match(r"^(COMPONENTS|PINS|SPECIALNETS|NETS) \d+ ;", stripped):
            section = stripped.split()[0]
            continue
        if stripped.startswith("END ") and stripped[4:] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        record, statement = statement.strip(), ""
        if section == "COMPONENTS":
            found = re.match(r"- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+) ;", record)
            if not found:
                raise CheckError(f"{path}: unplaced or unread component: {record[:120]}")
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {"master": master, "status": status, "x": int(x) / scale,
                                                    "y": int(y) / scale, "orient": orient}
        elif section == "PINS":
            name = re.match(r"- (\S+)", record).group(1)
            layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
            place = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", record)
            design["special_layers"].update(layer for layer, *_ in layers)
            if "USE POWER" in record or "USE GROUND" in record:
                continue
            if not layers or not place:
                raise CheckError(f"{path}: pin {name} is not placed")
            layer, *corners = layers[0]
            if place.group(4) not in PIN_TURNS:
                raise CheckError(f"{path}: pin {name} has an unknown orientation {place.group(4)}")
            turn = PIN_TURNS[place.group(4)]
            points = [turn(int(x), int(y)) for x, y in ((corners[0], corners[1]), (corners[2], corners[3]))]
            px, py = int(place.group(2)), int(place.group(3))
            way = re.search(r"\+ DIRECTION (\w+)", record)
            design["pins"][unescape(name)] = {"layer": layer, "direction": way.group(1) if way else "",
                                              "box": (px + min(x for x, _ in points), py + min(y for _, y in points),
                                                      px + max(x for x, _ in points), py + max(y for _, y in points))}
        elif section == "SPECIALNETS":
            design["special_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", record))
        elif section == "NETS":
            connections, _, wiring = record.partition(" + ")
            name = unescape(re.match(r"- (\S+)", connections).group(1))
            design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", connections)]
            design["wire_layers"].update(re.findall(r"(?:ROUTED|NEW) (\S+)", wiring))
    if not design["components"] or not design["pins"] or not design["nets"]:
        raise CheckError(f"{path}: components, pins or nets missing")
    return design


def expand_pin_order(path, edges):
    """Pin names of each edge in the order file's order; names before any edge line go on the first edge."""
    orders = {}
    edge = edges[0]
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        heading = re.match(r"^edge (\w+)$", line)
        lanes = re.match(r"^lanes (\d+) (\d+)$", line)
        bus_lanes = re.match(r"^(\w+) lanes (\d+) (\d+)$", line)
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", line)
        names = []
        if heading:
            edge = heading.group(1)
            if edge not in edges:
                raise CheckError(f"{path}: edge {edge} takes no pins in the settings")
            if edge in orders:
                raise CheckError(f"{path}: edge {edge} is given twice")
            orders[edge] = []
            continue
        elif lanes:
            for lane in range(int(lanes.group(1)), int(lanes.group(2)) + 1):
                for name in ("rx_soft", "dec_soft"):
                    names += [f"{name}[{bit}]" for bit in range(4 * lane, 4 * lane + 4)]
        elif bus_lanes:
            for lane in range(int(bus_lanes.group(2)), int(bus_lanes.group(3)) + 1):
                names += [f"{bus_lanes.group(1)}[{bit}]" for bit in range(4 * lane, 4 * lane + 4)]
        elif bus:
            names += [f"{bus.group(1)}[{bit}]" for bit in range(int(bus.group(2)), int(bus.group(3)) + 1)]
        elif re.match(r"^\w+$", line):
            names.append(line)
        else:
            raise CheckError(f"{path}: cannot read '{line}'")
        orders.setdefault(edge, []).extend(names)
    return orders


class Report:
    def __init__(self):
        self.failures = 0

    def item(self, name, good, detail):
        print(f"{'ok  ' if good else 'FAIL'} {name}: {detail}")
        self.failures += not good


def placed_box(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_settings(settings, limits, layers, aspect_target, report):
    utilization = 100 * float(settings["utilization"])
    report.item("settings utilization", abs(utilization - UTILIZATION_PCT) < 1e-6, f"{utilization:g}% (target {UTILIZATION_PCT:g}%)")
    aspect = float(settings["aspect_ratio"])
    report.item("settings aspect ratio", abs(aspect - aspect_target) < 1e-6, f"{aspect:g} (target {aspect_target:g})")
    chains = dict(zip(settings["scan_chains"].split()[0::2], map(int, settings["scan_chains"].split()[1::2])))
    report.item("settings scan chains", sum(chains.values()) == SCAN_CHAINS and set(chains) == set(CLOCK_PORTS),
                f"{chains} (target {SCAN_CHAINS} over {', '.join(CLOCK_PORTS)})")
    top = limits["routing"]["top_layer"]
    for key in ("signal_layers", "clock_layers"):
        low, high = settings[key].split("-")
        good = low in layers and high in layers and layers.index(high) <= layers.index(top)
        report.item(f"settings {key}", good, f"{low} to {high} (top {top})")
    return chains


def check_outline(design, settings, limits, report):
    """The die is the frozen outline of the settings, within the locked die-area goal."""
    margin = float(settings["die_margin"])
    width = float(settings["frozen_core_width"]) + 2 * margin
    height = float(settings["frozen_core_height"]) + 2 * margin
    x0, y0, x1, y1 = design["die"]
    same = abs(x0) < 1e-6 and abs(y0) < 1e-6 and abs(x1 - width) < 1e-6 and abs(y1 - height) < 1e-6
    report.item("frozen outline", same, f"die {x1 - x0:.3f} x {y1 - y0:.3f} um (frozen {width:.3f} x {height:.3f} um)")
    goals = [goal for goal in limits.get("goal", []) if goal.get("figure") == "die_area_um2"]
    if len(goals) != 1 or "max" not in goals[0]:
        raise CheckError("the limits hold no single die_area_um2 goal with a max")
    area = (x1 - x0) * (y1 - y0)
    report.item("die area", area <= goals[0]["max"], f"{area:.1f} um2 (goal at most {goals[0]['max']:g})")


# Stages in flow order; the floorplan's allowances count what the stages
# after a DEF's own still add
STAGES = ["floorplan", "scan", "power", "global", "stitch", "spares", "place", "cts", "route", "base", "eco", "final"]


def spare_cluster(settings):
    """Masters of one spare cluster, each with its count."""
    words = settings["spare_cells"].split()
    cluster = dict(zip(words[0::2], map(int, words[1::2])))
    cluster[settings["spare_tie_low"]] = cluster.get(settings["spare_tie_low"], 0) + 2
    cluster[settings["spare_tie_high"]] = cluster.get(settings["spare_tie_high"], 0) + 1
    return cluster


def check_utilization(design, masters, sites, settings, stage, aspect_target, report):
    rows = design["rows"]
    if not rows:
        raise CheckError("the DEF has no rows")
    core = (min(r[1] for r in rows), min(r[2] for r in rows), max(r[3] for r in rows),
            max(r[2] + sites[r[0]] for r in rows))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = 0.0
    cells = 0.0
    sinks = 0
    placed_spares = 0.0
    repaired = 0.0
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None or master["size"] is None:
            raise CheckError(f"no LEF size for {component['master']}")
        if master["class"] == "CORE SPACER" or component["master"].startswith(("FILLER", "DECAP")):
            continue
        area = master["size"][0] * master["size"][1]
        used += area
        if name.startswith("spare_"):
            placed_spares += area
            continue
        if master["class"].startswith("BLOCK"):
            sinks += 1
        elif not component["master"].startswith("TAPCELL"):
            cells += area
            if REPAIR_NAME.match(name):
                repaired += area
            if re.match(r"(DFF|SDF)", component["master"]):
                sinks += 1

    # Add what the later stages are planned to add, as the floorplan does:
    # the planned spare clusters, placement repair and hold repair as shares
    # of the cell area, and one BUFx4 for every so many clock sinks for the
    # tree. Spare cells count as used area only, since the shares and the
    # tree were planned on the synthesized netlist.
    if stage not in STAGES:
        raise CheckError(f"unknown stage {stage}")
    position = STAGES.index(stage)
    growth = 0.0
    if position < STAGES.index("spares"):
        spares = 0.0
        for cell, count in spare_cluster(settings).items():
            width, height = masters[cell]["size"]
            spares += int(settings["spare_clusters"]) * count * width * height
        growth += spares
        spare_text = f"spare allowance {spares:.1f} um2 for {settings['spare_clusters']} clusters"
    else:
        spare_text = f"spares placed {placed_spares:.1f} um2"
    # Timing-driven global placement already buffers, so only the rest of
    # the repair share is still to come.
    if position < STAGES.index("place"):
        growth += max(0.0, (cells - repaired) * float(settings["repair_allowance"]) - repaired)
    if position < STAGES.index("cts"):
        buffer = masters["BUFx4_ASAP7_75t_L"]["size"]
        growth += cells * float(settings["hold_allowance"])
        growth += math.ceil(sinks / float(settings["tree_sinks_per_buffer"])) * buffer[0] * buffer[1]
    utilization = 100 * used / core_area
    planned = 100 * (used + growth) / core_area
    report.item("utilization", abs(planned - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE,
                f"{utilization:.2f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core at {stage}, "
                f"{planned:.2f}% with the allowances of the later stages, {spare_text}, "
                f"{repaired:.1f} um2 of repair buffers already placed (target {UTILIZATION_PCT:g} +/- {UTILIZATION_TOLERANCE:g})")
    aspect = (core[2] - core[0]) / (core[3] - core[1])
    report.item("aspect ratio", abs(aspect - aspect_target) <= ASPECT_TOLERANCE * aspect_target,
                f"{aspect:.3f} (target {aspect_target:g})")
    return core


# The side that a memory's pins face under each placement orientation,
# from their side in the LEF (west or east)
PIN_SIDES = {
    "N": {"west": "west", "east": "east"}, "FS": {"west": "west", "east": "east"},
    "S": {"west": "east", "east": "west"}, "FN": {"west": "east", "east": "west"},
    "W": {"west": "south", "east": "north"}, "FW": {"west": "south", "east": "north"},
    "E": {"west": "north", "east": "south"}, "FE": {"west": "north", "east": "south"},
}
OPPOSITE = {"west": "east", "east": "west"}


def pin_side(component, masters):
    """The side that a placed memory's signal pins face."""
    master = masters[component["master"]]
    width = master["size"][0]
    sides = set()
    for x0, _, x1, _ in master["pin_rects"]:
        sides.add("west" if x0 < 1e-6 else "east" if x1 > width - 1e-6 else "inside")
    if len(sides) != 1 or sides == {"inside"}:
        raise CheckError(f"{component['master']} has signal pins on more than one side, or inside")
    return PIN_SIDES[component["orient"]][sides.pop()]


def near_aim(top, aim):
    """A memory's top at its aim, or under it by less than the floorplan's 48 nm snap."""
    return -1e-6 <= aim - top < 0.05


def at_edge(box, side, core, site):
    """A memory flush with a core edge; on the east edge the site grid may leave up to a site."""
    if side == "west":
        return abs(box[0] - core[0]) < 0.05
    return -1e-6 <= core[2] - box[2] < site + 1e-6


def check_macros(design, masters, settings, core, report):
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    site = float(settings["site_width"])
    macros = {name: c for name, c in design["components"].items() if masters[c["master"]]["class"] == "BLOCK"}
    hold, snapshot = [], []
    for name, component in macros.items():
        if component["master"] == HOLD_MASTER:
            found = re.search(r"g_bank\[(\d+)\]\.g_slice\[(\d+)\]", name)
            if not found:
                raise CheckError(f"cannot read bank and slice from {name}")
            hold.append((int(found.group(2)), int(found.group(1)), name, component))
        elif component["master"] in SNAPSHOT_MASTERS:
            snapshot.append((name, component))
    report.item("macro count", len(hold) == 9 and len(snapshot) == 2, f"{len(hold)} hold-buffer, {len(snapshot)} snapshot")

    # Orientation and status
    wrong = [f"{name} {c['orient']}" for name, c in macros.items() if c["orient"] not in ALLOWED_ORIENTS]
    report.item("macro orientation", not wrong, "R0 or MY only" if not wrong else ", ".join(wrong))
    loose = [name for name, c in macros.items() if c["status"] not in ("FIXED", "FIRM")]
    report.item("macro status", not loose, "all fixed" if not loose else ", ".join(loose))

    # Inside the core, apart from each other
    boxes = {name: placed_box(c, masters) for name, c in macros.items()}
    outside = [name for name, b in boxes.items()
               if b[0] < core[0] - 1e-6 or b[1] < core[1] - 1e-6 or b[2] > core[2] + 1e-6 or b[3] > core[3] + 1e-6]
    report.item("macros inside the core", not outside, "yes" if not outside else ", ".join(outside))
    names = sorted(boxes)
    overlaps = [f"{a} and {b}" for i, a in enumerate(names) for b in names[i + 1:]
                if boxes[a][0] < boxes[b][2] and boxes[b][0] < boxes[a][2] and boxes[a][1] < boxes[b][3] and boxes[b][1] < boxes[a][3]]
    report.item("macro overlaps", not overlaps, "none" if not overlaps else ", ".join(overlaps))

    # Follow the memory plan entry by entry
    # Rows hold the memories by their place in slice and bank order, stacks
    # the snapshot memories by role. A memory that the DEF lacks has already
    # failed the count and is left out here.
    plan = memory_plan(settings)
    hold_order = [(slice_, bank, name) for slice_, bank, name, _ in sorted(hold, key=lambda entry: entry[:2])]
    roles = {role: next((name for name, c in snapshot if c["master"] == master), None) for role, master in SNAPSHOT_ROLES.items()}
    rows = sum(entry["kind"] == "row" for entry in plan)
    bottoms = []
    for index, entry in enumerate(plan):
        if entry["kind"] == "row":
            members = [hold_order[position][2] for position in entry["members"] if position < len(hold_order)]
        else:
            members = [roles[role] for role in entry["members"] if roles[role]]
        if not members:
            raise CheckError(f"the DEF holds none of the memories of plan entry {index}")
        bottoms.append(min(boxes[name][1] for name in members))
        side = entry["side"]

        # Aim for the core top, or under an earlier entry by its gap
        if entry["top"] is None:
            aim = core[3]
            placement = "on the north edge"
            aim_text = f"core top {core[3]:.3f}"
        else:
            earlier, gap = entry["top"]
            aim = bottoms[earlier] - gap
            placement = f"under {plan[earlier]['kind']} {earlier}"
            aim_text = f"{gap:g} um under the bottom of {plan[earlier]['kind']} {earlier} at {bottoms[earlier]:.3f}"

        if entry["kind"] == "stack":
            problems = []
            top = aim
            for position, name in enumerate(members):
                want = entry["orients"][position % len(entry["orients"])]
                if ALLOWED_ORIENTS.get(macros[name]["orient"]) != want:
                    problems.append(f"{name} {ALLOWED_ORIENTS.get(macros[name]['orient'], macros[name]['orient'])}, not {want}")
                if not at_edge(boxes[name], side, core, site):
                    problems.append(f"{name} off the {side} edge")
                if not near_aim(boxes[name][3], top):
                    problems.append(f"{name} top at {boxes[name][3]:.3f}, aimed at {top:.3f}")
                top = boxes[name][1] - 2 * halo
            report.item(f"snapshot stack at the {side} edge " + ("and the core top" if entry["top"] is None else placement),
                        not problems, f"{' and '.join(entry['members'])} flush with the {side} edge, {aim_text}, "
                        f"{' and '.join(entry['orients'])}" if not problems else ", ".join(problems))
            continue

        # Rows
        label = "hold-buffer row" if rows == 1 else f"hold-buffer row {index}"
        pairs = "hold-buffer" if rows == 1 else label
        along = sorted(members, key=lambda name: boxes[name][0], reverse=side == "east")
        order = [next((slice_, bank) for slice_, bank, held in hold_order if held == name) for name in along]
        start = at_edge(boxes[along[0]], side, core, site)
        detail = f"by slice, then bank, {side} to {OPPOSITE[side]}"
        if order != sorted(order):
            detail = f"found {order}"
        elif not start:
            detail += f", but {along[0]} stands off the {side} edge"
        report.item(f"{label} order", order == sorted(order) and start, detail)
        tops = {round(boxes[name][3], 3) for name in along}
        report.item(f"{label} {placement}", len(tops) == 1 and near_aim(max(tops), aim), f"tops at {sorted(tops)}, {aim_text}")

        # Face each pair across its channel, and a last memory alone toward the core
        toward = OPPOSITE[side]
        faces = []
        for position, name in enumerate(along):
            want = entry["orients"][position % len(entry["orients"])]
            if ALLOWED_ORIENTS.get(macros[name]["orient"]) != want:
                faces.append(f"{name} {ALLOWED_ORIENTS.get(macros[name]['orient'], macros[name]['orient'])}")
        for position in range(0, len(along), 2):
            pair = along[position:position + 2]
            if pin_side(macros[pair[0]], masters) != toward:
                faces.append(f"{pair[0]} faces {pin_side(macros[pair[0]], masters)}")
            if len(pair) == 2 and pin_side(macros[pair[1]], masters) != side:
                faces.append(f"{pair[1]} faces {pin_side(macros[pair[1]], masters)}")
        report.item(f"{pairs} pins face their channel", not faces,
                    f"{' and '.join(entry['orients'])} in turn" if not faces else ", ".join(faces))

        # Keep a channel between the pins of each pair
        # The floorplan puts each memory on the site grid, which may take up
        # to one site off a channel.
        least = channel - site
        gaps = []
        for position in range(0, len(along) - 1, 2):
            west, east = sorted(along[position:position + 2], key=lambda name: boxes[name][0])
            gaps.append(boxes[east][0] - boxes[west][2])
        good = all(gap >= least - 1e-6 for gap in gaps)
        report.item(f"{pairs} channels", good,
                    (", ".join(f"{gap:.2f}" for gap in gaps) or "no pairs") + f" um (at least {least:g}, a channel less one site)")

    # Keep-outs
    keep_outs = [(b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for b in boxes.values()]
    intruders = []
    for name, component in design["components"].items():
        if name in macros:
            continue
        box = placed_box(component, masters)
        for k in keep_outs:
            if box[0] < k[2] - 1e-6 and k[0] < box[2] - 1e-6 and box[1] < k[3] - 1e-6 and k[1] < box[3] - 1e-6:
                intruders.append(name)
                break
    report.item("macro keep-outs", not intruders,
                f"no cell within {halo:g} um of a macro" if not intruders else f"{len(intruders)} cells, such as {intruders[:3]}")


def pin_centre(pin, axis):
    """A pin's centre along an axis, in half database units, so that track tests are exact."""
    box = pin["box"]
    return box[0] + box[2] if axis == "X" else box[1] + box[3]


def pin_reach(pin, axis):
    """A pin's extent along an axis, in database units."""
    box = pin["box"]
    return box[2] - box[0] if axis == "X" else box[3] - box[1]


def touched_edges(pin, die):
    box = pin["box"]
    touched = {"south": box[1] == die[1], "north": box[3] == die[3], "west": box[0] == die[0], "east": box[2] == die[2]}
    return [edge for edge, touching in touched.items() if touching]


def pin_edge(name, pin, assigned, die):
    """The edge that a pin stands on, or failing that, the edge that the pin order gives it."""
    touched = touched_edges(pin, die)
    if assigned.get(name) in touched or not touched:
        return assigned.get(name)
    return touched[0]


def check_pins(design, settings, masters, core, report):
    edges = pin_edges(settings)
    orders = expand_pin_order(settings["pin_order_file"], list(edges))
    order = [name for names in orders.values() for name in names]
    pins = design["pins"]
    die = design["die_dbu"]
    missing = [name for name in order if name not in pins]
    extra = [name for name in pins if name not in order]
    report.item("pin set", not missing and not extra and len(order) == len(set(order)),
                f"{len(order)} pins" if not missing and not extra else f"missing {missing[:5]}, extra {extra[:5]}")
    present = {edge: [name for name in names if name in pins] for edge, names in orders.items()}
    for edge, names in present.items():
        off = [name for name in names if edge not in touched_edges(pins[name], die)]
        report.item(f"pins on the {edge} edge", not off, "all" if not off else f"{len(off)}, such as {off[:3]}")

    # Layers of each edge, in turn
    wrong = [f"{name} {pins[name]['layer']} on the {edge} edge" if len(present) > 1 else f"{name} {pins[name]['layer']}"
             for edge, names in present.items() for name in names if pins[name]["layer"] not in edges[edge]]
    layers_text = ", ".join(f"{edge} {' and '.join(edges[edge])}" for edge in present)
    report.item("pin layers", not wrong, (" and ".join(edges[next(iter(present))]) if len(present) == 1 else layers_text)
                if not wrong else ", ".join(wrong[:5]))
    swapped = []
    for edge, names in present.items():
        axis = EDGE_AXES[edge]
        swapped += [f"{a} before {b}" for a, b in zip(names, names[1:]) if pin_centre(pins[a], axis) >= pin_centre(pins[b], axis)]
    courses = ", ".join(f"{EDGE_COURSES[edge]} on the {edge} edge" for edge in present)
    report.item("pin order", not swapped, ("as written, " + (EDGE_COURSES[next(iter(present))] if len(present) == 1 else courses))
                if not swapped else ", ".join(swapped[:5]))
    unalternated = [f"{a} and {b} on {pins[a]['layer']}" for names in present.values()
                    for a, b in zip(names, names[1:]) if pins[a]["layer"] == pins[b]["layer"]]
    report.item("pin layers alternate", not unalternated,
                ("along the edge" if len(present) == 1 else "along each edge") if not unalternated
                else f"{len(unalternated)} pairs, such as {', '.join(unalternated[:3])}")

    # Keep east and west pins clear of the memories at their edge
    # A memory within a channel of the core edge, widened by its halo, bars
    # the die edge beside it, as it does for the floorplan.
    sides = [edge for edge in present if edge in ("east", "west")]
    if not sides:
        return
    scale = design["scale"]
    halo = float(settings["macro_halo"])
    channel = float(settings["macro_channel"])
    blocks = {}
    for name, component in design["components"].items():
        if not masters[component["master"]]["class"].startswith("BLOCK"):
            continue
        box = placed_box(component, masters)
        for edge in sides:
            near = box[0] - core[0] if edge == "west" else core[2] - box[2]
            if near <= channel + 1e-6:
                blocks.setdefault(edge, []).append((name, box[1] - halo, box[3] + halo))
    beside, clear = [], []
    for edge in sides:
        on_edge = [name for name, pin in pins.items() if edge in touched_edges(pin, die)]
        for name in on_edge:
            low, high = pins[name]["box"][1] / scale, pins[name]["box"][3] / scale
            for memory, bottom, top in blocks.get(edge, []):
                if low < top - 1e-9 and high > bottom + 1e-9:
                    beside.append(f"{name} at {low:.3f} to {high:.3f} um beside {memory} ({bottom:.3f} to {top:.3f} um with its halo)")
        clear.append(f"{len(on_edge)} {edge} pins clear of {len(blocks.get(edge, []))} memories")
    report.item("pins clear of the memories at their edge", not beside,
                ", ".join(clear) + f" (within {channel:g} um of the edge, with a {halo:g} um halo)" if not beside
                else f"{len(beside)} pins, such as {', '.join(beside[:3])}")


def check_pin_tracks(design, pitches, settings, report):
    """Pins stand on tracks of their layer across their edge, with a pitch clear between neighbours of one layer."""
    pins = design["pins"]
    scale = design["scale"]
    die = design["die_dbu"]
    edges = pin_edges(settings)
    orders = expand_pin_order(settings["pin_order_file"], list(edges))
    assigned = {name: edge for edge, names in orders.items() for name in names}
    layers = list(dict.fromkeys(layer for pair in edges.values() for layer in pair))
    for layer in layers:
        if layer not in pitches:
            raise CheckError(f"the technology LEF gives no pitch for {layer}")
        pitch = pitches[layer]
        direction = pitches.get("direction", {}).get(layer)
        axis = {"VERTICAL": "X", "HORIZONTAL": "Y"}.get(direction)
        for edge, pair in edges.items():
            if layer in pair and EDGE_AXES[edge] != axis:
                raise CheckError(f"pin layer {layer} is {str(direction).lower()}, so it cannot take pins on the {edge} edge")
        grids = design["tracks"].get((layer, axis))
        if not grids or len(grids) != 1:
            raise CheckError(f"the DEF has {len(grids or [])} {str(direction).lower()} track patterns on {layer}, not one")
        start, count, step = next(iter(grids))
        report.item(f"{layer} track pitch", abs(step / scale - pitch) < 1e-9,
                    f"{step / scale:g} um in the DEF, {pitch:g} um in the technology LEF")

        # Put each pin on a track that crosses its edge
        # A pin on an edge along which its layer runs has no such track.
        on_layer = [(pin_edge(name, pin, assigned, die), name) for name, pin in pins.items() if pin["layer"] == layer]
        off = []
        for edge, name in on_layer:
            if edge is None or EDGE_AXES[edge] != axis:
                off.append(f"{name} ({layer} runs along the {edge} edge)" if edge else f"{name} (on no edge)")
                continue
            centre = pin_centre(pins[name], axis)
            if (centre - 2 * start) % (2 * step) or not 0 <= (centre - 2 * start) // (2 * step) < count:
                off.append(name)
        grid = f"the {step / scale:g} um grid from {start / scale:g} um" + (" (y)" if axis == "Y" else "")
        report.item(f"{layer} pins on tracks", not off,
                    f"{len(on_layer)} pins on {grid}" if not off else f"{len(off)} off their tracks, such as {', '.join(off[:3])}")

        # Keep a pitch clear between the edges of neighbours on each edge
        close = []
        distances = []
        for edge in edges:
            along = EDGE_AXES[edge]
            ranked = sorted((pin_centre(pins[name], along), name) for pin_on, name in on_layer if pin_on == edge)
            for (centre_a, a), (centre_b, b) in zip(ranked, ranked[1:]):
                distances.append((centre_b - centre_a) / 2 / scale)
                gap = distances[-1] - (pin_reach(pins[a], along) + pin_reach(pins[b], along)) / 2 / scale
                if gap < pitch - 1e-9:
                    close.append(f"{a} and {b} {gap:.3f} um")
        least = min(distances, default=0)
        report.item(f"{layer} pin spacing", not close and len(on_layer) > 1,
                    f"neighbours at least {least:.3f} um apart, a {pitch:g} um pitch clear between edges" if not close
                    else f"{len(close)} pairs closer, such as {', '.join(close[:3])}")


def check_layers(design, layers, limits, report):
    top = limits["routing"]["top_layer"]
    allowed = set(layers[:layers.index(top) + 1])
    used = design["special_layers"] | design["wire_layers"] | {p["layer"] for p in design["pins"].values()}
    above = sorted(layer for layer in used if layer not in allowed and not layer.startswith("via"))
    report.item("routing layers", not above, f"{', '.join(sorted(used & allowed))} (top {top})" if not above else f"above {top}: {above}")


def check_chains(design, masters, chains_file, synchronizers_file, chains_per_clock, report):
    components, nets, ports = design["components"], design["nets"], design["pins"]
    net_of = {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}

    def pins_of(inst, way):
        return [pin for pin, direction in masters[components[inst]["master"]]["pins"].items() if direction == way]

    def driver(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN" and ports.get(pin, {}).get("direction") == "INPUT":
                return inst, pin
            if inst != "PIN" and pin in pins_of(inst, "OUTPUT"):
                return inst, pin
        return None

    traced_clocks = {}

    def clocks_of(net):
        """Clock ports behind a net, through buffers, muxes and clock gates."""
        if net in traced_clocks:
            return traced_clocks[net]
        traced_clocks[net] = set()
        source = driver(net)
        found = set()
        if source and source[0] == "PIN":
            found = {source[1]}
        elif source:
            inst = source[0]
            master = components[inst]["master"]
            if master.startswith("ICG"):
                inputs = ["CLK"]
            elif master.startswith(("DFF", "SDF", "DHL", "DLL")):
                inputs = []
            else:
                inputs = pins_of(inst, "INPUT")
            for pin in inputs:
                if (inst, pin) in net_of:
                    found |= clocks_of(net_of[(inst, pin)])
        traced_clocks[net] = found
        return found

    def scan_successors(net, seen):
        """SI pins and scan_out ports that a net reaches through buffers and inverters alone."""
        if net in seen:
            return []
        seen.add(net)
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                if pin.startswith("scan_out"):
                    found.append((inst, pin))
            elif pin == "SI":
                found.append((inst, pin))
            elif PASS_THROUGH.match(components[inst]["master"]) and pin in pins_of(inst, "INPUT"):
                for out in pins_of(inst, "OUTPUT"):
                    if (inst, out) in net_of:
                        found += scan_successors(net_of[(inst, out)], seen)
        return found

    synchronizers = [line.split()[1] for line in open(synchronizers_file) if len(line.split()) == 2]
    if not synchronizers:
        raise CheckError(f"{synchronizers_file}: no synchronizers listed")
    written = {}
    with open(chains_file) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["chain", "clock", "position", "instance"]:
            raise CheckError(f"{chains_file}: unexpected header {header}")
        for line in handle:
            chain, clock, position, instance = line.rstrip("\n").split("\t")
            written.setdefault(int(chain), []).append(instance)

    expected = [clock for clock, count in chains_per_clock.items() for _ in range(count)]
    report.item("chain count", len(written) == SCAN_CHAINS == len(expected), f"{len(written)} (target {SCAN_CHAINS})")
    scan_cells = {name for name, c in components.items() if c["master"].startswith("SDFH") and not name.startswith("spare_")}
    traced_total = 0
    on_chains = {instance for chain in written.values() for instance in chain}
    for index in range(SCAN_CHAINS):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        traced, problem = [], None
        while net is not None and problem is None:
            following = scan_successors(net, set())
            if len(following) != 1:
                problem = f"{len(following)} scan successors after {traced[-1] if traced else 'scan_in'}"
            elif following[0][0] == "PIN":
                if following[0][1] != f"scan_out[{index}]":
                    problem = f"ends at {following[0][1]}"
                break
            elif len(traced) > len(scan_cells):
                problem = "does not end"
            else:
                traced.append(following[0][0])
                net = net_of.get((following[0][0], "QN"))
        if net is None and problem is None:
            problem = "breaks off"
        if problem:
            report.item(f"chain {index}", False, problem)
            continue
        traced_total += len(traced)
        on_chains.update(traced)
        domains = set()
        for inst in traced:
            clock_net = net_of.get((inst, "CLK"))
            domains |= (clocks_of(clock_net) & set(CLOCK_PORTS)) if clock_net else {"no clock"}
        in_sync = [inst for inst in traced if any(inst.startswith(path + ".") for path in synchronizers)]
        detail = f"{len(traced)} flip-flops on {', '.join(sorted(domains)) or 'no clock'}"
        if traced != written.get(index):
            detail += ", differs from the chain file"
        if in_sync:
            detail += f", holds synchronizer flip-flops such as {in_sync[0]}"
        if domains != {expected[index]}:
            detail += f", expected {expected[index]} alone"
        report.item(f"chain {index}", traced == written.get(index) and domains == {expected[index]} and not in_sync, detail)
    report.item("every scan flip-flop in a chain", traced_total == len(scan_cells),
                f"{traced_total} of {len(scan_cells)}, spare flip-flops left out")

    # Trace the scan enable tree
    enable_nets = set()
    pending = [net_of.get(("PIN", "scan_en"))]
    while pending:
        net = pending.pop()
        if net is None or net in enable_nets:
            continue
        enable_nets.add(net)
        for inst, pin in nets.get(net, []):
            if inst != "PIN" and PASS_THROUGH.match(components[inst]["master"]) and pin in pins_of(inst, "INPUT"):
                pending += [net_of.get((inst, out)) for out in pins_of(inst, "OUTPUT")]

    def kind_of(net):
        if net in enable_nets:
            return "scan enable"
        return "clock" if clocks_of(net) & set(CLOCK_PORTS) else ""

    return on_chains, kind_of


def check_spares(design, masters, settings, stage, on_chains, kind_of, report):
    components = design["components"]
    net_of = {(inst, pin): net for net, pins in design["nets"].items() for inst, pin in pins if inst.startswith("spare_")}

    # Count the clusters and their cells
    clusters = {}
    for name, component in components.items():
        found = re.match(r"spare_(c\d+)_", name)
        if found:
            clusters.setdefault(found.group(1), []).append(component["master"])
    if STAGES.index(stage) < STAGES.index("spares"):
        report.item("spare clusters", not clusters, f"{len(clusters)} before the spares stage")
        return
    limit = int(settings["spare_clusters"])
    wanted = spare_cluster(settings)
    uneven = [cluster for cluster, cells in sorted(clusters.items()) if Counter(cells) != wanted]
    detail = f"{len(clusters)} clusters of {sum(wanted.values())} cells (at most {limit})"
    if uneven:
        detail += f", other cells in {', '.join(uneven[:5])}"
    report.item("spare clusters", 0 < len(clusters) <= limit and not uneven, detail)

    # Keep spare flip-flops off the chains
    flops = sorted(name for name, c in components.items() if name.startswith("spare_") and c["master"].startswith("SDF"))
    chained = [name for name in flops if name in on_chains]
    report.item("spare flip-flops on no chain", not chained,
                f"{len(flops)} spare flip-flops" if not chained else f"{len(chained)} on a chain, such as {chained[0]}")

    # Check the spare inputs against their cluster's tie net
    # An input off it marks a used spare. Only the ECO stage uses spares, so
    # before it every such input fails, and one on a clock or the scan
    # enable is named as such. A floating input fails at every stage.
    after_eco = STAGES.index(stage) >= STAGES.index("eco")
    spares, used, wrong = 0, 0, []
    for name, component in sorted(components.items()):
        found = re.match(r"spare_(c\d+)_", name)
        if not found:
            continue
        inputs = [pin for pin, way in masters[component["master"]]["pins"].items() if way == "INPUT"]
        if not inputs:
            continue
        tie = f"spare_{found.group(1)}_tie_{'flops' if component['master'].startswith('SDF') else 'gates'}"
        off = [(pin, net_of.get((name, pin))) for pin in inputs if net_of.get((name, pin)) != tie]
        spares += 1
        used += bool(off)
        for pin, net in off:
            if net is None:
                wrong.append(f"{name} {pin} on no net")
            elif not after_eco:
                kind = kind_of(net)
                wrong.append(f"{name} {pin} on {net}" + (f" ({kind})" if kind else ""))
    if wrong:
        detail = f"inputs off their tie nets at {stage} ({len(wrong)}): {', '.join(wrong[:4])}"
    elif after_eco:
        detail = f"{used} of {spares} spares used, the others on their cluster's tie nets"
    else:
        detail = f"every input of {spares} spares on its cluster's tie net, {used} used"
    report.item("spare inputs tied", not wrong, detail)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--synchronizers", required=True)
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--layout", default="release", help="the layout whose settings and targets apply")
    parser.add_argument("--stage", required=True, help="the flow stage that wrote the DEF")
    parser.add_argument("--limits", help="locked limits, by default the layout's own")
    arguments = parser.parse_args()

    report = Report()
    try:
        if arguments.layout not in LAYOUTS:
            raise CheckError(f"no targets for layout '{arguments.layout}'")
        targets = LAYOUTS[arguments.layout]
        settings = read_settings(arguments.settings, arguments.layout)
        platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
        lefs = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
        lefs += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
        lefs += [os.path.join(platform, "lef", f"{macro}.lef") for macro in (HOLD_MASTER,) + SNAPSHOT_MASTERS]
        limits_file = arguments.limits or targets["limits"]
        print(f"reading {arguments.def_file} as the {arguments.layout} layout, limits {limits_file}")
        masters, layers, sites, pitches = read_lef(lefs)
        limits = tomllib.load(open(limits_file, "rb"))
        design = read_def(arguments.def_file)
        print(f"{len(design['components'])} components, {len(design['pins'])} pins, {len(design['nets'])} nets")
        chains = check_settings(settings, limits, layers, targets["aspect_ratio"], report)
        check_outline(design, settings, limits, report)
        core = check_utilization(design, masters, sites, settings, arguments.stage, targets["aspect_ratio"], report)
        check_macros(design, masters, settings, core, report)
        check_pins(design, settings, masters, core, report)
        check_pin_tracks(design, pitches, settings, report)
        check_layers(design, layers, limits, report)
        on_chains, kind_of = check_chains(design, masters, arguments.chains, arguments.synchronizers, chains, report)
        check_spares(design, masters, settings, arguments.stage, on_chains, kind_of, report)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"floorplan check: cannot run: {error}")
        return 2
    print(f"floorplan check: {'PASS' if report.failures == 0 else 'FAIL'} ({report.failures} failed)")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
