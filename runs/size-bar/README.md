# Size bar of the minimum-intensity mode and the gray map

The logic that the minimum-intensity mode and the per-plane gray map add must stay under a tenth of
the eight compositors of release 1.0 in LUT4 and in flip-flops, and must add no DP16KD and no
MULT18X18D. The bar is judged on one synthesis of the full design with the hierarchy kept, of the
release 1.0 RTL (commit bfbb4d2) and of the new RTL, unit by unit.

`make size-bar BASE=<commit> [NEW=<commit>]` runs `tools/size_bar.py`. It unpacks each commit with
`git archive` into the build folder (the working tree is used when NEW is not given), takes the RTL
list from that tree's own Makefile and runs that tree's `flow/synth.tcl` with two changes:
`read_slang --keep-hierarchy` and `synth_ecp5 -noflatten`. Everything else (the full-size
parameters, `-nowidelut`, yosys 0.69) is the flow's. The figures are read from `stat -json` per
module, multiplied out over the instance tree and checked against yosys's own design totals.

A row of the table holds a module and every module below it that is not itself a row, so the
compositor row contains its two delay lines and the `ray_engine` row contains the coordinate
unit, interpolator and delays but not the compositor. Rows other than the listed units are the
remaining modules under their own names. LUT4 counts a CCU2C as two LUTs, as in the engine
chapter, and FF counts every TRELLIS_FF.

## Base figures of bfbb4d2

Command: `make size-bar BASE=bfbb4d2 NEW=bfbb4d2 BUILD=/var/cache/slab-wt/size`, which closed with
`size-bar: 21 passed, 0 failed` and every delta zero. The working tree at d65abcc, whose RTL is
that of bfbb4d2, gave the same figures with `make size-bar BASE=bfbb4d2`.

| Compositor (`engine_composite`) | LUT4 | CCU2C | LUT4 with CCU2C | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| one instance | 136 | 64 | 264 | 579 | 1 | 3 |
| eight instances | 1,088 | 512 | 2,112 | 4,632 | 8 | 24 |
| bar (a tenth of eight) | | | 211.2 | 463.2 | 0 | 0 |

Of the 579 flip-flops of one compositor, 539 are its own and 40 sit in its sample and tag delay
lines. The engine chapter lists the compositor at 289 LUT4 and 664 FF. That figure is not
reproduced on bfbb4d2: `ray_engine` synthesized alone with the hierarchy kept and the default
mapping gives the same 579 FF and 117 LUT4, 64 CCU2C and 22 PFUMX. The bar is therefore set from
the re-measured figures, which makes it tighter than one built on the chapter (231.2 LUT4 and
531.2 FF).

| Unit | LUT4 | FF |
|---|---|---|
| engine_composite (8) | 2,112 | 4,632 |
| ray_engine without compositor (8) | 21,672 | 37,568 |
| fb_writer | 124 | 174 |
| render_pass | 707 | 1,032 |
| ray_scheduler | 2,333 | 1,443 |
| render_unit, remaining logic | 604 | 3,400 |
| host_unit without reg_file | 68 | 158 |
| reg_file | 1,443 | 869 |
| whole design | 34,484 | 56,202 |

The whole design holds 21,062 LUT4, 6,711 CCU2C, 56,202 TRELLIS_FF, 149 DP16KD, 96 MULT18X18D and
22 TRELLIS_DPR16X4. With the hierarchy kept yosys cannot merge registers across module boundaries,
so the design has 369 flip-flops more than the flat netlist of the release run (55,833).

## Judgement

The bar passes when the delta of the whole design and of each listed unit (`engine_composite`,
`ray_engine`, `fb_writer`, `render_pass`, `ray_scheduler`, `render_unit`, `host_unit`,
`reg_file`) is under 211.2 LUT4 and under 463.2 FF, the gross reading below is under the same two
figures, and the whole design adds no DP16KD and no MULT18X18D.

