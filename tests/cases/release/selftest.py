#!/usr/bin/env python3
import contextlib
import io
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
import release  # noqa: E402
import run_tests  # noqa: E402

LIST = """# target, failed-check count and reason, then its FAIL lines
floor 1 a reason
    FAIL the committed seed does not meet timing
    FAIL clk_sdram: * MHz against 100.00 MHz
"""
SEEDS = "FAIL the committed seed does not meet timing\n    FAIL clk_sdram: 97.13 MHz against 100.00 MHz\n"
CROSSINGS = "120 passed, 0 failed\n"
CASES = [
    # name, exit code, log text, closing line needed, expected status and reason
    ("clean step passes", "plain", 0, "ok: a\n2 passed, 0 failed\n", True, "passed", ""),
    ("a failing step fails", "plain", 1, "FAIL: a\n1 passed, 1 failed\n", True, "FAILED", "exit 1"),
    ("a listed step that fails on exactly its listed checks is a listed miss", "floor", 2,
     SEEDS + "1 passed, 1 failed\n" + CROSSINGS, True, "listed miss", "1 failed checks as listed: a reason"),
    ("a listed step matches its lines whatever their spacing", "floor", 2,
     SEEDS.replace("FAIL clk_sdram: ", "FAIL   clk_sdram:  ") + "1 passed, 1 failed\n" + CROSSINGS, True,
     "listed miss", "as listed"),
    ("a listed step with a further failing check fails", "floor", 2,
     SEEDS + "1 passed, 1 failed\nFAIL host.status_sync.q_meta (clk_render -> clk_ctrl, synchroniser): 2 logic "
     "levels before the synchroniser\n119 passed, 1 failed\n", True, "FAILED", "not listed: FAIL host.status_sync"),
    ("a listed step with a further FAIL line under the same count fails", "floor", 2,
     SEEDS + "    FAIL clk_render: 94.32 MHz against 100.00 MHz\n1 passed, 1 failed\n" + CROSSINGS, True,
     "FAILED", "not listed: FAIL clk_render"),
    ("a listed step whose failed count differs fails", "floor", 2,
     SEEDS + "1 passed, 1 failed\n" + CROSSINGS + "io_timing: no routed netlist\n0 passed, 1 failed\n", True,
     "FAILED", "2 failed checks, 1 listed"),
    ("a listed step that timed out fails", "floor", "time-out", SEEDS + "1 passed, 1 failed\n" + CROSSINGS, True,
     "FAILED", "timed out"),
    ("a listed step that crashed without a closing line fails", "floor", 2, SEEDS + "Traceback\n", True,
     "FAILED", "no closing line"),
    ("a listed step without one of its listed FAIL lines fails", "floor", 2,
     "FAIL the committed seed does not meet timing\n1 passed, 1 failed\n" + CROSSINGS, True, "FAILED",
     "listed, not seen: FAIL clk_sdram"),
    ("a listed step that passes fails, so the list is kept current", "floor", 0, "2 passed, 0 failed\n", True,
     "FAILED", "listed, but every check passes"),
    ("a step without its closing line fails", "plain", 0, "done\n", True, "FAILED", "no closing line"),
    ("a step with skips fails", "plain", 0, "3 passed, 0 failed, 1 skipped\n", True, "FAILED", "skips"),
    ("a step with a named listed miss inside passes", "plain", 0,
     "listed miss: gate: why\njobs: 3 passed, 0 failed, 1 listed misses\n", True, "passed", ""),
    ("a step with an unnamed listed miss inside fails", "plain", 0,
     "jobs: 3 passed, 0 failed, 1 listed misses\n", True, "FAILED", "not named"),
    ("a step that passed nothing fails", "plain", 0, "0 passed, 0 failed\n", True, "FAILED", "nothing passed"),
]
BAD_LISTS = [
    ("a listed target without its failed-check count is refused", "floor a reason\n    FAIL x\n"),
    ("a check line before any target is refused", "    FAIL x\nfloor 1 a reason\n"),
    ("a listed target without a FAIL line is refused", "floor 1 a reason\n"),
    ("a target listed twice is refused", "floor 1 a reason\n    FAIL x\nfloor 1 another\n    FAIL y\n"),
]


