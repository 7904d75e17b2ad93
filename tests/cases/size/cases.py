#!/usr/bin/env python3
import copy
import json
import sys
from pathlib import Path

# own cells of one instance: LUT4, CCU2C, TRELLIS_FF, DP16KD, MULT18X18D
BASE = {
    "engine_composite": (225, 32, 624, 1, 3),
    "engine_delay": (0, 0, 40, 0, 0),
    "engine_coord": (1400, 500, 2700, 0, 2),
    "ray_engine": (800, 100, 1300, 0, 7),
    "fb_writer": (120, 10, 170, 0, 0),
    "render_pass": (300, 20, 900, 0, 0),
    "ray_scheduler": (200, 15, 350, 0, 0),
    "render_unit": (900, 40, 2600, 128, 0),
    "reg_file": (700, 30, 1500, 0, 0),
    "host_unit": (400, 20, 800, 0, 0),
    "sdram_unit": (1200, 60, 1800, 0, 0),
    "sdram_ctrl": (300, 30, 180, 0, 0),
    "cine_ring_ctrl": (650, 0, 430, 0, 0),
    "link_rx": (600, 25, 350, 0, 0),
    "video_unit": (310, 10, 190, 0, 0),
    "slab_top": (60, 0, 120, 0, 0),
}
CELLS = ("LUT4", "CCU2C", "TRELLIS_FF", "DP16KD", "MULT18X18D")


def report(own):
    modules = {}

    def add(unit, path, children=()):
        if unit not in own:
            return None
        name = f"{unit}${path}" if path else unit
        counts = {cell: value for cell, value in zip(CELLS, own[unit]) if value}
        for child in filter(None, children):
            counts[child] = 1
        modules[name] = counts
        return name

    engines = []
    for index in range(8):
        core = f"slab_top.render.engine[{index}].core"
        delay = add("engine_delay", core + ".composite.sample_delay") if "engine_composite" in own else None
        parts = [add("engine_composite", core + ".composite", [delay]), add("engine_coord", core + ".coord")]
        engines.append(add("ray_engine", core, parts))
    blocks = [add(unit, f"slab_top.render.{unit}") for unit in ("fb_writer", "render_pass", "ray_scheduler")]
    render = add("render_unit", "slab_top.render", engines + blocks)
    host = add("host_unit", "slab_top.host", [add("reg_file", "slab_top.host.regs")])
    sdram = add("sdram_unit", "slab_top.sdram", [add("sdram_ctrl", "slab_top.sdram.ctrl"),
                                                 add("cine_ring_ctrl", "slab_top.sdram.ring")])
    add("slab_top", "", [render, host, sdram, add("link_rx", "slab_top.link"),
                         add("video_unit", "slab_top.video")])

    design = {}
    for counts in modules.values():
        for cell, value in counts.items():
            if cell in CELLS:
                design[cell] = design.get(cell, 0) + value
    design.update({name: 1 for name in modules["slab_top"] if name not in CELLS})
    body = lambda counts: {"num_cells": sum(counts.values()), "num_cells_by_type": counts}
    return {"creator": "size-bar self-test", "invocation": "stat -json",
            "modules": {"\\" + name: body(counts) for name, counts in modules.items()},
            "design": body(design)}


def grown(*changes):
    own = copy.deepcopy(BASE)
    for step in changes:
        for unit, delta in step.items():
            own[unit] = tuple(a + b for a, b in zip(own[unit], delta))
    return own


# inside the bar: 8 x 4 + 90 + 30 + 40 + 20 LUT4 and 150 + 120 + 60 + 40 FF
FEATURES = {"engine_composite": (4, 0, 0, 0, 0), "fb_writer": (70, 10, 150, 0, 0),
            "render_pass": (30, 0, 120, 0, 0), "host_unit": (40, 0, 60, 0, 0), "reg_file": (20, 0, 40, 0, 0)}

# far over the bar, but only in rows that the gross reading leaves out: 360 + 410 + 130 LUT4 and
# 150 + 150 + 30 FF of release 1.2 diagnostics, 45 LUT4 and 1 FF of a release 1.1 fix
DIAGNOSTICS = {"link_rx": (320, 20, 150, 0, 0), "sdram_ctrl": (350, 30, 150, 0, 0),
               "video_unit": (110, 10, 30, 0, 0), "cine_ring_ctrl": (45, 0, 1, 0, 0)}

out = Path(sys.argv[1])
out.mkdir(parents=True, exist_ok=True)
cases = {
    "base": report(BASE),
    "new": report(grown(FEATURES)),
    "diagnostics": report(grown(FEATURES, DIAGNOSTICS)),
    # 20 LUT4 more in a counted row put the gross reading at 240, while render_pass stays inside
    "diagnostics_counted": report(grown(FEATURES, DIAGNOSTICS, {"render_pass": (20, 0, 0, 0, 0)})),
    "over_lut": report(grown({"fb_writer": (240, 0, 0, 0, 0)})),
    "over_unit_ff": report(grown({"fb_writer": (0, 0, 600, 0, 0), "render_pass": (0, 0, -600, 0, 0)})),
    "added_ebr": report(grown({"fb_writer": (0, 0, 0, 1, 0)})),
    "added_dsp": report(grown({"engine_composite": (0, 0, 0, 0, 1)})),
}
cases["no_composite"] = report({unit: own for unit, own in BASE.items() if unit != "engine_composite"})
# the base without its read-during-write logic: 8 LUT4 and 16 FF leave the compositors, so "new"
# adds 220 LUT4 in the gross reading; a larger saving puts the same design over the bar
cases["saving"] = report(grown({"engine_composite": (-1, 0, -2, 0, 0)}))
cases["saving_large"] = report(grown({"engine_composite": (-3, 0, -4, 0, 0)}))
for name, body in cases.items():
    (out / f"{name}.json").write_text(json.dumps(body, indent=3) + "\n")

text = (out / "new.json").read_text()
(out / "truncated.json").write_text(text[: len(text) // 2])
wrong_total = cases["new"]
wrong_total["design"]["num_cells_by_type"]["TRELLIS_FF"] += 1
(out / "wrong_total.json").write_text(json.dumps(wrong_total, indent=3) + "\n")
no_ff = copy.deepcopy(cases["new"])
del no_ff["design"]["num_cells_by_type"]["TRELLIS_FF"]
(out / "no_ff.json").write_text(json.dumps(no_ff, indent=3) + "\n")
