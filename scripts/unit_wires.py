#!/usr/bin/env python3
# Wire length by unit

import argparse
import collections
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from unit_cells import TOP_UNIT, UNITS, UnitError, attribute  # noqa: E402

NAME = "unit wires"

# Top-level wrappers, which belong to the top
WRAPPERS = ("u_wclk_mux", "u_fclk_mux", "u_wrst_sync_w", "u_wrst_sync_f", "u_frst_sync_w", "u_frst_sync_f")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV|CKBUF)")
CLOCK_PORTS = ("wclk", "fclk", "sclk")
TEST_PORTS = ("scan_en", "test_mode")
HOLD_MASTER = "fakeram_256x128"
SNAPSHOT_MASTERS = ("fakeram7_64x256", "fakeram7_64x28")

# Buses by the registers that launch them
BUSES = [
    ("window", "Window words 1 and 2 (shifter and hunter)", re.compile(r"^u_rx\.word[12]_q\[\d+\]"), 384),
    ("window0", "Window word 0 (hunter and word 1)", re.compile(r"^u_rx\.word0_q\[\d+\]"), 192),
    ("aligned", "Aligned word (dec_soft)", re.compile(r"^u_align\.dec_soft\[\d+\]"), 192),
    ("released", "Released word (hold buffer to tap engine)", re.compile(r"^u_hold\.rel_word\[\d+\]"), 192),
    ("taps", "Working taps (tap_coef)", re.compile(r"^u_tap\.tap_coef\[\d+\]"), 256),
]

# Logic between registers, by the registers that launch it
CONES = [
    ("read selection", "Hold-buffer read data to the released word", re.compile(r"^u_hold\..*\.rd_q\[\d+\]"), 1152),
]
SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")

# Top-level DEF statements and sections
DEF_STATEMENTS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
                  "GCELLGRID", "TECHNOLOGY", "HISTORY")
DEF_SKIPPED_SECTIONS = ("VIAS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS", "REGIONS", "GROUPS", "BLOCKAGES",
                        "SPECIALNETS", "FILLS", "SCANCHAINS", "STYLES", "COMPONENTMASKSHIFT")

COMPONENT = re.compile(r"^- (\S+) (\S+)(?: \+ (?!PLACED|FIXED|FIRM|UNPLACED|COVER)\w+(?: [^+;]*)?)*"
                       r" \+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)(?: \+ [^;]*)? ;$")
