# SDRAM bus test

The controller now tests the SDRAM lines between read calibration and `sdram_ready`: 25 address words
written before any is read, then a walking one and a walking zero on DQ with each pattern's complement
written at another address before the pattern is read, then the address words read back and judged on
the DQ lines that the patterns did not name. The result is `bus_test_result` of `sdram_ctrl` and
`sdram_unit` (`doc/sdram.rst`, Bus test). The SDRAM model takes board faults for every bench
(`doc/verification.rst`). Figures below are from commit 98351fd, the baseline from 010d3f8.

## Problems found on the way

The first version formed the expected word from the return count in the same cycle as the compare and
folded the 16-bit compare straight into `address_fault`. Out of context that became the controller's
worst path and missed 133 MHz on seed 1:

```
| 1 | 699 | 282 | 0 | 0 | 130.5 | returned_TRELLIS_FF_Q_1.Q -> address_fault_TRELLIS_FF_Q.DI |
seed 1: 130.5 MHz is below 133.0 MHz
```

The expected word is now a register that follows the count a cycle late, each compare is registered
per bit and folded a cycle later, and the test data is registered, so the test costs two cycles more
(1,062 instead of 1,060 at cycle 6) and its paths are faster than the controller's old worst path.

The model had no room for the rows that the row-line words need when `MEM_ADDR_BITS` is below 24 and
counted such an address as an error. Icarus does not take an associative array with a typed index, so
words above the kept rows now go to a table of 256 entries. The first bench compared the result right
after `wait (ready)`, which raced with the controller's assignment of `bus_test_result` and read 0. The
benches now wait for the next falling edge.

## Simulation

`make test-sdram BUILD=build` (7 min 11 s, beside other streams' runs):

```
ok   controller: 20 passed
ok   controller-fast-board: 20 passed
ok   controller-slow-board: 20 passed
ok   controller-late-board: 20 passed
ok   controller-beyond-board: 19 passed
ok   controller-faults: 92 passed
ok   controller-faults-no-complement: expected to fail, exit 1, 19 failed checks
ok   controller-faulty-board: expected to fail, exit 1, 5 failed checks
ok   controller-unskewed-board: expected to fail, exit 1, 4 failed checks
ok   unit-function: 36 passed
ok   unit-traffic: 14 passed
17 passed, 0 failed
```

| Board | Cycle | Bus test | Cycles from the mode register to ready |
|---|---|---|---|
| fast, typical, slow | 6 | 8000_0000h, 1,062 cycles | 1,164 |
| late (read 21.6 ns) | 8 | 8000_0000h, 1,176 cycles | 1,278 |
| beyond (read 31.6 ns) | 6, calibration failed | failed, DQ lines unknown (the bus floats where it is captured) | 1,164 |

At full size the release of rst is followed by `sdram_ready` 21,182 cycles later (211.8 us), against
20,120 before. The campaign of `controller-faults` gave exactly the results of the table in
`doc/sdram.rst` for all 82 faults. Calibration failed, as the chapter says, for every DQ fault, for A0
to A2 stuck either way and for A10 stuck high, and moved to cycle 7 for A4 stuck high. It also failed
with BA0 shorted to A7, because the column commands of the calibration row then reach bank 2. A5 stuck
low loads a reserved CAS latency, which the model ignores, so that run kept the latency of the run
before it (3, after A4 stuck high) and calibrated to cycle 7 as well.

Each new check was seen to fail on a copy of `sdram_ctrl.sv` changed as below (power-up wait 200
cycles, not committed):

| Change | Result |
|---|---|
| address words compared on all DQ lines | DQ stuck low: 15 of 16 failed, e.g. `BUS_TEST f0010002, expected e0000002` |
| row words written before column words | address stuck low: A0 to A8 failed, e.g. `BUS_TEST d0100000, expected d0030000` |
| refresh timer held until ready | length check and the model's refresh gap check failed |
| `bus_test_result` 8000_0000h before the end | `reset clears the bus test result` failed |
| word values with bit 0 set | `bus test words written as tabled (25 of 27 wrong)` |

A copy without the complement write (the `controller-faults-no-complement` check) names address 0 for
every open DQ line (`BUS_TEST d0000000, expected e0000001`), because the open line then holds the
pattern's own bit and is seen only in the address words.

`make tb-models` gave `100 passed, 0 failed`, `make test-formal` gave `4 passed, 0 failed` (the
models cover the ring, not the controller's initialisation), and `make lint` passed with
`.bus_test_result()` left open in `slab_top.sv`. Four top-level ci jobs were run on the tree
(`run_tb.py --suite ci --only sdram_beyond,sdram_late,resets,x_check`): `103 passed, 0 failed`, with
74 checks in `resets` and 6 in the four-state `x_check`.

## Out-of-context timing

`make ooc-sdram BUILD=build`, 133 MHz, static placer, `-nowidelut`, two seeds side by side. Before it
ended `7 passed, 1 failed` (sdram_unit seed 2) and after `8 passed, 0 failed`.

| Module | Before seed 1 | Before seed 2 | After seed 1 | After seed 2 |
|---|---|---|---|---|
| sdram_ctrl | 174.1 | 183.3 | 177.7 | 190.9 |
| sdram_unit | 139.5 | 131.4 | 142.6 | 133.9 |

The other six modules gave the same figures both times. Worst paths after:

```
sdram_ctrl seed 1  test_item -> test_data
sdram_ctrl seed 2  returned -> expected
sdram_unit seed 1  ring.ld_slot -> load_port.mem_addr
sdram_unit seed 2  load_port.words_left -> load_port.burst_len
```

| Synthesis | Before | After |
|---|---|---|
| sdram_ctrl out of context: LUT4 (CCU2C as two), FF | 310, 182 | 683, 333 |
| sdram_unit, synth-ecp5: LUT4, FF, CCU2C | 1,622, 1,304, 374 | 1,924, 1,455, 407 |

## Not checked or failing

`make mutants-proof-ctrl` did not decide `m019` within its 1,800 s: `abc pdr` was still working at
frame 221 when the time-out ended it. Before the bus test the whole target took 354 s. The miter now
holds both copies of the test's state (about 150 flip-flops each), and the argument for `m019` still
holds by reading, since the new branch of the idle state loads `burst_write` as the others do. The
full-device place and route, the full-size scenarios and the other ci top-level jobs were not run.
