# Diagnostics, spacing and overflow scenarios

The six scenarios of `tb/top/scenarios_diag.svh` (`doc/verification.rst`, Bring-up diagnostics, volume
spacing and link FIFO overflow) were run at ci size on the integration tree merged into this branch
(7ab3a88, with the gray-map accuracy work) and, before that merge, at full size on 06ea785 and
2612658. Every run was a Verilator bench beside other streams' simulations on the shared machine.

## ci size

`python3 tb/run/run_tb.py --build build/tb --suite ci --jobs 1 --only version,patterns,bus_test,lanes,spacing,fifo_overflow,render/spheres-a,frame_phase`
on 7ab3a88:

```
ok    verilator/render/spheres-a             12 checks passed   0 failed      6.7 s      627.8 us  (0)
ok    verilator/frame_phase                  21 checks passed   0 failed     12.4 s     1179.5 us  (0)
ok    verilator/version                      13 checks passed   0 failed      1.4 s      117.0 us  (0)
ok    verilator/patterns                     46 checks passed   0 failed     23.3 s     1840.0 us  (0)
FAIL  verilator/bus_test                    212 checks passed   1 failed     34.9 s     3380.8 us  (1)
      FAIL bus test, A12 and BA0 shorted: BUS_TEST e000ffff (d00f0000 expected), STATUS bits 19:18 11, FLAGS bit 10 1
ok    verilator/lanes                        34 checks passed   0 failed     12.9 s     1312.0 us  (0)
ok    verilator/spacing                      23 checks passed   0 failed     32.5 s     2876.2 us  (0)
ok    verilator/fifo_overflow                21 checks passed   0 failed     10.6 s     1160.0 us  (0)
382 passed, 1 failed
```

After the next merge (7adee71, with the new checks of the reset scenarios) the six scenarios gave the
same results: `349 passed, 1 failed`, the one failure the BA0 and A12 short.

The whole ci suite on the merge of 1431c32 (before the accuracy work) passed every job but
`bus_test`, including the four SDRAM corners with the bus test checked at their close:
61 jobs ok, `1278 passed, 5 failed` in 13 min 9 s at three runs side by side. Four of those five
failures (A7, A8, A9 and A11 stuck high) came from the ci SDRAM model's table of 256 words beyond its
rows, which the earlier faults filled. Each passes alone (`+sdram_fault=5,7,0` at ci size gives
D00A_0000h), and the bench now empties the table before each fault.

| Figure at ci size | Value |
|---|---|
| link FIFO high water, every ordinary scenario | 10 entries |
| `fifo_overflow`, burst with the video release 0 ns before a refresh | good, 10 entries, refresh 701 ns from the urgent line |
| `fifo_overflow`, release 100 ns before a refresh | overflowed, 13 entries, refresh 61 ns from the urgent line |
| `spacing`, 2.1 ms | 129 starts, 81 accepted (33 good, 48 discarded), 48 refused |
| `spacing`, plane rate | 8,280 planes a second per pane (bar 3,000) |
| `spacing`, link_active | high 81 times, at most 25.6 us |
| `spacing`, longest wait for a grant | 36.4 us frame-buffer writer, 51.8 us loader |
| `bus_test`, model errors while faults were in place | 1,691 |

## Full size

`run_tb.py --suite full-scenarios --only ...` with the bench of each commit and the cases of
`make cases-full` of the same tree:

| Run | Commit | Result | Simulated | Wall |
|---|---|---|---|---|
| version | 06ea785 | 13 passed, 0 failed | 0.24 ms | |
| fifo_overflow | 06ea785 | 19 passed, 1 failed | 116.0 ms | |
| bus_test | 06ea785 | 211 passed, 2 failed | 182.7 ms | |
| lanes (with saturation) | 06ea785 | 39 passed, 0 failed | 399.3 ms | 4,838 s |
| fifo_overflow | 2612658 | 24 passed, 0 failed | 116.0 ms | 1,138 s |
| bus_test | 2612658 | 211 passed, 2 failed | 182.7 ms | 1,787 s |

On 06ea785 `fifo_overflow` sent the next volume at once after the overflow. The link refused it,
because the lost volume's start still counts as accepted, and the panes came back from the volume
that the render domain held, so only `next volume: 0 counted at 004ch, 1 expected` failed. On
2612658 the next volume waits for MIN_SPACING and is counted, committed and loaded.

`bus_test` failed the BA0 and A12 short as at ci size on both commits. It also counted 1,458 model
errors, none before the faults, 1,452 while they were in place and six more between the removal of
the last fault (BA0 shorted with BA1) and the passing test on the good board, so the closing check of
the model's errors failed. At ci size the same sequence left no error outside the faults. The six
errors are not printed (the model prints its first 40), and their cause is not found yet.

`lanes` drove both counts of a lane to FFFFh at full size without a shortened counter and passed
every check.

Not run at full size before this record: `patterns` (about 35 frames, near an hour), `spacing` (1 s
of traffic, several hours) and the `m034` kill.