The gross reading leaves out the saving of the read-during-write logic. The tool synthesizes a
third tree, the base with `(* no_rw_check *)` put on its opacity table declaration, and sums the
new design's delta against that tree over every row except two groups. The first holds the rows
that only the fixes of release 1.1 change (`cine_ring_ctrl`, `line_buffer`). The second holds the
rows that only the bring-up diagnostics and the volume spacing of release 1.2 change
(`counter_crossing`, `link_lane`, `link_rx`, `sdram_ctrl`, `video_unit`). A row that a feature,
the accuracy changes or a timing fix of release 1.2 also changes stays counted with its whole
delta. The tool prints both groups with their additions and marks them in the Counted column. A
base whose declaration is not found exactly once fails. The delta of the whole design also carries whatever the fixes of release 1.1 add
outside the two features (the host counters and refusals, the cine ring), so it is the stricter
reading. A missing or unparsed report, a hierarchy that does not add up to the design totals or a
base without eight compositors fails as well. `make size-bar-selftest`, part of the CI list,
feeds the tool stand-in reports that must pass and spoiled ones that must fail (240 LUT4 added,
600 FF moved into one unit, an added DP16KD or MULT18X18D, a truncated report, a wrong total, a
missing flip-flop count, no compositors, no second report, no report of the base without the
read-during-write logic, an unknown commit, and a design that passes the net reading but not the
gross one). Two of its designs add 900 LUT4 and 330 FF in diagnostics rows and 45 LUT4 in a fix
row. The first must fail the net reading, pass the gross one at exactly the additions of the
counted rows and name the left-out rows. The second adds 20 LUT4 to `render_pass`, which stays
inside the bar as a unit, and must fail the gross reading at +240. The self-test closed with
`size-bar-selftest: 27 passed, 3 failed` when the diagnostics group was emptied, and with
`24 passed, 6 failed` when `render_pass` was put into it.

## Release 1.1 RTL against bfbb4d2

Command: `make size-bar BASE=bfbb4d2 NEW=7da022a BUILD=/var/cache/slab-wt/size`, on the
integration branch at 7da022a (host port, render and SDRAM changes merged). It closed with
`size-bar: 21 passed, 0 failed`. The rows below are the listed units and every other row with a
delta. All other rows are unchanged.

| Unit | Instances | LUT4 base | LUT4 new | LUT4 delta | FF base | FF new | FF delta | CCU2C delta | DP16KD delta | MULT18X18D delta |
|---|---|---|---|---|---|---|---|---|---|---|
| engine_composite | 8 | 2,112 | 1,992 | -120 | 4,632 | 4,472 | -160 | +0 | +0 | +0 |
| ray_engine | 8 | 21,672 | 21,672 | +0 | 37,568 | 37,568 | +0 | +0 | +0 | +0 |
| fb_writer | 1 | 124 | 156 | +32 | 174 | 232 | +58 | +0 | +0 | +0 |
| render_pass | 1 | 707 | 726 | +19 | 1,032 | 1,042 | +10 | +0 | +0 | +0 |
| ray_scheduler | 1 | 2,333 | 2,334 | +1 | 1,443 | 1,445 | +2 | +0 | +0 | +0 |
| render_unit | 1 | 604 | 604 | +0 | 3,400 | 3,400 | +0 | +0 | +0 | +0 |
| host_unit | 1 | 68 | 68 | +0 | 158 | 170 | +12 | +0 | +0 | +0 |
| reg_file | 1 | 1,443 | 1,502 | +59 | 869 | 914 | +45 | +16 | +0 | +0 |
| cdc_handshake | 11 | 44 | 44 | +0 | 2,941 | 2,955 | +14 | +0 | +0 | +0 |
| cine_ring_ctrl | 1 | 656 | 706 | +50 | 436 | 437 | +1 | +0 | +0 | +0 |
| line_buffer | 1 | 90 | 92 | +2 | 94 | 94 | +0 | +0 | +0 | +0 |
| total |  | 34,484 | 34,527 | +43 | 56,202 | 56,184 | -18 | +16 | +0 | +0 |

The bar passes with the whole design at +43 LUT4 and -18 FF against 211.2 and 463.2, and no
DP16KD or MULT18X18D added. The compositor row shrinks because the opacity table is now declared
with `no_rw_check`. Yosys then no longer builds the soft logic (`emulate_transparency` in the
base log) that gave a read on port A the old value when port B wrote the same address in that
cycle. On bfbb4d2 that attribute alone takes 184 LUT4 and 232 FF out of the eight compositors
(the same command with NEW set to a commit that changes only that line of
`engine_composite.sv`). Counted without that saving, the compositors grow by 64 LUT4 and 72 FF,
8 and 9 per instance.

