# Three-plane slab renderer

Production image of a three-plane slab renderer for a matrix-probe ultrasound
cart on an LFE5U-85F-7BG554 (speed grade 7, CABGA554). It receives 25 volumes a
second of 24 x 24 beams of 112 samples over a four-lane LVDS link, keeps 15 s
of them in a cine ring in a 256-Mbit SDR SDRAM, loads the live or a replayed
volume into four banked beam memories, renders three rotated 384 x 384 planes
with eight ray engines (trilinear gather, then maximum, minimum, mean or
front-to-back compositing with early termination, and a per-plane gray map) and
shows them as three panes of 720p60 parallel video. A quad-SPI port gives the host every register.

The RTL is SystemVerilog (`rtl/`), checked pixel for pixel against a bit-exact
C++17 model (`model/`). The specification is in `doc/` (reStructuredText, start
at `doc/overview.rst`; registers and ports in `doc/interface.rst`, the review
table in `doc/design_review.rst`), run records are in `runs/`.

## Building and testing

The test command is

    make test

It runs, six at a time, the lint, the model's unit tests, accuracy gate and case
regeneration, the gate under every gray map at both sizes,
every unit testbench (the write side of the link FIFO, cut out of the top
level, included), the Murphi models (short configurations), the model
self-tests of the testbench, the top-level testbench at the reduced ci size
(every ci case, twenty-eight scenarios, one of them on a bench with a 16-entry
link FIFO, and four SDRAM board corners in Verilator, a four-state case and
check in Icarus), a full-size synthesis with the pin,
delay-cell and packing checks, the flow, I/O, size-bar, runner and release tool self-tests, the
clock constraint check, the equivalence proofs (the link FIFO's write side with
and without m033 among them) and fourteen planted bugs. It closes
with one line that counts jobs and checks apart, and names any listed miss
(`tests/known_misses.txt`), for example
`jobs: 25 passed, 0 failed; checks: 583,770 passed, 0 failed, 0 listed` (0d6b529, `runs/ci-time.md`). `.ci/run`
installs what it needs and runs it.

Tools: yosys 0.69 with read_slang, SymbiYosys, nextpnr-ecp5 0.11.1 with ecppack,
Verilator 5.046, Icarus Verilog 13, g++ 12, cmake, python3 and rumur (Debian).

A release is one target, run from a clean checkout:

    make release

It runs every full-size run below side by side on up to 15 cores and closes with
`release: N passed, N failed`, then the count of steps that are listed misses
(`tests/known_misses.txt`) and the name of every listed miss, inside a step or a
step itself (`doc/verification.rst`, "CI and release runs"). `make
full-scenarios FULL_ONLY=<runs>` runs only the named full-size scenario runs.

| Target | What it does |
|---|---|
| `make model` | every Murphi model, the cycle-level ones included, and their broken copies |
| `make cases-full` | the full-size cases from the model into `build/model/cases/full` |
| `make full-cases` | every full-size case pixel for pixel on one full-size Verilator bench |
| `make full-scenarios` | live-view and replay plane rate, rotation latency and its commit-phase sweep, link loss and resets at full size |
| `make release-runs`, `make pnr-floorplan-seeds` | synthesis, four seeds with and without the floorplan, crossing check |
| `make io-timing` | the routed figures of every external interface |
| `make coverage`, `make xcheck`, `make gate-smoke`, `make gate-smoke-full` | line coverage, the four-state run, the smoke test on the ci-size and on the full-size netlist |
| `make ooc-engine`, `ooc-render`, `ooc-sdram`, `ooc-link` | out-of-context timing of each unit |
| `make mutants-all`, `make mutants-proof`, `make mutants-proof-ctrl`, `make mutants-proof-fifo` | every live planted bug, the equivalence proofs |
| `make size-bar` | the size of the second-release features against a tenth of the eight compositors of bfbb4d2, from one synthesis of each with the hierarchy kept |

`build/` may be a link to a cache folder. Every stage depends on its inputs'
content, not on dates.

## Layout

| Folder | Contents |
|---|---|
| `rtl/` | design, one folder per unit (`common`, `host`, `link`, `sdram`, `render`, `video`, `top`) |
| `model/` | C++ model, phantom generator, link packetiser, case writer |
| `tb/` | top-level testbench (`top`), its models (`models`), unit benches (`unit`), release benches (`gate`), runners (`run`) |
| `formal/` | Murphi models of the cine ring and the pane buffers |
| `constraints/` | the frozen pin plan (LPF written by `tools/pinplan.py`) |
| `flow/` | synthesis, out-of-context and place-and-route scripts |
| `tools/` | pin, utilisation, crossing and report checkers, planted-bug tool |
| `tests/cases/` | test inputs written by the project (generated, with their generator) |
| `tests/mutants.tsv` | the planted-bug table |
| `runs/` | run records: report excerpts and placement pictures |
| `doc/` | the specification |