def run_release(repo, logs, change=False, listing=None):
    """release.main() in a fresh clean repository, with stand-in steps that write the given logs;
    its exit code, what it printed and its summary"""
    os.makedirs(repo)
    git = ["git", "-C", repo, "-c", "user.name=selftest", "-c", "user.email=selftest@localhost"]
    subprocess.run(git[:3] + ["init", "-q"], check=True)
    with open(os.path.join(repo, ".gitignore"), "w") as out:
        out.write("build\nknown.txt\n")
    subprocess.run(git + ["add", ".gitignore"], check=True)
    subprocess.run(git + ["commit", "-q", "-m", "scratch"], check=True)
    if listing is not None:
        with open(os.path.join(repo, "known.txt"), "w") as out:
            out.write(listing)

    def stand_in(name, build, timeout, logs_folder, jobs):
        log = os.path.join(logs_folder, f"{name}.log")
        code, text = logs[name]
        with open(log, "w") as out:
            out.write(text)
        if change:
            with open("stray.txt", "w") as out:
                out.write("written by the step\n")
        return code, 0.0, log

    saved = release.STEPS, release.run_step, sys.argv, os.getcwd()
    release.STEPS = [(name, [], 1, True) for name in logs]
    release.run_step = stand_in
    sys.argv = ["release.py", "--build", "build", "--known-misses", "known.txt"]
    printed = io.StringIO()
    try:
        os.chdir(repo)
        # the tool's own closing line would count as checks of this test
        with contextlib.redirect_stdout(printed):
            code = release.main()
    finally:
        release.STEPS, release.run_step, sys.argv = saved[:3]
        os.chdir(saved[3])
    path = os.path.join(repo, "build", "release", "summary.md")
    summary = open(path).read() if os.path.exists(path) else ""
    return code, printed.getvalue(), summary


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

    with tempfile.TemporaryDirectory() as folder:
        listing = os.path.join(folder, "known.txt")
        with open(listing, "w") as out:
            out.write(LIST)
        known = run_tests.read_known(listing)
        check("the list gives the count, the reason and the FAIL lines",
              known == {"floor": {"count": 1, "reason": "a reason",
                                  "checks": ["FAIL the committed seed does not meet timing",
                                             "FAIL clk_sdram: * MHz against 100.00 MHz"]}}, repr(known))
        for title, text in BAD_LISTS:
            with open(listing, "w") as out:
                out.write(text)
            try:
                run_tests.read_known(listing)
                check(title, False, "read without error")
            except run_tests.ListError:
                check(title, True)

        log = os.path.join(folder, "step.log")
        for title, name, code, text, needs_closing, expected, reason in CASES:
            with open(log, "w") as out:
                out.write(text)
            status, why = release.classify(name, code, log, needs_closing, known)[:2]
            check(title, status == expected and reason in why and bool(reason) == bool(why),
                  f"{status}, expected {expected}: {why}")
        with open(log, "w") as out:
            out.write("ok: a\nFAIL one\nFAIL two\n1 passed, 2 failed\n")
        check("the FAIL lines of a step are kept for its summary", release.fail_lines(log) == ["FAIL one", "FAIL two"])

        clean = {"only": (0, "2 passed, 0 failed\n")}
        code, _, summary = run_release(os.path.join(folder, "alone"), clean)
        check("a run that leaves the tree alone does not say it changed the tree",
              code == 0 and "changed the tree" not in summary, f"exit {code}")
        code, _, summary = run_release(os.path.join(folder, "change"), clean, change=True)
        check("a run that writes into the tree says so", code == 0 and "changed the tree" in summary, f"exit {code}")

        with_miss = {"only": (0, "2 passed, 0 failed\n"), "floor": (2, SEEDS + "1 passed, 1 failed\n" + CROSSINGS)}
        code, printed, summary = run_release(os.path.join(folder, "listed"), with_miss, listing=LIST)
        check("a run with its listed miss passes and names it",
              code == 0 and "release: 1 passed, 0 failed, 1 listed misses; listed misses: floor" in printed
              and "listed miss: floor: 1 failed checks as listed: a reason" in printed, f"exit {code}")
        with_miss["floor"] = (2, SEEDS + "FAIL no other seed meets timing\n0 passed, 2 failed\n" + CROSSINGS)
        code, printed, summary = run_release(os.path.join(folder, "broken"), with_miss, listing=LIST)
        check("a run whose listed step fails on more than its list fails and says why",
              code == 1 and "release: 1 passed, 1 failed" in printed
              and "not listed: FAIL no other seed meets timing" in summary, f"exit {code}")
        code, printed, summary = run_release(os.path.join(folder, "unparsed"), clean, listing="floor a reason\n")
        check("an unparsed list stops the run before any step", code == 1 and "started" not in printed,
              f"exit {code}")
    print(f"release-selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
