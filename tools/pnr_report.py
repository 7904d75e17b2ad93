#!/usr/bin/env python3
import argparse
import gzip
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cdc_check import CheckError, clock_name, delay_bounds, short_name, trellis_database  # noqa: E402

UTILISATION = [
    ("LUT4 and carry (TRELLIS_COMB)", "TRELLIS_COMB"),
    ("FF (TRELLIS_FF)", "TRELLIS_FF"),
    ("LUT RAM (TRELLIS_RAMW)", "TRELLIS_RAMW"),
    ("EBR (DP16KD)", "DP16KD"),
    ("Multiplier (MULT18X18D)", "MULT18X18D"),
    ("I/O (TRELLIS_IO)", "TRELLIS_IO"),
    ("PLL (EHXPLLL)", "EHXPLLL"),
]

FMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for clock +'([^']+)': ([0-9.]+) MHz "
                  r"\((PASS|FAIL) at ([0-9.]+) MHz\)$")
XFMAX = re.compile(r"^(?:Info|Warning|ERROR): Max frequency for +(\S+ \S+|<async>) *-> *(\S+ \S+|<async>) *: "
                   r"([0-9.]+) MHz \((PASS|FAIL) at ([0-9.]+) MHz\)$")
XDELAY = re.compile(r"^Info: Max delay (\S+ \S+|<async>) *-> *(\S+ \S+|<async>) *: ([0-9.]+) ns$")
CLOCK_DELAY = re.compile(r"^Info: Clock to clock delay (\S+ \S+) *-> *(\S+ \S+) *: ([0-9.-]+) ns$")
HOLD_COUNT = re.compile(r"^Info: (\d+) Hold/min time violations \(showing 10 worst paths\):$")
HOLD_PATH = re.compile(r"^(?:ERROR|Warning): Hold/min time violation for "
                       r"(?:clock '([^']+)'|path '([^']+)' -> '([^']+)'):$")
PATH_REPORT = "Info: Critical path report for "


class ReportError(Exception):
    pass


def event_clock(event):
    if event == "<async>":
        return event
    edge, _, net = event.partition(" ")
    name = clock_name(net)
    return name if edge == "posedge" else f"{name} (falling)"


def final_timing_section(lines):
    """lines after the last 'Routing complete', which hold the signoff timing"""
    marks = [i for i, line in enumerate(lines) if line.startswith("Info: Routing complete.")]
    if not marks:
        raise ReportError("log has no 'Routing complete' line, so routing did not finish")
    section = lines[marks[-1]:]
    if not any(line.startswith("Info: Program finished normally.") or
               re.match(r"^\d+ warnings?, \d+ errors?$", line) for line in section):
        raise ReportError("log ends before nextpnr finished")
    return section


def parse_log(path):
    lines = Path(path).read_text(errors="replace").splitlines()
    section = final_timing_section(lines)
    clocks = {}
    related = []
    delays = []
    clock_delays = []
    for line in section:
        if "Max frequency for clock" in line:
            match = FMAX.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            clocks[clock_name(match.group(1))] = {
                "fmax": float(match.group(2)), "ok": match.group(3) == "PASS", "target": float(match.group(4))}
        elif "Max frequency for" in line:
            match = XFMAX.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            related.append((event_clock(match.group(1)), event_clock(match.group(2)), float(match.group(3)),
                            match.group(4) == "PASS", float(match.group(5))))
        elif "Max delay" in line:
            match = XDELAY.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            delays.append((event_clock(match.group(1)), event_clock(match.group(2)), float(match.group(3))))
        elif "Clock to clock delay" in line:
            match = CLOCK_DELAY.match(line)
            if not match:
                raise ReportError(f"unparsed line: {line}")
            clock_delays.append((event_clock(match.group(1)), event_clock(match.group(2)), float(match.group(3))))
    if not clocks:
        raise ReportError("no 'Max frequency for clock' lines after routing")
    errors = [line for line in lines if line.startswith("ERROR:")]
    return {"clocks": clocks, "related": related, "delays": delays, "clock_delays": clock_delays,
            "errors": errors, "hold": hold_check(lines, section)}


