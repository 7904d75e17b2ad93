# Full-size simulations of release 1.2

Full-size runs of the release 1.2 RTL before the closing `make release`. The
benches are the full-size Verilator build of `tb/top` (`make full-cases`,
`make full-scenarios`), with the cases of `make cases-full`. The logs of these
runs were on a machine that has since been replaced, so this record keeps the
closing figures only; the runs that were not finished are listed as such.

The release RTL is that of 92ce6de. The runs below are of 8278501, whose RTL
differs only in the first three stages of the coordinate divider, which
92ce6de narrows to the remainder bits that the dividend reaches. The two
dividers were compared on 4,000,000 random operands in Verilator, the
quotient-above-range inputs included, with no difference; that comparison is
not a full-size run of 92ce6de.

## Cases

`make full-cases` with the bench of e6a2092 (the link transmitter holds each
volume start of a played stream for MIN_SPACING and 64 clk_link cycles) and the
RTL of 8278501: 31 of 31 cases passed, 13 checks each, every pane of every
judged frame equal to the model. The four two-volume link cases that lost
their second volume to the spacing rule before the hold (`link-bad-crc`,
`link-missing-beam`, `link-reordered-beam`, `link-bad-last`) pass with it.

## Scenarios

`make full-scenarios` on 8278501, whose bench did not yet hold volume starts:

| Scenario | Checks | Result |
|---|---|---|
| live_rate | 16 passed, 0 failed | pass |
| live_rate_25 | 16 passed, 0 failed | pass |
| load_hold | 22 passed, 0 failed | pass |
| map_change | 38 passed, 0 failed | pass |
| map_refused | 34 passed, 0 failed | pass |
| map_resets | 46 passed, 0 failed | pass |
| map_table_wait | 23 passed, 0 failed | pass |
| patterns | 47 passed, 0 failed | pass, 613.7 ms simulated |
| link_loss | 24 passed, 0 failed | pass |
| rate | 15 passed, 0 failed | pass |
| version | 13 passed, 0 failed | pass |
| fifo_overflow | 24 passed, 0 failed | pass |
| resets: link, render, sdram, video, display_sdram, display_video, access_sdram, access_video, edge_sdram | each 0 failed | pass |
| bus_test | 210 passed, 1 failed | fail: "SDRAM model saw no protocol or timing error" |
| spacing, lanes, lost_transfers | | not finished when the machine stopped |
| latency, latency_phase | | stopped: they need the transmitter's hold |

The bus test scenario's failure: the SDRAM model counted 1,329 protocol or
timing errors, 1,323 of them while a fault was planted (a stuck address line
makes the controller's commands land on other rows and banks, which the
scenario excuses while the fault is in) and 6 after the last fault was
removed. The model printed none of the 6, because its print limit had been
spent during the faults; it now prints again after the last fault
(`print_base` in `tb/models/sdram_model.sv`).

`make full-scenarios FULL_ONLY=bus_test` on a83d909 (RTL of 92ce6de, bench with
`print_base`): 211 passed, 1 failed, 182.7 ms simulated in 735 s, the same
failure. The six errors are now printed:

```
tb_top: 1323 SDRAM model errors while faults were in place
PASS BUS_TEST reads 0 while the SDRAM domain is fenced (0 reads not)
sdram_model: ERROR WRITE to idle bank 2 at 136815284.000 ns
  (five more, 10 ns apart, to 136815334.000 ns)
PASS sdram domain released
PASS bus test, good board: BUS_TEST 80000000 (80000000 expected), STATUS bits 19:18 01, FLAGS bit 10 0
tb_top: 1329 SDRAM model errors after the test on the good board again
```

The last fault is BA0 shorted with BA1. The ring had begun a write burst under
it, whose ACTIVE the short sent to another bank, and the scenario removed the
fault as soon as its SOFT_RESET write ended, before the reset reached the SDRAM
domain, so the burst's last WRITEs met bank 2 idle on the good board. The
scenario now keeps the last fault in until RESET_STATUS reads the SDRAM domain
in reset, a check of its own. With that change, `make full-scenarios
FULL_ONLY=bus_test` on the RTL of 92ce6de closed `213 passed, 0 failed` in
1,001 s with the bench build.

