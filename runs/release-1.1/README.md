# Release 1.1

Release 1.1 is the RTL of commit 3c24fef. It adds the minimum-intensity mode and
the per-plane gray map to release 1.0 (bfbb4d2) and fixes the faults of release
1.0 that `doc/design_review.rst` lists as rows 19 to 23. Later commits change
the testbench, the tools and the records, not `rtl/`, `constraints/`, `flow/`
or `model/`.

## The release run

`make release` ran from a clean clone of 125b44d (tree clean, empty build
folder, empty HOME) on up to 15 cores, from 17:50 to 21:25 UTC (3 h 35 min).
125b44d has the RTL, constraints, flow and model of 3c24fef; against c94b853,
whose release run is below, it changes only the `resets` bench (7a8228e) and
records. It closed with `release: 14 passed, 0 failed, 1 listed misses; listed
misses: pnr-floorplan-seeds, model-gate-maps in test, m020 in mutants-all, m033
in mutants-all`.

| Step | Result | Wall time | Closing line or note |
|---|---|---|---|
| cases-full | pass | 2 min 22 s | the 31 full-size cases of the model |
| full-bench | pass | 2 min 44 s | the full-size Verilator bench |
| full-scenarios | pass | 2 h 21 min | `607 passed, 0 failed`, all 28 runs |
| gate-smoke-full | pass | 2 h 23 min | `6 passed, 0 failed` |
| test | pass, one listed miss | 13 min 30 s | `jobs: 21 passed, 0 failed, 1 listed misses; checks: 557,599 passed, 0 failed` |
| full-cases | pass | 1 h 02 min | `341 passed, 0 failed` |
| release-runs | pass | 55 min 32 s | four seeds meet every clock, `120 passed, 0 failed` crossings |
| io-timing | pass | 0 min 07 s | `14 passed, 0 failed` |
| pnr-floorplan-seeds | listed miss | 28 min 53 s | the floorplanned committed seed misses clk_sdram (93.76 MHz), see below |
| mutants-all | pass, two listed misses | 30 min 21 s | `21 passed, 0 failed, 2 listed misses` (m020, m033) |
| coverage | pass | 9 min 05 s | 97.1% of `rtl/`, `58 passed, 0 failed` |
| xcheck | pass | 10 min 50 s | `2 passed, 0 failed`, 17 four-state checks |
| gate-smoke | pass | 1 h 06 min | `6 passed, 0 failed` |
| model | pass | 4 min 59 s | `20 passed, 0 failed` |
| size-bar | pass | 3 min 41 s | `size-bar: 21 passed, 0 failed` |

Every place-and-route, crossing, I/O, size and scenario figure of this run
equals that of the run of c94b853 (and of 3c24fef) to the last digit; only run
times differ. The placement picture drawn from the committed seed of this run
is byte for byte `placement.png`.

The summary of this run, like those before it, says that the run changed the
tree. That note was wrong: `tools/release.py` compared the tree status read at
the end with the result of the last step, because the loop over the steps had
taken the name of the status read at the start. `git status` polled every 20 s
through the run found the clone clean every time. 2aec64f fixes the tool, and
`release-selftest` now runs it on a clean scratch repository, where the old tool
fails.

Later commits change tests, tools and records, not `rtl/`, `constraints/`,
`flow/` or `model/`:

- 4cceef9 compares the calibration pattern in memory with `doc/sdram.rst` in
  the controller bench, which kills m020, and proves m033 equivalent on the
  write side of the link FIFO (`make mutants-proof-fifo`), with a bench of that
  write side (`make test-link-fifo`) that kills m034, drawn in its place.
  `make mutants-all` on 935ed32 closed with `23 passed, 0 failed` and no
  listed miss, in 58 min 55 s beside this run (`doc/mutants.rst`).
- 2aec64f fixes the tree note of the release summary.

## Earlier release runs