## Status

Release 1.1 (RTL of commit 3c24fef) is the last closed release. The main
branch holds the RTL of release 1.2 as far as it is built: accuracy under the
steep gray maps, a minimum spacing of volume starts at the link, the link FIFO
overflow tested at the top level, and the bring-up diagnostics (VERSION, video
test patterns, SDRAM bus test, per-lane link status), merged at 5fd316b and
placed and routed at 9bc858c and, after two timing fixes, at 92ce6de. Four
mends followed, placed and routed at 8ef6906, whose RTL is that of the main
branch: the panes stay on screen through a held render reset, the ring writer
drops a volume whose stream stops or that stays open too long, the bus test
names a bank line shorted with A10 or A12, and the quad-SPI read data leaves
from the pins' output registers. Release 1.2 is not closed: the committed seed
and two others meet every clock, but not every full-size scenario has run on
this RTL, and no `make release` has run. Its state, with the run behind each
figure:

| Release 1.2 item | Status | Figure and run |
|---|---|---|
| Model within one gray level of its twin on 99% of pixels, every map | met in the model and at ci size | 142 of 142 case and mode rows at ci and full size, lowest 99.22% (ci) and 99.56% (full), both wires-b max under the window map, against a twin that rounds once (`make model-gate-maps`, `runs/model-gate.md` of 268b64d); the plan's rounding of u and v is replaced by a ninth lerp weight bit and the interpolated map read is not built, both for the size bar (known issue 19) |
| RTL equal to the model with the new datapath | met at ci size and on the 31 full-size cases | every regenerated ci case (`make test`); all 31 full-size cases, 13 checks each, 403 passed, 0 failed, on the bench of 672a3be (RTL of 8ef6906), and the same on a5b1ad9 (`runs/full-size-1.2.md`) |
| Size bar of the second release under both readings | met on the accuracy changes alone, not met on the release 1.2 RTL (listed miss) | 6090ff9: whole design +77 LUT4 and +177 flip-flops, gross +209 LUT4 and +408 flip-flops, against 211.2 and 463.2. 92ce6de: whole design +1,262 LUT4 and +1,163 flip-flops, `reg_file` +286 LUT4, `ray_engine` +200 LUT4 (passes), gross +571 LUT4 and +789 flip-flops with the diagnostics-only rows left out, 19 passed and 5 failed (`runs/size-bar`, known issue 20) |
| Volume spacing at the link | built, checked at ci size | at most one volume start in 16.0 ms at full size (1,600 cycles at ci size), refused starts flagged and counted; `spacing` scenario passes at ci size, started at full size on 8278501 and not finished (`doc/link.rst`, `runs/full-size-1.2.md`, known issues 14 and 22) |
| Link FIFO overflow at the top level | met in simulation | `fifo_overflow` on a ci bench with a 16-entry FIFO and at full size over the SDRAM initialisation, 24 checks, 0 failed; it also kills the fault of m034 (`runs/diagnostics-scenarios.md`) |
| VERSION, test patterns, SDRAM bus test, lane status | met in simulation | unit benches (`test-host` 1,031, `test-video` 7,709, `test-sdram` with 82 faults named, `test-link`) and the ci scenarios `version`, `patterns`, `bus_test`, `lanes`; `bus_test` names all 100 of its faults, BA0 and BA1 shorted with each of A9 to A12 among them, at ci size and at full size on 8ef6906 (229 checks, `runs/full-size-1.2.md`, known issue 21) |
| Every check seen to fail | met but one | 34 bad inputs on the ci bench and one full-size run, each with its failing line (`doc/verification.rst`); REPLAY_CONTROL after a live selection in the first cycle after an SDRAM reset cannot be reached (known issue 16) |
| Floorplan comparison | rerun on 92ce6de, one of four seeds passes (listed miss) | floorplanned seeds reach clk_render 94.32 to 100.29 MHz (81.77 to 89.08 plain), but seeds 1, 2 and 4 miss clk_sdram at 97.13, 97.17 and 97.75 MHz on the ring controller's load-response slot comparison and the slot-position block RAM's write enable; seed 3 meets every clock (`runs/floorplan-fence`, known issue 10) |
| Every clock on the committed seed and one of three others | met | 8ef6906: the committed seed (clk_render 83.29, clk_sdram 102.59 MHz) and seeds 3 and 4 meet every clock, seed 2 misses clk_render at 72.61 MHz; hold 0 violations on every seed, 120 of 120 crossings bounded on the committed seed (`runs/pnr-1.2-mend`, known issue 1) |
| Flip-flops under 70% of the device | met | 57,196 of 83,640 (68.4%) on seed 1 of 8ef6906 (`runs/pnr-1.2-mend`) |
| Panes kept through a held render reset | met in simulation | `render_hold`: every frame of a three-frame render reset and the four after it shows the last planes, no underrun, at ci size and at full size on 8ef6906 (19 checks, `runs/full-size-1.2.md`); it fails on the RTL of 62c19e4 (`doc/verification.rst`) |
| A stopped or paced link volume does not stop rendering | met in simulation | the ring writer drops a volume 4,096 cycles after its stream stops or OPEN_CYCLES (1.61 ms) after its start (`doc/sdram.rst`); at full size on the RTL of 8ef6906, `link_stall`: link_active low 43.2 us after the last byte, the new geometry on screen within 2.73 frames, 60.5 planes a second per pane (29 checks); `link_paced` (a volume paced over 18.4 ms): link_active low 1,607.7 us after the start entry, 59.4 planes a second per pane while it was still sent (30 checks) (`runs/full-size-1.2.md`); both fail at ci size on the RTL before their bound (`doc/verification.rst`) |
| Interface budgets from the routed figures, failing below zero | met | `make io-timing` computes every budget of the interface, SDRAM, link and video chapters from the routed run and holds the documents' tables to it: `97 passed, 0 failed` on the committed seed of 8ef6906, smallest margins link setup 0.52 ns and SDRAM read hold 0.60 ns, quad-SPI read setup with a late synchroniser 3.74 ns (-0.067 ns on 92ce6de before the read data moved to the pins' output registers) (`runs/pnr-1.2-mend`, known issue 6); `io-selftest` 24 passed |
| A listed miss names its failing checks | met | `tests/known_misses.txt` gives each listed target's failed-check count and FAIL lines, and a listed job or step fails on any other failure, a time-out or no closing line; `runner-selftest` 28 passed, `release-selftest` 27 passed |
| Line coverage, four-state run, Murphi models | met | on the RTL of 8ef6906: coverage 97.7% of `rtl/` (2,819 of 2,886 lines, 65 passed), `cdc_sync.sv` 88.9% with its one line listed (known issue 16), `link_rx.sv` 94.8%, `ring_writer.sv` 97.4%; `make xcheck` 2 passed, 17 checks on the four-state bench; `make model` 20 passed on d5e2cdc, whose pane-buffer cycle model follows the fence edge |
| Planted bugs | met but one listed miss | 28 new rows (two in each new area and fourteen drawn across the RTL folders), every judged row killed or shown equivalent except m061, a listed miss; 14 CI rows killed in 1,107 s (`doc/mutants.rst`, known issue 12); `mutants-all` not run on the merged RTL, and the line of m066 in `ring_writer.sv` has moved with the stall and open-volume bounds, so its next run sets that row gone |
| `make test` and CI time | met | `bash .ci/run` from a clean clone of 0d6b529 (RTL of 8ef6906): `jobs: 25 passed, 0 failed; checks: 583,770 passed, 0 failed, 0 listed` in 18 min 30 s with full-size runs beside it (`runs/ci-time.md`) |
| `make release` from a clean clone | not run | no release run has been made on 8ef6906 or on any release 1.2 RTL; it takes about 4 to 5 hours with the one second of `spacing` traffic |

