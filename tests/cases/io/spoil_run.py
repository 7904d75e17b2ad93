#!/usr/bin/env python3
import gzip
import json
import shutil
import sys
from pathlib import Path


# a fault that cannot be planted exits with 2, so that a check expecting the tool's exit 1 does not pass
def stop(message):
    print(message, file=sys.stderr)
    sys.exit(2)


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
        stop("spoil_run: the enable net of sdram_dq[3] is not in the report")
elif fault == "bad-entry":
    timings[0]["endpoints"][0]["delay"] = "unknown"
elif fault == "slow-read":
    # 30 ns more on the route from the output register of one read data bit to its pad, which the late-flop
    # read setup cannot absorb
    with gzip.open(target / "routed.json.gz", "rt") as handle:
        routed = json.load(handle)
    users = [user for net in routed["nets"].values() for user in net["users"]
             if user[0] == "qspi_io[2]$tr_io" and user[1] == "IOLDO"]
    if len(users) != 1:
        stop("spoil_run: the read data route of qspi_io[2] is not in routed.json.gz")
    users[0][2] = float(users[0][2]) + 30.0
    with gzip.open(target / "routed.json.gz", "wt") as handle:
        json.dump(routed, handle)
elif fault == "slow-enable":
    # 60 ns more on the enable of one IO pin, later than the host's setup for the first nibble with a late flop
    points = [point for entry in timings for point in entry["endpoints"]
              if point["cell"] == "qspi_io[1]$tr_io" and point["port"] == "T"]
    if len(points) != 1:
        stop("spoil_run: the enable net of qspi_io[1] is not in the report")
    points[0]["delay"] = [float(value) + 60.0 for value in points[0]["delay"]]
elif fault == "other-clock":
    # the quad-SPI synchronisers moved to clk_sdram, away from the IO output registers
    with gzip.open(target / "routed.json.gz", "rt") as handle:
        routed = json.load(handle)
    moved = [cell for name, cell in routed["cells"].items() if ".pin_sync." in name and "CLK" in cell["ports"]]
    if not moved or "$glbnet$clk_sdram" not in routed["nets"]:
        stop("spoil_run: no quad-SPI synchroniser or no clk_sdram network in routed.json.gz")
    for cell in moved:
        cell["ports"]["CLK"][1] = "$glbnet$clk_sdram"
    with gzip.open(target / "routed.json.gz", "wt") as handle:
        json.dump(routed, handle)
elif fault != "no-routed":
    stop(f"spoil_run: unknown fault {fault}")
(target / "report.json").write_text(json.dumps(report))
