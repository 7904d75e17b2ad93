Design review
=============

The architecture review of the plan, made before design work, and a second
review of the plan and the requirements raised the findings below. Each has its failing case,
the fix that is now in the design, and the test or run that covers it. A test
named here is a make target or a scenario of the top-level testbench
(``tb/top/tb_top.sv``, run by ``make test-tb``). Where a row says "open", the
test does not exist yet or does not pass, and the row is also in the known
issues of the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The lane clock stops in mid-burst. The toggle divider that feeds the
       watchdog is reset with the link domain, so it never shows the clock's
       return and only reset_n recovers the link.
     - critical
     - The divider and the watchdog are reset only by reset_n and PLL A lock.
     - ``test-link`` (clock stopped and restarted), testbench scenario
       ``link_loss``
   * - 2
     - A render reset 0.2 ms into a load leaves a mixed volume in the beam
       memories, and nothing reloads it. An SDRAM reset in mid-load ends the
       same way.
     - major
     - A volume-complete flag in clk_render, cleared by reset and at load
       start, set at load end. While it is clear a pass retries the load and
       makes no pane ready.
     - ``test-render`` (load aborted by fence and by reset), scenario
       ``resets``
   * - 3
     - The beam mapping is unchanged under (x, y, z) to (-x, -y, -z), so a pane
       through the apex shows a mirrored fan, and the model and its twin agree
       on the wrong image.
     - major
     - A sample is valid only if z is at least max(ZMIN, 1 LSB), tested before
       the divider, whose input is clamped, in the model, the twin and the RTL.
     - ``test-model`` (behind-probe unit test and gate), case
       ``behind-probe`` in ``test-tb``
   * - 4
     - Video ranked first filled its line buffer seven lines ahead at each
       frame start while a link burst waited about 46 us and overflowed a 4 KB
       link FIFO.
     - major
     - The link ranks above video unless video holds less than one line,
       video keeps at most two lines ahead, and the link FIFO is 8 KB.
     - ``test-sdram`` (frame start at several phases of a link burst),
       scenario ``frame_phase``
   * - 5
     - A render reset drops one FIFO pointer while the other side runs on, so
       stale words are drained into a pane buffer that is then shown. A
       toggle cleared on one side looks like a transfer to the other.
     - major
     - Both sides of every crossing are reset when either domain is, each
       through its own synchroniser, handshakes use levels that a reset can
       only lower, and an unfinished pane buffer returns to free.
     - ``test-common``, ``test-host`` (fence sequence), scenario ``resets``
   * - 6
     - With only the pane reduced, one end-to-end check is still about 12
       million clock edges, and the CI scenarios exceed half an hour.
     - major
     - The raster, pane and volume sizes are top-level parameters and CI runs
       a reduced configuration of the same RTL.
     - simulation rate and CI time in ``runs/ci-time.md``
   * - 7
     - With the SDRAM clock forwarded in phase, commands fail hold by about
       0.55 ns and read data arrives after the capturing edge.
     - major
     - The clock is forwarded inverted through ODDRX1F (D0 = 0, D1 = 1), and
       the read capture cycle is found at start-up by writing a pattern and
       reading it back at each candidate cycle.
     - SDRAM timing budget in :doc:`sdram` from the routed committed seed
       (``make io-timing``), setup and hold checks of the testbench SDRAM model
       in every ``test-tb`` scenario, ``test-sdram`` and scenarios
       ``sdram_fast``, ``sdram_slow``, ``sdram_late`` and ``sdram_beyond`` at
       the board corners
   * - 8
     - The load takes about 0.47 ms beside video, not 0.43, and a link burst
       stalls the engines for about 0.4 ms.
     - minor
     - The pass, traffic and latency figures are restated (worst pass 19.2 ms,
       52 passes a second, worst rotation 58.5 ms).
     - scenarios ``latency``, ``rate``, ``live_rate`` (a load before every
       pass with link bursts over the loads) and ``latency_phase`` (commit
       phases across a pass) in ``test-tb``, and at full size in
       ``make full-scenarios`` (``runs/release-1.0``)
   * - 9
     - The pin table miscounted the SDRAM and top-side signals.
     - minor
     - Counts corrected (39 and 38).
     - ``pins-check``, seen to fail on ``tests/cases/pins/wrong_bank.lpf``
   * - 10
     - Read data launched after the detected SCLK fall arrives 45 to 65 ns
       late against a 50 ns half period at 10 MHz.
     - minor
     - Read data is launched after the detected rising edge and sampled by the
       host on the next one, with the dummy cycles covering the extra edge.
     - ``test-host`` (SCLK phase sweep at 10 MHz and slow), scenario ``qspi``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 11
     - A reset asserted asynchronously on the side of a crossing that lives in
       a running domain can change request and level signals inside a setup
       window, leaving an arbiter grant to an aborted port.
     - major
     - Only a domain's own reset asserts asynchronously. Every neighbour
       first applies a fence to its side of the crossing, asserted on its own
       clock, and the domain reset follows eight clk_ctrl cycles later.
     - ``test-host`` (fence order with stopped clocks), ``test-common``,
       scenario ``resets``
   * - 12
     - A render reset after the selected replay record has been overwritten
       clears the volume-complete flag, every retry fails, and no pane is ever
       made ready again.
     - major
     - The cine ring has one spare physical slot. A replayed record is
       pinned and is never overwritten while it is selected, and a request for
       an expired record is rejected before the beam memories are touched.
     - ``make model`` (Murphi, the slot protocol and the cycle-level model
       of the ring controller with its registered table reads), ``test-ring``
       (long freeze), scenario ``replay``
   * - 13
     - The host rewrites the single opacity table in mid-plane, so one pane
       mixes two curves and is shown as complete.
     - major
     - Every plane has two table banks. The host writes the bank that neither
       the committed geometry nor the running plane uses, and a COMMIT selects
       it at the next plane start. A write to a bank in use is refused.
     - ``test-render`` (refusal rule), ``test-host``, scenario ``table``