`make full-scenarios FULL_ONLY=latency,latency_phase` on af96ca8 (bench with
the hold): `latency_phase` phases 0, 1 and 2 passed, 19 checks each; the other
phases and `latency` were not finished when the machine stopped.

## Other runs on a83d909

On the replaced machine, from a clean clone of a83d909 (RTL of 92ce6de):
`make model` closed `20 passed, 0 failed` (212 s), `make coverage` `63 passed,
0 failed` with line coverage of `rtl/` at 97.7% (2,794 of 2,861 lines;
`cdc_sync.sv` 88.9%, missing line 25; `link_rx.sv` 94.8%, missing lines
304-305, 308, 339-344 and 352) in 380 s, and `make xcheck` `2 passed, 0
failed` with `icarus/xcheck_tb: 17 checks passed, 0 failed` (247 s).

## Runs on the mended RTL of 8ef6906

The RTL of 8ef6906 serves the pane side through a held render reset, drops a
link volume whose stream stops or stays open too long, moves the bus test's
pattern rows, and launches the quad-SPI read data from the pins' output
registers (`runs/pnr-1.2-mend`).

`make full-cases` with the bench of 672a3be (RTL of 8ef6906), four runs side
by side: 31 of 31 cases passed, `403 passed, 0 failed`, 13 checks each. An
earlier run with the bench of a5b1ad9, whose RTL differs only in the quad-SPI
output path, gave the same.

`make full-scenarios FULL_ONLY=bus_test,render_hold,link_stall,resets/render,version`
with the bench of 672a3be (RTL of 8ef6906), four runs side by side:

| Run | Checks | Simulated | Wall time |
|---|---|---|---|
| resets/render | 20 passed, 0 failed | 132.7 ms | 1,077 s |
| link_stall | 29 passed, 0 failed | 182.7 ms | 1,538 s |
| render_hold | 19 passed, 0 failed | 216.0 ms | 1,911 s |
| bus_test | 229 passed, 0 failed | 182.7 ms | 1,551 s |
| version | 13 passed, 0 failed | 0.2 ms | 2 s |

In `link_stall` the volume stopped after 288 of 576 beams, link_active fell
43.2 us after its last byte, the new geometry was on screen after 28.8 to
45.5 ms (1.73 to 2.73 frames), and the panes ran at 60.5 planes a second each
after the drop. In `render_hold` every frame from the render reset to four
frames after its release showed all three panes equal to the model. `bus_test`
named every one of its 100 faults, BA0 and BA1 shorted with each of A9 to A12
among them; the SDRAM model's 4,538 protocol errors all fell while a fault was
in place.

The same three new or changed scenarios passed at full size on e76f761, before
the open-volume bound and the quad-SPI change, with the same check counts
(`doc/verification.rst`).

`link_paced` at full size on the bench of its branch (RTL of 8ef6906), run
alone: 30 passed, 0 failed, 182.7 ms simulated in 1,784 s. Its volume was
paced with a packet every 32 us over 18.4 ms, and link_active fell 1,607.7 us
after the volume's start entry (OPEN_CYCLES is 1.61 ms). Three panes were made
ready between the drop and the last packet (59.4 planes a second per pane),
and the new geometry was on screen after 29.5 to 46.2 ms.

`make full-scenarios FULL_ONLY=live_rate,link_loss,fifo_overflow,load_hold,rate,lost_transfers`
with the bench of 672a3be (RTL of 8ef6906), five runs side by side:

| Run | Checks | Simulated | Wall time |
|---|---|---|---|
| load_hold | 23 passed, 0 failed | 332.7 ms | 2,428 s |
| live_rate | 17 passed, 0 failed | 316.0 ms | 2,439 s |
| lost_transfers | 66 passed, 0 failed | 366.0 ms | 2,646 s |
| rate | 16 passed, 0 failed | 202.7 ms | 1,572 s |
| link_loss | 25 passed, 0 failed | 166.0 ms | 1,288 s |
| fifo_overflow | 25 passed, 0 failed | 116.0 ms | 802 s |

`live_rate` ran at 52.7 planes a second per pane with a load before every
pass, its passes lasting 18.96 to 19.01 ms, and `load_hold` at 55.0 with the
longest load wait 4 cycles against its bound of 11. `lost_transfers` finished
at full size for the first time on a release 1.2 RTL.
