#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import glob
import os
import re
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
MODELS = ["tb/models/ecp5_prims.sv", "tb/models/sdram_model.sv", "tb/models/link_tx.sv",
          "tb/models/qspi_host.sv", "tb/models/video_capture.sv"]
WAIVERS = "tb/models/models.vlt"
# tb_top includes its scenario files from its own folder
INCLUDE_DIRS = ["tb/top"]
RTL_DIRS = ["common", "host", "link", "sdram", "render", "video", "top"]

SELFTESTS = {
    "prims_tb": ["tb/models/ecp5_prims.sv", "tb/models/selftest/prims_tb.sv"],
    "sdram_tb": ["tb/models/sdram_model.sv", "tb/models/selftest/sdram_tb.sv"],
    "link_tb": ["tb/models/ecp5_prims.sv", "tb/models/link_tx.sv", "tb/models/selftest/link_tb.sv"],
    "qspi_tb": ["tb/models/qspi_host.sv", "tb/models/selftest/qspi_tb.sv"],
    "video_tb": ["tb/models/video_capture.sv", "tb/models/selftest/video_tb.sv"],
}

# scenarios on slab_top with the cases they use, first the base case, then a second one
CI_SCENARIOS = [
    ("link_loss", "spheres-a", ""),
    ("resets", "spheres-a", ""),
    ("frame_phase", "spheres-a", ""),
    ("latency", "spheres-a", "spheres-b"),
    ("replay", "spheres-a", "wires-a"),
    ("table", "early-stop", "spheres-c"),
    ("map_change", "map-change", ""),
    ("map_refused", "map-change", ""),
    ("map_table_wait", "map-a", ""),
    ("map_resets", "map-a", "spheres-a"),
    ("qspi", "", ""),
    ("rate", "spheres-a", ""),
    ("link_early", "spheres-a", ""),
    ("link_late", "spheres-a", ""),
    ("live_rate", "spheres-a", ""),
    ("latency_phase", "spheres-a", "spheres-b"),
    ("lost_transfers", "spheres-a", ""),
    ("load_hold", "spheres-a", ""),
    ("version", "", ""),
    ("patterns", "spheres-a", "spheres-b"),
    ("bus_test", "spheres-a", ""),
    ("lanes", "spheres-a", ""),
    ("spacing", "spheres-a", ""),
    ("render_hold", "spheres-a", ""),
    ("link_stall", "spheres-a", "spheres-b"),
    ("link_paced", "spheres-a", "spheres-b"),
]

# ci scenarios on a second bench whose link FIFO has 2^LINK_FIFO_ADDR_BITS_CI entries
LINK_FIFO_ADDR_BITS_CI = 4
SMALL_FIFO_SCENARIOS = [
    ("fifo_overflow", "spheres-a", ""),
]

# ci scenarios run again with further plusargs: job name, scenario, case, plusargs
CI_VARIANTS = [
    ("live_rate_25", "live_rate", "spheres-a", ["+volume_rate=25"]),
]

# runs that fail on a known weakness of the design, kept out of the ci suite and run only when named
# with --only, each by a make target listed in tests/known_misses.txt
CI_LISTED_MISSES = []

# model cases of minimum intensity and the gray map, which a suite must find rather than drop
MAP_CASES = [f"{phantom}-min-{variant}" for phantom in ("wires", "spheres", "shell") for variant in "abc"] + \
            ["behind-probe-min", "map-invert-apex", "map-a", "map-b", "map-change"]

# SDRAM board corners of doc/sdram.rst: scenario, case and model plusargs, then a late board and one beyond the range
SDRAM_CORNERS = [
    ("sdram_fast", "render", "spheres-a", ["+sdram_clock_delay=2.8", "+sdram_command_delay=2.8", "+sdram_read_delay=1.1",
                                           "+sdram_tac=2.5"]),
    ("sdram_slow", "render", "spheres-a", ["+sdram_clock_delay=4.8", "+sdram_command_delay=4.8", "+sdram_read_delay=1.8",
                                           "+sdram_tac=6.0"]),
    ("sdram_late", "render", "spheres-a", ["+sdram_read_delay=21.6", "+sdram_capture=8"]),
    ("sdram_beyond", "qspi", "", ["+sdram_read_delay=31.6", "+sdram_capture=0"]),
]