Without that saving and without the rows that only the fixes of release 1.1 touch
(`cine_ring_ctrl`, `line_buffer`), the additions come to 175 LUT4 and 213 FF, still under the
bar. The host rows also carry the flags and counters of the fixes, so these figures are an upper
bound for the two features. The ABC mapping moves a few LUT4 between runs of an unchanged source:
`reg_file` gave 1,496 LUT4 at 427ab46 and 1,502 at 7da022a with the same file, and `sdram_ctrl`
2 LUT4 more at 427ab46 than on the base. The margin of about 36 LUT4 is larger than that.

## Release run

The `size-bar` step of `make release` on the release commit 3c24fef (clean clone, empty build
folder) closed with `size-bar: 21 passed, 0 failed` in 3 min 49 s. The table is that of 7da022a
except for `render_pass`, which gains the register of `map_busy` before its crossing (+13 FF
against +10), so the whole design stands at +43 LUT4 and -15 FF, and the additions without the
`no_rw_check` saving and the fix-only rows at 175 LUT4 and 216 FF, against 211.2 and 463.2.

## Release 1.2 accuracy changes against bfbb4d2

Command: `make size-bar BASE=bfbb4d2 NEW=6090ff9 BUILD=build` on branch r12-acc, which closed with
`size-bar: 24 passed, 0 failed` in 4 min 18 s (the two base trees reused from an earlier run of
the same command on the working tree). The RTL adds to release 1.1 the ninth weight bit of u and v
in every engine and the build of engines 3 to 7 without the port B read. Rows with a delta:

| Unit | Instances | LUT4 base | LUT4 new | LUT4 delta | FF base | FF new | FF delta | CCU2C delta | DP16KD delta | MULT18X18D delta |
|---|---|---|---|---|---|---|---|---|---|---|
| engine_composite | 8 | 2,112 | 1,962 | -150 | 4,632 | 4,432 | -200 | +0 | +0 | +0 |
| ray_engine | 8 | 21,672 | 21,736 | +64 | 37,568 | 37,800 | +232 | +0 | +0 | +0 |
| fb_writer | 1 | 124 | 156 | +32 | 174 | 232 | +58 | +0 | +0 | +0 |
| render_pass | 1 | 707 | 726 | +19 | 1,032 | 1,045 | +13 | +0 | +0 | +0 |
| ray_scheduler | 1 | 2,333 | 2,334 | +1 | 1,443 | 1,445 | +2 | +0 | +0 | +0 |
| host_unit | 1 | 68 | 68 | +0 | 158 | 170 | +12 | +0 | +0 | +0 |
| reg_file | 1 | 1,443 | 1,502 | +59 | 869 | 914 | +45 | +16 | +0 | +0 |
| cdc_handshake | 11 | 44 | 44 | +0 | 2,941 | 2,955 | +14 | +0 | +0 | +0 |
| cine_ring_ctrl | 1 | 656 | 706 | +50 | 436 | 437 | +1 | +0 | +0 | +0 |
| line_buffer | 1 | 90 | 92 | +2 | 94 | 94 | +0 | +0 | +0 | +0 |
| total |  | 34,484 | 34,561 | +77 | 56,202 | 56,379 | +177 | +16 | +0 | +0 |

The gross reading, against bfbb4d2 with `no_rw_check` on its opacity tables:

| Unit | LUT4 base without bypass | LUT4 new | LUT4 delta | FF base without bypass | FF new | FF delta | Counted |
|---|---|---|---|---|---|---|---|
| cdc_handshake | 44 | 44 | +0 | 2,941 | 2,955 | +14 | yes |
| cine_ring_ctrl | 656 | 706 | +50 | 436 | 437 | +1 | no |
| engine_composite | 1,928 | 1,962 | +34 | 4,400 | 4,432 | +32 | yes |
| fb_writer | 124 | 156 | +32 | 174 | 232 | +58 | yes |
| host_unit | 68 | 68 | +0 | 158 | 170 | +12 | yes |
| line_buffer | 90 | 92 | +2 | 94 | 94 | +0 | no |
| ray_engine | 21,672 | 21,736 | +64 | 37,568 | 37,800 | +232 | yes |
| ray_scheduler | 2,333 | 2,334 | +1 | 1,443 | 1,445 | +2 | yes |
| reg_file | 1,443 | 1,502 | +59 | 869 | 914 | +45 | yes |
| render_pass | 707 | 726 | +19 | 1,032 | 1,045 | +13 | yes |

