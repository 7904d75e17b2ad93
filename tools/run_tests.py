#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time

CLOSING = re.compile(r"^(?:\S+:\s+)?(\d+) passed, (\d+) failed(?:, (\d+) skipped)?\s*$")
FAIL_LINE = re.compile(r"^\s*FAIL\b")
ENTRY = re.compile(r"^(\S+)\s+(\d+)\s+(\S.*)$")


# known misses

class ListError(Exception):
    pass


def read_known(path):
    """target -> {"count", "checks", "reason"} from tests/known_misses.txt; a missing file lists nothing"""
    known = {}
    if not os.path.exists(path):
        return known
    entry = None
    for number, line in enumerate(open(path), 1):
        text = line.rstrip("\n")
        if not text.strip() or text.lstrip().startswith("#"):
            continue
        if text[0].isspace():
            if entry is None:
                raise ListError(f"{path}:{number}: check line before any target")
            entry["checks"].append(" ".join(text.split()))
            continue
        match = ENTRY.match(text)
        if not match or int(match.group(2)) == 0:
            raise ListError(f"{path}:{number}: expected a target, its failed-check count and the reason")
        if match.group(1) in known:
            raise ListError(f"{path}:{number}: {match.group(1)} is listed twice")
        entry = {"count": int(match.group(2)), "checks": [], "reason": match.group(3).strip()}
        known[match.group(1)] = entry
    for target, entry in known.items():
        if not entry["checks"]:
            raise ListError(f"{path}: {target} names no failing check")
    return known


def fail_lines(log):
    """every line of a log that reports a failed check, with its spacing collapsed"""
    return [" ".join(line.split()) for line in open(log, errors="replace") if FAIL_LINE.match(line)]


def fits(pattern, line):
    parts = [re.escape(part) for part in pattern.split("*")]
    return re.fullmatch(".*".join(parts), line) is not None


def pair(patterns, lines):
    """lines left without a pattern and patterns left without a line, one line to each pattern"""
    candidates = [[j for j, line in enumerate(lines) if fits(pattern, line)] for pattern in patterns]
    owner = {}

    def place(i, seen):
        for j in candidates[i]:
            if j not in seen:
                seen.add(j)
                if j not in owner or place(owner[j], seen):
                    owner[j] = i
                    return True
        return False

    for i in range(len(patterns)):
        place(i, set())
    placed = set(owner.values())
    return ([line for j, line in enumerate(lines) if j not in owner],
            [pattern for i, pattern in enumerate(patterns) if i not in placed])


def listed_faults(entry, code, closings, failed, lines):
    """why a failed listed job is not exactly its listed miss; empty when it is"""
    if code in ("timeout", "time-out"):
        return ["timed out"]
    if isinstance(code, int) and code < 0:
        return [f"killed by signal {-code}"]
    if not closings:
        return ["no closing line"]
    faults = []
    if failed != entry["count"]:
        faults.append(f"{failed} failed checks, {entry['count']} listed")
    extra, missing = pair(entry["checks"], lines)
    faults += [f"not listed: {line}" for line in extra]
    faults += [f"listed, not seen: {pattern}" for pattern in missing]
    return faults


# jobs

def run_target(target, build, timeout):
    log_path = os.path.join(build, "logs", f"{target}.log")
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    start = time.time()
    try:
        with open(log_path, "w") as log:
            proc = subprocess.run(["make", "--no-print-directory", target, f"BUILD={build}"],
                                  stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        code = proc.returncode
    except subprocess.TimeoutExpired:
        code = "timeout"
    return target, code, time.time() - start, log_path


def judge(target, code, log, known):
    """status (ok, listed, FAIL), checks passed, checks failed, and the reasons for any status but ok"""
    passed = failed = 0
    closings = 0
    for line in open(log, errors="replace"):
        m = CLOSING.match(line.strip())
        if m:
            closings += 1
            passed += int(m.group(1))
            failed += int(m.group(2))
    ok = code == 0 and failed == 0 and closings > 0 and passed > 0
    if target not in known:
        return ("ok" if ok else "FAIL"), passed, failed, [] if ok else [f"exit {code}, {closings} closing lines"]
    if ok:
        return "FAIL", passed, failed, ["listed, but every check passes"]
    faults = listed_faults(known[target], code, closings, failed, fail_lines(log))
    if faults:
        return "FAIL", passed, failed, [f"exit {code}, {closings} closing lines"] + faults
    return "listed", passed, failed, []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("targets", nargs="+")
    parser.add_argument("--build", default="build")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--known-misses", default="tests/known_misses.txt")
    args = parser.parse_args()

    try:
        known = read_known(args.known_misses)
    except ListError as error:
        print(f"run_tests: {error}")
        print("jobs: 0 passed, 1 failed; checks: 0 passed, 1 failed")
        return 1

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_target, t, args.build, args.timeout) for t in args.targets]
        for future in concurrent.futures.as_completed(futures):
            target, code, seconds, log = future.result()
            status, passed, failed, reasons = judge(target, code, log, known)
            why = f" ({reasons[0]})" if reasons else ""
            print(f"{status:10s} {target:24s} {passed:5d} passed {failed:4d} failed {seconds:7.1f} s{why}",
                  flush=True)
            for reason in reasons[1:]:
                print(f"    {reason}")
            if status == "FAIL":
                tail = open(log, errors="replace").read().splitlines()[-25:]
                print("\n".join("    " + t for t in tail), flush=True)
            results.append((target, status, passed, failed, reasons))

    # a listed miss counts its failed checks apart, and a listed job that fails any other way fails
    checks_passed = sum(r[2] for r in results)
    checks_failed = sum(r[3] for r in results if r[1] != "listed")
    checks_listed = sum(r[3] for r in results if r[1] == "listed")
    broken = [r[0] for r in results if r[1] == "FAIL"]
    misses = [r[0] for r in results if r[1] == "listed"]
    for target, status, passed, failed, reasons in results:
        if status == "listed":
            print(f"listed miss: {target}: {failed} failed checks as listed: {known[target]['reason']}")
        elif target in known and reasons == ["listed, but every check passes"]:
            print(f"listed miss now passes: {target} (remove it from {args.known_misses})")
        elif target in known:
            print(f"listed miss broken: {target}: {'; '.join(reasons[1:])}")

    jobs_passed = sum(1 for r in results if r[1] == "ok")
    listed = f", {len(misses)} listed misses" if misses else ""
    print(f"jobs: {jobs_passed} passed, {len(broken)} failed{listed}; "
          f"checks: {checks_passed:,} passed, {checks_failed:,} failed, {checks_listed:,} listed")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
