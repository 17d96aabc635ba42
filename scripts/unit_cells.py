#!/usr/bin/env python3
# Cells and cell area by unit

import argparse
import collections
import os
import re
import sys

NAME = "unit cells"

# Units by the first part of an instance path
UNITS = collections.OrderedDict([
    ("u_rx", "Input capture"),
    ("u_hunt", "Hunter"),
    ("u_align", "Shifter"),
    ("u_synd", "Syndrome checker"),
    ("u_hold", "Hold buffer"),
    ("u_tap", "Tap engine"),
    ("u_snap", "Snapshot store"),
    ("u_cfgp", "Configuration"),
    ("u_cfgr", "Configuration"),
    ("u_req_fifo", "Configuration"),
    ("u_rsp_fifo", "Configuration"),
])
TOP_UNIT = "Top level and wrappers"

# Cells that the layout adds, by instance name, ahead of the units
ADDED = [
    (re.compile(r"^(TAP_|PHY_EDGE_ROW|FILLER|DECAP)"), None),
    (re.compile(r"^spare_"), "Layout: spare cells"),
    (re.compile(r"^hold\d+$"), "Layout: hold repair"),
    (re.compile(r"^(clkbuf|clkload|cts_|clk_|delaybuf|skew_)"), "Layout: clock tree"),
    (re.compile(r"^scan_en_buf"), "Layout: scan enable tree"),
    (re.compile(r"^test_mode_"), "Layout: test_mode buffers"),
    (re.compile(r"^(input|output|pin_buffer)\d+$"), "Layout: port buffers"),
    (re.compile(r"^(rebuffer|split|wire|max_length|max_cap|load_slew|gate_clone|clone)\d*"), "Layout: repair buffers"),
]


class UnitError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