# full-size scenarios: job name, scenario, first case, second case, further plusargs
LATENCY_PHASES = 8
# the resets scenario runs as its nine parts side by side (tb_top.sv, +resets_part)
RESETS_PARTS = ["link", "sdram", "render", "video", "display_sdram", "display_video", "access_sdram", "access_video",
                "edge_sdram"]
# in order of simulated time, longest first, because the runs start in this order
FULL_SCENARIOS = [
    ("spacing", "spacing", "spheres-a", "", ["+limit_us=1600000"]),
    ("patterns", "patterns", "spheres-a", "spheres-b", ["+limit_us=1200000"]),
    ("map_resets", "map_resets", "map-a", "spheres-a", ["+limit_us=1200000"]),
    ("map_refused", "map_refused", "map-change", "", ["+limit_us=800000"]),
    ("load_hold", "load_hold", "spheres-a", "", ["+limit_us=600000"]),
    ("live_rate_25", "live_rate", "spheres-a", "", ["+volume_rate=25", "+limit_us=600000"]),
    ("live_rate", "live_rate", "spheres-a", "", []),
    ("map_change", "map_change", "map-change", "", ["+limit_us=800000"]),
] + [
    (f"resets/{name}", "resets", "spheres-a", "", [f"+resets_part={n}", "+limit_us=1200000"])
    for n, name in enumerate(RESETS_PARTS)
] + [
    ("lost_transfers", "lost_transfers", "spheres-a", "", ["+limit_us=800000"]),
    ("link_stall", "link_stall", "spheres-a", "spheres-b", ["+limit_us=800000"]),
    ("link_paced", "link_paced", "spheres-a", "spheres-b", ["+limit_us=800000"]),
    ("render_hold", "render_hold", "spheres-a", "", ["+limit_us=800000"]),
    ("rate", "rate", "spheres-a", "", []),
    ("link_loss", "link_loss", "spheres-a", "", []),
] + [
    (f"latency_phase/{n}", "latency_phase", "spheres-a", "spheres-b", [f"+phase={n}", f"+phases={LATENCY_PHASES}"])
    for n in range(LATENCY_PHASES)
] + [
    ("latency", "latency", "spheres-a", "spheres-b", []),
    ("map_table_wait", "map_table_wait", "map-a", "", []),
    ("lanes", "lanes", "spheres-a", "", ["+lane_saturation", "+limit_us=1200000"]),
    ("bus_test", "bus_test", "spheres-a", "", ["+limit_us=800000"]),
    ("fifo_overflow", "fifo_overflow", "spheres-a", "", ["+limit_us=800000"]),
    ("version", "version", "", "", []),
]

# derived in doc/overview.rst
WORST_PASS_MS = 19.2
WORST_LATENCY_MS = 58.5
FOUR_FRAMES_MS = 66.7

CLOSING = re.compile(r"^(\d+) passed, (\d+) failed\s*$")
SIMULATED = re.compile(r"^tb_top: simulated ([0-9.]+) us")
FIGURE_SKIP = re.compile(r"^tb_top: (simulated |\w+ configuration, scenario )")
DIFFERENCE = re.compile(r"^video_capture: frame \d+ pane \d+ differs")
LATENCY = re.compile(r"^pane (\d) rotation latency ([0-9.]+) us")
PHASE = re.compile(r"^commit at phase (\d+)/(\d+), ([0-9.]+) us after the pass boundary, pass ([0-9.]+) us")
LONGEST_PASS = re.compile(r"^live view, longest pass ([0-9.]+) us")


# VERSION must read the release named in the package, which the bench is told as +release
def release_plusargs(scenario):
    if scenario != "version":
        return []
    path = os.path.join(ROOT, "rtl", "common", "release_pkg.sv")
    text = open(path).read() if os.path.exists(path) else ""
    m = re.search(r"\bRELEASE\s*=\s*16'h([0-9A-Fa-f_]+)\s*;", text)
    return [f"+release={m.group(1).replace('_', '')}"] if m else []


