#!/usr/bin/env python3
# Design file of the patched copy

import argparse
import hashlib
import json
import os
import sys

NAME = "copy design"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL {text}", flush=True)
    sys.exit(1)


# Every path that a design file names, with the key that names it
def paths(design):
    found = []
    for key in ("files", "inc"):
        found += [(key, path) for path in design.get(key) or []]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        found += [(f"bench.{key}", path) for path in bench.get(key) or []]
    for key in ("spec", "model"):
        if design.get(key):
            found.append((key, design[key]))
    flow = design.get("flow") or {}
    if flow.get("config"):
        found.append(("flow.config", flow["config"]))
    found += [("flow.sdc", path) for path in flow.get("sdc") or []]
    lineage = design.get("lineage") or {}
    found += [("lineage.documents", path) for path in lineage.get("documents") or []]
    return found


def write(args):
    with open(args.design) as text:
        design = json.load(text)
    prefix = args.prefix

    def moved(path):
        return prefix + path

    for key in ("files", "inc"):
        design[key] = [moved(path) for path in design.get(key) or []]
    bench = design.get("bench") or {}
    for key in ("files", "inc", "data"):
        if bench.get(key) is not None:
            bench[key] = [moved(path) for path in bench[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    if flow.get("sdc") is not None:
        flow["sdc"] = [moved(path) for path in flow["sdc"]]
    lineage = design.get("lineage") or {}
    if lineage.get("documents") is not None:
        lineage["documents"] = [moved(path) for path in lineage["documents"]]
    with open(args.out, "w") as text:
        json.dump(design, text, indent=2)
        text.write("\n")
    say(f"{args.out} written from {args.design}, every path under {prefix}")


def check(args):
    if not os.path.isfile(args.design):
        fail(f"no design file {args.design}")
    with open(args.design) as text:
        design = json.load(text)
    named = paths(design)
    if not design.get("files"):
        fail(f"{args.design} names no RTL file")
    root = os.path.realpath(args.prefix)
    outside = []
    missing = []
    for key, path in named:
        real = os.path.realpath(path)
        if not path.startswith(args.prefix) or os.path.commonpath([root, real]) != root:
            outside.append(f"{key} {path}")
        elif not os.path.exists(path):
            missing.append(f"{key} {path}")
    if outside:
        fail(f"{len(outside)} paths outside the copy {args.prefix}, such as {outside[0]}")
    if missing:
        fail(f"{len(missing)} paths missing in the copy, such as {missing[0]}")
    say(f"{len(named)} paths in {args.design}, all inside {args.prefix}: PASS")


def checksum(args):
    if not os.path.isfile(args.file):
        fail(f"no file {args.file}")
    with open(args.expect) as text:
        expected = text.read().split()[0]
    digest = hashlib.sha256()
    with open(args.file, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    found = digest.hexdigest()
    if found != expected:
        fail(f"{args.file} has sha256 {found}, not release 1.2's {expected} ({args.expect}); the change starts only from release 1.2")
    say(f"{args.file} is release 1.2's final layout (sha256 {found}): PASS")


def main():
    parser = argparse.ArgumentParser(description="Write and check the patched copy's design file.")
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("write")
    step.add_argument("--design", required=True)
    step.add_argument("--prefix", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check")
    step.add_argument("--design", required=True)
    step.add_argument("--prefix", required=True)
    step = steps.add_parser("checksum")
    step.add_argument("--file", required=True)
    step.add_argument("--expect", required=True)
    args = parser.parse_args()
    {"write": write, "check": check, "checksum": checksum}[args.step](args)


if __name__ == "__main__":
    main()
