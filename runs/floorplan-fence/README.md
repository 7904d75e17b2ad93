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
