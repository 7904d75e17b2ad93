# Release 1.1

Release 1.1 is the RTL of commit 3c24fef. It adds the minimum-intensity mode and
the per-plane gray map to release 1.0 (bfbb4d2) and fixes the faults of release
1.0 that `doc/design_review.rst` lists as rows 19 to 23. Later commits change
only records and documents.

## The release run

`make release` ran once from a clean clone of 3c24fef (tree clean, empty build
folder, empty HOME) on up to 15 cores, from 08:02 UTC.

| Step | Result | Wall time | Closing line or note |
|---|---|---|---|
| cases-full | pass | 2 min 06 s | the 31 full-size cases of the model |
| size-bar | pass | 3 min 49 s | `size-bar: 21 passed, 0 failed` |
| model | pass | 5 min 39 s | `20 passed, 0 failed` |
| xcheck | pass | 15 min 30 s | `2 passed, 0 failed`, 17 four-state checks |
| coverage | pass | 21 min 46 s | 97.1% of `rtl/`, `58 passed, 0 failed` |
| test | pass, one listed miss | 28 min 11 s | `jobs: 20 passed, 0 failed, 1 listed misses; checks: 557,586 passed, 0 failed` |
| gate-smoke | pass | 1 h 02 min | `6 passed, 0 failed` |
| release-runs | pass | 45 min 55 s | four seeds meet every clock, 120 of 120 crossings |
| io-timing | pass | 0 min 07 s | `14 passed, 0 failed` |
| mutants-all | pass, two listed misses | 40 min 42 s | `21 passed, 0 failed, 2 listed misses` |
| full-cases | pass | 1 h 23 min | `341 passed, 0 failed` |
| pnr-floorplan-seeds | FAIL | 38 min 29 s | the floorplanned committed seed misses clk_sdram, see below |
| gate-smoke-full | pass | 2 h 15 min | `6 passed, 0 failed` |
| full-scenarios | still running | over 1 h 58 min at 11:56 UTC | 19 of 20 runs passed, `resets` still running |

The run had not ended when this record was written (11:56 UTC), because the
full-size `resets` run was still simulating, so it has no closing line yet. Of
its fourteen steps, twelve had passed, `pnr-floorplan-seeds` had failed, and
`full-scenarios` had passed 19 of its 20 runs. At ci size the same `resets`
scenario passed inside the `test` step. With the floorplan step failed, the run
cannot close with 0 failed.

## Place and route

Synthesis with `synth_ecp5 -nowidelut` and nextpnr-ecp5 0.11.1 with the static
placer, four seeds side by side, no floorplan. Every seed meets every clock, and
nextpnr's own hold/min analysis after routing reported 0 violations on each.

| Seed | clk_ctrl (MHz) | clk_pixel (MHz) | clk_render (MHz) | clk_sdram (MHz) | link_clk (MHz) | Run time (s) | Hold violations |
|---|---|---|---|---|---|---|---|
| 1 (committed) | 80.93 | 135.74 | 91.90 | 115.69 | 122.32 | 2211 | 0 |
| 2 | 78.00 | 124.80 | 91.16 | 108.53 | 136.76 | 2484 | 0 |
| 3 | 86.98 | 138.26 | 86.33 | 113.21 | 124.33 | 2411 | 0 |
| 4 | 86.75 | 133.00 | 80.29 | 105.10 | 118.72 | 1897 | 0 |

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
on the same four seeds. It failed, because the committed seed misses clk_sdram:

| Seed | clk_ctrl (MHz) | clk_pixel (MHz) | clk_render (MHz) | clk_sdram (MHz) | link_clk (MHz) | Run time (s) | Result |
|---|---|---|---|---|---|---|---|
| 1 | 99.41 | 129.18 | 90.72 | **93.76** | 130.21 | 2067 | FAIL |
| 2 | 83.82 | 132.36 | 100.72 | **90.93** | 123.81 | 1840 | FAIL |
| 3 | 99.75 | 126.97 | 107.70 | 106.34 | 127.98 | 2272 | pass |
| 4 | 89.96 | 116.36 | 91.95 | 103.39 | 114.81 | 2281 | pass |

On both failing seeds the clk_sdram path runs from the SDRAM side's copy of the
link fence (`resets.sdram_sees_link.xrst`) through the ring controller to its
pin register (10.67 and 11.00 ns, 8.5 and 9.1 ns of it routing). With the multiplier
and EBR sites bound, the ring controller ends up far from that fence register.
The release keeps the plain placement, which meets every clock on every seed;
the floorplan stays an option (`doc/floorplan.rst`).

## Full size

`full-cases` compared all 31 full-size cases with the model on one full-size
Verilator bench, six runs at a time, and closed with `341 passed, 0 failed` in
1 h 23 min. The 14 cases new in this release are the minimum mode on wires,
spheres and the shell at angle sets a, b and c, behind-probe-min, map-a, map-b,
map-invert-apex and map-change. Each run simulates 66.0 ms.

`full-scenarios` runs the 20 full-size scenario runs, nine at a time:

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
| resets | | still running when this record was written | every domain reset alone in mid-traffic, the display across SDRAM and video resets, an access in the first cycle after each |

## Other steps

- `test`: the CI suite, `jobs: 20 passed, 0 failed, 1 listed misses; checks:
  557,586 passed, 0 failed` in 28 min 11 s; the listed miss is model-gate-maps.
- `coverage`: 97.1% of `rtl/` (2568 of 2645 lines), `58 passed, 0 failed`.
  `cdc_sync.sv` (88.9%) and `link_rx.sv` (89.0%) stay under 90%.
- `xcheck`: the four-state run in Icarus, 17 checks passed.
- `gate-smoke`: spheres-a on the ci-size synthesised netlist, 11 checks passed.
- `gate-smoke-full`: spheres-a on the full-size synthesised netlist, 11 checks
  passed, every pane of the first complete frame equal to the model; a 27-minute
  build and 66.0 ms simulated in 6,221 s (10.61 us a second), 2 h 15 min in all.
- `model`: every Murphi model and its broken copies, `20 passed, 0 failed`.
- `mutants-all`: `21 passed, 0 failed, 2 listed misses` (m020 and m033) in
  40 min 42 s.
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
