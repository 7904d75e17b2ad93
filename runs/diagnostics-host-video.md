# Bring-up diagnostics, host and video side

The host registers of release 1.2 (VERSION, TEST_PATTERN, BUS_TEST, the lane
window, STATUS bits 18 and 19, FLAGS bits 9 and 10), the 26-bit background
transfer and the video test patterns were built and checked on e0a0a4e, whose RTL
has the logic of every earlier run below. The link domain's new outputs and the
SDRAM bus test result are placeholders tied to 0 in that commit (lane_aligned
carries the lanes' own alignment), so the top level carries their crossings but
no lane counts, refused starts or test result yet.

`make lint test-host test-video test-tb BUILD=build JOBS=3` closed with exit 0 in
14 min 18 s.

## Unit benches

| Command | Result |
|---|---|
| `make lint` | `lint: 1 passed, 0 failed` |
| `make test-host` | `1031 passed, 0 failed` (port bench 472 checks in each simulator) |
| `make test-video` | `7709 passed, 0 failed` (ci bench 601 checks in each simulator, full size 6503, the swapped-frame run failing as it must) |
| `make test-link-fifo` | `tb_link_fifo_write: 7 passed, 0 failed` |
| `make mutants-proof-fifo` | `mutants-proof-fifo: 2 passed, 0 failed` |
| `make flow-selftest` | `flow-selftest: 16 passed, 0 failed` |
| `make clocks-check` | `clocks-negative: 6 passed, 0 failed` |
| `make test-tb` | `881 passed, 0 failed` |
| `make test-model` | `test-model: 3 passed, 0 failed` |
| `make synth`, `make pins-check delays-check pack-check` | netlist built, `pins: 82 passed`, `check_delays: 17 passed`, `pack: 1 passed`, `utilisation: 28 passed`, each negative run failing as it must |

Two faults were found by the benches on the way. The lane window was first
decoded at word 0C0h instead of 030h, and the port bench read 0 from every
address from 00C0h to 00D4h. The video bench sent a pattern in the four
clk_pixel cycles between the frame start at the raster counters and the first
pixel at the outputs, so the bench applied it one frame early. Every send of the
bench now waits for a line in the middle of a frame.

## Each new check on a bad input

Each copy differs from the design in one line, was built with Icarus Verilog
13 and run on the ci bench. The copies are not kept.

| Bad input | First failing check |
|---|---|
| release package at 16'h0103 | `VERSION is release 1.2 and ignores writes: read 00000103 from 0084` |
| TEST_PATTERN write does not start a background transfer | `test pattern sent with the background` |
| TEST_PATTERN register one bit wide | `TEST_PATTERN width: read 00000000 from 0088, expected 00000002` |
| IRQ_ENABLE written from bits 8:0 | `IRQ_ENABLE width: read 000001ff from 0018`, and the interrupt checks of flags 9 and 10 |
| STATUS bits 18 and 19 swapped | `STATUS bus test done alone: read 00080000 from 0010` |
| lane counts and refusal count swapped in the lane window | `LANE_COUNTS 0: read 00012345 from 00c4` |
| video unit takes a new pattern as soon as it arrives | `pixels of line 13, shown frame 3` |
| video unit opens no pane line while a pattern shows | `0 rows opened in a frame of pattern 1` |
| model frames of patterns 2 and 3 swapped (kept in `make test-video`) | `pattern 2 over one whole frame` |

## Timing and size

Out of context (`flow/ooc/run.sh`, seed 1, HeAP placer), against the units of
010d3f8:

| Unit | Clock target | Fmax before | Fmax after | LUT4 before | LUT4 after | FF before | FF after |
|---|---|---|---|---|---|---|---|
| host_unit | 50 MHz | 136.4 MHz | 138.1 MHz | 1957 | 2235 | 1084 | 1090 |
| video_unit | 74.25 MHz | 150.6 MHz | 155.7 MHz | 326 | 469 | 190 | 217 |

The video unit's worst path is still the raster counter into line_open. The
host unit's worst path is still the quad-SPI port, so the wider read mux is not
the limit of clk_ctrl. No register was added in clk_render or clk_sdram apart
from the held data of the SDRAM snapshot, which sits on no loop.

The full-size synthesis (`make synth`) gives 56,019 flip-flops against 55,970
of release 1.1, because the placeholders are constant and synthesis removes the
crossing registers behind them. In a scratch copy (not committed) the
placeholders were driven from XORs of existing link and SDRAM counters, so that
no two crossing bits share a source. Synthesis then kept them and gave 56,632
flip-flops (67.7% of 83,640) and 20,772 LUT4, which matches three flip-flops for
every value bit and four for every counter bit of the widened snapshots. The
lane counters, the spacing timer and the bus test themselves add to that with
the link and SDRAM work, within the 1,900 flip-flops left below 70%.

## Not checked

No full-device place and route was run, so clk_ctrl, clk_pixel and the crossing
check were not measured on the routed design. The new crossing bits join three
existing groups (doc/clocks.rst). The top-level scenarios of the new functions
are written separately and were not run here.

## Link FIFO depth

slab_top takes the link FIFO depth from LINK_FIFO_ADDR_BITS (default 12), and the
early-full level follows it at four entries below the depth. Lines 154 to 163 of
`rtl/top/slab_top.sv` keep their numbers, so rows m027 and m033 of the planted-bug
table still apply and the m033 proof passes. Row m034 drew line 162, whose text now
holds the parameterised level, so the next `mutants-all` will find it gone. The
link FIFO bench passes at the default depth only, because it expects 13-bit counts
and a fill of 4092 entries. A smaller depth was not run.
