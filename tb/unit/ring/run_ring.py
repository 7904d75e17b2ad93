#!/usr/bin/env python3
import argparse
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
RTL = ROOT / "rtl" / "sdram" / "cine_ring_ctrl.sv"
BENCH = ROOT / "tb" / "unit" / "ring" / "ring_tb.sv"

# ring slots, seed, random cycles
RUNS = [(4, 1, 100000), (6, 2, 100000), (377, 3, 20000)]

# each broken copy of the controller must fail the testbench
MUTANTS = [
    ("no spare slot",
     "swap = pin_valid && !pin_out && pin_position == next_position;",
     "swap = 1'b0;"),
    ("selection served during a read",
     "serve_sel = !init_busy && pend_sel && !reading &&",
     "serve_sel = !init_busy && pend_sel &&"),
    ("no forced load after an sdram reset",
     "load_unchanged = !pend_ld_force && !fresh &&",
     "load_unchanged = !pend_ld_force &&"),
    ("no lower bound on the replay window",
     "sel_in_window = newest_valid && !sel_age[32] &&",
     "sel_in_window = newest_valid &&"),
    ("selection ahead of a waiting load",
     "!reading && !load_first &&",
     "!reading &&"),
    ("old ready buffer kept at plane end",
     "writing ? pend_fb_done : !(pend_fb_done && ready) && high;",
     "writing ? pend_fb_done : high;"),
]


def simulate(rtl, build, name, slots, seed, cycles, timeout):
    image = build / (name + ".vvp")
    subprocess.run(["iverilog", "-g2012", "-o", str(image),
                    f"-Pring_tb.RING_SLOTS={slots}", f"-Pring_tb.SEED={seed}",
                    f"-Pring_tb.RANDOM_CYCLES={cycles}", str(BENCH), str(rtl)], check=True)
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=timeout)
    output = run.stdout + run.stderr
    (build / (name + ".log")).write_text(output)
    return run.returncode == 0 and "0 failed" in output, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    build = pathlib.Path(args.build)
    build.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0

    missing = [tool for tool in ("iverilog", "vvp", "verilator") if shutil.which(tool) is None]
    if missing:
        print(f"FAIL tools missing: {' '.join(missing)}")
        print("0 passed, 1 failed")
        return 1

    for slots in (4, 6, 377):
        lint = subprocess.run(["verilator", "--lint-only", "-Wall", f"-GRING_SLOTS={slots}", str(RTL)],
                              capture_output=True, text=True)
        if lint.returncode == 0 and "%Warning" not in lint.stderr:
            print(f"PASS lint, RING_SLOTS {slots}")
            passed += 1
        else:
            print(f"FAIL lint, RING_SLOTS {slots}\n{lint.stderr}")
            failed += 1

    for slots, seed, cycles in RUNS:
        name = f"ring_{slots}"
        try:
            ok, output = simulate(RTL, build, name, slots, seed, cycles, args.timeout)
        except (subprocess.CalledProcessError, subprocess.TimeoutExpired) as error:
            print(f"FAIL testbench, RING_SLOTS {slots}: {error}")
            failed += 1
            continue
        for line in output.splitlines():
            if line.startswith(("PASS", "FAIL", "  ")):
                print("  " + line.strip())
        if ok:
            print(f"PASS testbench, RING_SLOTS {slots}")
            passed += 1
        else:
            print(f"FAIL testbench, RING_SLOTS {slots}, log in {build / (name + '.log')}")
            failed += 1

    source = RTL.read_text()
    for index, (label, before, after) in enumerate(MUTANTS):
        if source.count(before) != 1:
            print(f"FAIL mutant '{label}': pattern not found once")
            failed += 1
            continue
        copy = build / f"mutant{index}.sv"
        copy.write_text(source.replace(before, after))
        try:
            ok, output = simulate(copy, build, f"mutant{index}", 6, 2, 100000, args.timeout)
        except subprocess.TimeoutExpired:
            print(f"FAIL mutant '{label}': time-out")
            failed += 1
            continue
        except subprocess.CalledProcessError as error:
            print(f"FAIL mutant '{label}': {error}")
            failed += 1
            continue
        caught = [line.strip() for line in output.splitlines() if line.startswith("FAIL")]
        if not ok and caught:
            print(f"PASS mutant '{label}' caught by: {'; '.join(caught)}")
            passed += 1
        else:
            print(f"FAIL mutant '{label}' not caught")
            failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
