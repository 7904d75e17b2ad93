#!/usr/bin/env python3
"""Self-test of the step judgement of tools/release.py on written logs: a listed step that fails
with its closing line is a listed miss, and every other failure of a listed step still fails. Then
the whole run, with one step that only writes its log, in a scratch git repository: the summary
says that the run changed the tree only when the step wrote a file into it."""
import contextlib
import io
import os
import subprocess
import sys
import tempfile

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "tools"))
import release  # noqa: E402

KNOWN = {"floor": "a reason"}
CASES = [
    # name, exit code, log text, closing line needed, expected status
    ("clean step passes", "plain", 0, "ok: a\n2 passed, 0 failed\n", True, "passed"),
    ("a failing step fails", "plain", 1, "FAIL: a\n1 passed, 1 failed\n", True, "FAILED"),
    ("a listed step that fails with its closing line is a listed miss", "floor", 1,
     "FAIL the committed seed does not meet timing\n1 passed, 1 failed\n", True, "listed miss"),
    ("a listed step that crashed without a closing line fails", "floor", 2, "Traceback\n", True, "FAILED"),
    ("a listed step that timed out fails", "floor", "time-out", "1 passed, 1 failed\n", True, "FAILED"),
    ("a listed step that passes passes", "floor", 0, "2 passed, 0 failed\n", True, "passed"),
    ("a step without its closing line fails", "plain", 0, "done\n", True, "FAILED"),
    ("a step with skips fails", "plain", 0, "3 passed, 0 failed, 1 skipped\n", True, "FAILED"),
    ("a step with a named listed miss inside passes", "plain", 0,
     "listed miss: gate: why\njobs: 3 passed, 0 failed, 1 listed misses\n", True, "passed"),
    ("a step with an unnamed listed miss inside fails", "plain", 0,
     "jobs: 3 passed, 0 failed, 1 listed misses\n", True, "FAILED"),
    ("a step that passed nothing fails", "plain", 0, "0 passed, 0 failed\n", True, "FAILED"),
]


def run_release(repo, change):
    """release.main() in a fresh clean repository with one step; True if its summary says that the
    run changed the tree"""
    os.makedirs(repo)
    git = ["git", "-C", repo, "-c", "user.name=selftest", "-c", "user.email=selftest@localhost"]
    subprocess.run(git[:3] + ["init", "-q"], check=True)
    with open(os.path.join(repo, ".gitignore"), "w") as out:
        out.write("build\n")
    subprocess.run(git + ["add", ".gitignore"], check=True)
    subprocess.run(git + ["commit", "-q", "-m", "scratch"], check=True)

    def one_step(name, build, timeout, logs, jobs):
        log = os.path.join(logs, f"{name}.log")
        with open(log, "w") as out:
            out.write("2 passed, 0 failed\n")
        if change:
            with open("stray.txt", "w") as out:
                out.write("written by the step\n")
        return 0, 0.0, log

    saved = release.STEPS, release.run_step, sys.argv, os.getcwd()
    release.STEPS = [("only", [], 1, True)]
    release.run_step = one_step
    sys.argv = ["release.py", "--build", "build", "--known-misses", "none.txt"]
    try:
        os.chdir(repo)
        # the tool's own closing line would count as checks of this test
        with contextlib.redirect_stdout(io.StringIO()):
            code = release.main()
    finally:
        release.STEPS, release.run_step, sys.argv = saved[:3]
        os.chdir(saved[3])
    if code != 0:
        return None
    with open(os.path.join(repo, "build", "release", "summary.md")) as summary:
        return "changed the tree" in summary.read()


def main():
    passed = failed = 0
    with tempfile.TemporaryDirectory() as folder:
        log = os.path.join(folder, "step.log")
        for title, name, code, text, needs_closing, expected in CASES:
            with open(log, "w") as out:
                out.write(text)
            status = release.classify(name, code, log, needs_closing, KNOWN)[0]
            if status == expected:
                passed += 1
                print(f"ok: {title}")
            else:
                failed += 1
                print(f"FAIL: {title} ({status}, expected {expected})")
        with open(log, "w") as out:
            out.write("ok: a\nFAIL one\nFAIL two\n1 passed, 2 failed\n")
        if release.fail_lines(log) == ["FAIL one", "FAIL two"]:
            passed += 1
            print("ok: the FAIL lines of a step are kept for its summary")
        else:
            failed += 1
            print("FAIL: the FAIL lines of a step are kept for its summary")
        for title, change, expected in [
                ("a run that leaves the tree alone does not say it changed the tree", False, False),
                ("a run that writes into the tree says so", True, True)]:
            said = run_release(os.path.join(folder, "change" if change else "alone"), change)
            if said == expected:
                passed += 1
                print(f"ok: {title}")
            else:
                failed += 1
                print(f"FAIL: {title} (summary {'says' if said else 'does not say'} so)")
    print(f"release-selftest: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
