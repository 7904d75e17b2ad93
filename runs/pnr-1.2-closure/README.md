# Place and route of the release 1.2 RTL after the divider and snapshot fixes

`make release-runs` (synthesis, the four plain seeds, the crossing check) on 92ce6de, followed by
`make io-timing` on the committed seed. The RTL of 92ce6de is that of 9bc858c (`runs/pnr-1.2-first`)
with two timing fixes and one size fix:

- The coordinate divider writes its remainder as and-or instead of a select. In the select form
  synthesis gave the lowest remainder bit of every stage, and the three high bits of the first
  stage, the trial sign as a local reset. Such a flop cannot share a slice with another, and in
  seeds 1 and 4 of 9bc858c the placer had spread those of one engine over the die (from y 3 to
  y 83, against y 2 to 18 for the rest of that divider), which made both failing paths.
- The counter snapshots take the reset term of their capture enable from a local flop
  (`HELD_READY` of `cdc_handshake`) instead of the SDRAM reset net, which had set seed 3's worst path.
- The first three divider stages keep only the remainder bits that the dividend reaches.

The machine ran full-size simulations beside the seeds, so the run times are long.

| Seed | clk_ctrl | clk_pixel | clk_render | clk_sdram | link_clk | Result |
|---|---|---|---|---|---|---|
| 1 (committed) | 61.56 | 122.31 | 81.77 | 114.81 | 138.22 | pass |
| 2 | 79.21 | 120.82 | 89.08 | 103.73 | 135.43 | pass |
| 3 | 85.68 | 128.70 | 84.70 | 107.43 | 139.43 | pass |
| 4 | 72.97 | 115.82 | 86.34 | 89.74 | 129.25 | fail |

Figures are MHz against 50, 74.25, 75, 100 and 100. nextpnr's hold check ran on every seed with
0 violations. The crossing check on the committed seed closed with `120 passed, 0 failed`
(fence 6, gray pointer 8, held data 16, interface input 20, pin synchroniser 1, reset 36,
synchroniser 33), and `make io-timing` on it with `14 passed, 0 failed`.

| Resource | Used | Fill | 9bc858c |
|---|---|---|---|
| LUT4 and carry | 38,294 | 46% | 38,189 |
| FF | 57,164 | 68% | 57,208 |
| DP16KD | 149 | 72% | 149 |
| MULT18X18D | 96 | 62% | 96 |

The committed seed and seeds 2 and 3 meet every clock. Seed 4 misses clk_sdram by 1.14 ns, from
the ring controller's write selection into the write-enable register of a slot-position block
RAM, which sits at the far side of the die (7.52 ns of the 11.14 ns are one route). On the
committed seed the worst clk_render path (12.23 ns, 1.10 ns of slack) and the worst clk_ctrl path
(16.25 ns) are both the capture enable of the 755-bit commit transfer, one level of logic with
11.56 and 14.95 ns of routing.

| Clock, committed seed | 9bc858c | 92ce6de |
|---|---|---|
| clk_render | 74.05 (fail) | 81.77 |
| clk_sdram | 111.40 | 114.81 |
| clk_ctrl | 68.04 | 61.56 |

A first run on 8278501, whose divider kept every remainder bit, placed and routed seeds 1 and 4
before seeds 2 and 3 were stopped for this one. Both met every clock: clk_render 96.09 and
90.90 MHz, clk_sdram 101.38 and 113.29 MHz.

`placement.png` is the committed seed of 92ce6de, drawn by `tools/placement_png.py`.