def hold_check(lines, section):
    """nextpnr's own min-delay check, from the lines it prints only when it finds a violation"""
    count = 0
    paths = []
    for number, line in enumerate(lines):
        if "Hold/min" not in line:
            continue
        counted = HOLD_COUNT.match(line)
        path = HOLD_PATH.match(line)
        if counted:
            count += int(counted.group(1))
        elif path:
            paths.append(line)
            for text in lines[number + 1:number + 40]:
                if not text.strip():
                    break
                paths.append(text)
        else:
            raise ReportError(f"unparsed line: {line}")

    # the router's closing analysis prints the path reports, then any hold violations, then the fmax table
    reports = [i for i, line in enumerate(section) if line.startswith(PATH_REPORT)]
    fmax = [i for i, line in enumerate(section) if "Max frequency for clock" in line]
    ran = bool(reports) and bool(fmax) and reports[0] < fmax[0]
    if ran:
        how = (f"the closing timing report after routing printed {len(reports)} critical-path reports and then the "
               "Fmax table, and nextpnr 0.11.1 prints its hold/min violations between the two from one analysis "
               "that always includes min delays")
    elif not reports:
        how = "the log has no critical-path report after routing, so the closing timing report did not run"
    else:
        how = "the Fmax table after routing comes before the critical-path reports, which nextpnr 0.11.1 never does"
    return {"ran": ran, "how": how, "count": count, "paths": paths}


def source_file(text):
    for source in text.split("|"):
        if source and not source.startswith("/"):
            match = re.match(r"^([^:]+):(\d+)", source)
            return f"{match.group(1)}:{match.group(2)}" if match else source
    return None


def owner(path_segments, cell_sources):
    """rtl file of the path's endpoint register, else of the last routed net that names one"""
    found = source_file(cell_sources.get(path_segments[-1]["to"]["cell"], ""))
    if found:
        return found
    for segment in reversed(path_segments):
        for source in segment.get("sources", []):
            found = source_file(source)
            if found:
                return found
    return "unknown"


def instance(cell):
    parts = cell.split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else "(top)"


def summarise_path(entry, cell_sources):
    path = entry["path"]
    if not path:
        raise ReportError(f"empty critical path {entry.get('from')} -> {entry.get('to')}")
    total = sum(segment["delay"] for segment in path)
    routing = sum(segment["delay"] for segment in path if segment["type"] == "routing")
    levels = sum(1 for segment in path if segment["type"] == "logic")
    return {
        "from": event_clock(entry["from"]), "to": event_clock(entry["to"]),
        "start": path[0]["from"]["cell"], "end": path[-1]["to"]["cell"],
        "start_loc": tuple(path[0]["from"]["loc"]), "end_loc": tuple(path[-1]["to"]["loc"]),
        "total": total, "routing": routing, "levels": levels, "owner": owner(path, cell_sources),
    }


def hold_figures(report, hold_time):
    """smallest same-clock arrival at a register input, from the detailed net timings"""
    if "detailed_net_timings" not in report:
        raise ReportError("report has no detailed_net_timings (run nextpnr with --detailed-timing-report)")
    shortest = {}
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            if endpoint["event"] != launch or launch == "<async>":
                continue
            clock = event_clock(launch)
            low = endpoint["delay"][0]
            if clock not in shortest or low < shortest[clock][0]:
                shortest[clock] = (low, net["driver"], endpoint["cell"], endpoint["port"])
    return {clock: (low, low - hold_time, driver, cell, port)
            for clock, (low, driver, cell, port) in shortest.items()}


