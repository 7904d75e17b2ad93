# Link receiver and link FIFO out of context

The full design, placed and routed with `--placer static` on a netlist without the top level's
registered FIFO write, reached 73.9 and 82.3 MHz on clk_link (seeds 1 and 2) against 100 MHz. Its
worst path (13.5 ns, 9.7 ns of it routing) ran from the framer's write decision through the write
pointer increment, the used-count subtraction and the full compare of `link_fifo`, with the
FIFO's EBRs far from the link pins.

The link domain was then taken out of context. `tb/unit/link/link_ooc.sv` holds `link_rx`, the
registered write stage of the top level (write enable and data registered, full raised four
entries early) and the 4096 x 18 `async_fifo`, with clk_sdram on the read side. Registers stand
in for the IDDRX1F cells, the fence synchroniser and the ring writer's first register on
`rd_data`. Every run used yosys with `read_slang` and `synth_ecp5`, then nextpnr-ecp5 0.11
(`--85k --package CABGA554 --speed 7 --out-of-context --threads 1 --freq 133`) through
`flow/ooc/run.sh`. The target is 133 MHz on both clocks. `make ooc-link` repeats the last row
on seeds 1 and 2 with the HeAP placer.

## Baseline

The worst clk_link path ran from the packet field registers of `link_rx` (CRC, received CRC,
header) through seven LUTs to the enable of a volume counter:

```
Info:   clk-to-q  0.46  0.46 Source link_wr_data_PFUMX_Z_C0_LUT4_Z_D_LUT4_Z_3_D_LUT4_Z_1_D_TRELLIS_FF_Q_1.Q
Info:      setup  0.00  8.44 Source link_wr_data_PFUMX_Z_C0_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_B_Z_...
Info: 2.06 ns logic, 6.38 ns routing
ERROR: Max frequency for clock  'clk_link': 118.53 MHz (FAIL at 133.00 MHz)
```

The 32-bit compare of the received CRC with the inverted register and the three 16-bit header
compares (beam 0, expected beam, volume number) were made in the cycle of their event, and the
volume rules, the FIFO write and all six counter enables hung off them. On clk_sdram the worst
path ran from the read enable through the read pointer increment into the empty compare (6.83 ns).

## Fixes

1. `link_rx` checks the CRC a byte at a time as the four CRC bytes arrive, low byte first, and
   keeps a match flag. The header tests (beam 0, last beam, and whether the beam continues the
   open volume) are registered while byte 3 is taken in, together with the header event. The
   event timing and every FIFO entry are unchanged.

2. In `async_fifo` the full and empty flags and both used counts are registers computed a cycle
   ahead for both outcomes of the cycle's transfer, from a registered count and count plus one,
   so the enables only select. The partner's alive level and the lost state are folded into
   those registers. The Gray pointers are converted from the registered binary counts. A first
   attempt also registered the EBR write address and data in front of the EBR. It was dropped
   when the static placer failed to converge on it, and the baseline later failed the same way
   on seed 2, so the register was not the cause. The write side met 174 MHz without it.

3. The read data then set clk_sdram. The DP16KD clock to output is 5.05 ns, and yosys puts a
   bank select LUT behind it for a 4096-deep memory:

   ```
   Info:   clk-to-q  5.05  5.05 Source link_fifo.mem.0.1.DOB3
   Info:    routing  2.29  7.34 Net link_fifo.mem.0.1_DOB3[1] (44,22) -> (48,4)
   Info:      logic  0.21  7.55 Source link_fifo.rd_data_LUT4_Z_9.F
   ERROR: Max frequency for clock 'clk_sdram': 130.40 MHz (FAIL at 133.00 MHz)
   ```

   The EBR now reads the next head on every clock (address `rd_bin_next`), and `rd_data` is a
   fabric register loaded from it on a read, so it is still valid the cycle after `rd_en`. With
   the select LUT still in front of that register the path was 7.52 ns on seed 1.

