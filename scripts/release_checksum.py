#!/usr/bin/env python3
"""Release checksum of the final layout"""

import argparse
import hashlib
import os
import sys

NAME = "release checksum"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL {text}", flush=True)
    sys.exit(1)


def digest(path):
    if not os.path.isfile(path):
        fail(f"no file {path}")
    hasher = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


# The checksum line of a recorded file, after its comment lines
def recorded(path):
    if not os.path.isfile(path):
        return None
    with open(path) as text:
        lines = [line.split() for line in text if line.strip() and not line.startswith("#")]
    if len(lines) != 1 or len(lines[0]) != 2 or len(lines[0][0]) != 64:
        fail(f"{path} holds no single checksum line 'SHA256  FILE'")
    return lines[0][0]


def record(args):
    found = digest(args.def_file)
    before = recorded(args.out)
    if before == found:
        say(f"{args.out} already records {found}")
        return
    if before is not None:
        fail(f"{args.out} records {before}, not {found}; remove it to record another release")
    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as text:
        text.write("# Checksum of the released final DEF, written by scripts/release_checksum.py. Do not edit.\n")
        text.write(f"{found}  {os.path.basename(args.def_file)}\n")
    say(f"{args.def_file} recorded as the release in {args.out} (sha256 {found})")


def check(args):
    expected = recorded(args.recorded)
    if expected is None:
        fail(f"no recorded checksum {args.recorded}: no release is recorded yet (make release-checksum), "
             "so no change can start")
    found = digest(args.def_file)
    if found != expected:
        fail(f"{args.def_file} has sha256 {found}, not the release's {expected} ({args.recorded}); "
             "a change starts only from the released layout")
    say(f"{args.def_file} is the released final layout (sha256 {found}): PASS")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("record", help="write the checksum of the released final DEF")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)
    step = steps.add_parser("check", help="compare a final DEF with the recorded checksum")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--recorded", required=True)
    args = parser.parse_args()
    {"record": record, "check": check}[args.step](args)


if __name__ == "__main__":
    main()
