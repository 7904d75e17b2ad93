#!/usr/bin/env python3
import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(ROOT, "tb", "run"))
import run_tb  # noqa: E402

YOSYS_SHARE = os.environ.get("YOSYS_SHARE", "/usr/local/share/yosys")
YOSYS_CELLS = [os.path.join(YOSYS_SHARE, "ecp5", "common_sim.vh"), os.path.join(YOSYS_SHARE, "ecp5", "ccu2c_sim.vh"),
               os.path.join(YOSYS_SHARE, "simcells.v")]
GATE_MODELS = ["tb/gate/ecp5_gate_models.sv"]
CLOSING = re.compile(r"^(\d+) passed, (\d+) failed\s*$")


def absolute(paths):
    return [p if os.path.isabs(p) else os.path.join(ROOT, p) for p in paths]


def compile_verilator(sources, directory, log, extra, jobs=2):
    os.makedirs(directory, exist_ok=True)
    cmd = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal", "--timescale", "1ns/1ps",
           "--top-module", "tb_top", "-Mdir", os.path.join(directory, "obj")] + extra + \
          ["-I" + os.path.join(ROOT, d) for d in run_tb.INCLUDE_DIRS] + \
          [os.path.join(ROOT, run_tb.WAIVERS)] + absolute(sources)
    with open(log, "w") as out:
        out.write(" ".join(cmd) + "\n")
        out.flush()
        code = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, cwd=directory).returncode
    return [os.path.join(directory, "obj", "Vtb_top")] if code == 0 else None


def compile_icarus(top, sources, directory, log, extra):
    os.makedirs(directory, exist_ok=True)
    image = os.path.join(directory, top + ".vvp")
    cmd = ["iverilog", "-g2012", "-s", top, "-o", image] + extra + absolute(sources)
    with open(log, "w") as out:
        out.write(" ".join(cmd) + "\n")
        out.flush()
        code = subprocess.run(cmd, stdout=out, stderr=subprocess.STDOUT, cwd=directory).returncode
    return ["vvp", "-n", image] if code == 0 else None


def ci_jobs():
    # the verilator jobs of test-tb, plus x_check, which test-tb runs in icarus
    jobs = []
    for directory in run_tb.render_cases(run_tb.case_path("ci", "")):
        jobs.append(("render/" + os.path.basename(directory), ["+scenario=render", f"+case={directory}"]))
    for scenario, first, second in run_tb.CI_SCENARIOS:
        plusargs = [f"+scenario={scenario}"]
        if first:
            plusargs.append(f"+case={run_tb.case_path('ci', first)}")
        if second:
            plusargs.append(f"+second={run_tb.case_path('ci', second)}")
        jobs.append((scenario, plusargs + run_tb.release_plusargs(scenario)
                     + run_tb.pattern_plusargs(scenario, "ci", "")))
    for name, scenario, first, plusargs in run_tb.SDRAM_CORNERS:
        case = [f"+case={run_tb.case_path('ci', first)}"] if first else []
        jobs.append((name, [f"+scenario={scenario}"] + case + plusargs))
    jobs.append(("x_check", ["+scenario=x_check"]))
    return jobs


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, condition, text):
        if condition:
            self.passed += 1
            print("PASS " + text, flush=True)
        else:
            self.failed += 1
            print("FAIL " + text, flush=True)

    def close(self):
        print(f"{self.passed} passed, {self.failed} failed", flush=True)
        return 0 if self.failed == 0 and self.passed > 0 else 1


def show(result):
    simulated = f"{result['simulated']:.1f} us" if result["simulated"] is not None else "-"
    return (f"{result['job']}: {result['passed']} checks passed, {result['failed']} failed, "
            f"{result['wall']:.0f} s, {simulated} ({result['code']})")


def speed(result):
    if result["simulated"] is None or result["wall"] <= 0:
        return "simulation speed unknown, no simulated time in the log"
    return f"simulation speed {result['simulated'] / result['wall']:.2f} us of simulated time per second"


