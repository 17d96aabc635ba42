#!/usr/bin/env python3
# Unit testbench runner

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

NAME = "unit tests"
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


class Unit:
    def __init__(self, script, build, pass_lines, short, full, mutant, build_var="BUILD_DIR", threads=None):
        self.script = script
        self.build = build
        self.pass_lines = pass_lines
        self.short = short
        self.full = full
        self.mutant = mutant
        self.build_var = build_var
        self.threads = threads

    def thread_count(self, jobs):
        return self.threads or jobs


# Each form is (arguments, environment). The hunter's short form is the
# design's own 16 scored offsets; the full form adds 32 and 48, whose bench
# builds take most of its time.
UNITS = {
    "hunter": Unit("tests/unit/run_hunter.sh", "unit_hunt", ["run_hunter: PASS"],
                   short=(["all"], {"SCORED_OFFSETS_LIST": "16"}),
                   full=(["all"], {"SCORED_OFFSETS_LIST": "16 32 48"}),
                   mutant=(["sim"], {"SCORED_OFFSETS_LIST": "16"})),
    # run_syndrome.sh builds with four jobs of its own and names its build
    # folder BUILD
    "syndrome": Unit("tests/unit/run_syndrome.sh", "unit_synd", ["table main: PASSED", "table alt: PASSED"],
                     short=([], {}), full=([], {}), mutant=([], {}), build_var="BUILD", threads=4),
    "cfg": Unit("tests/unit/run_cfg.sh", "unit_cfg", ["run_cfg: PASS"],
                short=([], {}), full=([], {}), mutant=([], {})),
    "mem": Unit("tests/unit/run_mem.sh", "unit_mem", ["run_mem: PASS"],
                short=(["all"], {}), full=(["all"], {}), mutant=(["sim"], {})),
}

TIMEOUT_S = 3600
PRIVATE = ("RTL_DIR", "BUILD", "BUILD_DIR", "UNIT_JOBS", "SCORED_OFFSETS_LIST", "MEM_PLUSARGS", "SEED")


def say(text):
    print(f"{NAME}: {text}", flush=True)


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    return f"{minutes} min {seconds:02d} s" if minutes else f"{seconds} s"


class Job:
    def __init__(self, label, unit, form, build, log, jobs, rtl=None, expect=None):
        self.label = label
        self.unit = unit
        self.arguments, extra = form
        # Take the unit's settings from its form alone, never from the caller's environment
        self.env = {key: value for key, value in os.environ.items() if key not in PRIVATE}
        self.env.update(extra)
        self.env[unit.build_var] = build
        self.env["UNIT_JOBS"] = str(jobs)
        if rtl:
            self.env["RTL_DIR"] = rtl
        self.threads = unit.thread_count(jobs)
        self.log = log
        self.expect = expect
        self.process = None
        self.started = None
        self.seconds = None
        self.status = None
        self.verdict = None
        self.reason = ""

    def start(self):
        os.makedirs(os.path.dirname(self.log), exist_ok=True)
        self.handle = open(self.log, "w")
        self.started = time.monotonic()
        self.process = subprocess.Popen([os.path.join(ROOT, self.unit.script)] + self.arguments, cwd=ROOT,
                                        env=self.env, stdout=self.handle, stderr=subprocess.STDOUT)

    def poll(self):
        status = self.process.poll()
        if status is None and time.monotonic() - self.started > TIMEOUT_S:
            self.process.kill()
            status = self.process.wait()
            self.reason = f"stopped after {duration(TIMEOUT_S)}"
        if status is None:
            return False
        self.handle.close()
        self.status = status
        self.seconds = time.monotonic() - self.started
        return True

    def text(self):
        with open(self.log, errors="replace") as handle:
            return handle.read()


def run_all(jobs, budget):
    """Run the jobs side by side, never more threads at once than the budget."""
    for job in jobs:
        if job.threads > budget:
            say(f"FAIL {job.label} takes {job.threads} threads, more than the budget of {budget}")
            sys.exit(1)
    waiting = list(jobs)
    running = []
    while waiting or running:
        free = budget - sum(job.threads for job in running)
        for job in list(waiting):
            if job.threads <= free:
                job.start()
                say(f"{job.label} started, {job.threads} threads, log {os.path.relpath(job.log, ROOT)}")
                waiting.remove(job)
                running.append(job)
                free -= job.threads
        time.sleep(1)
        for job in list(running):
            if job.poll():
                running.remove(job)
                yield job


def judge_test(job):
    text = job.text()
    missing = [line for line in job.unit.pass_lines if not re.search("^" + re.escape(line) + "$", text, re.M)]
    if job.reason:
        job.verdict = "FAIL"
    elif job.status != 0:
        job.verdict, job.reason = "FAIL", f"exit status {job.status}"
    elif missing:
        job.verdict, job.reason = "FAIL", f"no '{missing[0]}' line"
    else:
        job.verdict = "PASS"


# The scripts print only the tail of a testbench log, so the message is
# looked for in the logs that the unit writes under its build folder too
def expected_line(job):
    logs = [job.log]
    for folder, _, names in os.walk(job.env[job.unit.build_var]):
        logs += [os.path.join(folder, name) for name in sorted(names) if name.endswith(".log")]
    for log in logs:
        with open(log, errors="replace") as handle:
            for line in handle:
                if job.expect in line:
                    return f"{os.path.basename(log)}: {line.strip()}"
    return None