The table below gives the closed figures of release 1.1. Figures name the run
record they come from, and each record names its commit. Unless a row says
otherwise, the figure comes from the `make release` of 125b44d, which has the
RTL of 3c24fef and closed with 0 failed (`runs/release-1.1`).

| Requirement | Status | Figure and run |
|---|---|---|
| RTL matches the model pixel for pixel, ci size | met | 31 ci cases, 18 scenarios and 4 SDRAM board corners in Verilator, one case and the four-state check in Icarus (`make test` inside the release run) |
| RTL matches the model pixel for pixel, full size | met | all 31 full-size cases (three phantoms in the maximum, mean, composite and minimum modes at three angle sets, behind-probe and behind-probe-min, early-stop, four gray-map cases, six link defect cases) equal to the model, 341 checks (`make full-cases`) |
| Model within one gray level of its floating-point twin on 99% of pixels | met without a map and with the identity and inverting maps; missed with the steep maps | lowest share 99.22% (ci wires-c, max), every full case at least 99.97%; with the window map 89.45% at ci size and 97.44% at full size, with the gamma-like map 98.05% at ci size (`runs/model-gate.md`, known issue 19) |
| 30 planes a second with live input and cine replay together | met in simulation | live view 52.7 planes a second per pane at 57.5 volumes a second with a load before every pass, longest pass 19.01 ms against the 19.2 ms of `doc/overview.rst`; 53.2 at the real 25 volumes a second, longest pass 18.39 ms; 55.0 with a selection on every reply (`load_hold`); 55.6 in replay with live volumes recorded (`make full-scenarios`) |
| Rotation on screen within four frames | met in simulation | worst 55.3 ms over eight commit phases of a pass with a link burst over the load (then 53.1 down to 39.8 ms), against 66.7 ms and the 58.5 ms of the arithmetic; 29.5, 46.2 and 29.5 ms in `latency`; a gray-map change on screen within 3.02 frames (`map_change`) (`make full-scenarios`) |
| Link loss never blanks the display, relock without other resets | met in simulation | scenario `link_loss` at full size: the last good panes in every frame of the loss, only the link domain reset |
| Every clock met on the committed seed and one of three others, hold included | met | all four seeds meet every clock; committed seed clk_render 91.90, clk_sdram 115.69, link_clk 122.32, clk_ctrl 80.93, clk_pixel 135.74 MHz; worst seed clk_render 80.29 and clk_sdram 105.10 MHz; nextpnr's hold check ran with no violation on every seed |
| Every crossing listed, synchronised and bounded in routed delays | met | 120 of 120 on the committed seed |
| Every port has its ball and I/O standard | met | `make pins-check` against the Trellis database, seen to fail on a wrong bank |
| Every external interface has a timing budget with its assumed figures marked | met | link, SDRAM, video and quad-SPI budgets from the routed committed seed (`runs/release-1.1/io-timing.md`), see known issues 4 to 7 |
| Line coverage 90% | met | 97.1% of `rtl/` (2568 of 2645 lines, `make coverage`) |
| Smoke test on the synthesised netlist | met | spheres-a on the full-size synthesised netlist, every pane of the first complete frame equal to the model (`make gate-smoke-full`, 2 h 23 min, 9.75 us simulated a second); on the ci-size netlist as well (`make gate-smoke`) |
| No unknown control output after reset (Icarus) | met | `make xcheck`, 17 checks |
| Bitstream packs | met | ecppack on the four seeds of the release run |
| Protocols model-checked (cine ring, pane buffers, cycle-level controller) | met | `make model`, 20 passed (`doc/cine_ring.rst`) |
| Planted bugs caught | met | `make mutants-all` on 935ed32 killed 23 of 23 live rows, no listed miss, eight rows equivalent (m033 proved on the link FIFO's write side); 10 of 10 CI rows killed (`make mutants` inside the release run); the release run's own `mutants-all` on 125b44d, before the checks of 4cceef9, killed 21 and listed m020 and m033 (`doc/mutants.rst`, known issue 12) |
| Minimum-intensity projection and per-plane gray map | met | mode 3 and the map in every compositor and the writer, equal to the model in 14 new ci and full-size cases and four map scenarios (`doc/engine.rst`, `doc/render.rst`) |
| Second release under a tenth of the compositors, no added EBR or multiplier | met | +43 LUT4 and -15 flip-flops against 211.2 and 463.2, no DP16KD or MULT18X18D added (`make size-bar`, `runs/size-bar`) |
| Faults of release 1.0 fixed (lost transfers, loads held off, display after resets, planted bugs in render, SDRAM and top, the live-view pass) | met | `doc/design_review.rst` rows 19 to 23 with their tests |
| CI within twenty minutes | met | 13 min 50 s with eight jobs, `bash .ci/run` from a clean clone of c9fc4cf, closing `jobs: 23 passed, 0 failed, 1 listed misses; checks: 557,610 passed, 0 failed` (12 min 57 s on 2aec64f); 13 min 30 s with six jobs inside the release run of 125b44d (21 jobs then) (`runs/ci-time.md`) |
| `make release` from a clean clone | met | `release: 14 passed, 0 failed, 1 listed misses` on 125b44d (RTL of 3c24fef) in 3 h 35 min on 15 cores; the listed miss is the floorplan comparison (known issue 10); every figure equal to the earlier runs of c94b853 and 3c24fef (`runs/release-1.1`) |

Resources of the committed seed: 36,981 of 83,640 logic cells (44%), 55,970
flip-flops (67%), 149 of 208 DP16KD and 96 of 156 MULT18X18D. The customer's
estimate was about 53,200 LUTs, 154 EBRs and 104 multipliers.

## Known issues

1. **Timing margin.** The RTL of 8ef6906 meets every clock on the committed
   seed and on seeds 3 and 4 (`runs/pnr-1.2-mend`). The committed seed has
   1.33 ns of slack on clk_render (83.29 MHz) and 0.25 ns on clk_sdram
   (102.59 MHz), whose worst path starts at the ring controller's
   `ring_recent`. Seed 2 misses clk_render at 72.61 MHz on a compositor
   product of engine 3, whose multiplier and registers were placed 96
   columns apart. Release 1.1 met every clock on all four seeds. Each of the
   last three runs of the release 1.2 RTL missed one clock on one or two
   seeds, each time on a path that the placer had stretched across the die
   (a compositor product, a ring controller slot-position RAM, the SDRAM
   reset into a synchronous-reset term, lane 0's alignment logic). The static
   placer does not finish its legalisation at 75% flip-flop fill (commit
   129a48a), which rules out registering more paths without taking
   registers out elsewhere (57,196 flip-flops, 68%). Out of context, the
   render unit of the accuracy RTL (6090ff9) reaches 92.9 MHz on seed 1
   against the 100 MHz that a third of margin over 75 MHz asks for (88.6 MHz
   in release 1.1, `doc/render.rst`). With the divider change (839e0dc) it
   reaches 79.3 MHz on seed 1 and 90.8 MHz on seed 2, both on a compositor's
   `T * a` multiplier placed far from its registers, so the unit misses the
   out-of-context target on both seeds.
2. **Hold is nextpnr's own check, with its limits.** nextpnr-ecp5 0.11.1 runs a
   min-delay analysis after routing and reports no violation on any seed
   (`doc/clocks.rst`, "Hold"). It takes zero delay for every sink of a global
   clock network and one routed delay per net at the slow corner, so real
   clock skew and fast-corner routing are not in it. The smallest clock-to-Q in
   use (0.378 ns) exceeds the largest hold time of the database (0.357 ns).
3. **PLL A outputs are not related by nextpnr.** nextpnr 0.11.1 times no path
   between clk_sdram, clk_render and clk_ctrl, so every crossing is bounded by
   `tools/cdc_check.py` from routed delays instead.
4. **Link capture rests on assumed figures.** The beamformer is assumed to
   send its clock centred in the bit, each lane has a DELAYG in SCLK_CENTERED
   (39 taps), and the tap time (25 ps) is assumed, because no document at hand
   gives it. nextpnr neither delays nor times the pad-to-IDDRX1F path and gives
   the primary clock network zero delay, so the budget in `doc/link.rst` is
   arithmetic on routed pad delays. The simulation models the DELAYG as
   balancing the clock exactly.
5. **SDRAM read capture.** The capture cycle is calibrated at start-up, and
   the board corners pass in simulation, but with the testbench's own ODDRX1F
   and IDDRX1F models. Calibration picks the cycle, not the margin inside it.
   tSKEW_IO is 0.000 ns routed only because nextpnr gives the global network no
   delay; the budget adds an assumed 0.3 ns.
6. **Quad-SPI read setup.** The read data leaves from the pins' output
   registers, and with the SCLK synchroniser resolving late on the first
   nibble of a read the host keeps 3.74 ns of setup margin at 10 MHz against
   an assumed 5 ns host setup time; the release of IO at the end of a read
   keeps 4.86 ns with a late flop, set by the enable's fabric route (up to
   10.21 ns) on the committed seed of 8ef6906 (`doc/interface.rst`). The
   late-resolving case is arithmetic and not simulated.
7. **Output register setup.** The Trellis database has no setup time for the
   ODDRX1F inputs, so nextpnr checks the paths into the SDRAM and video output
   registers against the period alone.
8. **Cycle-level models.** The ring model allows one fault cycle per run and
   the pane model two panes (three did not finish in five minutes). The ring
   model grew to about 1.06 million states with the load priority and takes
   about half of its five minutes. The flattened pane-buffer update of the ring
   controller was checked by the benches and the model, not proved equivalent
   to its earlier form.
9. **Worst cases measured, not proved.** The commit-phase sweep (eight phases
   of one pass) does not control the phase of the video frame, so it is not a
   proof of the 58.5 ms bound. At ci size the phase run is held to two passes
   and two frames, because a ci pass lasts about two frames, and the live-view
   pass bound of 19.2 ms is scaled by 100 like the scenario's other figures.
10. **Floorplan.** The release is placed without a floorplan of the soft
    logic. The hard-block floorplan of `doc/floorplan.rst`, which the release
    run places beside it, missed clk_sdram on seeds 1 and 2 of release 1.1
    (93.76 and 90.93 MHz, a path from the SDRAM side's copy of the link fence
    through the ring controller), so the `pnr-floorplan-seeds` step is a
    listed miss of the release run (`tests/known_misses.txt`). The ring now
    takes that fence through a register of its own, and the floorplanned
    seeds 1 and 2 of release 1.1 with that change alone meet clk_sdram at
    103.63 and 103.40 MHz (`runs/floorplan-fence`). On the release 1.2 RTL
    of 92ce6de the floorplanned seeds reach clk_render 94.32 to 100.29 MHz,
    above the plain placement, but seeds 1, 2 and 4 miss clk_sdram at 97.13,
    97.17 and 97.75 MHz, on the ring controller's load-response slot
    comparison and on the write enable of the slot-position block RAM, so
    the step stays listed. It was not rerun on the RTL of 8ef6906. Regions on
    soft logic stall the static placer.
11. **Size against the estimate.** host_unit takes about 2,400 LUT4 against its
    1,200 estimate, because of the read-back multiplexers of the plane
    registers. Flip-flops are at 67% of the device.
12. **Planted bugs.** One judged row survives, as a listed miss: m061 sets
    the SDRAM bank pins to 1 from reset until the mode register write, which
    no bench can see, because the SDRAM samples BA only with a command that
    names a bank. m035, m041 and m051 of release 1.2 were killed only after
    the link, render-unit and common benches were strengthened. Seven rows are
    equivalent by argument alone (m021, m027, m031, m042, m058, m060 and m063).
    The equivalence of m037 is proved at 4 beams and 4 samples, and that of
    m019 only with a 3-cycle power-up wait and with the bus test left out of
    both controller copies, whose own branch into the burst is argued. The
    equivalence of m033 is proved on the write side of the
    link FIFO cut out of `slab_top.sv`, not on the whole design. The
    `constant` operator can change a width parameter (m015), and a draw takes
    one RTL folder at a time, so rows across the design are drawn folder by
    folder. The CI list now holds fourteen rows, and `make mutants` took
    1,107 s with three copies at once on 25eb660. In one `make test` on a
    loaded machine the unmutated baseline of `test-render mutants-tb-map`
    failed to build in its copy, and the build log went with the copy; the
    same job passed alone and in the next run, and the cause was not found.
    `tools/check_clocks.py` reads the PLL parameters with regular expressions
    and knows only CLKOP, CLKOS, CLKOS2 and CLKOS3 feedback.
13. **Transfers near a fence.** A COMMIT or table write that the render domain
    takes in its last few cycles before the fence is still counted as lost
    (about 150 ns of window, and only when clk_render stops or restarts near the
    fence), because the port sees only the handshake's ready. A table write
    still waiting for port B when a global reset comes is lost without a count,
    while the counters are reset too. Events counted between a domain's last
    snapshot and its reset are lost.
14. **Loads and selections.** A load waits behind one selection at most, but
    ring writer requests still rank first. Release 1.2 starts at most one
    volume in 16.0 ms at the link, so a link stream of volumes or empty
    volumes keeps link_active high for at most about 0.8 ms in every 16.0 ms
    while the beamformer sends each volume without pauses (`doc/link.rst`).
    The ring writer drops a volume 63 us after its stream stops, or 1.61 ms
    after its start (OPEN_CYCLES), so a beamformer that stops or paces a
    volume holds link_active for at most 1.61 ms, which gives a worst pass of
    20.1 ms and a rotation of 59.4 ms by arithmetic (`doc/overview.rst`).
    Those two figures are not simulated at full size. A volume is always
    dropped when a pause between two of its packets exceeds 63 us, or when it
    is still open OPEN_CYCLES (1.61 ms) after its start, and never for a pause
    below 40 us. Between the two, the outcome depends on how many words wait
    for a burst. At ci size MIN_SPACING (1,600 cycles) lies
    below one volume's link time, so there only starts after an empty or
    truncated volume are refused and the duty bound is shown at full size
    only. The top-level `load_hold` scenario cannot fail on release 1.0,
    because a 10 MHz port sends at most one selection every 1.4 us; the unit
    bench of the ring shows the old starvation.
15. **Display after resets.** After an SDRAM reset the panes come back with the
    volume the render domain still held, which can be a replayed record while
    the ring is already in live view. The first frame after a video reset has a
    black background until the host's BACKGROUND is sent again. Both are
    specified in `doc/resets.rst`.
16. **Simulation limits.** Metastability is not modelled. "An access in the
    first cycle after a reset ends" is placed from probes on RTL nets, and a
    PLL B loss is modelled as a 2 us reset of the PLL model. The top-level
    scenarios read RTL net names (`plane_active`, `table_dst_valid`,
    `render.map_claim`, the ring controller's serve signals and others), so a
    rename breaks the bench build, and the scenarios with probes do not run on
    the netlist bench. Every check of `lost_transfers`, `load_hold`,
    `live_rate_25` and the display parts of `resets` has been seen to fail,
    most on a bad input that the ci bench plants with `+break_check`, a few
    with one RTL net forced (`doc/verification.rst`). The exception is
    REPLAY_CONTROL reading 0 after a live selection in the first cycle after an
    SDRAM reset, which no input at the pins can change. With clk_render held
    across an SDRAM reset (the full-size bad input of the fourth-frame bound)
    the panes never came back equal to the model, even after a new volume,
    which was not traced. Some display checks of `resets` judge few frames,
    because the SDRAM reset is shorter than a frame, and "panes rendered again"
    after a render reset passes on the old content of the frame buffer, so it
    does not show that rendering resumed. The plane-rate checks of `live_rate`
    and `rate` compare with 30 planes a second at ci size too, not with the
    scaled 3,000, so there they fail only when rendering nearly stops. The
    refusal of a table write within three clk_ctrl cycles of a commit
    acknowledge is reached in `lost_transfers` only by holding clk_render to
    delay the acknowledge, because the port lands its next write 1.4 us after a
    COMMIT and the acknowledge returns after 160 ns. `cdc_sync.sv` stays under
    90% line coverage (88.9%, the loop for more than two stages, which no
    instance uses). `link_rx.sv` reaches 94.5% with the link FIFO overflow of
    `lost_transfers`, and its remaining lines need the FIFO to fill at one
    exact beat or to drain again without an SDRAM reset.
17. **Model regeneration.** The phantoms use the C library's `exp` and
    `sqrt`; the check that regenerates the ci cases and compares them has only
    run on this machine's libm.
18. **Record numbers** are 32 bits and their wrap (after 5.4 years at 25
    volumes a second) is not handled.
19. **Accuracy under steep gray maps.** The gate now passes every case, mode
    and map at both sizes, and `model-gate-maps` is no longer a listed miss.
    Two changes closed it (`runs/model-gate.md`): the twin carries its
    unrounded result through a map read as linear between entries and rounds
    once, and u and v keep a ninth fraction bit (1/512 beam) for the v and u
    lerp weights. Rounding u and v to 1/256 beam, as first planned, passes too
    but widens the centre adders from 15 to 23 bits (+120 LUT4 over eight
    engines), which the gross reading of the size bar cannot take. A fraction
    of the result carried to an interpolated map read was measured and is not
    built, because the 8-bit result already passes. The margin is thin at ci
    size: wires-b max under the window map misses on 2 of 256 pixels, and a
    third would fail the bar. Two fraction bits would raise the lowest ci share under
    the window map to 99.87%, at the cost of the interpolating writer and the shifted map copies.
20. **Gray-map details.** The opacity blocks carry `no_rw_check`, which
    removes the read-during-write logic that yosys built in release 1.0 (184
    LUT4 and 232 flip-flops over eight engines). It rests on no bank in use
    ever being written, which the refusal rules and the render domain's own
    check give. `make size-bar` judges the net change, which includes that
    saving, and a gross reading against the base with `no_rw_check` already
    on, without the rows that only the fixes touch. The gross reading keeps
    2.2 LUT4 of margin (+209 against 211.2), less than the ABC mapping moves
    an unchanged module between runs: the interpolator of every engine maps 6
    LUT4 larger with only its weight width changed. Engines 3 to 7 are built
    without the map read (`MAP_PORT`), which the flat synthesis already
    removed. On the release 1.2 RTL (8278501) `make size-bar` closed with 18
    passed, 6 failed, and on 92ce6de, whose divider keeps fewer remainder bits,
    with 19 passed, 5 failed (`ray_engine` +200 LUT4 passes, the whole design
    is +1,262 LUT4 and +1,163 flip-flops, gross +571 and +789), and on the RTL
    of 8ef6906 again with 19 passed, 5 failed (the whole design +1,274 LUT4
    and +1,195 flip-flops, gross +619 and +820, of which the ring writer's two
    bounds are +57 LUT4 and +31 flip-flops). It is a listed miss of the
    release run, whose listing names the five failing checks. The figures below are those of 8278501. The net reading still counts every row, so the
    diagnostics, the volume spacing and the wider crossings count with the
    features: the whole design is +1,286 LUT4 and +1,211 flip-flops,
    `reg_file` +286 LUT4 (the diagnostic registers add 227 to the 59 of
    release 1.1) and `ray_engine` +224 LUT4, against 211.2 and 463.2. The gross
    reading leaves out the rows that only the diagnostics and spacing change
    (`counter_crossing`, `link_lane`, `link_rx`, `sdram_ctrl`, `video_unit`,
    +828 LUT4 and +605 flip-flops), as it does the fix-only rows, and still
    fails at +595 LUT4 and +837 flip-flops. The rows that the gray map and the
    diagnostics share (`reg_file`, `cdc_handshake`, `slab_top`) carry 228 LUT4
    and 419 flip-flops of diagnostics, the divider's and-or remainder adds 16
    LUT4 per engine (128), and the interpolator maps 4 LUT4 larger per engine
    with only two declarations joined on one line (32). These two would put the
    LUT4 reading over the bar without any diagnostics. The bar is met only on
    the accuracy changes (6090ff9, 24 passed). The list of left-out rows is fixed by the
    source history, so logic that a later change puts into those modules is
    judged only by the net reading. The
    21-cycle bound on a table write's wait is tested in the unit bench after
    frame-buffer stalls, where it is reached, and in the ci `map_table_wait`
    scenario with the frame-buffer port held off. The writer reads the map
    for no-data pixels too. The first-release record's compositor size (289
    LUT4, 664 flip-flops) is not reproduced on bfbb4d2, which gives 264 and
    579, so the bar uses the smaller figures.
21. **SDRAM bus test.** The data patterns lie in rows whose A9 to A12 are low,
    as in every READ and WRITE, so a bank line shorted with any address pin
    is named as an address line (`doc/sdram.rst`); the `bus_test` scenario
    runs BA0 and BA1 each shorted with A9 to A12. On a board that needs
    capture cycle 7 or 8, a DQ fault (or a stuck A0 to A2 or A10) also fails
    calibration, and the test, run at cycle 6, then names all 16 DQ lines.
    The SDRAM model's DQ faults act on its memory side of the pin only. The
    scenario keeps its last fault in until RESET_STATUS reads the SDRAM
    domain in reset, because a ring burst begun under a bank fault would
    otherwise end on the good board with WRITEs to a bank that its ACTIVE did
    not open. `make mutants-proof-ctrl` no longer decides m019 within its
    limit, because the miter now carries the test's state in both copies.
22. **Full-size runs of release 1.2.** At full size MIN_SPACING is 16.0 ms,
    and the bench's link transmitter holds each volume start of a played
    stream until MIN_SPACING and 64 clk_link cycles have passed since the
    last one (`doc/verification.rst`, Link transmitter), which no ci stream
    needs. Without the hold, a `make full-cases` of 516e3d5 showed the
    two-volume link cases losing their second volume to the spacing rule.
    On the RTL of 8ef6906 at full size, the 31 cases, `bus_test`,
    `render_hold`, `link_stall`, `link_paced`, `resets/render`, `version`,
    `live_rate`, `link_loss`, `fifo_overflow`, `load_hold`, `rate` and
    `lost_transfers` pass (`runs/full-size-1.2.md`). The other full-size
    scenarios last passed on 8278501, before the bench's hold, and `spacing`
    (one second of back-to-back traffic, several hours of simulation),
    `lanes`, `latency` and `latency_phase` phases 3 to 7 have never finished
    at full size on a release 1.2 RTL. `gate-smoke-full` and
    `mutants-all` have not run on it. The scenarios that play a stream again
    within 16 ms at full size (`latency_phase`, `map_resets`, and `resets`
    and `lost_transfers` where they follow a burst with another) are held the
    same way. `latency_phase` sends its first burst 16 ms ahead of the
    second, so that the second still runs over the load, and at most phases
    that first burst now leaves before the COMMIT.
23. **Link FIFO benches.** `make test-link-fifo` works at the default depth of
    4,096 entries only, and the ci `fifo_overflow` overflow comes from an
    urgent video line forced by a video reset released inside a burst,
    because at ci size the video fetcher is never urgent after start-up.