def coverage(args, tally):
    build_root = os.path.abspath(args.build)
    if os.path.isdir(os.path.join(build_root, "runs")):
        shutil.rmtree(os.path.join(build_root, "runs"))
    sources = run_tb.MODELS + ["tb/top/tb_top.sv"] + run_tb.rtl_files() + args.extra_source
    binary = compile_verilator(sources, build_root, os.path.join(build_root, "build.log"),
                               ["--coverage-line"])
    tally.check(binary is not None, f"coverage build ({os.path.join(build_root, 'build.log')})")
    if binary is None:
        return

    jobs = ci_jobs()
    if args.only:
        keep = args.only.split(",")
        jobs = [j for j in jobs if j[0] in keep or j[0].split("/")[0] in keep]
    tally.check(bool(jobs), f"{len(jobs)} scenarios selected")
    runs = []
    for job, plusargs in jobs:
        directory = os.path.join(build_root, "runs", job.replace("/", "_"))
        data = os.path.join(directory, "coverage.dat")
        runs.append((job, binary, plusargs + [f"+verilator+coverage+file+{data}"], directory))
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda r: run_tb.run(*r, args.timeout), runs))
    data_files = []
    for (job, _, _, directory), result in zip(runs, results):
        data = os.path.join(directory, "coverage.dat")
        if os.path.exists(data):
            data_files.append(data)
        tally.check(result["ok"] and os.path.exists(data), show(result) + ("" if os.path.exists(data) else ", no data"))
        if not result["ok"]:
            for line in result["failures"][:5]:
                print("      " + line)
            print("      log: " + result["log"])

    info = os.path.join(build_root, "coverage.info")
    if os.path.exists(info):
        os.remove(info)
    if data_files:
        merged = os.path.join(build_root, "coverage.dat")
        subprocess.run(["verilator_coverage", "--write", merged] + data_files, cwd=build_root,
                       stdout=subprocess.DEVNULL)
        subprocess.run(["verilator_coverage", "--write-info", info, merged], cwd=build_root,
                       stdout=subprocess.DEVNULL)
        annotate = os.path.join(build_root, "annotate")
        shutil.rmtree(annotate, ignore_errors=True)
        subprocess.run(["verilator_coverage", "--annotate-min", "1", "--annotate", annotate, merged],
                       cwd=build_root, stdout=subprocess.DEVNULL)
    report = ["python3", os.path.join(ROOT, "tools", "coverage_report.py"), info, "--bar", str(args.bar), "--missed"]
    if args.exclude:
        report += ["--exclude", args.exclude]
    output = subprocess.run(report, capture_output=True, text=True)
    closing = None
    for line in output.stdout.splitlines():
        match = CLOSING.match(line)
        if match:
            closing = (int(match.group(1)), int(match.group(2)))
        else:
            print(line, flush=True)
    if output.stderr:
        print(output.stderr, flush=True)
    if closing is None or output.returncode != 0 and closing[1] == 0:
        tally.check(False, "coverage report ran")
    else:
        tally.passed += closing[0]
        tally.failed += closing[1]


def write_wrapper(netlist, params, path):
    # slab_top with the parameter list of the rtl around the netlist, stopping if tb_top asks for a
    # size other than the one synthesised
    rtl = open(os.path.join(ROOT, "rtl", "top", "slab_top.sv")).read()
    header = rtl[:rtl.index(") (")]
    values = {name: value.replace("_", "")
              for name, value in re.findall(r"parameter\s+int\s+(\w+)\s*=\s*(-?\d[\d_]*)", header)}
    for name, value in re.findall(r"-G\s*(\w+)=(-?\d+)", params):
        if name not in values:
            return f"synthesis parameter {name} is not a parameter of slab_top"
        values[name] = value
    ports = []
    with open(netlist) as source:
        for line in source:
            match = re.match(r"\s*(input|output|inout)\s+(\[[^\]]+\]\s*)?(\w+);", line)
            if match:
                ports.append((match.group(1), (match.group(2) or "").strip(), match.group(3)))
            elif line.rstrip().endswith("(") or line.lstrip().startswith("assign"):
                break
    if not ports:
        return "no ports found in the netlist"
    lines = ["`timescale 1ns / 1ps", "", "module slab_top #("]
    lines.append(",\n".join(f"    parameter int {name} = {value}" for name, value in values.items()))
    lines.append(") (")
    lines.append(",\n".join(f"    {kind} wire {width + ' ' if width else ''}{name}" for kind, width, name in ports))
    lines.append(");")
    lines.append("")
    lines.append("    initial begin")
    for name, value in values.items():
        lines.append(f"        if ({name} != {value}) $fatal(1, \"slab_top_gate was synthesised with {name} = {value}\");")
    lines.append("    end")
    lines.append("")
    lines.append("    slab_top_gate netlist (" + ", ".join(f".{name}({name})" for _, _, name in ports) + ");")
    lines.append("")
    lines.append("endmodule")
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return None