# the model's frame of each test pattern: committed for ci, written by the built model at full size
def pattern_plusargs(scenario, config, build_root):
    if scenario != "patterns":
        return []
    if config == "ci":
        return ["+patterns=" + os.path.join(ROOT, "tests", "cases", "ci", "patterns")]
    slabgen = os.path.join(os.path.dirname(build_root), "model", "slabgen")
    directory = os.path.join(build_root, "patterns", config)
    os.makedirs(directory, exist_ok=True)
    for n in (1, 2, 3):
        out = os.path.join(directory, f"pattern{n}.hex")
        if not os.access(slabgen, os.X_OK) or subprocess.run(
                [slabgen, "pattern", "--config", config, "--pattern", str(n), "--out", out]).returncode != 0:
            return []
    return ["+patterns=" + directory]


def rtl_files():
    files = []
    for area in RTL_DIRS:
        files += sorted(glob.glob(os.path.join(ROOT, "rtl", area, "*.sv")))
    return files


def build(sim, top, sources, directory, defines, log, strict=True, jobs=2, quick=False, optimise=False):
    os.makedirs(directory, exist_ok=True)
    sim = sim.split("-")[0]
    sources = [os.path.join(ROOT, s) if not os.path.isabs(s) else s for s in sources]
    flags = [f"-D{d}" for d in defines]
    flags += ["-I" + os.path.join(ROOT, d) for d in INCLUDE_DIRS]
    if sim == "verilator":
        warnings = ["-Wall"] if strict else ["-Wno-fatal"]
        cmd = ["verilator", "--binary", "--timing", "-j", str(jobs)] + warnings + ["--timescale", "1ns/1ps",
               "--top-module", top, "-Mdir", os.path.join(directory, "obj")] + flags + \
              (["-MAKEFLAGS", "OPT_FAST=-O0", "-MAKEFLAGS", "OPT_SLOW=-O0", "-MAKEFLAGS", "OPT_GLOBAL=-O0"]
               if quick else []) + \
              (["-MAKEFLAGS", "OPT_FAST=-O2", "-MAKEFLAGS", "OPT_GLOBAL=-O2"] if optimise and not quick else []) + \
              [os.path.join(ROOT, WAIVERS)] + sources
        binary = [os.path.join(directory, "obj", "V" + top)]
    else:
        cmd = ["iverilog", "-g2012", "-s", top, "-o", os.path.join(directory, top + ".vvp")] + flags + sources
        binary = ["vvp", "-n", os.path.join(directory, top + ".vvp")]
    with open(log, "w") as out:
        out.write(" ".join(cmd) + "\n")
        out.flush()
        code = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, cwd=directory).returncode
    if code == 0:
        with open(os.path.join(directory, "source.txt"), "w") as out:
            out.write(source_revision() + "\n")
    return binary if code == 0 else None


def source_revision():
    head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True, text=True)
    if head.returncode != 0:
        return "unknown"
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=ROOT,
                           capture_output=True, text=True).stdout.strip()
    return head.stdout.strip() + (" with uncommitted changes" if dirty else "")