**c94b853, 12:20 to 16:00 UTC (3 h 40 min).** Against 3c24fef, each top-level
scenario runs from an initial block of its own, the full-size `resets` scenario
runs as nine parts side by side, the release starts the full-size scenarios as
soon as their bench is built, and a release step named in
`tests/known_misses.txt` that fails with its closing line is a listed miss. It
closed with `release: 13 passed, 1 failed, 1 listed misses`. The failed step
was `full-scenarios` (`612 passed, 1 failed`), in which `resets/edge_sdram`
places an SDRAM reset so that the pixel side of the line buffer leaves its
fence 5 to 60 ns before the first pane line of a frame. At full size it missed
that window on all eight attempts (444.5 to 511.8 ns early): the bench predicted
the line from the nominal frame time, while its 27 MHz clock, with the half
period rounded to 1 ps, makes a full-size frame about 430 ns longer. 7a8228e
predicts the line from the measured period between the two lines before it; in
the run of 125b44d the part placed the release 26.9 ns before the line on its
second attempt (67.3 ns on the first). Every other step passed or was the same
listed miss, with the figures of the run of 125b44d.

**3c24fef, from 08:02 UTC.** Twelve of fourteen steps passed; the floorplan
comparison failed, and the single full-size `resets` run was still simulating
after 1 h 58 min when the run was stopped, which the edge placement explains.

**Every full-size scenario on aa19464.** `make full-scenarios JOBS=14` from a
clean clone of aa19464 ran all 28 full-size scenario runs, fourteen at a time,
in 1 h 16 min, and closed with `607 passed, 0 failed`, with the figures below.

## Place and route

