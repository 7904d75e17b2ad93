# CI time and simulation rate

The CI command (`make test`) closes with one line that counts jobs and checks
apart. It was run twice on the release:

| Run | Commit | Jobs in parallel | Machine | Wall time | Closing line |
|---|---|---|---|---|---|
| `test` step of `make release`, clean clone | a47bc70 (RTL 129a48a) | 6 | shared with the other release steps, load about 12 | 15 min 54 s | `jobs: 19 passed, 0 failed; checks: 436,450 passed, 0 failed` |
| clean clone, empty HOME and build folder | bfbb4d2 | 4 | shared with eight place-and-route runs and the release, load about 20 | 24 min 56 s | `jobs: 19 passed, 0 failed; checks: 436,454 passed, 0 failed` |

The `test` step of the release run of 3c24fef (clean clone, six jobs, beside
the other release steps) took 28 min 11 s and closed with `jobs: 20 passed, 0
failed, 1 listed misses; checks: 557,586 passed, 0 failed`. Its longest jobs
were test-tb (1,562 s), the planted bugs (1,000 s, ten rows), test-sdram
(419 s), test-ring (385 s) and synth-check (322 s). The listed miss is
model-gate-maps (`tests/known_misses.txt`).

From commit c94b853 each top-level scenario runs from an initial block of its
own. Before it, Verilator compiled all the scenario code with the tasks it
calls into one C++ coroutine of about 125,000 lines, and building the ci bench
took 14 min 27 s of wall time (`run_tb.py --suite ci --build-only --jobs 8`,
beside one other compile); with the split the same command took 1 min 11 s.
The `test` step of the release run of c94b853 (clean clone, six jobs, beside
the other release steps, load about 11) took 15 min 44 s and closed with
`jobs: 21 passed, 0 failed, 1 listed misses; checks: 557,599 passed, 0
failed`. Its longest jobs were the planted bugs (760 s, ten rows, their bench
checks now built at -Os), test-tb (649 s), test-sdram (361 s), test-ring
(344 s) and synth-check (272 s). The new job is the release self-test.
`make test BUILD=build JOBS=8`, as `.ci/run` runs it, from a clean clone of
7a8228e with an empty HOME and build folder, beside the last two full-size
`resets` runs of that commit, took 12 min 29 s of wall time and 87 min of CPU
and closed with the same line. Its longest jobs were the planted bugs (637 s),
test-tb (540 s), test-sdram (319 s), test-ring (307 s) and synth-check
(265 s).

Commit 4cceef9 adds two jobs, the bench of the link FIFO's write side
(`test-link-fifo`, 4 s) and the proof of m033 on it (`mutants-proof-fifo`,
128 s). `bash .ci/run` from a clean clone of 2aec64f with an empty HOME and
build folder, eight jobs, on an otherwise idle machine, took 12 min 57 s of
wall time and 95 min of CPU and closed with `jobs: 23 passed, 0 failed, 1
listed misses; checks: 557,612 passed, 0 failed`. Its longest jobs were the
planted bugs (658 s), test-tb (566 s), test-sdram (358 s), test-ring (341 s)
and synth-check (287 s). Two of those checks were the release tool's own
closing lines inside `release-selftest`, which the next commit keeps out of the
count: `release-selftest` alone then closes with `14 passed, 0 failed` instead
of 16. `bash .ci/run` from a clean clone of c9fc4cf, the same way, took 13 min
50 s and closed with `jobs: 23 passed, 0 failed, 1 listed misses; checks:
557,610 passed, 0 failed`.

Release 1.1 adds 14 ci cases, six ci scenarios, the gate under every gray map
and five planted bugs. One run of `make test JOBS=8` on the integration tree of
ef02a8d's parent (the tree before the model build took its lock), from an empty
build folder and beside a full-size simulation of four jobs and a planted-bug
run of three, took 28 min 13 s of wall time and 82 min of CPU. It closed with
`jobs: 19 passed, 1 failed, 1 listed misses; checks: 557,503 passed, 0 failed`:
test-model lost a race with model-gate-maps on the model's stamp file, which
ef02a8d fixes with a lock, and passed when run again (`test-model: 3 passed, 0
failed`). The longest jobs were test-tb (53 Verilator and two Icarus runs, four
at a time, 1,613 s), test-sdram (413 s), test-ring (384 s), synth-check
(330 s) and the planted bugs (320 s, before the CI set grew to ten rows).

