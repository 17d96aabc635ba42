#!/usr/bin/env python3
# Regenerated test cases against the copy's and the release's

import argparse
import difflib
import os
import sys

NAME = "case diff"


def say(text):
    print(f"{NAME}: {text}", flush=True)


def fail(text):
    print(f"{NAME}: FAIL {text}", flush=True)
    sys.exit(1)


def files_of(folder):
    found = {}
    for root, _, names in os.walk(folder):
        for name in names:
            path = os.path.join(root, name)
            found[os.path.relpath(path, folder)] = path
    return found


def lines_of(path):
    with open(path, errors="replace") as text:
        return text.read().splitlines()


def main():
    parser = argparse.ArgumentParser(description="Compare regenerated cases with the copy's and the release's.")
    parser.add_argument("--regenerated", required=True, help="cases written by the patched model")
    parser.add_argument("--copy", required=True, help="the patched copy's committed cases")
    parser.add_argument("--release", required=True, help="the release's cases")
    parser.add_argument("--out", required=True, help="table of the differences")
    args = parser.parse_args()

    regenerated = files_of(args.regenerated)
    if not regenerated:
        fail(f"no cases in {args.regenerated}")
    say(f"{len(regenerated)} files regenerated in {args.regenerated}")

    # The patch's cases are the patched model's
    copy = files_of(args.copy)
    stale = [name for name, path in sorted(regenerated.items())
             if name not in copy or lines_of(path) != lines_of(copy[name])]
    if stale:
        fail(f"{len(stale)} regenerated files differ from the copy's, such as {stale[0]}")
    say("every regenerated file equals the copy's")

    # Differences from the release, line by line
    release = files_of(args.release)
    rows = []
    for name in sorted(regenerated):
        if name not in release:
            rows.append((name, "new", len(lines_of(regenerated[name])), []))
            continue
        old, new = lines_of(release[name]), lines_of(regenerated[name])
        if old == new:
            continue
        changed = [line for line in difflib.unified_diff(old, new, lineterm="", n=0)
                   if line[:1] in "+-" and not line.startswith(("+++", "---"))]
        rows.append((name, "changed", len(changed), changed))
    with open(args.out, "w") as table:
        table.write("Regenerated cases against the release's\n\n")
        for name, kind, count, lines in rows:
            table.write(f"{name}: {kind}, {count} lines\n")
            for line in lines:
                table.write(f"    {line}\n")
    for name, kind, count, _ in rows:
        say(f"{name}: {kind}, {count} lines")
    say(f"{len(rows)} files differ from the release's; table in {args.out}")


if __name__ == "__main__":
    main()
