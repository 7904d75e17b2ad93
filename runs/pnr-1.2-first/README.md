# First place and route of the release 1.2 RTL

`make release-runs` (synthesis, the four plain seeds, the crossing check) on the merged RTL of
9bc858c: the diagnostics (VERSION, test patterns, SDRAM bus test, lane status), the volume
spacing, the ninth lerp weight bit of the engines, the registered link fence of the ring and the
registered plane status. The machine ran other jobs beside it, so the run times are long.

| Seed | clk_ctrl | clk_pixel | clk_render | clk_sdram | link_clk | Result |
|---|---|---|---|---|---|---|
| 1 (committed) | 68.04 | 104.06 | 74.05 | 111.40 | 137.51 | fail |
| 2 | 76.49 | 130.46 | 84.29 | 116.31 | 132.89 | pass |
| 3 | 81.87 | 140.59 | 87.12 | 96.69 | 131.10 | fail |
| 4 | 86.17 | 124.89 | 68.63 | 118.61 | 139.59 | fail |

Figures are MHz against 50, 74.25, 75, 100 and 100. Release 1.1 gave clk_render 91.90 and
clk_sdram 115.69 on seed 1, and 80.29 and 105.10 on its worst seed (`runs/release-1.1`).
nextpnr's hold check ran on every seed with 0 violations. The crossing check on seed 1 passed
all 120 crossings.

| Resource | Used | Fill | Release 1.1 |
|---|---|---|---|
| LUT4 and carry | 38,189 | 46% | 36,981 |
| FF | 57,208 | 68% | 55,970 |
| DP16KD | 149 | 72% | 149 |
| MULT18X18D | 96 | 62% | 96 |

The committed seed misses clk_render by 0.17 ns. Its worst path runs through the carry chain of
a coordinate divider stage (`engine_divider.sv:42`) into the LSR pins of the next stage's
remainder flops, 13.50 ns with 11.31 ns of routing over 21 levels, and seed 4 misses on the same
kind of path in another engine (14.57 ns, 12.37 ns routing). Synthesis maps the stage's select
onto the flops' local set and reset, so the sign of the trial subtraction fans out to the whole
remainder. Seed 3 misses clk_sdram by 0.34 ns on the SDRAM domain's reset into the hold
registers of its snapshot crossing, which the bus test result widened (9.67 ns of routing,
one level). clk_ctrl keeps a third of margin on every seed but falls from 80.93 to 68.04 MHz on
seed 1, on the read multiplexer of the wider counter windows.

ecppack packed all four seeds. Not run: the floorplanned seeds and io-timing.