def read_lefs(paths):
    """Return the area and the output pins of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise UnitError(f"no LEF {path}")
        name = None
        pin = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"area": None, "outputs": set(), "block": False}
                elif name and words[0] == "CLASS" and pin is None:
                    masters[name]["block"] = words[1].rstrip(";") == "BLOCK"
                elif name and words[0] == "SIZE":
                    if len(words) < 5 or words[2] != "BY":
                        raise UnitError(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif name and pin and words[0] == "DIRECTION" and words[1].rstrip(";") == "OUTPUT":
                    masters[name]["outputs"].add(pin)
                elif name and pin and words[:2] == ["END", pin]:
                    pin = None
                elif name and words[:2] == ["END", name]:
                    if masters[name]["area"] is None:
                        raise UnitError(f"{path}: {name} has no SIZE")
                    name = None
    return masters


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\((.*)\)\s*;\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")


def read_netlist(path, masters):
    """Return the cell instances of a flat netlist: name, master and pin nets."""
    if not os.path.isfile(path):
        raise UnitError(f"no netlist {path}")
    with open(path) as text:
        body = text.read()
    modules = re.findall(r"^module\s", body, re.M)
    if len(modules) != 1:
        raise UnitError(f"{path}: {len(modules)} modules, not one flat module")
    start = body.index(";", body.index("module")) + 1
    end = body.rindex("endmodule")
    cells = []
    for statement in body[start:end].split(";"):
        words = statement.split()
        if not words or words[0] in ("input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"):
            continue
        if "(" not in statement:
            raise UnitError(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
        match = INSTANCE.match(statement + ";")
        if not match:
            raise UnitError(f"{path}: unparsed statement '{' '.join(words)[:80]}'")
        master, name, pins = match.groups()
        if master not in masters:
            raise UnitError(f"{path}: {name} is a {master}, which no LEF holds")
        nets = {pin: net.strip() for pin, net in PIN.findall(pins)}
        cells.append((name.lstrip("\\"), master, nets))
    if not cells:
        raise UnitError(f"{path}: no cell instances")
    return cells


def unit_of_name(name):
    if "." in name:
        first = name.split(".")[0]
        return UNITS.get(first, TOP_UNIT)
    return None


def attribute(cells, masters):
    """Give each cell a unit: by its path, else by the cells it drives, else by its drivers."""
    units = {}
    drivers = {}
    loads = collections.defaultdict(list)
    for index, (name, master, nets) in enumerate(cells):
        for pin, net in nets.items():
            if not net:
                continue
            if pin in masters[master]["outputs"]:
                drivers[net] = index
            else:
                loads[net].append(index)
    added = {}
    for index, (name, master, nets) in enumerate(cells):
        for pattern, category in ADDED:
            if pattern.match(name):
                added[index] = category
                break
        else:
            unit = unit_of_name(name)
            if unit is not None or masters[master]["block"]:
                units[index] = unit or TOP_UNIT

    # Spread units forward from loads, then back from drivers, until nothing changes.
    # Added cells pass units on, and are reported under their own rows.
    def spread(direction):
        changed = True
        while changed:
            changed = False
            for index, (name, master, nets) in enumerate(cells):
                if index in units:
                    continue
                votes = collections.Counter()
                for pin, net in nets.items():
                    if not net:
                        continue
                    is_output = pin in masters[master]["outputs"]
                    if direction == "loads" and is_output:
                        neighbours = loads.get(net, [])
                    elif direction == "drivers" and not is_output:
                        neighbours = [drivers[net]] if net in drivers else []
                    else:
                        continue
                    for other in neighbours:
                        if other in units:
                            votes[units[other]] += 1
                if votes:
                    units[index] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
                    changed = True

    spread("loads")
    spread("drivers")

    # Cells that drive ports alone, such as tie cells on the scan outputs, are the top's
    left = [index for index in range(len(cells)) if index not in units and index not in added]
    for index in left:
        name, master, nets = cells[index]
        outputs = [net for pin, net in nets.items() if pin in masters[master]["outputs"]]
        if any(loads.get(net) for net in outputs):
            raise UnitError(f"{name} reaches no unit")
        units[index] = TOP_UNIT
    if left:
        say(f"{len(left)} cells drive ports alone and count as the top's")
    return units, added


def main():
    parser = argparse.ArgumentParser(description="Cells and cell area by unit of a flat netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    parser.add_argument("--out", help="write the table here as CSV as well")
    args = parser.parse_args()
    try:
        masters = read_lefs(args.lef)
        say(f"reading {args.netlist}")
        cells = read_netlist(args.netlist, masters)
        units, added = attribute(cells, masters)
    except UnitError as error:
        print(f"FAIL {NAME}: {error}")
        return 1

    # Sum by unit, macros apart
    rows = collections.OrderedDict((unit, [0, 0.0]) for unit in list(dict.fromkeys(UNITS.values())) + [TOP_UNIT])
    macros = [0, 0.0]
    for index, (name, master, nets) in enumerate(cells):
        area = masters[master]["area"]
        if masters[master]["block"]:
            macros[0] += 1
            macros[1] += area
            continue
        key = added.get(index, units.get(index))
        if key is None:
            continue
        rows.setdefault(key, [0, 0.0])
        rows[key][0] += 1
        rows[key][1] += area
    total = [sum(row[0] for row in rows.values()), sum(row[1] for row in rows.values())]
    say(f"{args.title or args.netlist}: {total[0]} cells, {total[1]:.1f} um2 beside {macros[0]} macros")
    print(f"{'unit':34s} {'cells':>8s} {'um2':>10s}")
    for unit, (count, area) in rows.items():
        print(f"{unit:34s} {count:8d} {area:10.1f}")
    print(f"{'total':34s} {total[0]:8d} {total[1]:10.1f}")
    if args.out:
        with open(args.out, "w") as table:
            table.write("unit,cells,area_um2\n")
            for unit, (count, area) in rows.items():
                table.write(f"{unit},{count},{area:.1f}\n")
            table.write(f"total,{total[0]},{total[1]:.1f}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