Synthesis with `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1 with the static
placer, four seeds side by side, no floorplan. Every seed meets every clock, and
nextpnr's own hold/min analysis after routing reported 0 violations on each. Run
times are those of the run of 125b44d; the runs of c94b853 and 3c24fef gave the
same figures in 2,131 to 2,648 s and 1,897 to 2,484 s.

| Seed | clk_ctrl (MHz) | clk_pixel (MHz) | clk_render (MHz) | clk_sdram (MHz) | link_clk (MHz) | Run time (s) | Hold violations |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 80.93 | 135.74 | 91.90 | 115.69 | 122.32 | 2731 | 0 |
| 2 | 78.00 | 124.80 | 91.16 | 108.53 | 136.76 | 2902 | 0 |
| 3 | 86.98 | 138.26 | 86.33 | 113.21 | 124.33 | 2887 | 0 |
| 4 | 86.75 | 133.00 | 80.29 | 105.10 | 118.72 | 2368 | 0 |

Targets are 50, 74.25, 75, 100 and 100 MHz. The worst seed keeps 0.88 ns on
clk_render and 0.49 ns on clk_sdram (seed 4). Against release 1.0 (worst seed
84.68 and 104.70 MHz) clk_render lost 4.4 MHz on its worst seed and clk_sdram
held.

Utilisation of the committed seed:

| Resource | Used | Available | Fill |
|---|---|---|---|
| LUT4 and carry (TRELLIS_COMB) | 36,981 | 83,640 | 44% |
| FF (TRELLIS_FF) | 55,970 | 83,640 | 67% |
| EBR (DP16KD) | 149 | 208 | 72% |
| Multiplier (MULT18X18D) | 96 | 156 | 62% |
| I/O (TRELLIS_IO) | 82 | 365 | 22% |

Release 1.0 used 36,997 TRELLIS_COMB and 55,833 TRELLIS_FF with the same EBR
and multiplier counts.

Critical paths of the committed seed:

| Clock | Delay (ns) | Routing (ns) | Logic levels | From | To |
|---|---|---|---|---|---|
| clk_render | 10.88 | 6.92 | 1 | compositor `recip_f` | compositor `prod_mean` (engine 7) |
| clk_sdram | 8.64 | 5.54 | 17 | ring `ld_slot` | load port `mem_addr` |
| link_clk | 8.17 | 6.88 | 4 | link fence `xrst` | `volumes_discarded` |
| clk_ctrl | 12.36 | 10.44 | 7 | port `reg_addr` | port `sclk_seen` |
| clk_pixel | 7.37 | 4.78 | 11 | line buffer `consumed` | `underrun` |

An integration run before the release commit missed clk_sdram on seeds 1 and 2
(84.12 and 93.83 MHz). Its critical path ran from the new load priority flop of
the ring controller, which had a reset and enable net of its own and was placed
about 60 rows from its logic, through the serve logic and back to its LSR input,
with 8.8 to 10.0 ns of routing. The flop now sits on the ring's reset net with
its clear terms in its data input (7da022a). A second integration run on that
commit met every clock on all four seeds (worst clk_sdram 104.13 MHz, worst
clk_render 88.86 MHz), and no seed of the release has the ring controller on its
worst path. The same run failed the crossing check on
`map_busy`, which crossed to clk_ctrl from two logic levels; it is now
registered (233cb94).

The crossing check (`make cdc`) bounded 120 of 120 crossings of the committed
seed from routed delays. `make io-timing` wrote `io-timing.md` from the
committed seed, and the interface chapters take their routed figures from it.
The quad-SPI read setup with a late-resolving SCLK synchroniser fell from 2.1 to
1.4 ns, because the read data path (tIO_OUT) is now the later one; the link
margins are unchanged and the SDRAM DQ enable gained 0.2 ns.

`placement.png` is the placement of the committed seed, one colour per unit, as
in release 1.0.

## Size bar

The `size-bar` step closed with `size-bar: 21 passed, 0 failed`: the whole design
adds 43 LUT4 and removes 15 flip-flops against bfbb4d2, with no DP16KD and no
MULT18X18D added, against a bar of 211.2 LUT4 and 463.2 flip-flops
(`runs/size-bar`).

## Hard-block floorplan

The `pnr-floorplan-seeds` step placed the same netlist with `flow/pnr/floorplan.py`
on the same four seeds. It failed, because the committed seed misses clk_sdram,
and is a listed miss of the runs of c94b853 and 125b44d (`tests/known_misses.txt`),
with the same figures in both; the
crossing check (`120 passed, 0 failed`) and the I/O figures (`14 passed, 0
failed`) of its committed seed passed:

| Seed | clk_ctrl (MHz) | clk_pixel (MHz) | clk_render (MHz) | clk_sdram (MHz) | link_clk (MHz) | Run time (s) | Result |
|---|---|---|---|---|---|---|---|
| 1 | 99.41 | 129.18 | 90.72 | **93.76** | 130.21 | 1559 | FAIL |
| 2 | 83.82 | 132.36 | 100.72 | **90.93** | 123.81 | 1398 | FAIL |
| 3 | 99.75 | 126.97 | 107.70 | 106.34 | 127.98 | 1678 | pass |
| 4 | 89.96 | 116.36 | 91.95 | 103.39 | 114.81 | 1708 | pass |

On both failing seeds the clk_sdram path runs from the SDRAM side's copy of the
link fence (`resets.sdram_sees_link.xrst`) through the ring controller to its
pin register (10.67 and 11.00 ns, 8.5 and 9.1 ns of it routing). With the multiplier
and EBR sites bound, the ring controller ends up far from that fence register.
The release keeps the plain placement, which meets every clock on every seed;
the floorplan stays an option (`doc/floorplan.rst`).

## Full size

`full-cases` compared all 31 full-size cases with the model on one full-size
Verilator bench, six runs at a time, and closed with `341 passed, 0 failed` in
1 h 02 min (1 h 13 min in the run of c94b853, 1 h 23 min in that of 3c24fef). The 14 cases new in this release are the minimum mode on wires,
spheres and the shell at angle sets a, b and c, behind-probe-min, map-a, map-b,
map-invert-apex and map-change. Each run simulates 66.0 ms.

`full-scenarios` ran its 28 full-size runs, nine at a time, longest first, and
closed with `607 passed, 0 failed` in 2 h 21 min; `resets` is nine of them:

| Run | Simulated | Checks | Figures |
|---|---|---|---|
| live_rate | 316.0 ms | 15 passed, 0 failed | 52.7 planes a second per pane at 57.5 volumes a second, 0 passes without a load, longest pass 19.01 ms against 19.2 ms |
| live_rate_25 | 332.7 ms | 15 passed, 0 failed | 53.2 planes a second per pane at 25 volumes a second, 5 loads for 5 volumes, longest pass 18.39 ms against 19.2 ms |
| load_hold | 332.7 ms | 21 passed, 0 failed | a selection on every reply, every pass with a newer volume loaded it, longest load wait 4 clk_sdram cycles against 11, 55.0 planes a second per pane |
| lost_transfers | 282.7 ms | 57 passed, 0 failed | every refused or lost transfer with its flag, count and read-back |
| rate | 202.7 ms | 14 passed, 0 failed | 55.6 planes a second per pane in replay with live volumes recorded |
| latency | 116.0 ms | 16 passed, 0 failed | 29.5, 46.2 and 29.5 ms against 66.7 ms |
| latency_phase 0 to 7 | 149.3 ms each | 17 passed, 0 failed each | worst 55.3 ms (phase 0, pane 0), then 53.1, 50.9, 48.7, 46.5, 44.2, 42.0 and 39.8 ms |
| link_loss | 166.0 ms | 23 passed, 0 failed | the last good panes in all six frames of the loss |
| map_change | 316.0 ms | 37 passed, 0 failed | never a mixed pane, a map change on screen within 3.02 frames |
| map_refused | 349.3 ms | 33 passed, 0 failed | writes to a bank in use refused with flag and count |
| map_table_wait | 99.3 ms | 17 passed, 0 failed | 384 table writes, 192 beside map reads, longest 20 clk_render cycles against 21 |
| map_resets | 481.9 ms | 45 passed, 0 failed | maps enabled, then a render reset, reset_n and a PLL B loss, each in mid-traffic: every pane equal to the model, mapped after the render reset and unmapped after the two global resets until the host enables a map again |
| resets, nine parts | 115.6 to 249.3 ms | 178 passed, 0 failed | every domain reset alone in mid-traffic (link 18, sdram 17, render 18, video 17 checks), the display across SDRAM and video resets (23, 21), an access in the first cycle after an SDRAM and a video reset (20, 23), an SDRAM reset that ends 26.9 ns before a first pane line (21); on c94b853 all but the edge part passed |

## Other steps

- `test`: the CI suite of 125b44d, `jobs: 21 passed, 0 failed, 1 listed misses;
  checks: 557,599 passed, 0 failed` in 13 min 30 s (15 min 44 s in the run of
  c94b853, 28 min 11 s in that of 3c24fef, before the bench split its scenario
  code); the listed miss is model-gate-maps.
- `coverage`: 97.1% of `rtl/` (2568 of 2645 lines), `58 passed, 0 failed`.
  `cdc_sync.sv` (88.9%) and `link_rx.sv` (89.0%) stay under 90%.
- `xcheck`: the four-state run in Icarus, 17 checks passed.
- `gate-smoke`: spheres-a on the ci-size synthesised netlist, 11 checks passed.
- `gate-smoke-full`: spheres-a on the full-size synthesised netlist, 11 checks
  passed, every pane of the first complete frame equal to the model; 66.0 ms
  simulated in 6,773 s (9.75 us a second), 2 h 23 min in all.
- `model`: every Murphi model and its broken copies, `20 passed, 0 failed`.
- `mutants-all`: `21 passed, 0 failed, 2 listed misses` (m020 and m033) in
  30 min 21 s, its bench checks built at -Os. On 935ed32, with the checks of
  4cceef9, `23 passed, 0 failed` and no listed miss (above).
- `size-bar`: `size-bar: 21 passed, 0 failed`.
- `io-timing`: `14 passed, 0 failed`.

The routed configuration of the committed seed has DELAY.DEL_VALUE 0100111 (39
taps) on exactly the four link IOLOGIC cells. Every seed packed into a
bitstream with ecppack (kept in the build folder only).

```
Info: Max frequency for clock '$glbnet$link_clk$TRELLIS_IO_IN': 122.32 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_sdram': 115.69 MHz (PASS at 100.00 MHz)
Info: Max frequency for clock             '$glbnet$clk_render': 91.90 MHz (PASS at 75.00 MHz)
Info: Max frequency for clock               '$glbnet$clk_ctrl': 80.93 MHz (PASS at 50.00 MHz)
Info: Max frequency for clock              '$glbnet$clk_pixel': 135.74 MHz (PASS at 74.25 MHz)
```