```
read-during-write logic of the base: 184 LUT4, 232 FF; rows left out of the gross reading: cine_ring_ctrl, line_buffer
ok: design LUT4 (delta +77)
ok: design FF (delta +177)
ok: gross LUT4 (additions +209)
ok: gross FF (additions +408)
```

| Reading | LUT4 | FF | Bar |
|---|---|---|---|
| whole design, release 1.1 (3c24fef) | +43 | -15 | 211.2 / 463.2 |
| whole design, 6090ff9 | +77 | +177 | 211.2 / 463.2 |
| gross, release 1.1 | +175 | +216 | 211.2 / 463.2 |
| gross, 6090ff9 | +209 | +408 | 211.2 / 463.2 |

The gross reading of release 1.1 comes out of the tool exactly as it was worked out by hand
above. The ninth weight bit adds 29 flip-flops per engine (232) and no carry chain, and the engine
row still grows by 8 LUT4 per engine: the interpolator maps 6 LUT4 larger, all in its crossbar,
whose logic is unchanged, and the coordinate unit 2. Building engines 3 to 7 without the port B
read takes 6 LUT4 and 8 FF out of each of those compositors in this synthesis. The flat synthesis
removed that logic already, because the read is tied off outside the engine.

Two alternatives were measured on the working tree and not kept. Rounding u and v to 1/256 beam
(a carry into the low end of the centre adders) gave +120 LUT4 and +16 FF for the engines, 64
CCU2C, so the gross reading would have been +295 LUT4 (working tree on 631cac2, whole design
+163). The ninth weight bit before the `MAP_PORT` parameter gave +239 LUT4 in the gross reading
(working tree on 3dbd834). The gross reading therefore passes with 2.2 LUT4 to spare, which is
less than the mapping noise of one module multiplied by eight engines.

## Release 1.2 RTL against bfbb4d2

Command: `make size-bar BASE=bfbb4d2 NEW=8278501 BUILD=build` on branch r12-size, first with the
tool of 8278501 (4 min 28 s, three syntheses with three jobs) and again with the tool of 0750ed6,
which reused the three reports. The RTL of 8278501 is that of 6090ff9 with the bring-up
diagnostics (VERSION, TEST_PATTERN, the SDRAM bus test, lane status and counts), the volume
spacing, the wider status crossings and four timing fixes. Both runs gave the table below and
closed with `size-bar: 18 passed, 6 failed`. Rows with a delta:

| Unit | Instances | LUT4 base | LUT4 new | LUT4 delta | FF base | FF new | FF delta | CCU2C delta | DP16KD delta | MULT18X18D delta |
|---|---|---|---|---|---|---|---|---|---|---|
| engine_composite | 8 | 2,112 | 1,962 | -150 | 4,632 | 4,432 | -200 | +0 | +0 | +0 |
| ray_engine | 8 | 21,672 | 21,896 | +224 | 37,568 | 37,800 | +232 | +0 | +0 | +0 |
| fb_writer | 1 | 124 | 156 | +32 | 174 | 232 | +58 | +0 | +0 | +0 |
| render_pass | 1 | 707 | 728 | +21 | 1,032 | 1,050 | +18 | +0 | +0 | +0 |
| ray_scheduler | 1 | 2,333 | 2,331 | -2 | 1,443 | 1,445 | +2 | +0 | +0 | +0 |
| host_unit | 1 | 68 | 68 | +0 | 158 | 170 | +12 | +0 | +0 | +0 |
| reg_file | 1 | 1,443 | 1,729 | +286 | 869 | 920 | +51 | +16 | +0 | +0 |
| cdc_handshake | 11 | 44 | 44 | +0 | 2,941 | 3,371 | +430 | +0 | +0 | +0 |
| cine_ring_ctrl | 1 | 656 | 701 | +45 | 436 | 437 | +1 | +0 | +0 | +0 |
| counter_crossing | 4 | 825 | 900 | +75 | 1,002 | 1,239 | +237 | +16 | +0 | +0 |
| line_buffer | 1 | 90 | 92 | +2 | 94 | 94 | +0 | +0 | +0 | +0 |
| link_lane | 4 | 256 | 432 | +176 | 136 | 272 | +136 | +64 | +0 | +0 |
| link_rx | 1 | 602 | 673 | +71 | 358 | 412 | +54 | +27 | +0 | +0 |
| sdram_ctrl | 1 | 301 | 670 | +369 | 182 | 333 | +151 | +33 | +0 | +0 |
| sdram_unit | 1 | 3 | 3 | +0 | 3 | 4 | +1 | +0 | +0 | +0 |
| slab_top | 1 | 109 | 110 | +1 | 84 | 85 | +1 | +0 | +0 | +0 |
| video_fetch | 1 | 242 | 241 | -1 | 87 | 87 | +0 | +0 | +0 | +0 |
| video_unit | 1 | 310 | 447 | +137 | 190 | 217 | +27 | +14 | +0 | +0 |
| total |  | 34,484 | 35,770 | +1,286 | 56,202 | 57,413 | +1,211 | +170 | +0 | +0 |

The rows left out of the gross reading were chosen from `git diff 6090ff9 8278501 -- rtl/` and
the commits behind each file. `link_rx` and `link_lane` change only for the spacing and the lane
status, `sdram_ctrl` only for the bus test and `video_unit` only for the test patterns.
`counter_crossing` grows with the wider snapshots that `slab_top` gives it. Its own source
changes only to ask for the held ready of `cdc_handshake`, whose flop lands in the
`cdc_handshake` row, and its figures are the same at 84b7230 and 8278501. `sdram_unit` stays
counted because its one added flop is the registered link fence of the ring (a timing fix), while
the bus test only passes through it. `reg_file`, `host_unit`, `cdc_handshake` and `slab_top` carry
the gray map of release 1.1 as well and stay counted with their whole delta, as the host rows did
in release 1.1.

```
read-during-write logic of the base: 184 LUT4, 232 FF
left out of the gross reading, fixes of release 1.1: cine_ring_ctrl, line_buffer (+47 LUT4, +1 FF)
left out of the gross reading, release 1.2 diagnostics and volume spacing: counter_crossing, link_lane, link_rx, sdram_ctrl, video_unit (+828 LUT4, +605 FF)
FAIL: design LUT4 (delta +1,286)
FAIL: design FF (delta +1,211)
FAIL: ray_engine LUT4 (delta +224)
FAIL: reg_file LUT4 (delta +286)
FAIL: gross LUT4 (additions +595)
FAIL: gross FF (additions +837)
size-bar: 18 passed, 6 failed
```

| Failing check | Figure | Bar | Over by |
|---|---|---|---|
| design LUT4 | +1,286 | 211.2 | 1,074.8 |
| design FF | +1,211 | 463.2 | 747.8 |
| ray_engine LUT4 | +224 | 211.2 | 12.8 |
| reg_file LUT4 | +286 | 211.2 | 74.8 |
| gross LUT4 | +595 | 211.2 | 383.8 |
| gross FF | +837 | 463.2 | 373.8 |

Every other check passes: no DP16KD or MULT18X18D is added, and `host_unit` stands at +0 LUT4
and +12 FF. The delta of the whole design splits as follows, taking 6090ff9 and 84b7230 as the
intermediate points and the module reports of the three syntheses for the rows that two parts
share.

