#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

UNITS = ["engine_composite", "ray_engine", "fb_writer", "render_pass", "ray_scheduler", "render_unit",
         "host_unit", "reg_file"]
CELLS = ["LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D", "TRELLIS_DPR16X4"]
TOP = "slab_top"
COMPOSITORS = 8

# rows left out of the gross reading: those that only the fixes of release 1.1 change, and
# those that only the bring-up diagnostics and volume spacing of release 1.2 change
FIX_ONLY = ("cine_ring_ctrl", "line_buffer")
DIAGNOSTIC_ONLY = ("counter_crossing", "link_lane", "link_rx", "sdram_ctrl", "video_unit")
LEFT_OUT = {**{name: "no, release 1.1 fix" for name in FIX_ONLY},
            **{name: "no, release 1.2 diagnostics" for name in DIAGNOSTIC_ONLY}}
OPACITY_DECLARATION = "logic [7:0] opacity_table [2048];"


class Unusable(Exception):
    pass


def run(command, cwd=None, env=None, timeout=None):
    proc = subprocess.run(command, cwd=cwd, env=env, timeout=timeout, text=True,
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
    if proc.returncode != 0:
        tail = "\n".join(proc.stdout.splitlines()[-15:])
        raise Unusable(f"{' '.join(command[:3])} exited {proc.returncode}\n{tail}")
    return proc.stdout


# sources

def commit_of(repo, name):
    try:
        return run(["git", "rev-parse", "--verify", f"{name}^{{commit}}"], cwd=repo).strip()
    except Unusable:
        raise Unusable(f"no commit {name} in {repo}")


def export_commit(repo, sha, target):
    marker = target / ".size-bar-commit"
    if marker.exists() and marker.read_text().strip() == sha:
        return
    shutil.rmtree(target, ignore_errors=True)
    target.mkdir(parents=True)
    archive = subprocess.Popen(["git", "archive", "--format=tar", sha], cwd=repo, stdout=subprocess.PIPE)
    unpack = subprocess.run(["tar", "-x", "-C", str(target)], stdin=archive.stdout)
    archive.stdout.close()
    if archive.wait() != 0 or unpack.returncode != 0:
        raise Unusable(f"git archive of {sha} into {target} failed")
    marker.write_text(sha + "\n")


def rtl_files(tree):
    # the tree's own Makefile names the RTL, so a base keeps the file list it was built with
    env = {k: v for k, v in os.environ.items() if k not in ("MAKEFLAGS", "MAKELEVEL", "MFLAGS")}
    out = run(["make", "-s", "--no-print-directory", "-C", str(tree),
               "--eval", "size-bar-rtl-files: ; @echo $(RTL_FILES)", "size-bar-rtl-files"], env=env)
    files = out.split()
    if not files or not all((tree / f).is_file() for f in files):
        raise Unusable(f"no usable RTL_FILES from {tree}/Makefile: {out.strip()[:200]}")
    return files


# the flow's own script, with the hierarchy kept and the statistics written per module
def hierarchy_script(tree):
    source = (tree / "flow" / "synth.tcl").read_text()
    lines = []
    reads = synths = 0
    for line in source.splitlines():
        words = line.split()
        if words[:2] == ["yosys", "read_slang"]:
            reads += 1
            line += " --keep-hierarchy"
        elif words[:2] == ["yosys", "synth_ecp5"]:
            synths += 1
            line = re.sub(r"\s-json\s+\S+", "", line) + " -noflatten"
            if " -top slab_top" not in line:
                raise Unusable(f"{tree}/flow/synth.tcl: synth_ecp5 without -top {TOP}")
        lines.append(line)
    if reads != 1 or synths != 1:
        raise Unusable(f"{tree}/flow/synth.tcl: expected one read_slang and one synth_ecp5 line, "
                       f"found {reads} and {synths}")
    lines.append("yosys tee -q -o $::env(OUT)/stat-hier.txt stat")
    lines.append("yosys tee -q -o $::env(OUT)/stat-hier.json stat -json")
    return "\n".join(lines) + "\n"


def synthesise(tree, out, label, timeout):
    out.mkdir(parents=True, exist_ok=True)
    files = rtl_files(tree)
    script = hierarchy_script(tree)
    digest = hashlib.sha256()
    for name in files + ["flow/ecp5_cells.sv"]:
        digest.update(name.encode() + b"\0" + (tree / name).read_bytes())
    digest.update(script.encode())
    digest.update(run(["yosys", "-V"]).encode())
    stamp = out / "inputs.sha256"
    stat = out / "stat-hier.json"
    if stamp.exists() and stamp.read_text().strip() == digest.hexdigest() and stat.exists():
        print(f"{label}: inputs unchanged, reusing {stat}", flush=True)
        return stat
    stamp.unlink(missing_ok=True)
    stat.unlink(missing_ok=True)
    (out / "synth_hier.tcl").write_text(script)
    env = dict(os.environ, RTL_FILES=" ".join(files), OUT=str(out.resolve()))
    print(f"{label}: synthesising {len(files)} files in {tree}", flush=True)
    try:
        run(["yosys", "-q", "-l", str((out / "yosys.log").resolve()),
             "-c", str((out / "synth_hier.tcl").resolve())], cwd=tree, env=env, timeout=timeout)
    except subprocess.TimeoutExpired:
        raise Unusable(f"{label}: synthesis did not finish in {timeout} s")
    if not stat.exists():
        raise Unusable(f"{label}: yosys wrote no {stat}")
    stamp.write_text(digest.hexdigest() + "\n")
    return stat


# statistics

def unit_name(module):
    name = module.lstrip("\\")
    return name.split("$", 1)[0] if not name.startswith("$") else name


def read_stat(path):
    try:
        report = json.loads(Path(path).read_text())
        modules = {name.lstrip("\\"): body["num_cells_by_type"] for name, body in report["modules"].items()}
        design = report["design"]["num_cells_by_type"]
    except FileNotFoundError:
        raise Unusable(f"{path}: no such report")
    except (ValueError, KeyError, TypeError, AttributeError) as error:
        raise Unusable(f"{path}: unparsed report ({type(error).__name__}: {error})")
    if TOP not in modules:
        raise Unusable(f"{path}: no module {TOP}")
    for cell in ("LUT4", "TRELLIS_FF"):
        if cell not in design:
            raise Unusable(f"{path}: missing statistic {cell} in the design totals")

    # a module below a listed unit counts with that unit, any other module with its own name
    units = {}

    def visit(name, owner, count, path_names):
        if name in path_names:
            raise Unusable(f"{path}: module {name} instantiates itself")
        own = unit_name(name)
        if own in UNITS:
            owner = own
        row = units.setdefault(owner or own, empty())
        if (owner or own) == own:
            row["instances"] += count
        for cell, value in modules[name].items():
            if not isinstance(value, int):
                raise Unusable(f"{path}: unparsed count {cell} = {value!r} in {name}")
            if cell in modules:
                visit(cell, owner, count * value, path_names | {name})
            elif cell in CELLS:
                row[cell] += count * value

    visit(TOP, None, 1, frozenset())

    # the hierarchy sum must give yosys's own design totals
    for cell in CELLS:
        total = sum(unit[cell] for unit in units.values())
        if total != design.get(cell, 0):
            raise Unusable(f"{path}: {cell} over the hierarchy is {total}, the design total is "
                           f"{design.get(cell, 0)}")
    return units


def lut4(unit):
    return unit["LUT4"] + 2 * unit["CCU2C"]


def figures(unit):
    return {"LUT4": lut4(unit), "FF": unit["TRELLIS_FF"], "DP16KD": unit["DP16KD"],
            "MULT18X18D": unit["MULT18X18D"]}


def empty():
    return {"instances": 0, **{cell: 0 for cell in CELLS}}


def total(units):
    whole = empty()
    for unit in units.values():
        for key in whole:
            whole[key] += unit[key]
    return whole


def table(base, new):
    names = [u for u in UNITS if u in base or u in new]
    names += sorted((set(base) | set(new)) - set(UNITS))
    rows = ["| Unit | Instances | LUT4 base | LUT4 new | LUT4 delta | FF base | FF new | FF delta "
            "| CCU2C delta | DP16KD delta | MULT18X18D delta |",
            "|---|---|---|---|---|---|---|---|---|---|---|"]

    def row(name, old, now):
        a, b = figures(old), figures(now)
        count = str(now["instances"]) if old["instances"] == now["instances"] else \
            f"{old['instances']} -> {now['instances']}"
        count = "" if name == "total" else count
        rows.append(f"| {name} | {count} | {a['LUT4']:,} | {b['LUT4']:,} | {b['LUT4'] - a['LUT4']:+,} "
                    f"| {a['FF']:,} | {b['FF']:,} | {b['FF'] - a['FF']:+,} "
                    f"| {now['CCU2C'] - old['CCU2C']:+,} | {b['DP16KD'] - a['DP16KD']:+,} "
                    f"| {b['MULT18X18D'] - a['MULT18X18D']:+,} |")

    for name in names:
        row(name, base.get(name, empty()), new.get(name, empty()))
    row("total", total(base), total(new))
    return "\n".join(rows)


def judge(base, new):
    results = []

    def check(name, ok, detail):
        results.append(ok)
        print(f"{'ok' if ok else 'FAIL'}: {name} ({detail})")

    compositors = base.get("engine_composite", empty())
    check("eight compositors in the base", compositors["instances"] == COMPOSITORS,
          f"{compositors['instances']} instances")
    if compositors["instances"] == 0:
        return results
    per = figures(compositors)
    lut_bar = per["LUT4"] / 10
    ff_bar = per["FF"] / 10
    count = compositors["instances"]
    print(f"bar: LUT4 delta under {lut_bar:.1f} (a tenth of {per['LUT4']:,} = {count} x "
          f"{per['LUT4'] / count:g}), FF delta under {ff_bar:.1f} (a tenth of {per['FF']:,} = "
          f"{count} x {per['FF'] / count:g}), no added DP16KD or MULT18X18D")

    old, now = figures(total(base)), figures(total(new))
    check("design LUT4", now["LUT4"] - old["LUT4"] < lut_bar, f"delta {now['LUT4'] - old['LUT4']:+,}")
    check("design FF", now["FF"] - old["FF"] < ff_bar, f"delta {now['FF'] - old['FF']:+,}")
    for cell in ("DP16KD", "MULT18X18D"):
        check(f"design {cell}", now[cell] <= old[cell], f"{old[cell]} -> {now[cell]}")

    for name in UNITS:
        if name not in base and name not in new:
            check(f"{name} present", False, "missing statistic: in neither design")
            continue
        a, b = figures(base.get(name, empty())), figures(new.get(name, empty()))
        check(f"{name} LUT4", b["LUT4"] - a["LUT4"] < lut_bar, f"delta {b['LUT4'] - a['LUT4']:+,}")
        check(f"{name} FF", b["FF"] - a["FF"] < ff_bar, f"delta {b['FF'] - a['FF']:+,}")

    ram = total(new)["TRELLIS_DPR16X4"] - total(base)["TRELLIS_DPR16X4"]
    if ram:
        print(f"note: TRELLIS_DPR16X4 changes by {ram:+} (distributed RAM, not in the LUT4 figures)")
    return results


# The gross reading compares the new design with the base whose opacity tables already carry
# no_rw_check, so the read-during-write logic that the attribute removes is not counted as a saving.
def without_bypass(source, target):
    marker = target / ".size-bar-commit"
    stamp = (source / ".size-bar-commit").read_text()
    if marker.exists() and marker.read_text() == stamp:
        return
    shutil.rmtree(target, ignore_errors=True)
    shutil.copytree(source, target, symlinks=True)
    path = target / "rtl" / "render" / "engine_composite.sv"
    text = path.read_text()
    if text.count(OPACITY_DECLARATION) != 1 or "no_rw_check" in text:
        raise Unusable(f"{path}: expected one '{OPACITY_DECLARATION}' without no_rw_check")
    path.write_text(text.replace(OPACITY_DECLARATION, "(* no_rw_check *) " + OPACITY_DECLARATION))
    marker.write_text(stamp)


def gross_table(saving, new):
    names = sorted(name for name in set(saving) | set(new)
                   if figures(saving.get(name, empty())) != figures(new.get(name, empty())))
    rows = ["| Unit | LUT4 base without bypass | LUT4 new | LUT4 delta | FF base without bypass | FF new "
            "| FF delta | Counted |", "|---|---|---|---|---|---|---|---|"]
    for name in names:
        a, b = figures(saving.get(name, empty())), figures(new.get(name, empty()))
        rows.append(f"| {name} | {a['LUT4']:,} | {b['LUT4']:,} | {b['LUT4'] - a['LUT4']:+,} | {a['FF']:,} "
                    f"| {b['FF']:,} | {b['FF'] - a['FF']:+,} | {LEFT_OUT.get(name, 'yes')} |")
    return "\n".join(rows)


def judge_gross(base, saving, new, results):
    def check(name, ok, detail):
        results.append(ok)
        print(f"{'ok' if ok else 'FAIL'}: {name} ({detail})")

    compositors = base.get("engine_composite", empty())
    if compositors["instances"] == 0:
        return
    lut_bar = figures(compositors)["LUT4"] / 10
    ff_bar = figures(compositors)["FF"] / 10
    if saving is None:
        check("gross reading", False, "no report of the base without the read-during-write logic")
        return
    check("eight compositors in the base without bypass",
          saving.get("engine_composite", empty())["instances"] == COMPOSITORS,
          f"{saving.get('engine_composite', empty())['instances']} instances")
    old, bare = figures(total(base)), figures(total(saving))
    print(f"read-during-write logic of the base: {old['LUT4'] - bare['LUT4']:,} LUT4, "
          f"{old['FF'] - bare['FF']:,} FF")

    def additions(metric, names):
        return sum(figures(new.get(name, empty()))[metric] - figures(saving.get(name, empty()))[metric]
                   for name in names)

    for label, names in (("fixes of release 1.1", FIX_ONLY),
                         ("release 1.2 diagnostics and volume spacing", DIAGNOSTIC_ONLY)):
        print(f"left out of the gross reading, {label}: {', '.join(names)} "
              f"({additions('LUT4', names):+,} LUT4, {additions('FF', names):+,} FF)")
    counted = [name for name in set(saving) | set(new) if name not in LEFT_OUT]
    for metric, bar in (("LUT4", lut_bar), ("FF", ff_bar)):
        gross = additions(metric, counted)
        check(f"gross {metric}", gross < bar, f"additions {gross:+,}")


def describe(repo, name):
    if name:
        sha = commit_of(repo, name)
        return sha, f"commit {sha[:7]}" + ("" if sha.startswith(name) else f" ({name})")
    sha = commit_of(repo, "HEAD")
    dirty = run(["git", "status", "--porcelain", "--untracked-files=no"], cwd=repo).strip()
    return None, f"working tree at {sha[:7]}" + (" with uncommitted changes" if dirty else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", help="base commit")
    parser.add_argument("--new", help="new commit (default: the working tree)")
    parser.add_argument("--build", default="build/size-bar")
    parser.add_argument("--timeout", type=int, default=7200)
    parser.add_argument("--base-stat", help="stat -json report of the base, no synthesis")
    parser.add_argument("--new-stat", help="stat -json report of the new design, no synthesis")
    parser.add_argument("--saving-stat", help="stat -json report of the base without the read-during-write "
                                              "logic, no synthesis")
    parser.add_argument("--table", help="also write the table to this file")
    args = parser.parse_args()

    repo = Path(__file__).resolve().parent.parent
    build = Path(args.build)
    try:
        saving_path = None
        if args.base_stat or args.new_stat or args.saving_stat:
            if not (args.base_stat and args.new_stat) or args.base or args.new:
                raise Unusable("give both --base-stat and --new-stat, and no commit")
            base_label, new_label = args.base_stat, args.new_stat
            base_path, new_path = args.base_stat, args.new_stat
            saving_path = args.saving_stat
        else:
            if not args.base:
                raise Unusable("no --base commit")
            base_sha, base_label = describe(repo, args.base)
            new_sha, new_label = describe(repo, args.new)
            export_commit(repo, base_sha, build / f"src-{base_sha[:12]}")
            without_bypass(build / f"src-{base_sha[:12]}", build / f"src-{base_sha[:12]}-no-bypass")
            jobs = [(build / f"src-{base_sha[:12]}", build / f"base-{base_sha[:12]}", base_label),
                    (build / f"src-{base_sha[:12]}-no-bypass", build / f"base-{base_sha[:12]}-no-bypass",
                     f"{base_label} without the read-during-write logic")]
            if new_sha is None:
                jobs.append((repo, build / "new-worktree", new_label))
            elif new_sha != base_sha:
                export_commit(repo, new_sha, build / f"src-{new_sha[:12]}")
                jobs.append((build / f"src-{new_sha[:12]}", build / f"new-{new_sha[:12]}", new_label))
            with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
                futures = [pool.submit(synthesise, tree, out, label, args.timeout) for tree, out, label in jobs]
                paths = [future.result() for future in futures]
            base_path, saving_path = paths[0], paths[1]
            new_path = paths[2] if len(paths) == 3 else paths[0]
        base = read_stat(base_path)
        new = read_stat(new_path)
        saving = read_stat(saving_path) if saving_path else None
    except Unusable as error:
        print(f"FAIL: {error}")
        print("size-bar: 0 passed, 1 failed")
        sys.exit(1)

    print(f"base: {base_label}")
    print(f"new:  {new_label}")
    text = table(base, new)
    if saving is not None:
        text += "\n\nGross reading, against the base without the read-during-write logic:\n\n" + gross_table(saving, new)
    print(text)
    if args.table:
        Path(args.table).write_text(f"base: {base_label}\nnew: {new_label}\n\n{text}\n")
    results = judge(base, new)
    judge_gross(base, saving, new, results)
    passed = sum(results)
    failed = len(results) - passed
    print(f"size-bar: {passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
