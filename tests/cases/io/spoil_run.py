#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

source, target, fault = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
target.mkdir(parents=True, exist_ok=True)
for name in ("pnr.log", "report.json", "routed.json.gz"):
    (target / name).unlink(missing_ok=True)
    if not (fault == "no-routed" and name == "routed.json.gz"):
        shutil.copy(source / name, target / name)

report = json.loads((target / "report.json").read_text())
timings = report["detailed_net_timings"]
if fault == "drop-net":
    report["detailed_net_timings"] = [entry for entry in timings if not any(
        point["cell"] == "sdram_dq[3]$tr_io" and point["port"] == "T" for point in entry["endpoints"])]
    if len(report["detailed_net_timings"]) != len(timings) - 1:
        sys.exit("spoil_run: the enable net of sdram_dq[3] is not in the report")
elif fault == "bad-entry":
    timings[0]["endpoints"][0]["delay"] = "unknown"
elif fault == "slow-read":
    # 30 ns more on the route of one read data bit, which the late-flop read setup cannot absorb
    points = [point for entry in timings for point in entry["endpoints"]
              if point["cell"] == "qspi_io[2]$tr_io" and point["port"] == "I"]
    if len(points) != 1:
        sys.exit("spoil_run: the read data net of qspi_io[2] is not in the report")
    points[0]["delay"] = [float(value) + 30.0 for value in points[0]["delay"]]
elif fault != "no-routed":
    sys.exit(f"spoil_run: unknown fault {fault}")
(target / "report.json").write_text(json.dumps(report))