| Part | Rows | LUT4 | FF |
|---|---|---|---|
| features and accuracy changes | counted rows as at 6090ff9 | +25 | +176 |
| fixes of release 1.1 | `cine_ring_ctrl`, `line_buffer` | +47 | +1 |
| diagnostics and spacing, left out | `counter_crossing`, `link_lane`, `link_rx`, `sdram_ctrl`, `video_unit` | +828 | +605 |
| diagnostics in counted rows | `reg_file` (+227, +6), `cdc_handshake` (+412 FF), `slab_top` | +228 | +419 |
| timing fixes of release 1.2 | `engine_divider` (+128), held ready (+4 FF), plane status registers in `render_pass` (+2, +5), ring link fence (+1 FF) | +130 | +10 |
| mapping of unchanged logic | `engine_interp` (+32), `ray_scheduler` (-3), `video_fetch` (-1) | +28 | +0 |
| whole design | | +1,286 | +1,211 |

The divider's remainder written as and-or maps 16 LUT4 larger in each engine (708 against 692)
with the same 793 flip-flops, and that alone takes `ray_engine` from +96 to +224. The
interpolator maps 4 LUT4 larger in each engine (388 against 384) at 84b7230, where its source
differs from 6090ff9 only in two declarations joined on one line. This is ABC's mapping noise on
an unchanged netlist, and it is nearly 15 times the 2.2 LUT4 of margin that the gross reading had on
6090ff9. `cine_ring_ctrl` maps 5 LUT4 smaller with the same source.

The gross reading of 8278501 counts +209 LUT4 and +408 FF as on 6090ff9, and on top of that the
diagnostics in the shared rows, the timing fixes and the mapping noise. Without the diagnostics in
the shared rows it would still be +367 LUT4 (+237 without the timing fixes as well), so the LUT4 bar
is missed by the fixes and the noise, not only by the diagnostics. The FF reading would be +418
and pass. The tool has no way to split a row between two causes, and the split above is worked
out from the per-module reports, not judged.

The two comparison runs used the same command with NEW set to the other commit and the tool of
0750ed6 (first synthesis 4 min 19 s for 84b7230, 3 min 44 s for 6090ff9).

| Reading | 6090ff9 | 84b7230 | 8278501 | Bar |
|---|---|---|---|---|
| whole design LUT4 | +77 | +1,158 | +1,286 | 211.2 |
| whole design FF | +177 | +1,207 | +1,211 | 463.2 |
| ray_engine LUT4 | +64 | +96 | +224 | 211.2 |
| reg_file LUT4 | +59 | +286 | +286 | 211.2 |
| gross LUT4 | +209 | +467 | +595 | 211.2 |
| gross FF | +408 | +833 | +837 | 463.2 |
| closing line | 24 passed, 0 failed | 19 passed, 5 failed | 18 passed, 6 failed | |

The run of 6090ff9 gives the figures of the section above with both left-out groups printed (the
diagnostics group at +0 LUT4 and +0 FF), so the change to the tool moves no figure of a design
without the diagnostics. Before the change the tool counted every diagnostics row in the gross
reading, which gave +1,423 LUT4 and +1,442 FF on 8278501 and +1,295 and +1,438 on 84b7230. The
size bar is therefore not met on the release 1.2 RTL under either reading. No other synthesis
settings were tried, and no rows were moved to make a reading pass.

## Release 1.2 RTL with the narrower divider (92ce6de)

Command: `make size-bar BASE=bfbb4d2 NEW=92ce6de BUILD=build`, closing with `size-bar: 19
passed, 5 failed`. 92ce6de keeps only the remainder bits that the dividend can reach in the
first three divider stages, which takes 3 LUT4 and 6 flip-flops off each engine. The rows of
8278501 are unchanged except for these.

| Check | 8278501 | 92ce6de | Bar |
|---|---|---|---|
| design LUT4 | +1,286 | +1,262 | 211.2 |
| design FF | +1,211 | +1,163 | 463.2 |
| ray_engine LUT4 | +224 | +200 (pass) | 211.2 |
| ray_engine FF | +232 | +184 | 463.2 |
| reg_file LUT4 | +286 | +286 | 211.2 |
| gross LUT4 | +595 | +571 | 211.2 |
| gross FF | +837 | +789 | 463.2 |

The divider now costs 13 LUT4 per engine (104 in all) over the select form of 84b7230. The gross
reading without the diagnostics in the shared rows would be +343 LUT4, so the timing fix and the
mapping noise alone still put it over the bar. `make size-bar` is a listed miss in
`tests/known_misses.txt` for that reason.

