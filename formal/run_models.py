#!/usr/bin/env python3
import argparse
import pathlib
import re
import shutil
import subprocess
import sys
import time

FORMAL = pathlib.Path(__file__).resolve().parent

# model, extra rumur options, and the edit that gives its short configuration
MODELS = [
    ("cine_ring.m", [], None),
    ("pane_buffers.m", [], None),
    ("cine_ring_cycle.m", ["--pack-state", "off"], ("  FAULT_LIMIT: 1;\n", "  FAULT_LIMIT: 0;\n")),
    ("pane_buffers_cycle.m", ["--pack-state", "off"], ("  FAULT_LIMIT: 2;\n", "  FAULT_LIMIT: 1;\n")),
]
OPTIONS = {model: options for model, options, _ in MODELS}
SHORT = {model: edit for model, _, edit in MODELS if edit}

# each broken copy must be caught with the message given
MUTANTS = [
    ("cine_ring.m", "no spare slot",
     "  if pin_valid & !pin_out & pin_record = POSITIONS then",
     "  if false then",
     'invariant "pinned record intact" failed'),
    ("cine_ring.m", "selection served during a read",
     "  sel_req & !reading\n",
     "  sel_req\n",
     'invariant "read slot holds the pinned record" failed'),
    ("cine_ring.m", "no forced load after an sdram reset",
     "if !ld_req_force & !fresh & ld_req_have_valid then",
     "if !ld_req_force & ld_req_have_valid then",
     "a record from before the sdram reset was compared"),
    ("cine_ring.m", "no lower bound on the replay window",
     " & sel_req_record <= committed)",
     ")",
     "selected record is not intact"),
    ("pane_buffers.m", "plane end before its last write",
     "writer = W_WRITING & writer_written & !in_flight & !fb_end",
     "writer = W_WRITING & writer_written & !fb_end",
     "plane made ready before its last write"),
    ("pane_buffers.m", "render fence keeps the writing buffer",
     "  abort_writing();\n  clear_writer();",
     "  clear_writer();",
     "plane start while a plane is being written"),
    ("cine_ring_cycle.m", "stillness interlock of one cycle",
     "ring_quiet := !ring_recent[0] & !ring_recent[1];",
     "ring_quiet := !ring_recent[0];",
     'invariant "window records intact" failed'),
    ("cine_ring_cycle.m", "request arrival not counted as a change",
     "| serve_sel | ld_req | sel_req;",
     "| serve_sel;",
     'invariant "pinned record intact" failed'),
    ("cine_ring_cycle.m", "selection ahead of a waiting load",
     "!reading & !load_first & !serve_wr_end",
     "!reading & !serve_wr_end",
     "load request waits behind two selections"),
    ("pane_buffers_cycle.m", "plane start arrival not counted as a change",
     "| fb_begin | (fb_fence & !fb_fence_q);",
     "| (fb_fence & !fb_fence_q);",
     'invariant "pane on screen is not written" failed'),
    ("pane_buffers_cycle.m", "frame start served without a still cycle",
     "!serve_fb_end & !serve_fb_begin & pane_quiet;",
     "!serve_fb_end & !serve_fb_begin;",
     "frame does not show the newest complete buffer"),
]

# states the short configurations must reach, each shown by an invariant that has to fail
REACH = [
    ("cine_ring_cycle.m", "commit after a spare slot swap", "!(pin_out & records_committed = RECORD_LIMIT)"),
    ("cine_ring_cycle.m", "window position wrapped", "!(replay_active & pin_position = 2 & newest_position = 0)"),
    ("cine_ring_cycle.m", "selection held by a read",
     "!(pend_sel & reading & !ring_recent[0] & !ring_recent[1])"),
    ("cine_ring_cycle.m", "selection held by a waiting load", "!(pend_sel & load_first & !reading)"),
    ("pane_buffers_cycle.m", "ready, shown and writing in one pane",
     "!(exists a: buffer_t do exists b: buffer_t do exists c: buffer_t do buffer_state[0][a] = READY"
     " & buffer_state[0][b] = SHOWN & buffer_state[0][c] = WRITING end end end)"),
]