def plant_gate_fault(netlist, directory, tally):
    # vid_rgb[0] stuck at 0: both data inputs of its output register tied low in a copy of the netlist
    text = open(netlist).read()
    start = text.find("\\video_register[0].video_out ")
    end = text.find(");", start)
    if start < 0 or end < 0:
        tally.check(False, "fault planted: video_register[0] not found in the netlist")
        return None
    cell = re.sub(r"\.(D0|D1)\((.*)\),?\n", lambda m: f".{m.group(1)}(1'h0),\n", text[start:end])
    tally.check(cell != text[start:end], "fault planted: vid_rgb[0] output register data tied to 0")
    os.makedirs(directory, exist_ok=True)
    copy = os.path.join(directory, "slab_top_gate_fault.v")
    with open(copy, "w") as out:
        out.write(text[:start] + cell + text[end:])
    return copy


def gate(args, tally):
    build_root = os.path.abspath(args.build)
    netlist = os.path.abspath(args.netlist)
    tally.check(os.path.isfile(netlist), f"netlist {netlist}")
    missing = [p for p in YOSYS_CELLS if not os.path.isfile(p)]
    tally.check(not missing, "yosys simulation library in place" + (f" (missing {missing})" if missing else ""))
    case = os.path.abspath(args.case_dir) if args.case_dir else run_tb.case_path(args.config, args.case)
    name = os.path.basename(case.rstrip("/"))
    has_case = os.path.isfile(os.path.join(case, "expect.hex"))
    tally.check(has_case, f"case {case}")
    if missing or not os.path.isfile(netlist) or not has_case:
        return
    directory = os.path.join(build_root, "fault" if args.fault else "sim")
    if args.fault:
        netlist = plant_gate_fault(netlist, directory, tally)
        if netlist is None:
            return
    os.makedirs(directory, exist_ok=True)
    wrapper = os.path.join(directory, "slab_top_gate_wrapper.sv")
    problem = write_wrapper(netlist, args.params, wrapper)
    tally.check(problem is None, f"wrapper {wrapper}" + (f": {problem}" if problem else ""))
    if problem:
        return
    sources = run_tb.MODELS + ["tb/top/tb_top.sv"] + YOSYS_CELLS + GATE_MODELS + [wrapper, netlist]
    # the netlist has none of the nets that the bench's probes and clock holds reach
    flags = ["-Wno-lint", "-Wno-style", "-I" + os.path.join(YOSYS_SHARE, "ecp5"), "-DSLAB_NETLIST"]
    if args.config == "full":
        flags.append("-DSLAB_FULL")
    if args.split:
        # one flattened module makes one huge eval function, so functions are split as well as files
        flags += ["--output-split", str(args.split), "--output-split-cfuncs", str(args.split)]
    started = time.time()
    binary = compile_verilator(sources, directory, os.path.join(directory, "build.log"), flags, args.build_jobs)
    tally.check(binary is not None,
                f"gate-level build ({os.path.join(directory, 'build.log')}, {time.time() - started:.0f} s)")
    if binary is None:
        return

    plusargs = ["+scenario=render", f"+case={case}"]
    if args.limit_us:
        plusargs.append(f"+limit_us={args.limit_us}")
    result = run_tb.run(f"gate/render/{name}", binary, plusargs, os.path.join(directory, "run_" + name), args.timeout)
    tally.check(result["ok"], show(result))
    print("      " + speed(result), flush=True)
    for line in result["failures"][:10]:
        print("      " + line)
    if not result["ok"]:
        print("      log: " + result["log"])


def xcheck(args, tally):
    build_root = os.path.abspath(args.build)
    rtl = run_tb.rtl_files() + args.extra_source
    if args.fault:
        # a copy of the top level with irq left undriven, to show that the bench catches it
        fault_dir = os.path.join(build_root, "fault")
        os.makedirs(fault_dir, exist_ok=True)
        top = os.path.join(ROOT, "rtl", "top", "slab_top.sv")
        text = open(top).read()
        faulty = text.replace(".irq(irq)", ".irq()")
        tally.check(faulty != text, "fault planted: slab_top irq output left undriven")
        copy = os.path.join(fault_dir, "slab_top.sv")
        with open(copy, "w") as out:
            out.write(faulty)
        rtl = [copy if os.path.samefile(p, top) else p for p in rtl]
    sources = run_tb.MODELS + ["tb/gate/xcheck_tb.sv"] + rtl
    directory = os.path.join(build_root, "fault" if args.fault else "icarus")
    binary = compile_icarus("xcheck_tb", sources, directory, os.path.join(directory, "build.log"), [])
    tally.check(binary is not None, f"icarus build ({os.path.join(directory, 'build.log')})")
    if binary is None:
        return
    plusargs = [f"+case={run_tb.case_path('ci', args.case)}"] if args.case else []
    result = run_tb.run("icarus/xcheck_tb", binary, plusargs, os.path.join(directory, "run"), args.timeout)
    for line in open(result["log"], errors="replace"):
        if line.startswith(("PASS ", "FAIL ", "xcheck_tb:")):
            print("  " + line.rstrip(), flush=True)
    tally.check(result["ok"], show(result))