def judge_mutant(job):
    found = expected_line(job)
    if job.reason:
        job.verdict = "FAIL"
    elif job.status == 0:
        job.verdict, job.reason = "FAIL", "the testbench passed on the mutant"
    elif found is None:
        job.verdict, job.reason = "FAIL", f"failed, but not with '{job.expect}'"
    else:
        job.verdict, job.reason = "PASS", found


def report(jobs, what, started):
    for job in jobs:
        say(f"  {job.label:<24} {job.verdict}  {duration(job.seconds):>12}  {job.reason}")
    failed = [job for job in jobs if job.verdict != "PASS"]
    verdict = "FAIL" if failed else "PASS"
    say(f"{verdict} {what} in {duration(time.monotonic() - started)}"
        + (f" ({', '.join(job.label for job in failed)} failed)" if failed else ""))
    return 1 if failed else 0


def tail(job, count=15):
    for line in job.text().splitlines()[-count:]:
        print(f"    {line}", flush=True)


def cmd_run(args):
    started = time.monotonic()
    units = args.units or list(UNITS)
    jobs = []
    for name in units:
        if name not in UNITS:
            say(f"FAIL unknown unit {name} (known: {', '.join(UNITS)})")
            return 1
        unit = UNITS[name]
        build = os.path.join(args.build, unit.build)
        form = unit.full if args.full else unit.short
        jobs.append(Job(name, unit, form, build, os.path.join(args.build, f"{unit.build}.log"), args.jobs))
    say(f"{len(jobs)} units, {'full' if args.full else 'short'} runs, {args.threads} threads")
    for job in run_all(jobs, args.threads):
        judge_test(job)
        say(f"{job.label} {job.verdict} in {duration(job.seconds)}" + (f": {job.reason}" if job.reason else ""))
        if job.verdict != "PASS":
            tail(job)
    return report(jobs, "unit testbenches", started)


def case_lines(path):
    fields = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"# (file|expect): (.*\S)", line)
            if match:
                fields[match.group(1)] = match.group(2)
    return fields


def cmd_mutants(args):
    started = time.monotonic()
    cases = sorted(name for name in os.listdir(args.cases) if name.endswith(".sed"))
    if not cases:
        say(f"FAIL no cases in {args.cases}")
        return 1
    jobs = []
    for case in cases:
        name = case[:-4]
        path = os.path.join(args.cases, case)
        unit_name = name.split("_")[0]
        unit = UNITS.get(unit_name)
        if unit is None:
            say(f"FAIL {case}: no unit {unit_name} (known: {', '.join(UNITS)})")
            return 1
        fields = case_lines(path)
        for key in ("file", "expect"):
            if key not in fields:
                say(f"FAIL {case}: no '# {key}:' line")
                return 1

        # Check that the unit script can run on a copy
        with open(os.path.join(ROOT, unit.script)) as handle:
            if "RTL_DIR" not in handle.read():
                say(f"FAIL {case}: {unit.script} reads no RTL_DIR, so it cannot run on a mutated copy")
                return 1

        # Copy the RTL and apply the mutant
        folder = os.path.join(args.build, "unit_mutants", name)
        shutil.rmtree(folder, ignore_errors=True)
        rtl = os.path.join(folder, "rtl")
        shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
        target = os.path.join(rtl, fields["file"])
        if not os.path.isfile(target):
            say(f"FAIL {case}: no file rtl/{fields['file']}")
            return 1
        with open(target) as handle:
            before = handle.read()
        mutated = subprocess.run(["sed", "-f", path, target], capture_output=True, text=True)
        if mutated.returncode != 0:
            say(f"FAIL {case}: sed gave {mutated.returncode}: {mutated.stderr.strip()}")
            return 1
        if mutated.stdout == before:
            say(f"FAIL {case}: changes nothing in rtl/{fields['file']}")
            return 1
        with open(target, "w") as handle:
            handle.write(mutated.stdout)
        changed = sum(1 for old, new in zip(before.splitlines(), mutated.stdout.splitlines()) if old != new)
        say(f"{name}: {changed} lines of rtl/{fields['file']} changed, expecting '{fields['expect']}'")
        jobs.append(Job(name, unit, unit.mutant, os.path.join(folder, "build"), os.path.join(folder, "run.log"),
                        args.jobs, rtl=rtl, expect=fields["expect"]))

    for job in run_all(jobs, args.threads):
        judge_mutant(job)
        say(f"{job.label} {job.verdict} in {duration(job.seconds)}: {job.reason}")
        if job.verdict != "PASS":
            tail(job)
    return report(jobs, "unit mutant cases", started)


def main():
    parser = argparse.ArgumentParser(description="Run the unit testbenches, or each on its mutant cases.")
    parser.add_argument("--build", required=True, help="build folder; each unit builds in a folder of its own there")
    parser.add_argument("--threads", type=int, required=True, help="threads that the units may take together")
    parser.add_argument("--jobs", type=int, default=2, help="build jobs of each unit script that takes UNIT_JOBS")
    commands = parser.add_subparsers(dest="command", required=True)
    run = commands.add_parser("run", help="run the unit testbenches")
    run.add_argument("--full", action="store_true", help="full runs, in place of the short ones")
    run.add_argument("units", nargs="*", help="units to run (default: all)")
    mutants = commands.add_parser("mutants", help="run each unit on its mutated copies, which must fail")
    mutants.add_argument("--cases", default=os.path.join(ROOT, "tests", "cases", "unit_mutants"))
    args = parser.parse_args()
    args.build = os.path.abspath(args.build)
    if args.threads < 1 or args.jobs < 1:
        parser.error("--threads and --jobs must be at least 1")
    return cmd_run(args) if args.command == "run" else cmd_mutants(args)


if __name__ == "__main__":
    sys.exit(main())