4. The memory is built as explicit banks of 2048 entries, each two DP16KD wide, so no select
   is generated in front of the first fabric register. A read loads both banks' outputs and the
   bank number into registers, and `rd_data` is selected after them. The worst clk_sdram path
   is now the EBR output straight into its register:

   ```
   Info:   clk-to-q  5.05  5.05 Source link_fifo.bank[0].mem.0.0.DOB2
   Info:    routing  0.91  5.96 Net link_fifo.bank_head[2] (33,22) -> (33,21)
   Info:      setup  0.00  5.96 Source link_fifo.bank_data_TRELLIS_FF_Q_18.M
   Info: Max frequency for clock 'clk_sdram': 167.84 MHz (PASS at 133.00 MHz)
   Info: Max frequency for clock  'clk_link': 174.64 MHz (PASS at 133.00 MHz)
   ```

   The worst clk_link path is now inside `link_lane` (read index to the deskew buffer, 5.7 ns).

## Results

| Run | Placer | LUT4 | FF | DP16KD | clk_link seed 1 | clk_link seed 2 | clk_sdram seed 1 | clk_sdram seed 2 | Worst path |
|---|---|---|---|---|---|---|---|---|---|
| baseline | static | 1,178 | 798 | 4 | 118.5 | no placement | 146.5 | no placement | CRC and header compares to counter enable |
| baseline | heap | 1,178 | 798 | 4 | 123.7 | 127.4 | 139.5 | 141.9 | same |
| fixes 1 and 2, EBR write registered | heap | 1,341 | 813 | 4 | 174.3 | not run | 130.4 | not run | EBR, bank select, read register |
| fixes 1 and 2 | heap | 1,329 | 782 | 4 | not run | 179.1 | not run | 138.2 | same |
| fix 3 | heap | 1,264 | 800 | 4 | 172.8 | 172.4 | 133.0 | 155.1 | EBR, bank select, `rd_data` |
| fix 4 | heap | 1,276 | 819 | 4 | 174.6 | 177.4 | 167.8 | 147.5 | EBR to bank register |
| fix 4 | static | 1,276 | 819 | 4 | 167.1 | no placement | 165.6 | no placement | EBR to bank register |

LUT4 counts a CCU2C as two LUTs. Fmax is in MHz against 133 MHz. An intermediate row with the
banks but the select still in front of `rd_data` reached 137.6 and 140.7 MHz on clk_sdram.

## Behaviour changes

The FIFO ports and their meaning are unchanged. `rd_data` is still valid the cycle after
`rd_en`, `wr_used` is never below the true fill and `rd_used` never above it. Three timings moved:

| Quantity | Before | After |
|---|---|---|
| write seen by `rd_used` and `rd_empty` | sampling and 3 read clocks | 1 write clock, sampling and 3 read clocks |
| read seen by `wr_used` and `wr_full` | sampling and 3 write clocks | 1 read clock, sampling and 3 write clocks |
| first transfer after both sides release | 2 or 3 own clocks | 3 or 4 own clocks |

A partner reset now reaches the flags one clock later as well (three flops for the alive level
against four for the pointer, before two against four). The write-side FIFO bench accepts a
first write within six cycles and passed.

## Not checked or failed

The static placer did not converge on seed 2 within 300 s for the baseline or for fix 4, and
not on seed 1 for the two intermediate netlists: two of the four EBRs stayed overlapped (50 %
RAM overlap after about 4,000 iterations). It is a property of this small netlist, and the HeAP
placer was used for the comparison. The full design was not placed and routed again, so the
distance from the link pins to the FIFO's EBRs in the full floorplan is still unmeasured. The
paths from `rd_en` into the EBR address, now one LUT deep, were never the worst path out of
context. Hold was not reported separately.

## Volume spacing and lane status

`make ooc-link` on the link RTL of release 1.2 (volume spacing and per-lane status, commit
1700210 of the link work, seeds 1 and 2 side by side) passed both clocks on both seeds:

| Seed | clk_link (MHz) | clk_sdram (MHz) |
|---|---|---|
| 1 | 177.8 | 147.3 |
| 2 | 169.2 | 141.3 |

The wrapper grew from 1,276 to 1,730 LUT4 (251 CCU2C) and from 819 to 1,021 flip-flops, part of
it in its wider counter select. The worst clk_link paths are the lane's deskew read index
(seed 1) and the framer's byte index (seed 2), neither in the new logic, because the spacing
timer reaches the volume rules through its sign bit only and the lane counts take registered
events.
