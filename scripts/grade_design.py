#!/usr/bin/env python3
"""Design description of a speed grade

Writes the design description of a timing grade of the block: design.json
with the wclk period and target replaced, and nothing else changed. The
grade's sign-off configuration names the written file, so that its bench,
gate simulation and power workload run at the grade's clock period.

    grade_design.py write PERIOD_NS OUT      write OUT from design.json
    grade_design.py check PERIOD_NS OUT      fail unless OUT is what write gives
"""

import json
import sys

NAME = "grade design"
SOURCE = "design.json"
CLOCK = "wclk"


def fail(text):
    print(f"{NAME}: FAIL {text}", flush=True)
    sys.exit(1)


def graded(period_ns):
    try:
        with open(SOURCE) as handle:
            design = json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {SOURCE}: {error}")
    clocks = [c for c in design.get("clocks") or [] if c.get("port") == CLOCK]
    if len(clocks) != 1:
        fail(f"{SOURCE} has {len(clocks)} clocks on port {CLOCK}, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        fail("usage: grade_design.py write|check PERIOD_NS OUT")
    action, period_text, out = sys.argv[1:]
    try:
        period_ns = float(period_text)
    except ValueError:
        fail(f"period {period_text!r} is not a number")
    if not 0.1 < period_ns < 100:
        fail(f"period {period_ns} ns is out of range")
    text = graded(period_ns)
    if action == "write":
        with open(out, "w") as handle:
            handle.write(text)
        print(f"{NAME}: wrote {out} ({CLOCK} {period_ns} ns)")
        return
    try:
        with open(out) as handle:
            held = handle.read()
    except OSError as error:
        fail(f"cannot read {out}: {error}")
    if held != text:
        fail(f"{out} differs from {SOURCE} with {CLOCK} at {period_ns} ns; run make grade-design")
    print(f"{NAME}: PASS {out} is {SOURCE} with {CLOCK} at {period_ns} ns")


if __name__ == "__main__":
    main()
