#!/usr/bin/env python3
import argparse
import datetime
import os
import re
import subprocess
import sys
import threading
import time

import run_tests

# step, the steps it must follow, the cores it is given, whether it must print a closing line.
# A step starts in this order once its predecessors are done and its cores are free. The
# full-size scenarios are the longest step (about 25 core-hours), so they start as soon as the
# full-size bench is built, and the short steps fill the cores around them.
STEPS = [
    ("cases-full", [], 1, False),
    ("full-bench", [], 2, False),
    ("full-scenarios", ["cases-full", "full-bench"], 9, True),
    ("gate-smoke-full", ["cases-full"], 2, True),
    ("test", ["cases-full"], 6, True),
    ("full-cases", ["cases-full", "full-bench"], 6, True),
    ("release-runs", ["test"], 4, True),
    ("io-timing", ["release-runs"], 1, True),
    ("pnr-floorplan-seeds", ["release-runs"], 4, True),
    ("mutants-all", ["test"], 3, True),
    ("coverage", [], 2, True),
    ("xcheck", [], 1, True),
    ("gate-smoke", [], 2, True),
    ("model", [], 2, True),
    ("size-bar", [], 1, True),
]

# the model stamp, the synthesis folder and the mutant folder are shared, hence the order above

CLOSING = re.compile(r"^(?:[\w.\-/]+:\s+)?\d[\d,]* passed, \d[\d,]* failed")
COUNTS = re.compile(r"(\d[\d,]*) passed, (\d[\d,]*) failed(?:, (\d[\d,]*) (skipped|listed misses))?")
LISTED = re.compile(r"^listed miss: (\S+):")


def number(text):
    return int(text.replace(",", "")) if text else 0


def judge(code, log, needs_closing):
    closings = []
    listed = []
    for line in open(log, errors="replace"):
        line = line.strip()
        if CLOSING.match(line):
            closings.append(line)
        match = LISTED.match(line)
        if match:
            listed.append(match.group(1))
    if code != 0:
        return False, f"exit {code}", closings[-1] if closings else "", listed
    if not closings:
        return (not needs_closing), ("no closing line" if needs_closing else "exit 0"), "", listed
    # a listed miss is named in tests/known_misses.txt with its reason and is carried to the closing line
    for line in closings:
        for passed, failed, aside, kind in COUNTS.findall(line):
            if number(failed) or (number(aside) and kind == "skipped"):
                return False, "a closing line reports failures or skips", line, listed
            if number(aside) and number(aside) != len(listed):
                return False, "listed misses not named in the log", line, listed
    last = COUNTS.findall(closings[-1])
    if not last or not number(last[0][0]):
        return False, "nothing passed", closings[-1], listed
    return True, "", closings[-1], listed


def failed_checks(log):
    """closing lines, failed checks and skips over all of them"""
    closings = failed = skipped = 0
    for line in open(log, errors="replace"):
        line = line.strip()
        if CLOSING.match(line):
            closings += 1
            for _, fails, aside, kind in COUNTS.findall(line):
                failed += number(fails)
                skipped += number(aside) if kind == "skipped" else 0
    return closings, failed, skipped


def classify(name, code, log, needs_closing, known):
    """passed, FAILED or listed miss, with the reason, the closing line and the misses listed inside"""
    ok, why, closing, listed = judge(code, log, needs_closing)
    if name not in known:
        return ("passed" if ok else "FAILED"), why, closing, listed
    if ok:
        return "FAILED", "listed, but every check passes", closing, listed

    # a listed step must fail on exactly its listed checks, and nothing else may go wrong in it
    closings, failed, skipped = failed_checks(log)
    faults = run_tests.listed_faults(known[name], code, closings, failed, fail_lines(log, None))
    if skipped:
        faults.append(f"{skipped} skipped")
    if faults:
        return "FAILED", f"{why}; listed miss broken: {'; '.join(faults)}", closing, listed
    return "listed miss", f"{failed} failed checks as listed: {known[name]['reason']}", closing, listed


def fail_lines(log, count=10):
    return run_tests.fail_lines(log)[:count]