def seeds_summary(directories, committed, out_path):
    rows = []
    clocks = set()
    for directory in directories:
        path = Path(directory)
        try:
            seed, result = (path / "result").read_text().split()
            log = parse_log(path / "pnr.log")
            seconds = (path / "pnr.seconds").read_text().strip()
        except (OSError, ValueError, ReportError) as error:
            print(f"FAIL {directory}: {error}")
            rows.append((directory, None, False, {}, "?"))
            continue
        clocks.update(log["clocks"])
        rows.append((directory, seed, result == "0", log["clocks"], seconds))

    clocks = sorted(clocks)
    out = ["| Seed | " + " | ".join(f"{clock} (MHz)" for clock in clocks) + " | Run time (s) | Result |",
           "|---|" + "---|" * len(clocks) + "---|---|"]
    for directory, seed, ok, fmax, seconds in rows:
        cells = []
        for clock in clocks:
            entry = fmax.get(clock)
            cells.append(f"{entry['fmax']:.2f}" if entry else "not timed")
        label = seed if seed is not None else directory
        if Path(directory) == Path(committed):
            label += " (committed)"
        out.append(f"| {label} | " + " | ".join(cells) + f" | {seconds} | {'pass' if ok else 'FAIL'} |")
    text = "\n".join(out) + "\n"
    if out_path:
        Path(out_path).write_text(text)
    print(text)

    committed_ok = any(ok for directory, _, ok, _, _ in rows if Path(directory) == Path(committed))
    others_ok = sum(1 for directory, _, ok, _, _ in rows if ok and Path(directory) != Path(committed))
    passed = int(committed_ok) + int(others_ok >= 1)
    if not committed_ok:
        print("FAIL the committed seed does not meet timing")
        # its own failed checks as well, so that a listed miss can name each of them
        summary = Path(committed) / "summary.txt"
        for line in summary.read_text(errors="replace").splitlines() if summary.exists() else []:
            if line.startswith("FAIL"):
                print(f"    {line}")
    if others_ok == 0:
        print("FAIL no other seed meets timing")
    print(f"{passed} passed, {2 - passed} failed")
    return 0 if passed == 2 else 1