Second release
--------------

The plan for the minimum-intensity mode and the per-plane gray map was reviewed
before design work in the same way, across ordinary operation, limits, mode
changes and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - One shared block for the gray map adds a ninth DP16KD to the eight of
       the compositors, 12.5% against a bar of a tenth.
     - major
     - The maps live in the plane-3 region of the opacity blocks, engine p
       holding plane p's two banks, and the writer reads them through port B.
       Table writes wait for a port-B cycle without a map read, at most 21
       cycles (:doc:`render`).
     - ``make size-bar`` (``runs/size-bar``), ``test-render`` (writes timed
       beside continuous map reads), scenario ``map_table_wait``
   * - 15
     - Inverting the sample before the peak comparison and the peak before the
       rounding costs 25 to 32 LUT4 per compositor, most of the allowance.
     - major
     - The peak register takes the ray's first valid sample or the sample
       that the comparison picks, and mode 3 flips the comparison.
     - ``make size-bar``, the ``-min-`` cases at ci size in ``test-tb`` and at
       full size in ``make full-cases``, engine vectors in ``test-engine``
   * - 16
     - Plane 0 in mode 3 with an inverting map shows every pixel outside the
       fan and behind the probe as white.
     - major
     - A no-data bit travels with every engine result and the writer writes 0
       for it without the map.
     - case ``map-invert-apex``, ``test-render`` (no-data pixels),
       ``test-model`` (no-data bypass)
   * - 17
     - After reset_n the committed set returns to bank 0 while the map keeps an
       inverting curve, so every pane is inverted before the host writes again.
     - minor
     - A map-enable bit per plane in the committed set, cleared with it, and
       the map bypassed while it is clear.
     - scenario ``map_resets`` (reset_n, PLL B loss and a render reset in
       mid-traffic)
   * - 18
     - With a steep map a one-level difference before the map becomes two
       after it, so a gate judged before the map passes where the output
       fails.
     - minor
     - The gate stays on output pixels, run with the identity map and every
       map of the test set, with the share before the map beside it.
     - ``test-model`` (identity and inverting maps), ``model-gate-maps``
       (every map, a listed miss on the window and gamma-like maps,
       ``runs/model-gate.md``)

Faults found in release 1.0
---------------------------