def run_step(name, build, timeout, logs, jobs):
    log = os.path.join(logs, f"{name}.log")
    start = time.time()
    try:
        with open(log, "w") as out:
            code = subprocess.run(["make", "--no-print-directory", name, f"BUILD={build}", f"JOBS={jobs}"], stdout=out,
                                  stderr=subprocess.STDOUT, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    return code, time.time() - start, log


def git(*args):
    result = subprocess.run(["git"] + list(args), capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def duration(seconds):
    minutes, seconds = divmod(int(round(seconds)), 60)
    hours, minutes = divmod(minutes, 60)
    return f"{hours} h {minutes:02d} min" if hours else f"{minutes} min {seconds:02d} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--cores", type=int, default=15)
    parser.add_argument("--timeout", type=int, default=16 * 3600, help="seconds allowed to each step")
    parser.add_argument("--only", nargs="*", help="run these steps alone, in the same order")
    parser.add_argument("--known-misses", default="tests/known_misses.txt")
    args = parser.parse_args()

    # the list is read before any step runs, so that an unparsed entry costs no run
    try:
        known = run_tests.read_known(args.known_misses)
    except run_tests.ListError as error:
        print(f"release: {error}")
        print("release: 0 passed, 1 failed", flush=True)
        return 1

    build = args.build
    report_dir = os.path.join(build, "release")
    logs = os.path.join(report_dir, "logs")
    os.makedirs(logs, exist_ok=True)

    commit = git("rev-parse", "HEAD")
    tree_before = git("status", "--porcelain")
    clean = "unknown" if tree_before is None else ("clean" if not tree_before else "modified")
    leftovers = sorted(e for e in os.listdir(build) if e != "release")
    started = datetime.datetime.now(datetime.timezone.utc)
    print(f"commit {commit or 'unknown'}, tree {clean}, "
          f"build folder {'empty' if not leftovers else 'not empty'} at start", flush=True)

    steps = [s for s in STEPS if not args.only or s[0] in args.only]
    names = {s[0] for s in steps}
    cores = {s[0]: s[2] for s in steps}
    results = {}
    running = set()
    finished_steps = []
    lock = threading.Condition()

    def worker(name):
        outcome = run_step(name, build, args.timeout, logs, cores[name])
        with lock:
            results[name] = outcome
            running.discard(name)
            finished_steps.append(name)
            lock.notify()

    # a step starts once its predecessors are done and its cores are free, or when nothing else runs
    pending = list(steps)
    with lock:
        while pending or running:
            busy = sum(cores[n] for n in running)
            for step in list(pending):
                name, after = step[0], step[1]
                if any(a in names and a not in results for a in after):
                    continue
                if running and busy + cores[name] > args.cores:
                    continue
                pending.remove(step)
                running.add(name)
                busy += cores[name]
                threading.Thread(target=worker, args=(name,), daemon=True).start()
                print(f"started  {name}", flush=True)
            lock.wait()
            while finished_steps:
                name = finished_steps.pop(0)
                print(f"finished {name} after {duration(results[name][1])}", flush=True)

    # a listed step fails on exactly the checks of its entry in the known misses, and then counts
    # with neither the passed nor the failed steps; any other failure of it fails the release
    rows = []
    passed = failed = 0
    misses = []
    step_misses = []
    for name, _, _, needs_closing in steps:
        code, seconds, log = results[name]
        status, why, closing, listed = classify(name, code, log, needs_closing, known)
        if status == "listed miss":
            step_misses.append(name)
            print(f"listed miss: {name}: {why}", flush=True)
        elif name in known and why == "listed, but every check passes":
            print(f"listed miss now passes: {name} (remove it from {args.known_misses})", flush=True)
        elif name in known:
            print(f"listed miss broken: {name}: {why}", flush=True)
        passed += status == "passed"
        failed += status == "FAILED"
        misses += [f"{miss} in {name}" for miss in listed]
        rows.append((name, status, why, closing, seconds, log))
        print(f"{status:11s} {name:19s} {duration(seconds):>14s}  {why or closing}", flush=True)

    listed_steps = f", {len(step_misses)} listed misses" if step_misses else ""
    tail = f"; listed misses: {', '.join(step_misses + misses)}" if misses or step_misses else ""
    finished = datetime.datetime.now(datetime.timezone.utc)
    tree_after = git("status", "--porcelain")
    with open(os.path.join(report_dir, "summary.md"), "w") as out:
        out.write("# Release run\n\n")
        out.write(f"Commit {commit or 'unknown'}, tree {clean} at the start")
        if tree_after is None:
            out.write(" (the tree could not be read at the end)")
        elif tree_before is not None and tree_after != tree_before:
            out.write(" (the run itself changed the tree)")
        out.write(".\n")
        if leftovers:
            out.write(f"The build folder `{build}` was not empty at the start ({len(leftovers)} entries).\n")
        else:
            out.write(f"The build folder `{build}` was empty at the start.\n")
        out.write(f"Started {started:%Y-%m-%d %H:%M} UTC, finished {finished:%Y-%m-%d %H:%M} UTC, "
                  f"{duration((finished - started).total_seconds())} of wall time on up to {args.cores} cores.\n\n")
        out.write("| Step | Result | Time | Closing line or reason | Log |\n|---|---|---|---|---|\n")
        for name, status, why, closing, seconds, log in rows:
            detail = (closing or why) if status == "passed" else "; ".join(x for x in (why, closing) if x)
            out.write(f"| `{name}` | {status} | {duration(seconds)} | "
                      f"{detail.replace('|', '/') or '-'} | `{os.path.relpath(log, report_dir)}` |\n")
        for name, status, why, closing, seconds, log in rows:
            if status != "passed" and os.path.exists(log):
                out.write(f"\nFAIL lines of `{name}`:\n\n```\n" + "\n".join(fail_lines(log) or ["none"]) + "\n```\n")
        out.write(f"\nrelease: {passed} passed, {failed} failed{listed_steps}{tail}\n")

    print(f"summary: {os.path.join(report_dir, 'summary.md')}")
    print(f"release: {passed} passed, {failed} failed{listed_steps}{tail}", flush=True)
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