def worst_endpoints(report, cell_sources, count):
    """latest same-clock arrivals, one row per endpoint register group"""
    worst = {}
    for net in report["detailed_net_timings"]:
        launch = net["event"]
        for endpoint in net["endpoints"]:
            if endpoint["event"] != launch or launch == "<async>":
                continue
            clock = event_clock(launch)
            group = re.sub(r"(_TRELLIS_FF_Q|_DP16KD|_MULT18X18D)?(_\d+)?$", "", endpoint["cell"])
            key = (clock, group)
            arrival = endpoint["delay"][1]
            if key not in worst or arrival > worst[key][0]:
                worst[key] = (arrival, endpoint["cell"], endpoint["port"], net["driver"])
    rows = {}
    for (clock, group), (arrival, cell, port, driver) in worst.items():
        rows.setdefault(clock, []).append((arrival, group, cell, port, driver,
                                           source_file(cell_sources.get(cell, "")) or "unknown"))
    return {clock: sorted(entries, reverse=True)[:count] for clock, entries in rows.items()}


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "seeds":
        parser = argparse.ArgumentParser(description="table of several nextpnr-ecp5 seeds")
        parser.add_argument("mode")
        parser.add_argument("--committed", required=True, help="run directory of the committed seed")
        parser.add_argument("--out")
        parser.add_argument("directories", nargs="+")
        args = parser.parse_args()
        return seeds_summary(args.directories, args.committed, args.out)

    parser = argparse.ArgumentParser(description="markdown excerpt of a nextpnr-ecp5 run")
    parser.add_argument("--log", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--expect-clock", action="append", default=[],
                        help="clock that must have been timed, for example clk_render")
    parser.add_argument("--routed", help="export written by flow/pnr/export_routed.py, for path owners")
    parser.add_argument("--database", help="Trellis speed-7 cells.json")
    parser.add_argument("--title", default="Place and route")
    parser.add_argument("--worst", type=int, default=5, help="latest endpoint groups listed per clock")
    parser.add_argument("--out", help="markdown file to write")
    args = parser.parse_args()

    try:
        log = parse_log(args.log)
        report = json.loads(Path(args.report).read_text())
        for key in ("utilization", "fmax", "critical_paths"):
            if key not in report:
                raise ReportError(f"report has no '{key}' section")
        bounds = delay_bounds(args.database or trellis_database())
        hold_time = max(bounds["hold"].values())
        hold = hold_figures(report, hold_time)
        cell_sources = {}
        if args.routed:
            with gzip.open(args.routed, "rt") as handle:
                cells = json.load(handle)["cells"]
            cell_sources = {name: cell.get("src", "") for name, cell in cells.items()}
        paths = [summarise_path(entry, cell_sources) for entry in report["critical_paths"]]
    except (OSError, ValueError, KeyError, ReportError, CheckError) as error:
        print(f"pnr_report: cannot run: {error}")
        print("0 passed, 1 failed")
        return 1

    passed = 0
    failed = 0
    out = [f"# {args.title}", ""]

    out += ["## Utilisation", "", "| Resource | Used | Available | Fill |", "|---|---|---|---|"]
    for label, key in UTILISATION:
        entry = report["utilization"].get(key)
        if entry is None:
            print(f"FAIL utilisation has no {key}")
            failed += 1
            continue
        fill = 100.0 * entry["used"] / entry["available"] if entry["available"] else 0.0
        out.append(f"| {label} | {entry['used']:,} | {entry['available']:,} | {fill:.0f}% |")
    out.append("")

    out += ["## Clocks", "", "| Clock | Target (MHz) | Fmax (MHz) | Slack (ns) | Result |", "|---|---|---|---|---|"]
    for clock in args.expect_clock:
        if clock not in log["clocks"]:
            print(f"FAIL clock {clock} was not timed")
            out.append(f"| {clock} | | not timed | | FAIL |")
            failed += 1
    for clock, entry in sorted(log["clocks"].items()):
        slack = 1000.0 / entry["target"] - 1000.0 / entry["fmax"]
        out.append(f"| {clock} | {entry['target']:.2f} | {entry['fmax']:.2f} | {slack:.2f} | "
                   f"{'pass' if entry['ok'] else 'FAIL'} |")
        if entry["ok"]:
            passed += 1
        else:
            print(f"FAIL {clock}: {entry['fmax']:.2f} MHz against {entry['target']:.2f} MHz")
            failed += 1
    out.append("")

    out += ["## Hold", ""]
    check = log["hold"]
    if check["ran"]:
        print(f"hold: nextpnr's own hold check ran ({check['how']}); {check['count']} violations")
    else:
        print(f"hold: nextpnr's own hold check did not run ({check['how']})")
    out += ["| Check | Result |", "|---|---|",
            f"| nextpnr hold/min analysis after routing | {'ran' if check['ran'] else 'did not run'} |",
            f"| Hold/min violations reported by nextpnr | {check['count'] if check['ran'] else 'none known'} |", "",
            f"How this was decided: {check['how']}.", ""]
    if check["count"] or check["paths"]:
        print(f"FAIL nextpnr reports {check['count']} hold/min violations")
        for line in check["paths"][:10]:
            print(f"    {line}")
        out += ["nextpnr reports these hold/min violations:", "", "```"] + check["paths"][:30] + ["```", ""]
        failed += 1
    elif not check["ran"]:
        print("FAIL nextpnr's hold check did not run, so hold is not checked")
        failed += 1
    else:
        passed += 1

    if check["ran"]:
        out.append("Second figure, from the Trellis database: the smallest same-clock arrival at a register input "
                   "in the report, less the largest hold requirement of any cell in the Trellis speed-7 database "
                   f"({hold_time:.3f} ns). It is an estimate, listed for comparison, and not part of the result.")
    else:
        out.append("nextpnr's own hold check did not run, so the only hold figure is this estimate from the Trellis "
                   "database: the smallest same-clock arrival at a register input in the report, less the largest "
                   f"hold requirement of any cell in the Trellis speed-7 database ({hold_time:.3f} ns).")
    out.append("nextpnr counts no routing delay on a global clock net, so on such a clock neither figure includes "
               "clock skew.")
    out.append("")
    out += ["| Clock | Shortest path (ns) | Hold slack (ns) | Endpoint | Estimate |", "|---|---|---|---|---|"]
    for clock, (low, slack, driver, cell, port) in sorted(hold.items()):
        ok = slack >= 0
        out.append(f"| {clock} | {low:.3f} | {slack:.3f} | {short_name(cell)}.{port} | "
                   f"{'positive' if ok else 'negative'} |")
        if not ok:
            print(f"{'note' if check['ran'] else 'FAIL'} hold estimate on {clock}: {slack:.3f} ns at {cell}.{port}")
            if not check["ran"]:
                failed += 1
    for clock in log["clocks"]:
        if clock not in hold:
            print(f"FAIL no hold estimate for {clock}")
            failed += 1
    out.append("")

    out += ["## Critical path per clock", "",
            "| Clock | Delay (ns) | Routing (ns) | Logic levels | From | To | Owner |", "|---|---|---|---|---|---|---|"]
    for path in paths:
        if path["from"] != path["to"]:
            continue
        out.append(f"| {path['from']} | {path['total']:.2f} | {path['routing']:.2f} | {path['levels']} | "
                   f"{short_name(path['start'])} | {short_name(path['end'])} | {path['owner']} |")
    out.append("")

    out += ["## Latest endpoints per clock", "",
            "The latest same-clock arrival at each register group, setup not included.", "",
            "| Clock | Arrival (ns) | Period (ns) | Endpoint | Driver | Owner |", "|---|---|---|---|---|---|"]
    for clock, entries in sorted(worst_endpoints(report, cell_sources, args.worst).items()):
        period = 1000.0 / log["clocks"][clock]["target"] if clock in log["clocks"] else float("nan")
        for arrival, group, cell, port, driver, source in entries:
            out.append(f"| {clock} | {arrival:.2f} | {period:.2f} | {short_name(cell)}.{port} | "
                       f"{short_name(driver)} | {source} |")
    out.append("")

    out += ["## Cross-domain paths timed by nextpnr", "",
            "nextpnr reports only the worst path of each pair of clock events.", "",
            "| From | To | Delay (ns) | Start | End |", "|---|---|---|---|---|"]
    for path in paths:
        if path["from"] == path["to"]:
            continue
        out.append(f"| {path['from']} | {path['to']} | {path['total']:.2f} | {short_name(path['start'])} | "
                   f"{short_name(path['end'])} |")
    out.append("")
    if log["clock_delays"]:
        out += ["Related clocks (nextpnr found one common driver):", "",
                "| From | To | Clock to clock delay (ns) |", "|---|---|---|"]
        for launch, capture, delay in log["clock_delays"]:
            out.append(f"| {launch} | {capture} | {delay:.2f} |")
        out.append("")
    else:
        out += ["nextpnr related no pair of clocks, so it checked no cross-domain path against a period.", ""]
    for launch, capture, fmax, ok, target in log["related"]:
        if ok:
            passed += 1
        else:
            print(f"FAIL related clocks {launch} -> {capture}: {fmax:.2f} MHz against {target:.2f} MHz")
            failed += 1

    if log["errors"]:
        out += ["## Errors in the log", "", "```"] + log["errors"][:20] + ["```", ""]

    text = "\n".join(out)
    if args.out:
        Path(args.out).write_text(text)
    else:
        print(text)
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"pnr_report: crashed: {error!r}")
        print("0 passed, 1 failed")
        sys.exit(1)