def expect_failure(tally, name, cmd, evidence):
    log = cmd[-1]
    with open(log, "w") as out:
        code = subprocess.run(cmd[:-1], stdout=out, stderr=subprocess.STDOUT, cwd=ROOT).returncode
    text = open(log, errors="replace").read()
    closing = [CLOSING.match(line) for line in text.splitlines()]
    closing = [m for m in closing if m]
    failed = closing and int(closing[-1].group(2)) > 0
    seen = evidence in text
    tally.check(code != 0 and failed and seen,
                f"{name} fails as it must (exit {code}, '{evidence}' {'seen' if seen else 'missing'}, log {log})")


def negative(args, tally):
    build_root = os.path.abspath(args.build)
    os.makedirs(build_root, exist_ok=True)
    me = [sys.executable, os.path.abspath(__file__)]
    expect_failure(tally, "coverage report without data",
                   [sys.executable, os.path.join(ROOT, "tools", "coverage_report.py"),
                    os.path.join(build_root, "missing.info"), os.path.join(build_root, "no-data.log")],
                   "FAIL coverage data")
    expect_failure(tally, "coverage of the qspi scenario alone",
                   me + ["coverage", "--build", os.path.join(build_root, "coverage"), "--only", "qspi",
                         os.path.join(build_root, "coverage.log")],
                   "FAIL line coverage of rtl/")
    expect_failure(tally, "x-check with irq undriven",
                   me + ["xcheck", "--build", os.path.join(build_root, "xcheck"), "--fault", "--case", "",
                         os.path.join(build_root, "xcheck.log")],
                   "FAIL no bad sample on irq after reset")
    expect_failure(tally, "gate smoke on a netlist with vid_rgb[0] stuck at 0",
                   me + ["gate", "--build", os.path.join(build_root, "gate"), "--netlist", args.netlist, "--fault",
                         "--params", args.params,
                         os.path.join(build_root, "gate.log")],
                   "FAIL gate/render")


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    cov = sub.add_parser("coverage")
    cov.add_argument("--build", default="build/signoff/coverage")
    cov.add_argument("--jobs", type=int, default=2)
    cov.add_argument("--timeout", type=int, default=1800)
    cov.add_argument("--bar", type=float, default=90.0)
    cov.add_argument("--only", default="", help="comma-separated job names to keep")
    cov.add_argument("--exclude", default="", help="exclusion list passed to the report")
    cov.add_argument("--extra-source", action="append", default=[])
    gat = sub.add_parser("gate")
    gat.add_argument("--build", default="build/signoff/gate")
    gat.add_argument("--netlist", required=True)
    gat.add_argument("--case", default="spheres-a")
    gat.add_argument("--case-dir", default="", help="a case folder outside tests/cases")
    gat.add_argument("--config", choices=["ci", "full"], default="ci")
    gat.add_argument("--timeout", type=int, default=3600)
    gat.add_argument("--fault", action="store_true")
    gat.add_argument("--params", default="", help="the -G options of the synthesis")
    gat.add_argument("--build-jobs", type=int, default=2)
    gat.add_argument("--split", type=int, default=0, help="statements per file and per function, 0 for none")
    gat.add_argument("--limit-us", type=float, default=0, help="stop the run at this simulated time")
    xch = sub.add_parser("xcheck")
    xch.add_argument("--build", default="build/signoff/xcheck")
    xch.add_argument("--case", default="spheres-a")
    xch.add_argument("--timeout", type=int, default=1800)
    xch.add_argument("--fault", action="store_true")
    xch.add_argument("--extra-source", action="append", default=[])
    neg = sub.add_parser("negative")
    neg.add_argument("--build", default="build/signoff/negative")
    neg.add_argument("--netlist", required=True)
    neg.add_argument("--params", default="")
    args = parser.parse_args()

    tally = Tally()
    {"coverage": coverage, "gate": gate, "xcheck": xcheck, "negative": negative}[args.command](args, tally)
    return tally.close()


if __name__ == "__main__":
    sys.exit(main())
