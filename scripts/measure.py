#!/usr/bin/env python3
# Layout and netlist measurements against the specification

import argparse
import glob
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "tests", "scan"))
import netlist_sim  # noqa: E402

NAME = "measure"
TAP_CELL = "TAPCELL_ASAP7_75t_L"
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
HOLD_NAME = re.compile(r"^hold\d+$")
UTILIZATION_TARGET_PCT = 53.0
UTILIZATION_MARGIN_PCT = 1.0
HOLD_LIMIT_PCT = 10.0
SLVT_LIMIT_PCT = 25.0
LATENCY_LIMIT_CYCLES = 12
FLOP_DELAY_NS = 0.01


class MeasureError(Exception):
    pass


def say(text):
    print(f"{NAME}: {text}", flush=True)


# LEF and DEF

def kit_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise MeasureError("FLOW_HOME is not set and no --lef given")
    lef = os.path.join(flow_home, "platforms", "asap7", "lef")
    files = [os.path.join(lef, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
    files += [os.path.join(lef, f"{macro}.lef") for macro in ("fakeram_256x128", "fakeram7_64x256", "fakeram7_64x28")]
    return files


def read_lefs(paths):
    """Return the size in um and the class of every MACRO in the LEF files."""
    masters = {}
    for path in paths:
        if not os.path.isfile(path):
            raise MeasureError(f"no LEF {path}")
        name = None
        with open(path) as text:
            for line in text:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    name = words[1]
                    masters[name] = {"size": None, "class": None}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = words[1].rstrip(";")
                elif name and words[0] == "SIZE":
                    if len(words) < 5 or words[2] != "BY":
                        raise MeasureError(f"{path}: unparsed SIZE of {name}: {line.strip()}")
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif name and words[:2] == ["END", name]:
                    if masters[name]["size"] is None:
                        raise MeasureError(f"{path}: {name} has no SIZE")
                    name = None
    if not masters:
        raise MeasureError("the LEF files hold no MACRO")
    return masters


def read_def(path):
    """Return the DEF's distance units, its rows and its components."""
    if not os.path.isfile(path):
        raise MeasureError(f"no DEF {path}")
    units = None
    rows = []
    components = []
    expected = None
    in_components = False
    with open(path) as text:
        for number, line in enumerate(text, start=1):
            words = line.split()
            if not words:
                continue
            if in_components:
                if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                    in_components = False
                elif words[0] == "-":
                    if len(words) < 3:
                        raise MeasureError(f"{path}:{number}: unparsed component: {line.strip()}")
                    components.append((words[1].replace("\\", ""), words[2]))
                elif words[0] != "+":
                    raise MeasureError(f"{path}:{number}: unparsed component line: {line.strip()}")
            elif words[0] == "UNITS":
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO count BY 1 STEP step 0 ;
                if len(words) < 13 or words[6] != "DO" or words[10] != "STEP":
                    raise MeasureError(f"{path}:{number}: unparsed row: {line.strip()}")
                rows.append((words[2], int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] == "COMPONENTS":
                expected = int(words[1])
                in_components = True
    if units is None:
        raise MeasureError(f"{path}: no UNITS")
    if not rows:
        raise MeasureError(f"{path}: no ROW")
    if expected is None or len(components) != expected:
        raise MeasureError(f"{path}: {len(components)} components read, {expected} declared")
    return units, rows, components


def core_box(rows, units):
    # Take the row height from the spacing of the rows, which abut
    levels = sorted({y for _, _, y, _, _ in rows})
    if len(levels) < 2:
        raise MeasureError("fewer than two row heights in the DEF")
    height = min(high - low for low, high in zip(levels, levels[1:]))
    x_low = min(x for _, x, _, _, _ in rows)
    x_high = max(x + count * step for _, x, _, count, step in rows)
    return (x_high - x_low) / units, (levels[-1] + height - levels[0]) / units


def sort_cells(components, masters):
    """Split the components into macros, taps, fill and standard cells, with their areas."""
    kinds = {"macro": [], "tap": [], "fill": [], "cell": []}
    missing = set()
    for instance, master in components:
        if master not in masters:
            missing.add(master)
            continue
        width, height = masters[master]["size"]
        area = width * height
        if masters[master]["class"] == "BLOCK":
            kinds["macro"].append((instance, master, area))
        elif master == TAP_CELL:
            kinds["tap"].append((instance, master, area))
        elif FILL_CELL.match(master):
            kinds["fill"].append((instance, master, area))
        else:
            kinds["cell"].append((instance, master, area))
    if missing:
        raise MeasureError(f"no LEF view of {len(missing)} cells: {' '.join(sorted(missing)[:8])}")
    return kinds


def layout(args):
    masters = read_lefs(args.lef or kit_lefs())
    say(f"{len(masters)} LEF views")
    def_file = args.def_file
    if args.edit:
        if not args.out:
            raise MeasureError("--edit needs --out")
        def_file = netlist_sim.apply_edit(def_file, args.edit, args.out, say)
    units, rows, components = read_def(def_file)
    say(f"{def_file}: {len(components)} components, {len(rows)} rows")
    return units, rows, masters, sort_cells(components, masters)


def area(items):
    return sum(item[2] for item in items)


def judge(figure, value, unit, limit_text, passed):
    say(f"{figure} {value:.2f} {unit}, limit {limit_text}")
    if not passed:
        raise MeasureError(f"{figure} {value:.2f} {unit} fails its limit ({limit_text})")


# Subcommands

def utilization(args):
    units, rows, masters, kinds = layout(args)
    width, height = core_box(rows, units)
    core = width * height
    say(f"core {width:.3f} x {height:.3f} um = {core:.1f} um2")
    for kind in ("cell", "tap", "macro", "fill"):
        say(f"{kind}: {len(kinds[kind])} instances, {area(kinds[kind]):.1f} um2")
    used = area(kinds["cell"]) + area(kinds["tap"]) + area(kinds["macro"])
    value = 100.0 * used / core
    low = UTILIZATION_TARGET_PCT - UTILIZATION_MARGIN_PCT
    high = UTILIZATION_TARGET_PCT + UTILIZATION_MARGIN_PCT
    judge("utilization", value, "%", f"{low:.0f} to {high:.0f} %", low <= value <= high)


def hold(args):
    units, rows, masters, kinds = layout(args)
    cells = kinds["cell"]
    buffers = [item for item in cells if HOLD_NAME.match(item[0])]
    cell_area = area(cells)
    hold_area = area(buffers)
    say(f"standard cells: {len(cells)} instances, {cell_area:.1f} um2")
    say(f"hold buffers (instances named hold followed by a number): {len(buffers)}, {hold_area:.1f} um2")

    # Compare with the count that the hold repair logged
    # A change in the repair's naming would otherwise read as no buffers.
    if args.repair_log:
        if not args.repair_report:
            raise MeasureError("--repair-log needs --repair-report")
        report = re.compile(args.repair_report)
        logged = 0
        for path in args.repair_log:
            if not os.path.isfile(path):
                raise MeasureError(f"no repair log {path}")
            for line in open(path, errors="replace"):
                match = report.search(line)
                if match:
                    logged += int(match.group(1))
        say(f"hold buffers reported in {len(args.repair_log)} logs: {logged}")
        if logged and not buffers:
            raise MeasureError(f"the logs report {logged} hold buffers, but no instance carries the repair's name")
    if not cells:
        raise MeasureError("no standard cells")
    value = 100.0 * hold_area / cell_area
    judge("hold_buffer_area", value, "% of standard-cell area", f"under {HOLD_LIMIT_PCT:.0f} %", value < HOLD_LIMIT_PCT)


def slvt(args):
    units, rows, masters, kinds = layout(args)
    cells = kinds["cell"]
    if not cells:
        raise MeasureError("no standard cells")
    counts = {}
    for _, master, _ in cells:
        flavor = master.rsplit("_", 1)[-1] if "_ASAP7_75t_" in master else "other"
        counts[flavor] = counts.get(flavor, 0) + 1
    say("cells by flavour: " + ", ".join(f"{flavor} {count}" for flavor, count in sorted(counts.items())))
    value = 100.0 * counts.get("SL", 0) / len(cells)
    judge("slvt_share", value, "% of cells", f"at most {SLVT_LIMIT_PCT:.0f} %", value <= SLVT_LIMIT_PCT)


def latency(args):
    os.makedirs(args.out, exist_ok=True)

    # Take the bench and the run from design.json
    with open(os.path.join(ROOT, "design.json")) as text:
        design = json.load(text)
    bench = design["bench"]
    runs = [run for run in bench["plusargs"] if f"+test={args.run}" in run.split()]
    if len(runs) != 1:
        raise MeasureError(f"design.json names {len(runs)} runs +test={args.run}")
    testbench = [os.path.join(ROOT, path) for path in bench["files"]]
    testbench.append(os.path.join(ROOT, "tests", "latency", "latency_probe.sv"))

    # Simulate the run on the netlist, or on the RTL with the models of its kit cells
    if args.rtl:
        say("RTL of design.json")
        models = sorted(glob.glob(os.path.join(ROOT, "tb", "models", "*.sv")))
        models += sorted(glob.glob(os.path.join(ROOT, "tests", "models", "*.sv")))
        filelist = os.path.join(args.out, "files.f")
        with open(filelist, "w") as files:
            files.write("\n".join([*models, *[os.path.join(ROOT, path) for path in design["files"]], *testbench]) + "\n")
    else:
        netlist = os.path.abspath(args.netlist)
        if args.edit:
            netlist = netlist_sim.apply_edit(netlist, args.edit, args.out, say)
        say(f"cells from {netlist}")
        instances = netlist_sim.netlist_instances(netlist)
        filelist = netlist_sim.write_filelist(netlist, instances, args.out, args.kit_models, FLOP_DELAY_NS, testbench)
    log = os.path.join(args.out, f"{args.run}.log")
    plusargs = runs[0].split()
    if args.period_ns is not None:
        plusargs.append(f"+period_ns={args.period_ns}")
        say(f"wclk period {args.period_ns} ns")
    status, lines = netlist_sim.simulate(args.simulate, filelist, f"{bench['top']} latency_probe", log,
                                         plusargs, args.timeout, say)
    for line in lines:
        if line.startswith(("FIGURE", "BENCH", "ERROR")) or "workload done" in line:
            print(line, flush=True)

    # Read the figure
    stops = [line for line in lines if line.startswith("BENCH FAIL")]
    if stops:
        raise MeasureError(f"the bench failed: {stops[0]}")
    if status != 0:
        raise MeasureError(f"simulation exited with status {status}")
    passes = [line for line in lines if line == "BENCH PASS"]
    if len(passes) != 1:
        raise MeasureError("the bench did not pass once")
    figures = [line.split() for line in lines if line.startswith("FIGURE verdict_latency_run_cycles")]
    if len(figures) != 1 or len(figures[0]) != 3 or not figures[0][2].lstrip("-").isdigit():
        raise MeasureError("no single FIGURE verdict_latency_run_cycles line")
    value = int(figures[0][2])
    if value < 0:
        raise MeasureError("the bench saw no verdict")
    source = "RTL" if args.rtl else "netlist"
    clock = ""
    if args.period_ns is not None:
        clock = f", wclk {args.period_ns} ns, {value * args.period_ns:.2f} ns"
    say(f"verdict_latency_cycles {value} ({args.run} run, {source}{clock}), limit at most {LATENCY_LIMIT_CYCLES}")
    if value > LATENCY_LIMIT_CYCLES:
        raise MeasureError(f"verdict latency {value} cycles is over {LATENCY_LIMIT_CYCLES}")


def main():
    parser = argparse.ArgumentParser(description="Measure a layout or netlist against the specification")
    commands = parser.add_subparsers(dest="command", required=True)
    for name, function, text in (
            ("utilization", utilization, "standard cells, taps and macros over the core"),
            ("hold", hold, "area of the hold repair's buffers over standard-cell area"),
            ("slvt", slvt, "share of standard cells in SLVT")):
        command = commands.add_parser(name, help=text)
        command.add_argument("--def", dest="def_file", required=True)
        command.add_argument("--lef", nargs="+", help="cell and macro LEFs (default: the kit's)")
        command.add_argument("--edit", help="sed script applied to a copy of the DEF first")
        command.add_argument("--out", help="work folder for the edited copy")
        if name == "hold":
            command.add_argument("--repair-log", nargs="*", help="logs of the stage, to compare counts")
            command.add_argument("--repair-report", help="regular expression of the repair's count line, count in group 1")
        command.set_defaults(function=function)
    command = commands.add_parser("latency", help="largest verdict latency of a bench run on a netlist or the RTL")
    source = command.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--rtl", action="store_true", help="the RTL of design.json")
    command.add_argument("--run", default="workload", help="the bench run (+test=RUN)")
    command.add_argument("--period-ns", type=float, help="wclk period of the run (default: the bench's own)")
    command.add_argument("--out", required=True, help="work folder")
    command.add_argument("--edit", help="sed script applied to a copy of the netlist first")
    command.add_argument("--kit-models", help="folder of the kit's RVT cell models")
    command.add_argument("--simulate", default="tools/simulate.sh", help="simulation command")
    command.add_argument("--timeout", type=int, default=1800, help="seconds")
    command.set_defaults(function=latency)
    args = parser.parse_args()
    try:
        args.function(args)
    except Exception as error:
        say(f"{args.command}: FAIL: {type(error).__name__}: {error}")
        return 1
    say(f"{args.command}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