A read of release 1.0 as a user of the image would read it found these
faults, which its known issues listed without a fix.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 19
     - A REPLAY_CONTROL write while the SDRAM domain is in reset is dropped,
       and the register then reads 1 while the ring serves live view. A
       selection cut by an SDRAM reset, and a COMMIT or table write lost while
       clk_render is stopped, set no flag.
     - major
     - Every refused or lost transfer raises its FLAGS bit and its count
       (commits at the new counter 0080h), and REPLAY_CONTROL reads the mode
       that the ring serves.
     - ``test-host``, scenario ``lost_transfers`` at ci and full size
   * - 20
     - A host that selects again on every reply keeps a pending selection
       ahead of every load request, and the live view stops.
     - major
     - A load request that waits while a selection is served goes before the
       next selection, so ld_resp follows ld_req within 17 clk_sdram cycles.
     - ``test-ring`` (back-to-back selections), ``make model``, scenario
       ``load_hold`` (selections on every reply, live volumes at 25 a second)
   * - 21
     - What the panes show across an SDRAM reset or a video reset alone was
       not specified, and a first line opened between the two sides leaving
       an SDRAM reset counted an underrun.
     - minor
     - The display across each reset is specified (:doc:`resets`), and the
       line buffer starts only at a first line whose row is written.
     - ``test-video``, scenario ``resets`` at ci size and in its nine parts
       at full size (``make full-scenarios``; the part that ends an SDRAM
       reset at a first pane line passed at full size on 7a8228e,
       ``runs/release-1.1``)
   * - 22
     - No planted bug had been drawn in the render, SDRAM or top-level RTL.
     - minor
     - Rows drawn in the gather, loader, arbiter, SDRAM controller, top-level
       fences and resets, the minimum path and the map path.
     - ``make mutants`` (CI rows of each area), ``make mutants-all``
       (:doc:`mutants`)
   * - 23
     - The live-view run reported its longest pass without checking it, and
       ran at 57.5 volumes a second only.
     - minor
     - The longest pass is checked against 19.2 ms, and a second run at 25
       volumes a second stands beside it.
     - scenario ``live_rate``, full-size ``live_rate`` and ``live_rate_25``

Third release
-------------

The plan for accuracy under the gray maps, bounded waits and the bring-up
diagnostics was reviewed before design work across ordinary operation, limits
and mode changes, and budgets.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 24
     - A twin that rounds once still leaves the steep maps under the bar: the
       model's 8-bit map index uses the whole one-level tolerance, and beam
       coordinates floored to 1/256 beam add up to 0.8 level at wire edges.
     - major
     - The twin rounds once, reading the map as linear between entries. The
       engines carry u and v to 1/512 beam as a ninth lerp weight bit, which
       has the position error of rounding to 1/256 beam without the wider
       centre adders that rounding took. The interpolated map read is not
       built, because the size bar's gross reading cannot take it and the
       gate passes without it.
     - ``make model-gate-maps`` over every case, mode and map at both sizes
       (``runs/model-gate.md``), every ci and full-size case pixel for pixel,
       ``make size-bar`` under both readings (``runs/size-bar``)
   * - 25
     - An SDRAM bus test before calibration reads at capture cycle 6 and fails
       every line of a board that needs 7 or 8. A4 stuck high sets CAS
       latency 3 and the test names 16 DQ lines, a row line stuck low writes
       and reads row 0 and passes, and an open DQ line read just after it was
       driven still holds its value.
     - major
     - The test runs after calibration at the cycle it chose, writes all 25
       address words with distinct values before reading any, and writes each
       DQ pattern's complement at another address before reading the pattern.
     - scenario ``bus_test`` (93 faults of the SDRAM model one at a time,
       each flagged and named), the bus test checked at the close of every
       scenario and so at the fast, slow and late board corners. Open, because
       BA0 shorted with A12 is named as all 16 DQ lines (:doc:`verification`)
   * - 26
     - Volumes sent back to back at the lanes' full rate keep link_active high
       almost always, which holds off the frame-buffer writer and the loader
       and stops the panes.
     - major
     - The link domain accepts at most one volume start per MIN_SPACING and
       refuses earlier ones before the link FIFO, flagged and counted at
       00D4h.
     - scenario ``spacing`` (good, empty and bad-CRC volumes back to back, 1 s
       at full size), with ``live_rate`` and ``live_rate_25`` for the rates of
       release 1.1
   * - 27
     - No ordinary case fills the 4,096-entry link FIFO at the top level, so
       the overflow path (flag, count, discarded volume, display) is never
       run there.
     - major
     - At ci size a bench with a 16-entry link FIFO, between the ordinary peak
       and the worst stated wait plus a burst, and at full size a burst over
       the SDRAM initialisation after an SDRAM reset.
     - scenario ``fifo_overflow`` at both sizes, which also kills the planted
       bug ``m034``
