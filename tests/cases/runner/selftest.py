#!/usr/bin/env python3
import contextlib
import io
import os
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
import run_tests  # noqa: E402

ENTRY = """{target} 2 the bus test names A12 shorted with BA0 as all 16 DQ lines
    FAIL verilator/bus_test_a12_ba0 * (1)
    FAIL SDRAM bus test names * as the short
"""
FAILS = ("FAIL  verilator/bus_test_a12_ba0   211 checks passed   1 failed   74.2 s   2180.4 us  (1)\n"
         "      FAIL SDRAM bus test names DQ0-DQ15 as the short\n")
CLOSED = FAILS + "211 passed, 2 failed\n"

# name, target, exit code, log text, expected status and reason
CASES = [
    ("an unlisted job that passes passes", "plain", 0, "ok: a\n2 passed, 0 failed\n", "ok", ""),
    ("an unlisted job with a failed check fails", "plain", 2, "FAIL x\n1 passed, 1 failed\n", "FAIL", "exit 2"),
    ("an unlisted job without a closing line fails", "plain", 0, "done\n", "FAIL", "0 closing lines"),
    ("a listed job that fails on exactly its listed checks is a listed miss", "bench", 2, CLOSED, "listed", ""),
    ("a listed job matches its lines whatever their spacing", "bench", 2, CLOSED.replace("      FAIL", "FAIL"),
     "listed", ""),
    ("a listed pattern matches whole lines only", "bench", 2, CLOSED.replace("the short", "the short of BA1"),
     "FAIL", "not listed: FAIL SDRAM bus test names DQ0-DQ15 as the short of BA1"),
    ("a listed job with a further failing check fails", "bench", 2,
     FAILS + "      FAIL SDRAM model saw no protocol or timing error\n211 passed, 3 failed\n", "FAIL",
     "not listed: FAIL SDRAM model saw no protocol or timing error"),
    ("a listed job with a further FAIL line under the same count fails", "bench", 2,
     FAILS + "FAIL simulated time limit of 9000 us reached\n211 passed, 2 failed\n", "FAIL",
     "not listed: FAIL simulated time limit"),
    ("a listed job whose bench run timed out fails", "bench", 2, CLOSED.replace("(1)", "(time-out)"), "FAIL",
     "(time-out)"),
    ("a listed job that timed out fails", "bench", "timeout", CLOSED, "FAIL", "timed out"),
    ("a listed job killed by a signal fails", "bench", -9, CLOSED, "FAIL", "killed by signal 9"),
    ("a listed job without a closing line fails", "bench", 2, FAILS, "FAIL", "no closing line"),
    ("a listed job whose failed count differs fails", "bench", 2, FAILS + "211 passed, 1 failed\n", "FAIL",
     "1 failed checks, 2 listed"),
    ("a listed job missing one listed FAIL line fails", "bench", 2,
     FAILS.splitlines(True)[0] + "211 passed, 2 failed\n", "FAIL", "listed, not seen: FAIL SDRAM bus test"),
    ("a listed job that passes fails, so the list is kept current", "bench", 0, "213 passed, 0 failed\n", "FAIL",
     "listed, but every check passes"),
]

# stand-in targets for a whole run through make, with a time-out of two seconds
MAKEFILE = """\
good:
\t@echo "ok: a"; echo "2 passed, 0 failed"
listed:
\t@printf '{fails}'; echo "211 passed, 2 failed"; exit 1
extra:
\t@printf '{fails}'; echo "FAIL SDRAM model saw no protocol or timing error"; echo "211 passed, 3 failed"; exit 1
hang:
\t@printf '{fails}'; echo "211 passed, 2 failed"; sleep 5
unclosed:
\t@printf '{fails}'; exit 1
count:
\t@printf '{fails}'; echo "211 passed, 1 failed"; exit 1
mended:
\t@echo "213 passed, 0 failed"
"""
LISTED_TARGETS = ["listed", "extra", "hang", "unclosed", "count", "mended"]


def run(folder, targets):
    """run_tests.main() on the stand-in targets; its exit code and what it printed"""
    saved = sys.argv, os.getcwd()
    sys.argv = ["run_tests.py", "--build", "build", "--jobs", "7", "--timeout", "2", "--known-misses", "known.txt"]
    sys.argv += targets
    printed = io.StringIO()
    try:
        os.chdir(folder)
        # the runner's own closing lines would count as checks of this test
        with contextlib.redirect_stdout(printed):
            code = run_tests.main()
    finally:
        sys.argv = saved[0]
        os.chdir(saved[1])
    return code, printed.getvalue()


def main():
    passed = failed = 0

    def check(title, ok, detail=""):
        nonlocal passed, failed
        if ok:
            passed += 1
            print(f"ok: {title}")
        else:
            failed += 1
            print(f"FAIL: {title}" + (f" ({detail})" if detail else ""))

    # the stand-in make must not take the flags of the make that runs this test
    for name in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS"):
        os.environ.pop(name, None)

    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "known.txt")
        with open(listing, "w") as out:
            out.write("# target, failed-check count and reason, then its FAIL lines\n")
            for target in ["bench"] + LISTED_TARGETS:
                out.write(ENTRY.format(target=target))
        known = run_tests.read_known(listing)

        log = os.path.join(folder, "job.log")
        for title, target, code, text, expected, reason in CASES:
            with open(log, "w") as out:
                out.write(text)
            status, _, _, reasons = run_tests.judge(target, code, log, known)
            said = "; ".join(reasons)
            check(title, status == expected and reason in said and bool(reason) == bool(said),
                  f"{status}, expected {expected}: {said}")

        with open(os.path.join(folder, "Makefile"), "w") as out:
            out.write(MAKEFILE.format(fails=FAILS.replace("\n", "\\n")))
        code, printed = run(folder, ["good"] + LISTED_TARGETS)
        lines = printed.splitlines()
        for target, status in [("good", "ok"), ("listed", "listed"), ("extra", "FAIL"), ("hang", "FAIL"),
                               ("unclosed", "FAIL"), ("count", "FAIL"), ("mended", "FAIL")]:
            shown = [line for line in lines if line.split()[1:2] == [target]]
            check(f"the run gives {target} the status {status}", shown and shown[0].split()[0] == status,
                  shown[0] if shown else "no status line")
        closing = "jobs: 1 passed, 5 failed, 1 listed misses; checks: 1,059 passed, 6 failed, 2 listed"
        check("the run counts the checks of its listed miss apart and fails",
              code == 1 and closing in lines, f"exit {code}, {lines[-1] if lines else 'nothing printed'}")
        check("the run says which listed job now passes",
              "listed miss now passes: mended (remove it from known.txt)" in lines)
        check("the run says which listed job timed out", any(line.startswith("listed miss broken: hang: timed out")
                                                             for line in lines))

        code, printed = run(folder, ["good", "listed"])
        lines = printed.splitlines()
        closing = "jobs: 1 passed, 0 failed, 1 listed misses; checks: 213 passed, 0 failed, 2 listed"
        check("a run whose one failure is its listed miss passes", code == 0 and closing in lines,
              f"exit {code}, {lines[-1] if lines else 'nothing printed'}")
        check("the listed miss is named with its count and reason",
              "listed miss: listed: 2 failed checks as listed: the bus test names A12 shorted with BA0 as all 16 "
              "DQ lines" in lines)

        with open(listing, "w") as out:
            out.write("listed the bus test\n    FAIL x\n")
        code, printed = run(folder, ["good"])
        check("an unparsed list fails the run before any job", code == 1 and "ok" not in printed.split(),
              f"exit {code}")

    print(f"runner-selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