def run(job, binary, plusargs, directory, timeout):
    os.makedirs(directory, exist_ok=True)
    log = os.path.join(directory, "run.log")
    start = time.time()
    try:
        with open(log, "w") as out:
            code = subprocess.run(binary + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                  cwd=directory, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = "time-out"
    wall = time.time() - start
    checks_passed = checks_failed = 0
    closing = None
    simulated = None
    failures = []
    figures = []
    differences = []
    for line in open(log, errors="replace"):
        line = line.rstrip()
        if line.startswith("tb_top: ") and not FIGURE_SKIP.match(line):
            figures.append(line[len("tb_top: "):])
        if DIFFERENCE.match(line):
            differences.append(line[len("video_capture: "):])
        if line.startswith("PASS "):
            checks_passed += 1
        elif line.startswith("FAIL "):
            checks_failed += 1
            failures.append(line)
        m = CLOSING.match(line)
        if m:
            closing = (int(m.group(1)), int(m.group(2)))
        m = SIMULATED.match(line)
        if m:
            simulated = float(m.group(1))
    ok = code == 0 and closing is not None and closing[1] == 0 and checks_failed == 0 and checks_passed > 0
    return {"job": job, "ok": ok, "code": code, "passed": checks_passed, "failed": checks_failed,
            "wall": wall, "simulated": simulated, "log": log, "failures": failures,
            "figures": figures, "differences": differences}


def case_path(config, name):
    return os.path.join(ROOT, "tests", "cases", config, name)


def render_cases(root):
    cases = []
    for meta in sorted(glob.glob(os.path.join(root, "*", "meta.txt"))):
        directory = os.path.dirname(meta)
        if all(os.path.exists(os.path.join(directory, f)) for f in ("regs.hex", "stream.hex", "expect.hex")):
            cases.append(directory)
    return cases


def broken(job, code, log):
    return {"job": job, "ok": False, "code": code, "passed": 0, "failed": 0, "wall": 0.0, "simulated": None,
            "log": log, "failures": []}


def write_summary(args, results):
    config = "ci" if args.suite == "ci" else "full"
    bench = args.bench or os.path.join(args.build, f"verilator_{config}", "obj", "Vtb_top")
    source = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(bench))), "source.txt")
    revision = open(source).read().strip() if os.path.exists(source) else "unknown"
    version = subprocess.run(["verilator", "--version"], capture_output=True, text=True).stdout.strip()
    title = {"full-cases": "Full-size cases", "full-scenarios": "Full-size scenarios"}.get(args.suite, "Bench runs")
    lines = [f"# {title}", "",
             f"Bench `{os.path.relpath(bench, ROOT)}` built from commit {revision} with {version}, "
             f"{args.jobs} runs side by side, wall-clock time-out {args.timeout} s a run.", "",
             "| Run | Result | Checks | Simulated | Wall time |", "|---|---|---|---|---|"]
    for r in results:
        simulated = f"{r['simulated'] / 1000.0:.1f} ms" if r["simulated"] is not None else "-"
        result = "pass" if r["ok"] else f"FAIL ({r['code']})"
        lines.append(f"| {r['job']} | {result} | {r['passed']} passed, {r['failed']} failed | {simulated} "
                     f"| {r['wall']:.0f} s |")

    misses = [r for r in results if not r["ok"]]
    if misses:
        lines += ["", "## Misses", ""]
        for r in misses:
            lines.append(f"{r['job']} ({r['code']}), log `{r['log']}`:")
            lines.append("")
            shown = r["failures"][:10] + [f"first difference: {d}" for d in r.get("differences", [])[:3]]
            lines += ["```"] + (shown or ["no failing check printed"]) + ["```", ""]

    figured = [r for r in results if r.get("figures")]
    if figured:
        lines += ["", "## Figures", ""]
        for r in figured:
            lines += [f"{r['job']}:", "", "```"] + r["figures"] + ["```", ""]

    phases = []
    for r in results:
        phase = None
        latencies = []
        for figure in r.get("figures", []):
            m = PHASE.match(figure)
            if m:
                phase = (int(m.group(1)), int(m.group(2)), float(m.group(3)), float(m.group(4)))
            m = LATENCY.match(figure)
            if m:
                latencies.append((float(m.group(2)) / 1000.0, int(m.group(1))))
        if latencies and ("latency" in r["job"]):
            phases.append((r["job"], phase, max(latencies), r["ok"]))
    if phases:
        lines += ["", "## Rotation latency", "",
                  "| Run | Commit after the pass boundary | Pass | Slowest pane | Latency |", "|---|---|---|---|---|"]
        for job, phase, (latency, pane), ok in phases:
            offset = f"{phase[2] / 1000.0:.2f} ms (phase {phase[0]}/{phase[1]})" if phase else "-"
            length = f"{phase[3] / 1000.0:.2f} ms" if phase else "-"
            lines.append(f"| {job} | {offset} | {length} | {pane} | {latency:.1f} ms |")
        worst = max(phases, key=lambda p: p[2][0])
        lines += ["", f"The longest latency measured is {worst[2][0]:.1f} ms ({worst[0]}, pane {worst[2][1]}), "
                  f"against {WORST_LATENCY_MS} ms for the worst case by arithmetic and the limit of four frames "
                  f"({FOUR_FRAMES_MS} ms)."]

    for r in results:
        for figure in r.get("figures", []):
            m = LONGEST_PASS.match(figure)
            if m:
                lines += ["", f"The longest pass in {r['job']} took {float(m.group(1)) / 1000.0:.2f} ms, "
                          f"against {WORST_PASS_MS} ms derived for the worst pass."]

    os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
    with open(args.summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    with open(os.path.splitext(args.summary)[0] + ".logs", "w") as out:
        for r in results:
            out.write((r["log"] or "missing") + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/tb")
    parser.add_argument("--suite", choices=["models", "ci", "full", "full-cases", "full-scenarios"], required=True)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--only", default="", help="comma-separated job names to keep")
    parser.add_argument("--case", action="append", default=[], help="render this case directory instead")
    parser.add_argument("--cases", default="", help="case root, tests/cases/<config> unless given")
    parser.add_argument("--bench", default="", help="run this bench binary instead of building one")
    parser.add_argument("--build-only", action="store_true")
    # a ci run of a bench built at -O0 is about seven times slower than at the default -Os
    parser.add_argument("--quick-build", action="store_true", help="compile the Verilator bench at -O0")
    parser.add_argument("--summary", default="", help="markdown summary, with the run logs listed beside it")
    args = parser.parse_args()
    build_root = os.path.abspath(args.build)
    os.makedirs(build_root, exist_ok=True)

    results = []
    runs = []
    if args.suite == "models":
        for sim in ("verilator", "icarus"):
            for top, sources in SELFTESTS.items():
                directory = os.path.join(build_root, "models", sim, top)
                binary = build(sim, top, sources, directory, [], os.path.join(directory, "build.log"))
                job = f"{sim}/{top}"
                if binary is None:
                    results.append(broken(job, "build", os.path.join(directory, "build.log")))
                else:
                    runs.append((job, binary, [f"+prefix={top}"], directory))
    else:
        config = "ci" if args.suite == "ci" else "full"
        defines = ["SLAB_FULL"] if config == "full" else []
        top_file = os.path.join(ROOT, "rtl", "top", "slab_top.sv")
        sources = MODELS + ["tb/top/tb_top.sv"] + rtl_files()
        case_root = os.path.abspath(args.cases) if args.cases else os.path.join(ROOT, "tests", "cases", config)
        jobs = []
        cases = args.case or render_cases(case_root)
        if args.suite == "full" and not args.case:
            cases = cases[:1]
        if args.suite == "full-scenarios":
            cases = []
        if args.suite in ("ci", "full-cases") and not args.case:
            found = {os.path.basename(c) for c in cases}
            for name in MAP_CASES:
                if name not in found:
                    missing = broken(f"verilator/render/{name}", "no case", "")
                    missing["failures"] = [f"FAIL case {name} not found in {case_root}"]
                    results.append(missing)
        for directory in cases:
            jobs.append(("verilator", "render/" + os.path.basename(directory), ["+scenario=render", f"+case={directory}"]))
        if args.suite == "ci" and not args.case:
            for scenario, first, second in CI_SCENARIOS:
                plusargs = [f"+scenario={scenario}"]
                if first:
                    plusargs.append(f"+case={os.path.join(case_root, first)}")
                if second:
                    plusargs.append(f"+second={os.path.join(case_root, second)}")
                jobs.append(("verilator", scenario, plusargs + release_plusargs(scenario)
                             + pattern_plusargs(scenario, config, build_root)))
            for scenario, first, second in SMALL_FIFO_SCENARIOS:
                plusargs = [f"+scenario={scenario}", f"+case={os.path.join(case_root, first)}"]
                jobs.append(("verilator-fifo", scenario, plusargs))
            for name, scenario, first, plusargs in SDRAM_CORNERS:
                case = [f"+case={os.path.join(case_root, first)}"] if first else []
                jobs.append(("verilator", name, [f"+scenario={scenario}"] + case + plusargs))
            for name, scenario, first, plusargs in CI_VARIANTS:
                jobs.append(("verilator", name, [f"+scenario={scenario}", f"+case={os.path.join(case_root, first)}"]
                             + plusargs))
            for name, scenario, first, plusargs in CI_LISTED_MISSES:
                if name in args.only.split(","):
                    jobs.append(("verilator", name, [f"+scenario={scenario}",
                                                     f"+case={os.path.join(case_root, first)}"] + plusargs))
            jobs.append(("icarus", "x_check", ["+scenario=x_check"]))
            # the four-state run takes the shortest case, behind-probe, where it is present
            if cases:
                icarus_case = next((c for c in cases if os.path.basename(c) == "behind-probe"), cases[0])
                jobs.append(("icarus", "render/" + os.path.basename(icarus_case),
                             ["+scenario=render", f"+case={icarus_case}"]))
        if args.suite == "full-scenarios":
            for job, scenario, first, second, extra in FULL_SCENARIOS:
                plusargs = [f"+scenario={scenario}"]
                if first:
                    plusargs.append(f"+case={os.path.join(case_root, first)}")
                if second:
                    plusargs.append(f"+second={os.path.join(case_root, second)}")
                jobs.append(("verilator", job, plusargs + extra + release_plusargs(scenario)
                             + pattern_plusargs(scenario, config, build_root)))
        elif not cases and not args.build_only:
            results.append(broken(f"cases/{config}", "no cases", ""))
        if args.only:
            keep = args.only.split(",")
            jobs = [j for j in jobs if j[1] in keep or j[1].split("/")[0] in keep]
        def bench_for(sim):
            directory = os.path.join(build_root, f"{sim}_{config}")
            log = os.path.join(directory, "build.log")
            if args.bench and sim == "verilator":
                bench = os.path.abspath(args.bench)
                if os.access(bench, os.X_OK):
                    return [bench]
                os.makedirs(directory, exist_ok=True)
                with open(log, "w") as out:
                    out.write(f"bench {bench} is missing\n")
                return None
            if not os.path.exists(top_file):
                os.makedirs(directory, exist_ok=True)
                with open(log, "w") as out:
                    out.write("rtl/top/slab_top.sv is missing\n")
                return None
            # the design's own lint is a separate target, so its style warnings do not stop the bench
            extra = [f"SLAB_LINK_FIFO_ADDR_BITS={LINK_FIFO_ADDR_BITS_CI}"] if sim == "verilator-fifo" else []
            # the full-size bench runs for hours, and -O2 runs it about a sixth faster than the default -Os
            return build(sim, "tb_top", sources, directory, defines + extra, log, strict=False, jobs=args.jobs,
                         quick=args.quick_build, optimise=config == "full")

        # the benches are built side by side, because the small-FIFO bench would otherwise add a whole
        # Verilator build to the suite's wall time
        sims = ["verilator"] if args.build_only else sorted({j[0] for j in jobs})
        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, len(sims))) as pool:
            binaries = dict(zip(sims, pool.map(bench_for, sims)))
        if args.build_only:
            if binaries["verilator"] is None:
                print(f"FAIL bench build, log: {os.path.join(build_root, f'verilator_{config}', 'build.log')}")
                print("0 passed, 1 failed")
                sys.exit(1)
            print("bench built: " + binaries["verilator"][0])
            sys.exit(0)
        for sim, job, plusargs in jobs:
            name = f"{sim.split('-')[0]}/{job}"
            if binaries[sim] is None:
                results.append(broken(name, "build", os.path.join(build_root, f"{sim}_{config}", "build.log")))
            else:
                directory = os.path.join(build_root, f"{sim}_{config}", "runs", job.replace("/", "_"))
                runs.append((name, binaries[sim], plusargs, directory))

    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run, *r, args.timeout) for r in runs]
        for future in futures:
            results.append(future.result())

    for r in results:
        status = "ok" if r["ok"] else "FAIL"
        simulated = f"{r['simulated']:10.1f} us" if r["simulated"] is not None else "          - "
        print(f"{status:5s} {r['job']:36s} {r['passed']:4d} checks passed {r['failed']:3d} failed "
              f"{r['wall']:8.1f} s {simulated}  ({r['code']})", flush=True)
        if not r["ok"]:
            for line in r["failures"][:10]:
                print("      " + line)
            if r["log"] and os.path.exists(r["log"]):
                print("      log: " + r["log"])

    record = os.path.join(build_root, f"rates_{args.suite}.csv")
    with open(record, "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["job", "ok", "wall_s", "simulated_us", "simulated_us_per_wall_s"])
        for r in results:
            rate = r["simulated"] / r["wall"] if r["simulated"] and r["wall"] > 0 else ""
            writer.writerow([r["job"], int(r["ok"]), f"{r['wall']:.1f}", r["simulated"] or "", rate])

    if args.summary:
        write_summary(args, results)
        sys.exit(0 if all(r["ok"] for r in results) and results else 1)

    checks_passed = sum(r["passed"] for r in results)
    checks_failed = sum(r["failed"] for r in results) + sum(1 for r in results if not r["ok"] and r["failed"] == 0)
    print(f"{checks_passed} passed, {checks_failed} failed")
    sys.exit(0 if all(r["ok"] for r in results) and results else 1)


if __name__ == "__main__":
    main()
