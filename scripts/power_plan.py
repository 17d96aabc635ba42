#!/usr/bin/env python3
"""Power by unit, memory access rates and register load rates."""

import argparse
import collections
import json
import math
import os
import re
import sys

CLOCK = "wclk"

# Register groups outside a clock gate in release 1.0, each with the pin
# whose static probability is the group's load rate
GROUPS = [
    ("write data", r"u_hold\.g_bank\[(\d)\]\.g_slice\[(\d)\]\.wd_q", "u_hold.g_bank[{0}].g_slice[{1}].we_q*.QN", True),
    ("read data", r"u_hold\.g_bank\[(\d)\]\.g_slice\[(\d)\]\.rd_q", "u_hold.g_bank[{0}].g_slice[{1}].read_q*.QN", True),
    ("memory address", r"u_hold\.g_bank\[(\d)\]\.g_slice\[(\d)\]\.addr_q", "u_hold.g_bank[{0}].g_slice[{1}].ce_q*.QN", True),
    ("released word", r"u_hold\.rel_(word|first|last)", "u_hold.token_valid[3]*.QN", True),
    ("bank tags", r"u_hold\.bank_tag", "dec_start", False),
]


def fail(message):
    print(f"power_plan: FAIL: {message}")
    sys.exit(1)


def read_activity(path):
    """Toggle rate (per second) and static probability of every pin."""
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as file:
        for number, line in enumerate(file, 1):
            line = line.rstrip("\n")
            if not line:
                continue
            if line.startswith("foreach {objects setter}"):
                # The sign-off's loop that applies the table ends it
                break
            match = pattern.match(line)
            if not match:
                fail(f"{path}:{number}: line not understood: {line[:80]}")
            activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if CLOCK not in activity:
        fail(f"{path} has no activity of {CLOCK}")
    return activity


def read_instances(path):
    rows = []
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header {header}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number}: {len(fields)} fields")
            rows.append((fields[0], fields[1], *map(float, fields[2:])))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def find(activity, pattern):
    """Activity of the one pin that a glob pattern names."""
    if pattern in activity:
        return activity[pattern]
    regex = re.compile(re.escape(pattern).replace(r"\*", r"[^.]*") + "$")
    hits = [name for name in activity if regex.match(name)]
    if len(hits) != 1:
        fail(f"{len(hits)} pins match {pattern}")
    return activity[hits[0]]


FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def power_figures(folder):
    """The power check's figures of a sign-off run, from its report."""
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as file:
        report = json.load(file)
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} has no {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def unit_power(folder):
    units = collections.defaultdict(float)
    for name, cell, internal, switching, leakage, power in read_instances(os.path.join(folder, "power", "instances.tsv")):
        units[name.split(".")[0] if "." in name else "top"] += power
    return units


def compare(before, after, before_label, after_label):
    """Print the power figures and unit power of two runs side by side."""
    print(f"power_plan: comparing {before} ({before_label}) with {after} ({after_label})")
    first = power_figures(before)
    second = power_figures(after)
    print(f"\nSign-off power figures, mW")
    print(f"  {'figure':24s} {before_label:>9s} {after_label:>9s} {'change':>9s}")
    for name in FIGURES:
        print(f"  {name:24s} {first[name]:9.2f} {second[name]:9.2f} {second[name] - first[name]:+9.2f}")
    units_before = unit_power(before)
    units_after = unit_power(after)
    print(f"\nPower by unit, mW (Liberty views only)")
    print(f"  {'unit':24s} {before_label:>9s} {after_label:>9s} {'change':>9s}")
    for unit in sorted(units_before, key=lambda name: -units_before[name])[:10]:
        print(f"  {unit:24s} {1e3 * units_before[unit]:9.2f} {1e3 * units_after.get(unit, 0.0):9.2f} "
              f"{1e3 * (units_after.get(unit, 0.0) - units_before[unit]):+9.2f}")
    print("power_plan: done")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="the sign-off's output folder of a run with the power check")
    parser.add_argument("--label", default="", help="name of the run, printed in the headings")
    parser.add_argument("--before", help="the output folder of an earlier run, to compare with")
    parser.add_argument("--before-label", default="before", help="name of the earlier run")
    args = parser.parse_args()

    if args.before:
        compare(args.before, args.signoff, args.before_label, args.label or "after")
        return

    activity_file = os.path.join(args.signoff, "activity", "activity.tcl")
    instances_file = os.path.join(args.signoff, "power", "instances.tsv")
    for path in (activity_file, instances_file):
        if not os.path.isfile(path):
            fail(f"no {path}")
    print(f"power_plan: reading {activity_file}")
    activity = read_activity(activity_file)
    print(f"power_plan: reading {instances_file}")
    instances = read_instances(instances_file)
    edges = activity[CLOCK][0] / 2.0
    label = f" ({args.label})" if args.label else ""

    # Power by unit
    units = collections.defaultdict(float)
    total = 0.0
    for name, cell, internal, switching, leakage, power in instances:
        units[name.split(".")[0] if "." in name else "top"] += power
        total += power
    print(f"\nPower by unit{label}, mW (Liberty views only)")
    for unit, power in sorted(units.items(), key=lambda item: -item[1])[:8]:
        print(f"  {unit:12s} {1e3 * power:7.2f}")
    print(f"  {'all':12s} {1e3 * total:7.2f}")

    # Memories
    print(f"\nMemories{label}: clock edges and accesses per wclk cycle, internal power in mW")
    memory_now = 0.0
    memory_gated = 0.0
    for name, cell, internal, switching, leakage, power in instances:
        if not cell.startswith("fakeram"):
            continue
        clock_rate = find(activity, f"{name}.clk")[0] / 2.0 / edges
        access_rate = find(activity, f"{name}.ce_in")[1]
        gated = internal * min(1.0, access_rate / clock_rate) if clock_rate > 0 else 0.0
        memory_now += internal
        memory_gated += gated
        print(f"  {name:44s} edges {clock_rate:6.4f} accesses {access_rate:6.4f} "
              f"internal {1e3 * internal:6.3f} gated {1e3 * gated:6.3f}")
    print(f"  all memories: internal {1e3 * memory_now:.2f}, clocked only on access {1e3 * memory_gated:.2f}, "
          f"saving {1e3 * (memory_now - memory_gated):.2f}")

    # Register groups
    print(f"\nRegister groups{label}: load rate per wclk cycle, clock-pin edges per cycle, power in mW")
    for title, pattern, enable, registered in GROUPS:
        regex = re.compile(pattern)
        members = collections.defaultdict(list)
        for row in instances:
            match = regex.match(row[0])
            if match and re.match(r"(DFF|SDF)", row[1]):
                members[match.groups() if registered else ()].append(row)
        if not members:
            fail(f"no flip-flop matches {pattern}")
        count = 0
        power = 0.0
        saving = 0.0
        rates = []
        clock_edges = []
        for key, rows in members.items():
            toggle, probability = find(activity, enable.format(*key))
            rate = 1.0 - probability if enable.endswith(".QN") else probability / 3.0
            rates.append(rate)
            for row in rows:
                clock_edges.append(find(activity, f"{row[0]}.CLK")[0] / 2.0 / edges)
                count += 1
                power += row[5]
                saving += row[2] * (1.0 - rate)
        print(f"  {title:16s} {count:5d} flip-flops, load rate {min(rates):.4f} to {max(rates):.4f}, "
              f"clock edges {min(clock_edges):.4f} to {max(clock_edges):.4f}, power {1e3 * power:.3f}, "
              f"at most {1e3 * saving:.3f} of internal power outside its loads")
        if any(math.isnan(value) for value in rates):
            fail(f"no load rate for {title}")
    print("power_plan: done")


if __name__ == "__main__":
    main()