`.ci/run` uses eight jobs. The longest jobs of the second run were test-tb
(33 Verilator and 2 Icarus runs, two at a time, 1,119 s), test-sdram (737 s),
the full-size synthesis with its checks (578 s), the planted bugs (577 s) and
test-ring (488 s). The earlier
figure of 11 min 47 s (six jobs, commit a4b2e73) was taken before the SDRAM
corners, the link corners and the two new scenarios joined the suite.

## First trial

The CI command (`make test`, eight jobs in parallel) was run once from an empty
build folder on the tree of commit 6a9fd28, with other place-and-route and
simulation work running on the same 15-core machine. It took 9 min 59 s of wall
time (49 min of CPU). Two checks failed in that trial and were fixed in the next
commit (2eb2145): the model self-tests after a change to the SDRAM model, and the
pin check, which synthesised the netlist at the same time as the packing check
and read a half-written file. The longest items were:

| Check | Wall time |
|---|---|
| test-tb (25 Verilator and 2 Icarus jobs, two at a time) | 562 s |
| mutants (four planted bugs, three at a time) | 301 s |
| pack-check (full-size synthesis and packing) | 256 s |
| test-render | 136 s |
| test-sdram | 133 s |

## Simulation rate

Simulated time per second of wall time, from `build/tb/rates_ci.csv` of the same
run and from the full-size run of spheres-a (commit 5673094):

| Configuration | Simulator | Rate | Example |
|---|---|---|---|
| ci (8 x 8 x 16 volume, 16 x 16 panes, 80 x 32 raster) | Verilator 5.046 | 130 to 212 us/s | render of one case, 622 us in 3.6 s |
| ci | Icarus 13 | 1.5 us/s | render of behind-probe, 622 us in 406 s |
| full (24 x 24 x 112, 384 x 384, 1650 x 750) | Verilator 5.046 | 177 us/s | render of spheres-a, 66.0 ms in 374 s |

A reduced raster frame is 2,560 pixel clocks (34.5 us) against 1,237,500 at full
size, so a ci render case sees 17 frames in under four seconds, where one
full-size frame alone takes about 94 s.

## Release 1.2 work

The merged release 1.2 RTL adds the diagnostics scenarios, a second ci bench
with a 16-entry link FIFO, the bus test fault campaign of the SDRAM benches, the
listed-miss run `test-tb-listed` and four more planted-bug rows to CI. `bash
.ci/run` from a clean clone of d2baf60 (empty HOME and build folder, beside a
full-size `make full-cases` of four jobs) took 22 min 43 s and closed with `jobs:
24 passed, 0 failed, 1 listed misses; checks: 583,574 passed, 0 failed`. Its
longest jobs were the planted bugs (1,148 s, fourteen rows, three at a time),
test-tb (802 s), test-sdram (485 s), test-tb-listed (450 s) and test-ring
(395 s). The CI rows then moved to five copies at once, and the same command from
a clean clone of 4536722, with the machine otherwise quiet, took 15 min 33 s
with the same closing line: test-tb (799 s), the planted bugs (759 s), test-sdram
(423 s), test-tb-listed (430 s) and test-ring (322 s). The listed miss is the bus
test's A12 and BA0 short (`tests/known_misses.txt`).

On a replaced machine, `bash .ci/run` from a clean clone of a83d909 (RTL of
92ce6de), with a full-size bench build and `make model` running beside it, took
8 min 5 s (485 s) and closed with `jobs: 24 passed, 0 failed, 1 listed misses;
checks: 583,643 passed, 0 failed`; its longest row was the planted bugs
(385.6 s).

`bash .ci/run` from a clean clone of 0d6b529 (RTL of 8ef6906), with two
helpers' full-size runs and `make full-cases` of four jobs running beside it,
took 18 min 30 s (1,110 s) and closed with `jobs: 25 passed, 0 failed;
checks: 583,770 passed, 0 failed, 0 listed`. test-tb-listed has gone, and
runner-selftest joined. Its longest rows were test-tb (996 s, with the new
`render_hold`, `link_stall` and `link_paced`), the planted bugs (835 s),
test-sdram (481 s), synth-check (458 s) and test-ring (339 s).
