# Floorplan with the link fence registered beside the ring

On release 1.1 the hard-block floorplan of `doc/floorplan.rst` missed clk_sdram on
seeds 1 and 2 (93.76 and 90.93 MHz). The failing path started at the SDRAM side's
copy of the link fence (`resets.sdram_sees_link`), whose synchroniser sits with the
link FIFO's read side, and ran through the ring controller with about 9 ns of
routing. The ring now takes that fence through a register of its own
(`ring_fence_link` in `rtl/sdram/sdram_unit.sv`), as it already did for the render
fence.

The run was `make pnr-floorplan-seeds PNR_OTHER_SEEDS=2 PNR_JOBS=2` on the tree of
010d3f8 with the `sdram_unit.sv` change of ce92c2f alone (the plane status registers
of the same commit came after it). Seeds 3 and 4 were not run, because they met every
clock before the change.

| Seed, floorplanned | clk_ctrl | clk_pixel | clk_render | clk_sdram | link_clk | Result |
|---|---|---|---|---|---|---|
| 1, release 1.1 | | | | 93.76 | | fail |
| 2, release 1.1 | | | | 90.93 | | fail |
| 1, fence registered | 96.77 | 127.65 | 110.07 | 103.63 | 117.37 | pass |
| 2, fence registered | 93.71 | 121.67 | 99.93 | 103.40 | 122.37 | pass |

Figures are MHz against 50, 74.25, 75, 100 and 100. Hold: nextpnr's own check ran
on both seeds with 0 violations. io-timing: 14 passed, 0 failed on seed 1. Seed 1 now
has 0.35 ns of slack on clk_sdram, on the render fence's synchroniser
(`resets.sdram_sees_render`) through the frame-buffer port's look-ahead count, 7.73 of
9.65 ns routing.

The crossing check failed on both seeds, on a crossing that the fence change does not
touch:

    FAIL host.status_sync.q_meta (clk_render -> clk_ctrl, synchroniser): 2 logic levels before the synchroniser
    119 passed, 1 failed

`plane_active` was the decode `running && running_plane == p` of the render pass,
which synthesis shared with the table-busy logic and so placed two LUT levels ahead
of the synchroniser. The render pass now sends `plane_active`, `plane_bank` and
`plane_map_bank` from registers, like `map_busy` (ce92c2f). The placement of the
release RTL is run again with both changes.

## Release 1.2 RTL (92ce6de)

`make pnr-floorplan-seeds` on the netlist of the plain run in `runs/pnr-1.2-closure`, all four
seeds, with the machine running full-size simulations beside it.

| Seed, floorplanned | clk_ctrl | clk_pixel | clk_render | clk_sdram | link_clk | Result |
|---|---|---|---|---|---|---|
| 1 | 95.60 | 117.08 | 95.21 | 97.13 | 112.63 | fail |
| 2 | 94.19 | 138.16 | 100.29 | 97.17 | 125.30 | fail |
| 3 | 93.58 | 106.16 | 94.32 | 100.64 | 142.65 | pass |
| 4 | 94.04 | 108.41 | 99.19 | 97.75 | 126.45 | fail |

nextpnr's hold check ran on every seed with 0 violations. On seed 1 the crossing check closed with
`120 passed, 0 failed` and `make io-timing` with `14 passed, 0 failed`.

The floorplan raises clk_render well above the plain placement (94.32 to 100.29 MHz against
81.77 to 89.08), but three seeds miss clk_sdram by 0.23 to 0.30 ns, on two paths of the ring
controller that the fence change does not touch. Seeds 1 and 4 end on the slot comparison of a
load response (`ld_slot` through two carry chains to the load port's `mem_addr`, 10.30 ns with
7.32 ns of routing). Seed 2 ends on the write enable of the slot-position block RAM
(`position_slot`), 4 LUT levels and then 6.64 ns of routing to a block placed at the far side of
the die, the same path that fails plain seed 4. `pnr-floorplan-seeds` therefore stays a listed
miss with these figures.