IO_PIN = re.compile(r"^- (\S+) \+ NET (\S+)")
NET_NAME = re.compile(r"^- (\S+)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


class WireError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_lefs(paths):
    """Size, class, output pins, clock pins and pin centres of every MACRO."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise WireError(f"no LEF {path}")
        name = pin = None
        origin = (0.0, 0.0)
        with open(path) as text:
            for number, line in enumerate(text, 1):
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    origin = (0.0, 0.0)
                    masters[name] = {"area": None, "size": None, "outputs": set(), "clocks": set(), "block": False,
                                     "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif words[0] == "ORIGIN" and pin is None:
                    origin = (float(words[1]), float(words[2]))
                elif words[0] == "SIZE" and pin is None:
                    if len(words) < 5 or words[2] != "BY":
                        raise WireError(f"{path}:{number}: unparsed SIZE of {name}")
                    size = (float(words[1]), float(words[3]))
                    masters[name]["size"] = size
                    masters[name]["area"] = size[0] * size[1]
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    masters[name]["pins"][pin] = None
                elif pin and words[0] == "DIRECTION" and words[1].rstrip(";") == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif pin and words[0] == "USE" and words[1].rstrip(";") == "CLOCK":
                    masters[name]["clocks"].add(pin)
                elif pin and words[0] in ("RECT", "POLYGON"):
                    values = [float(word) for word in words[1:] if word != ";"]
                    if len(values) < 4 or len(values) % 2:
                        raise WireError(f"{path}:{number}: unparsed {words[0]} of {name}/{pin}")
                    xs, ys = values[0::2], values[1::2]
                    box = masters[name]["pins"][pin]
                    box = [min(xs), min(ys), max(xs), max(ys)] if box is None else \
                        [min(box[0], *xs), min(box[1], *ys), max(box[2], *xs), max(box[3], *ys)]
                    masters[name]["pins"][pin] = box
                elif pin and words[:2] == ["END", pin]:
                    pin = None
                elif words[:2] == ["END", name]:
                    master = masters[name]
                    if master["size"] is None:
                        raise WireError(f"{path}: {name} has no SIZE")
                    master["centres"] = {key: ((box[0] + box[2]) / 2 + origin[0], (box[1] + box[3]) / 2 + origin[1])
                                         for key, box in master["pins"].items() if box is not None}
                    name = None
    if not masters:
        raise WireError("the LEF files hold no MACRO")
    return masters


def read_def(path, masters):
    """Components, signal pins and nets of a placed DEF, in microns."""
    if not os.path.isfile(path):
        raise WireError(f"no DEF {path}")
    design = {"components": {}, "pins": {}, "nets": {}, "die": None}
    scale = None
    section = None
    statement = ""
    start = 0
    with open(path) as text:
        for number, line in enumerate(text, 1):
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue

            # Sections
            words = stripped.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS") + DEF_SKIPPED_SECTIONS and len(words) == 3:
                    section = words[0]
                elif words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(values) != 4 or scale is None:
                        raise WireError(f"{path}:{number}: unreadable DEF line: {stripped[:100]}")
                    design["die"] = tuple(value / scale for value in values)
                elif words[:2] == ["END", "DESIGN"]:
                    break
                elif words[0] not in DEF_STATEMENTS:
                    raise WireError(f"{path}:{number}: unreadable DEF line: {stripped[:100]}")
                continue
            if words == ["END", section]:
                if statement:
                    raise WireError(f"{path}:{start}: unreadable DEF line, not closed: {statement[:100]}")
                section = None
                continue
            if section in DEF_SKIPPED_SECTIONS:
                continue

            # Records of the read sections, joined up to their semicolon
            if not statement:
                start = number
                if not stripped.startswith("- "):
                    raise WireError(f"{path}:{number}: unreadable DEF line: {stripped[:100]}")
            statement = f"{statement} {stripped}".strip()
            if not stripped.endswith(";"):
                continue
            record, statement = statement, ""
            if section == "COMPONENTS":
                read_component(record, design, masters, scale, f"{path}:{start}")
            elif section == "PINS":
                read_pin(record, design, scale, f"{path}:{start}")
            else:
                read_net(record, design, f"{path}:{start}")
    if section is not None or statement:
        raise WireError(f"{path}: ends inside {section or 'a record'}")
    if scale is None or design["die"] is None:
        raise WireError(f"{path}: no UNITS or DIEAREA")
    if not design["components"] or not design["nets"]:
        raise WireError(f"{path}: no components or no nets")
    return design


def read_component(record, design, masters, scale, where):
    found = COMPONENT.match(record)
    if not found:
        raise WireError(f"{where}: unreadable DEF line (component): {record[:120]}")
    name, master, _, x, y, orient = found.groups()
    if master not in masters:
        raise WireError(f"{where}: {unescape(name)} is a {master}, which no LEF holds")
    if orient not in ("N", "S", "FN", "FS"):
        raise WireError(f"{where}: {unescape(name)} has orientation {orient}, which this script does not turn")
    design["components"][unescape(name)] = (master, int(x) / scale, int(y) / scale, orient)


def read_pin(record, design, scale, where):
    found = IO_PIN.match(record)
    if not found:
        raise WireError(f"{where}: unreadable DEF line (pin): {record[:120]}")
    if re.search(r"\+ USE (POWER|GROUND)", record):
        return
    shape = re.search(r"\+ LAYER (\S+)(?: \+ \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", record)
    place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", record)
    direction = re.search(r"\+ DIRECTION (\w+)", record)
    if not shape or not place or not direction:
        raise WireError(f"{where}: unreadable DEF line, pin without a placed shape or a direction: {record[:120]}")
    if place.group(3) != "N":
        raise WireError(f"{where}: pin {found.group(1)} has orientation {place.group(3)}, which this script does not turn")
    x0, y0, x1, y1 = (int(value) for value in shape.groups()[1:])
    px, py = int(place.group(1)), int(place.group(2))
    design["pins"][unescape(found.group(1))] = {
        "x": (px + (x0 + x1) / 2) / scale, "y": (py + (y0 + y1) / 2) / scale,
        "layer": shape.group(1), "direction": direction.group(1)}


def read_net(record, design, where):
    connections, _, _ = record.rstrip(" ;").partition(" + ")
    found = NET_NAME.match(connections)
    if not found:
        raise WireError(f"{where}: unreadable DEF line (net): {record[:120]}")
    rest = connections[found.end():]
    pairs = CONNECTION.findall(rest)
    if CONNECTION.sub("", rest).strip():
        raise WireError(f"{where}: unreadable DEF line (net connections): {record[:120]}")
    design["nets"][unescape(found.group(1))] = [(unescape(owner), pin) for owner, pin in pairs]


def pin_place(component, pin, masters):
    master, x, y, orient = component
    centres = masters[master]["centres"]
    if pin not in centres:
        raise WireError(f"{master} has no pin {pin} in the LEF")
    local_x, local_y = centres[pin]
    width, height = masters[master]["size"]
    if orient in ("FN", "S"):
        local_x = width - local_x
    if orient in ("FS", "S"):
        local_y = height - local_y
    return x + local_x, y + local_y


def check_units(design):
    """Every hierarchical instance must start with a known unit or wrapper."""
    known = set(UNITS) | set(WRAPPERS)
    unknown = collections.Counter(name.split(".")[0] for name in design["components"]
                                  if "." in name and name.split(".")[0] not in known)
    if unknown:
        listed = ", ".join(f"{prefix} ({count} cells)" for prefix, count in unknown.most_common(5))
        raise WireError(f"unknown unit: {listed}")


def unit_of_cells(design, masters):
    """A unit or a layout category for every component, by the rules of the cell count."""
    names = list(design["components"])
    index_of = {name: index for index, name in enumerate(names)}
    pins = collections.defaultdict(dict)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            if owner not in index_of:
                raise WireError(f"net {net} names {owner}, which is no component")
            pins[owner][pin] = net
    cells = [(name, design["components"][name][0], pins.get(name, {})) for name in names]
    units, added = attribute(cells, masters)
    design["layout_cells"] = {names[index] for index in added}
    owners = {}
    for index, name in enumerate(names):
        if masters[cells[index][1]]["block"]:
            owners[name] = units.get(index) or TOP_UNIT
        elif index in units:
            owners[name] = units[index]
        else:
            owners[name] = added.get(index)
    return owners


def classify_nets(design, masters, outputs):
    """Driver, pins and class (signal, clock or test control) of every net."""
    clock_nets = set()
    nets = {}
    for net, connections in design["nets"].items():
        driver = None
        places = []
        loads = []
        clock = False
        for owner, pin in connections:
            if owner == "PIN":
                port = design["pins"].get(pin)
                if port is None:
                    raise WireError(f"net {net} names the pin {pin}, which the PINS section does not place")
                places.append((port["x"], port["y"]))
                if port["direction"] == "INPUT":
                    driver = ("PIN", pin)
                else:
                    loads.append(("PIN", pin))
                clock = clock or pin in CLOCK_PORTS
                continue
            component = design["components"][owner]
            master = masters[component[0]]
            places.append(pin_place(component, pin, masters))
            if pin in master["outputs"]:
                if driver is not None and driver[0] != "PIN":
                    raise WireError(f"net {net} has two drivers, {driver[0]}/{driver[1]} and {owner}/{pin}")
                driver = (owner, pin)
            else:
                loads.append((owner, pin))
                clock = clock or pin in master["clocks"] or pin in ("CLK", "clk")
        if clock:
            clock_nets.add(net)
        nets[net] = {"driver": driver, "loads": loads, "places": places}

    # Test controls: the scan enable and test_mode ports and the buffers behind them
    tests = set()
    queue = [net for net, connections in design["nets"].items() if any(("PIN", port) in connections for port in TEST_PORTS)]
    while queue:
        net = queue.pop()
        if net in tests:
            continue
        tests.add(net)
        for owner, pin in nets[net]["loads"]:
            if owner == "PIN" or not PASS_THROUGH.match(design["components"][owner][0]):
                continue
            queue.extend(outputs.get(owner, ()))
    for net, record in nets.items():
        record["class"] = "clock" if net in clock_nets else "test" if net in tests else "signal"
        record["hpwl"] = half_perimeter(record["places"])
    return nets


def half_perimeter(places):
    if len(places) < 2:
        return 0.0
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def outputs_by_cell(design, masters):
    outputs = collections.defaultdict(list)
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            if owner != "PIN" and pin in masters[design["components"][owner][0]]["outputs"]:
                outputs[owner].append(net)
    return outputs


def driver_key(record, owners):
    if record["class"] == "clock":
        return "Clock nets (ideal)"
    if record["class"] == "test":
        return "scan_en and test_mode"
    driver = record["driver"]
    if driver is None:
        return "Undriven"
    if driver[0] == "PIN":
        return "Input ports"
    return owners.get(driver[0]) or "Layout: unassigned"


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, max(0, int(round(share * (len(ordered) - 1)))))]


def unit_regions(design, masters, owners):
    """Cell area of each unit, memories apart, and the centroid and boxes of its synthesized cells.

    Buffers that the layout adds take the unit of their loads, and those on a
    unit's long nets would stretch its region along them, so they count in
    its area alone.
    """
    regions = collections.OrderedDict()
    for name, (master, x, y, orient) in design["components"].items():
        owner = owners.get(name)
        if owner is None or masters[master]["block"]:
            continue
        width, height = masters[master]["size"]
        region = regions.setdefault(owner, {"cells": 0, "area": 0.0, "added": 0, "added_area": 0.0, "places": [],
                                            "layout_places": []})
        area = width * height
        region["cells"] += 1
        region["area"] += area
        place = (x + width / 2, y + height / 2, area)
        if name in design["layout_cells"]:
            region["added"] += 1
            region["added_area"] += area
            region["layout_places"].append(place)
        else:
            region["places"].append(place)
    rows = []
    for owner, region in regions.items():
        places = region["places"] or region["layout_places"]
        weight = sum(area for _, _, area in places)
        xs = [x for x, _, _ in places]
        ys = [y for _, y, _ in places]
        rows.append({
            "unit": owner, "cells": region["cells"], "area": region["area"],
            "added": region["added"], "added_area": region["added_area"],
            "x": sum(x * area for x, _, area in places) / weight, "y": sum(y * area for _, y, area in places) / weight,
            "x5": percentile(xs, 0.05), "x95": percentile(xs, 0.95), "y5": percentile(ys, 0.05), "y95": percentile(ys, 0.95),
            "xmin": min(xs), "xmax": max(xs), "ymin": min(ys), "ymax": max(ys)})
    return rows


def wires_by_driver(nets, owners, apart):
    rows = collections.OrderedDict()
    for net, record in nets.items():
        key = driver_key(record, owners)
        row = rows.setdefault(key, {"nets": 0, "hpwl": 0.0, "leaving": 0.0, "rest": 0.0, "longest": 0.0,
                                    "longest_net": ""})
        row["nets"] += 1
        row["hpwl"] += record["hpwl"]
        if net not in apart:
            row["rest"] += record["hpwl"]
        load_units = {owners.get(owner) if owner != "PIN" else "Ports" for owner, _ in record["loads"]}
        if load_units - {key}:
            row["leaving"] += record["hpwl"]
        if record["hpwl"] > row["longest"]:
            row["longest"] = record["hpwl"]
            row["longest_net"] = net
    return rows


def bus_wires(design, masters, nets, owners, outputs):
    """Wire of each bus: the nets of its registers' outputs and of the buffers and inverters behind them."""
    rows = []
    members = set()
    for key, title, pattern, width in BUSES:
        registers = [name for name in design["components"] if pattern.match(name)]
        if len(registers) != width:
            raise WireError(f"bus {key}: {len(registers)} registers match, not {width}")
        total = 0.0
        per_bit = []
        load_places = collections.defaultdict(list)
        register_places = []
        for register in registers:
            component = design["components"][register]
            register_places.append((component[1], component[2]))
            bit = 0.0
            queue = list(outputs.get(register, ()))
            if not queue:
                raise WireError(f"bus {key}: {register} drives no net")
            seen = set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                members.add(net)
                bit += nets[net]["hpwl"]
                for owner, pin in nets[net]["loads"]:
                    if owner == "PIN":
                        port = re.sub(r"\[\d+\]$", "", pin)
                        load_places[f"pins {port}"].append((design["pins"][pin]["x"], design["pins"][pin]["y"]))
                        continue
                    master = design["components"][owner][0]
                    if PASS_THROUGH.match(master):
                        queue.extend(outputs.get(owner, ()))
                    elif pin != "SI":
                        load_places[owners.get(owner) or "Layout"].append(pin_place(design["components"][owner], pin, masters))
            per_bit.append(bit)
            total += bit
        rows.append({"bus": key, "title": title, "bits": width, "hpwl": total, "mean": total / width,
                     "median": statistics.median(per_bit), "longest": max(per_bit),
                     "registers": box_of(register_places),
                     "loads": {unit: (len(places), box_of(places)) for unit, places in sorted(load_places.items())}})
    return rows, members


def box_of(places):
    xs = [x for x, _ in places]
    ys = [y for _, y in places]
    return (sum(xs) / len(xs), sum(ys) / len(ys), min(xs), max(xs), min(ys), max(ys))


def cone_wires(design, masters, nets, outputs):
    """Wire of the logic from a group of registers up to the next registers, memories or pins."""
    rows = []
    members = set()
    for key, title, pattern, width in CONES:
        registers = [name for name in design["components"] if pattern.match(name)]
        if len(registers) != width:
            raise WireError(f"{key}: {len(registers)} registers match, not {width}")
        queue = [net for register in registers for net in outputs.get(register, ())]
        cone = set()
        ends = collections.Counter()
        while queue:
            net = queue.pop()
            if net in cone:
                continue
            cone.add(net)
            for owner, pin in nets[net]["loads"]:
                if owner == "PIN":
                    ends["pins"] += 1
                    continue
                master = design["components"][owner][0]
                if SEQUENTIAL.match(master) or masters[master]["block"]:
                    ends[re.sub(r"\[\d+\].*", "", owner)] += pin != "SI"
                else:
                    queue.extend(outputs.get(owner, ()))
        members |= cone
        rows.append({"cone": key, "title": title, "registers": width, "nets": len(cone),
                     "hpwl": sum(nets[net]["hpwl"] for net in cone),
                     "ends": {end: count for end, count in ends.most_common(4) if count}})
    return rows, members


def memory_wires(design, masters, nets, owners):
    """Wire of the nets at the memories' pins, by memory group, way and unit."""
    groups = {}
    for name, (master, *_rest) in design["components"].items():
        if master == HOLD_MASTER:
            groups[name] = "hold buffer"
        elif master in SNAPSHOT_MASTERS:
            groups[name] = "snapshot"
    if sum(1 for group in groups.values() if group == "hold buffer") != 9 or len(groups) != 11:
        raise WireError(f"expected 9 hold-buffer and 2 snapshot memories, found {len(groups)} memories")
    rows = collections.OrderedDict()
    members = set()
    each = {name: {"in": 0, "in_wire": 0.0, "out": 0, "out_wire": 0.0} for name in sorted(groups)}
    for net, record in nets.items():
        if record["class"] == "clock":
            continue
        driver = record["driver"]
        touched = {groups[owner] for owner, _ in record["loads"] if owner in groups}
        for owner in {owner for owner, _ in record["loads"] if owner in groups}:
            each[owner]["in"] += 1
            each[owner]["in_wire"] += record["hpwl"]
        if driver and driver[0] in groups:
            each[driver[0]]["out"] += 1
            each[driver[0]]["out_wire"] += record["hpwl"]
        if driver and driver[0] in groups:
            way = "out of"
            group = groups[driver[0]]
            units = sorted({owners.get(owner) if owner != "PIN" else "Ports" for owner, _ in record["loads"]})
            unit = " + ".join(unit or "Layout" for unit in units)
        elif touched:
            way = "into"
            group = " and ".join(sorted(touched))
            unit = driver_key(record, owners)
        else:
            continue
        members.add(net)
        row = rows.setdefault((group, way, unit), {"nets": 0, "hpwl": 0.0, "longest": 0.0})
        row["nets"] += 1
        row["hpwl"] += record["hpwl"]
        row["longest"] = max(row["longest"], record["hpwl"])
    return rows, members, each


def write_csv(path, header, rows):
    with open(path, "w") as table:
        table.write(",".join(header) + "\n")
        for row in rows:
            table.write(",".join(f"{value:.1f}" if isinstance(value, float) else str(value) for value in row) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Cell area, place and half-perimeter wire by unit of a placed DEF")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", help="write the tables here as CSV as well")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        say(f"reading {args.def_file}")
        design = read_def(args.def_file, masters)
        say(f"{len(design['components'])} components, {len(design['pins'])} signal pins, {len(design['nets'])} nets")
        check_units(design)
        owners = unit_of_cells(design, masters)
        outputs = outputs_by_cell(design, masters)
        nets = classify_nets(design, masters, outputs)
        say("nets classified; summing by unit")
        regions = unit_regions(design, masters, owners)
        buses, bus_nets = bus_wires(design, masters, nets, owners, outputs)
        memories, memory_nets, each_memory = memory_wires(design, masters, nets, owners)
        cones, cone_nets = cone_wires(design, masters, nets, outputs)
        shared = (bus_nets & memory_nets) | (cone_nets & (bus_nets | memory_nets))
        if shared:
            raise WireError(f"{len(shared)} nets belong to two of the buses, the memories' nets and the cones")
        wires = wires_by_driver(nets, owners, bus_nets | memory_nets | cone_nets)
    except (WireError, UnitError) as error:
        print(f"FAIL {NAME}: {error}", flush=True)
        return 1

    # Report
    title = args.title or args.def_file
    die = design["die"]
    say(f"{title}: die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    print(f"\n{'unit':34s} {'cells':>7s} {'um2':>9s} {'added':>6s} {'um2':>7s} {'centre x':>9s} {'y':>7s}"
          f"   {'x, 5 to 95%':>15s}   {'y, 5 to 95%':>15s}")
    for row in regions:
        print(f"{row['unit']:34s} {row['cells']:7d} {row['area']:9.1f} {row['added']:6d} {row['added_area']:7.1f} "
              f"{row['x']:9.1f} {row['y']:7.1f}   {row['x5']:6.1f} to {row['x95']:5.1f}   {row['y5']:6.1f} to {row['y95']:5.1f}")
    print("added: buffers that the layout added to the unit's nets, left out of its centre and boxes")

    print(f"\n{'nets by driver':34s} {'nets':>7s} {'wire um':>10s} {'leaving':>10s} {'rest':>10s} {'longest':>8s}")
    total = [0, 0.0, 0.0]
    for key, row in wires.items():
        print(f"{key:34s} {row['nets']:7d} {row['hpwl']:10.1f} {row['leaving']:10.1f} {row['rest']:10.1f} {row['longest']:8.1f}")
        total[0] += row["nets"]
        total[1] += row["hpwl"]
        total[2] += row["rest"]
    print(f"{'total':34s} {total[0]:7d} {total[1]:10.1f} {'':10s} {total[2]:10.1f}")
    print("leaving: nets with a load in another unit; rest: nets on no bus or cone below and at no memory")

    for row in buses:
        print(f"\nbus {row['bus']}, {row['title']}: {row['bits']} bits, {row['hpwl']:.1f} um, "
              f"{row['mean']:.1f} um a bit (median {row['median']:.1f}, longest {row['longest']:.1f})")
        centre_x, centre_y, x0, x1, y0, y1 = row["registers"]
        print(f"  registers: centre {centre_x:.1f} {centre_y:.1f}, x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f}")
        for unit, (count, (centre_x, centre_y, x0, x1, y0, y1)) in row["loads"].items():
            print(f"  loads in {unit}: {count}, centre {centre_x:.1f} {centre_y:.1f}, x {x0:.1f} to {x1:.1f}, y {y0:.1f} to {y1:.1f}")

    for row in cones:
        ends = ", ".join(f"{end} {count}" for end, count in row["ends"].items())
        print(f"\ncone {row['cone']}, {row['title']}: {row['registers']} registers, {row['nets']} nets, "
              f"{row['hpwl']:.1f} um; first loads that end it: {ends}")

    print(f"\n{'memory nets':58s} {'nets':>6s} {'wire um':>10s} {'longest':>8s}")
    for (group, way, unit), row in memories.items():
        print(f"{way + ' ' + group + ': ' + unit:58s} {row['nets']:6d} {row['hpwl']:10.1f} {row['longest']:8.1f}")
    print(f"\n{'memory':46s} {'place':>20s} {'in':>5s} {'wire um':>9s} {'out':>5s} {'wire um':>9s} {'a net':>6s}")
    for name, row in each_memory.items():
        master, x, y, orient = design["components"][name]
        mean = row["out_wire"] / row["out"] if row["out"] else 0.0
        print(f"{name:46s} {x:8.3f} {y:8.3f} {orient:>3s} {row['in']:5d} {row['in_wire']:9.1f} {row['out']:5d} "
              f"{row['out_wire']:9.1f} {mean:6.1f}")

    if args.out:
        os.makedirs(args.out, exist_ok=True)
        write_csv(os.path.join(args.out, "units.csv"),
                  ["unit", "cells", "area_um2", "added_cells", "added_um2", "centre_x", "centre_y", "x5", "x95", "y5", "y95",
                   "xmin", "xmax", "ymin", "ymax"],
                  [[row[key] for key in ("unit", "cells", "area", "added", "added_area", "x", "y", "x5", "x95", "y5", "y95",
                                         "xmin", "xmax", "ymin", "ymax")]
                   for row in regions])
        write_csv(os.path.join(args.out, "wires.csv"),
                  ["driver", "nets", "wire_um", "leaving_um", "rest_um", "longest_um", "longest_net"],
                  [[key, row["nets"], row["hpwl"], row["leaving"], row["rest"], row["longest"], row["longest_net"]]
                   for key, row in wires.items()])
        write_csv(os.path.join(args.out, "buses.csv"), ["bus", "bits", "wire_um", "mean_um", "median_um", "longest_um"],
                  [[row["bus"], row["bits"], row["hpwl"], row["mean"], row["median"], row["longest"]] for row in buses])
        write_csv(os.path.join(args.out, "cones.csv"), ["cone", "registers", "nets", "wire_um"],
                  [[row["cone"], row["registers"], row["nets"], row["hpwl"]] for row in cones])
        write_csv(os.path.join(args.out, "memories.csv"), ["memories", "way", "unit", "nets", "wire_um", "longest_um"],
                  [[group, way, unit, row["nets"], row["hpwl"], row["longest"]] for (group, way, unit), row in memories.items()])
        write_csv(os.path.join(args.out, "each_memory.csv"),
                  ["memory", "x", "y", "orientation", "nets_in", "wire_in_um", "nets_out", "wire_out_um"],
                  [[name, f"{design['components'][name][1]:.3f}", f"{design['components'][name][2]:.3f}",
                    design["components"][name][3], row["in"], row["in_wire"], row["out"], row["out_wire"]]
                   for name, row in each_memory.items()])
        say(f"tables in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