def edited(text, before, after):
    if text.count(before) != 1:
        raise ValueError(f"pattern not found once: {before.strip()}")
    return text.replace(before, after)


def check(source, build, name, timeout, options):
    generated = build / (name + ".c")
    binary = build / name
    start = time.monotonic()
    subprocess.run(["rumur", "--quiet", "--threads", "2", "--deadlock-detection", "stuck", *options,
                    "--output", str(generated), str(source)], check=True)
    subprocess.run(["cc", "-O2", "-mcx16", "-o", str(binary), str(generated), "-lpthread"], check=True)
    try:
        run = subprocess.run([str(binary)], capture_output=True, text=True, timeout=timeout)
        output = run.stdout + run.stderr
        timed_out = False
    except subprocess.TimeoutExpired as expired:
        output = (expired.stdout or b"").decode(errors="replace")
        timed_out = True
    (build / (name + ".log")).write_text(output)
    states = re.search(r"(\d+) states, (\d+) rules fired", output)
    summary = f"{states.group(1)} states, {states.group(2)} rules" if states else "no state count"
    elapsed = time.monotonic() - start
    return timed_out, "No error found" in output, output, f"{summary}, {elapsed:.1f} s"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--mutants", action="store_true")
    parser.add_argument("--short", action="store_true", help="short configuration of the cycle model")
    args = parser.parse_args()

    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    missing = [tool for tool in ("rumur", "cc") if shutil.which(tool) is None]
    if missing:
        print(f"FAIL tools missing: {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    for model, options, short in MODELS:
        name = model[:-2]
        source = FORMAL / model
        if args.short and short:
            source = build / (name + "_short.m")
            source.write_text(edited((FORMAL / model).read_text(), *short))
            model = f"{model} (short)"
        try:
            timed_out, clean, _, summary = check(source, build, name, args.timeout, options)
        except subprocess.CalledProcessError as error:
            print(f"FAIL {model}: {error}")
            failed += 1
            continue
        if timed_out:
            print(f"FAIL {model}: over {args.timeout} s ({summary})")
            failed += 1
        elif clean:
            print(f"PASS {model}: {summary}")
            passed += 1
        else:
            print(f"FAIL {model}: property violated, trace in {build / (name + '.log')}")
            failed += 1

    if args.mutants:
        for index, (model, label, before, after, message) in enumerate(MUTANTS):
            text = (FORMAL / model).read_text()
            name = f"mutant{index}"
            try:
                if model in SHORT:
                    text = edited(text, *SHORT[model])
                text = edited(text, before, after)
            except ValueError as error:
                print(f"FAIL mutant '{label}': {error} in {model}")
                failed += 1
                continue
            copy = build / (name + ".m")
            copy.write_text(text)
            try:
                timed_out, clean, output, summary = check(copy, build, name, args.timeout, OPTIONS[model])
            except subprocess.CalledProcessError as error:
                print(f"FAIL mutant '{label}': {error}")
                failed += 1
                continue
            if not timed_out and not clean and message in output:
                print(f"PASS mutant '{label}' caught: {message} ({summary})")
                passed += 1
            else:
                print(f"FAIL mutant '{label}' not caught as expected ({summary})")
                failed += 1

        for index, (model, label, expression) in enumerate(REACH):
            name = f"reach{index}"
            copy = build / (name + ".m")
            copy.write_text(edited((FORMAL / model).read_text(), *SHORT[model])
                            + f'\ninvariant "reached {label}" {expression};\n')
            message = f'invariant "reached {label}" failed'
            try:
                timed_out, clean, output, summary = check(copy, build, name, args.timeout, OPTIONS[model])
            except subprocess.CalledProcessError as error:
                print(f"FAIL reach '{label}': {error}")
                failed += 1
                continue
            if not timed_out and not clean and message in output:
                print(f"PASS reach '{label}' ({summary})")
                passed += 1
            else:
                print(f"FAIL reach '{label}' not reached ({summary})")
                failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
