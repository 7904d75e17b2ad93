# Place and route of the release 1.2 RTL with the ring, bus test and quad-SPI mends

`make synth pnr-seeds cdc` on 8ef6906, whose RTL is that of the main branch at the close of this
record. Against 92ce6de (`runs/pnr-1.2-closure`) the RTL changes in four places:

- The ring controller stills its pane side on the rise of the render fence only, so the video
  fetcher's frame starts are served while the render domain is held in reset.
- The ring writer drops a volume after 4,096 cycles with nothing to write (STALL_CYCLES) or
  OPEN_CYCLES after its start, with a 12-bit up counter and a 19-bit down counter whose sign bit
  alone reaches the state machine.
- The bus test's pattern rows move to 0155h and 00AAh (constants only).
- The quad-SPI read data leaves from an ODDRX1F on each IO pin instead of a fabric flop, and
  io_oe rises at the falling SCLK edge before rise 8.

| Seed | clk_ctrl | clk_pixel | clk_render | clk_sdram | link_clk | Result |
|---|---|---|---|---|---|---|
| 1 (committed) | 79.76 | 126.87 | 83.29 | 102.59 | 140.15 | pass |
| 2 | 80.52 | 124.39 | 72.61 | 115.73 | 144.05 | fail |
| 3 | 83.15 | 121.65 | 88.32 | 106.63 | 123.62 | pass |
| 4 | 80.30 | 124.02 | 84.42 | 101.15 | 150.83 | pass |

Figures are MHz against 50, 74.25, 75, 100 and 100. The seeds took 2,822 to 3,135 s each, four
side by side beside full-size simulations. nextpnr's hold check ran on every seed with 0
violations. The crossing check on the committed seed closed with `120 passed, 0 failed` (fence 6,
gray pointer 8, held data 16, interface input 20, pin synchroniser 1, reset 36, synchroniser 33).

| Resource, committed seed | Used | Fill | 92ce6de |
|---|---|---|---|
| LUT4 and carry | 38,368 | 46% | 38,294 |
| FF | 57,196 | 68% | 57,164 |
| DP16KD | 149 | 72% | 149 |
| MULT18X18D | 96 | 62% | 96 |

The committed seed and seeds 3 and 4 meet every clock. Seed 2 misses clk_render by 0.44 ns on a
compositor product of engine 3 (`sample_3` into its multiplier and on to a register 96 columns
away, 9.82 of 13.77 ns routing), the path of known issue 1. The committed seed's worst clk_sdram
path starts at the ring controller's `ring_recent` (9.75 ns, 2.54 ns logic), with 0.25 ns of
slack, and its worst clk_render path is a compositor product of engine 7 (12.01 ns). The ring
writer's new counters are on no reported critical path.

A run of e76f761, before the open-volume bound and the quad-SPI change, met every clock on seeds 1
and 3. Seed 2 missed clk_sdram at 73.44 MHz on the SDRAM reset into a synchronous-reset term of
the controller's `oe_hold`, placed at the far side of the die, and seed 4 missed link_clk at
97.97 MHz on lane 0's alignment logic placed 43 columns from its shift register.

`placement.png` is the committed seed of 8ef6906, drawn by `tools/placement_png.py`.

`make io-timing` on the committed seed, with the documents compared, closed `io-timing: 97
passed, 0 failed` (`io-timing.md`, written at c35b1ce from the placement of 8ef6906, whose RTL it
shares). The quad-SPI read setup with a late-resolving SCLK synchroniser has 3.74 ns of margin,
with tIO_OUT at 2.86 to 3.40 ns from the pins' output registers. On seed 1 of 62c19e4 (the RTL of
92ce6de, with its clock figures), with the data launched from a fabric flop (tIO_OUT up to 8.94 ns), the same check came to -0.067 ns.
The smallest margins are the link setup (0.52 ns), the SDRAM read hold (0.60 ns), the arithmetic
bounds on tCO and tIN (0.36 and 0.21 ns) and the quad-SPI release with a late flop (4.86 ns).
