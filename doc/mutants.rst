Planted bugs
============

CI plants bugs in copies of the design and fails unless its own checks catch each one. The
faults are drawn by ``tools/mutants.py`` and listed in ``tests/mutants.tsv``. Every fault is a
change of exactly one source line, made by one operator from a fixed list. A fault is killed when
the check named in its row fails on the copy that carries it, and it survives when that check
passes.

Drawing
-------

A draw takes a count, a seed and an area, and appends that many rows to the table::

   python3 tools/mutants.py draw --count 2 --seed 1 --area rtl/host

The areas are the RTL folders (``rtl/link``, ``rtl/video``, ``rtl/host``, ``rtl/common``,
``rtl/render``, ``rtl/sdram``, ``rtl/top``) and the constraint and flow area ``flow``, which
contains ``constraints/slab.lpf``, ``flow/synth.tcl`` and ``mk/flow.mk``. A single file of the
flow area can also be named as the area. RTL areas take the tracked ``.sv`` files only.

The script collects every line to which at least one operator applies, leaves out lines that are
already in the table, and picks lines at random from that pool. It then picks one operator that
applies to the line, and one place on the line where it applies. The random generator is seeded
with the seed and the area, so a draw is reproduced exactly from the same sources and the same
table. Each draw writes a comment line with its own command ahead of its rows, which records the
seed and every option.

A draw can be aimed at part of an area. With ``--operator NAME`` the pool holds only the lines to
which that operator applies, and the operator is always that one, for example for a ``FREQUENCY``
line of the LPF::

   python3 tools/mutants.py draw --count 1 --seed 1 --area constraints/slab.lpf --operator frequency

``--file PATH`` keeps only the named files of the area, ``--lines FIRST-LAST`` only a range of
lines of the one file named, and ``--match REGEX`` only the lines whose text matches the
expression (Python syntax, searched anywhere on the line). Each of the three may be given more
than once, and a line is kept if it is in any of the ranges and matches any of the expressions.
The pick among the lines that remain stays random and the operator list stays the same::

   python3 tools/mutants.py draw --count 1 --seed 1 --area rtl/sdram --file rtl/sdram/sdram_arbiter.sv

The check of a row is normally chosen by file, as the next section lists. ``--check TARGETS``
records the given make targets instead, for lines that a smaller part of a suite exercises than
the file's check runs. The option is recorded in the comment line of the draw like the others.

A file outside the area, a range without exactly one file, an expression that does not compile
and a pool smaller than the count each stop the draw with an error, and the table is left alone.

Blank lines, comments, module headers, declarations, ``initial`` blocks and lines calling
simulation tasks or assertions are never drawn. In ``mk/flow.mk`` only the lines of a recipe
that runs Yosys or nextpnr, and the variables that such a recipe uses, are candidates. The flags
of the checks themselves (the pin checker and the linter) are left out, because weakening a
check does not change the design.

Operators
---------

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Operator
     - Files
     - Change
   * - ``relational``
     - RTL
     - ``<`` and ``<=``, ``>`` and ``>=``, ``==`` and ``!=`` swapped (a non-blocking assignment is not a comparison)
   * - ``arithmetic``
     - RTL
     - binary ``+`` to ``-`` and ``-`` to ``+``
   * - ``logical``
     - RTL
     - ``&&`` to ``||`` and ``||`` to ``&&``
   * - ``bitwise``
     - RTL
     - binary ``&`` to ``|`` and ``|`` to ``&`` (reduction operators are kept)
   * - ``constant``
     - RTL
     - a literal one higher, or one lower where it is already the largest value of its size (``'0`` and ``'1`` swapped)
   * - ``condition``
     - RTL
     - ``if (c)`` to ``if (!(c))``
   * - ``ternary``
     - RTL
     - the two branches of ``c ? a : b`` swapped
   * - ``reset-value``
     - RTL
     - an assignment in a reset branch replaced by an empty statement, so the register keeps its value through reset
   * - ``pin-bank``
     - LPF
     - a ``LOCATE`` moved to an unused ball of the same pair position in another bank
   * - ``io-type``
     - LPF
     - ``LVCMOS33`` to ``LVCMOS25``, ``LVCMOS25`` to ``LVCMOS33``, ``LVDS`` to ``LVCMOS25``
   * - ``frequency``
     - LPF
     - a ``FREQUENCY`` halved
   * - ``drop-flag``
     - flow
     - one option removed with its value
   * - ``alter-flag``
     - flow
     - a numeric option value one higher, or the device size changed (``--85k`` to ``--45k``)

Constants that give a part-select bound or a cast width are not changed, and neither is an
arithmetic operator inside a part-select, because such a change alters a width and nothing else.
Options that only affect logging (``-q``, ``-l``, ``-v``) are not candidates.

Checks
------

Each row names the make targets that are expected to catch it. The script picks the cheapest
target that exercises the file.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Files
     - Check
   * - ``rtl/common``
     - ``test-common``
   * - ``rtl/host``
     - ``test-host``
   * - ``rtl/link``
     - ``test-link``
   * - ``rtl/video``
     - ``test-video``
   * - ``rtl/render/engine_interp.sv``
     - ``mutants-interp``
   * - ``rtl/render/ray_engine.sv``, other ``rtl/render/engine_*.sv``
     - ``test-engine``
   * - other ``rtl/render`` files
     - ``test-render``
   * - ``rtl/sdram/cine_ring_ctrl.sv``
     - ``test-ring``
   * - ``rtl/sdram/sdram_arbiter.sv``
     - ``mutants-arbiter``
   * - ``rtl/sdram/sdram_ctrl.sv``, ``rtl/sdram/sdram_phy.sv``
     - ``mutants-sdram-ctrl``
   * - other ``rtl/sdram`` files
     - ``test-sdram``
   * - ``rtl/top``
     - ``test-tb``
   * - constraint and flow area
     - ``pins-check pack-check``
   * - ``frequency`` operator on the LPF
     - ``clocks-check``

Three files have a unit bench of their own, and their rows run only that bench, which takes
seconds where the check of the whole area takes minutes. ``mutants-interp`` runs the arithmetic
bench of the engine (divider, square root and gather against their reference, in Verilator and
Icarus). ``mutants-arbiter`` runs the arbiter bench in Icarus. ``mutants-sdram-ctrl`` runs the
controller bench at its nominal board and at the fast, slow, late and beyond corners of
``doc/sdram.rst``, all in Icarus. The three targets are defined in ``mk/mutants.mk`` and use the
rules and variables of ``mk/engine.mk`` and ``mk/sdram.mk``, so they follow those benches.

Three more targets run a part of the ci bench suite of ``tb/run/run_tb.py`` (``--only``), and
rows get them through ``--check``. Each builds the Verilator bench of the whole design once, which
takes most of its time (about six minutes on a shared machine), and then runs its jobs two at a
time.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Jobs
   * - ``mutants-tb-min``
     - the render of every ci case with a minimum-intensity plane (``MUTANTS_MIN_CASES``)
   * - ``mutants-tb-map``
     - the render of the four map cases (``MUTANTS_MAP_JOBS``)
   * - ``mutants-tb-top``
     - the scenarios ``resets`` and ``link_loss`` and the render of ``spheres-a``

The suite drops a job name it does not know, so each target counts the jobs that the suite
reports and fails when fewer ran than it named.

The pin checker reads ball, bank and I/O standard, and the pack run reads the device options and
nextpnr's own view of the LPF, so the flow area gets both. They share one synthesis run. Neither
reads a ``FREQUENCY`` line, so a fault made by the ``frequency`` operator is given the clock check
(``tools/check_clocks.py``), which compares those lines with the PLL settings and the clock
chapter and needs no synthesis.

The table
---------

``tests/mutants.tsv`` is a tab-separated file. Lines starting with ``#`` are comments, and a
tab or backslash inside a source line is written as ``\t`` or ``\\``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Column
     - Contents
   * - ``id``
     - ``m`` and a three-digit number, never reused
   * - ``file``, ``line``
     - the source file and the line number at the draw
   * - ``original``
     - the whole line as it was drawn
   * - ``operator``
     - one name from the operator table
   * - ``mutated``
     - the whole line with the fault
   * - ``check``
     - the make targets expected to fail on the fault
   * - ``status``
     - ``drawn``, ``equivalent: <reason>``, ``gone`` or ``does-not-build``

The table is committed before any run of its rows. A later draw only appends rows. A row is never
deleted and never rewritten, except that its status changes in three cases:

- ``gone`` is set by a run when the line at the recorded number no longer equals the recorded
  text.
- ``does-not-build`` is set by a run when the build step fails on the copy with the fault while it
  passes on the copy without it.
- ``equivalent: <reason>`` is set by hand, with ``tools/mutants.py equivalent --id ID --reason
  TEXT``, once the fault has been shown to leave every output unchanged. A new row is then drawn
  in the same area.

Rows in any of these states stay in the table and are listed by every run, but they are not
judged.

Running
-------

``tools/mutants.py run`` judges every row in the ``drawn`` state, or those named after ``--ids``.
For each row it copies the tracked files (``git ls-files``) into ``build/mutants/<id>/``, checks
the recorded line, writes the mutated line, runs the build step and then runs the row's check in
the copy with ``BUILD`` set to ``build/`` inside the copy.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Files
     - Build step
   * - RTL
     - ``verilator --lint-only -Wno-fatal`` with ``slab_top`` as top, so only errors count
   * - ``flow/synth.tcl``
     - ``make synth``
   * - ``mk/flow.mk``
     - ``make -n`` on the check
   * - ``constraints/slab.lpf``
     - none

Every check that a run needs, and every build step, is also run once on a copy without any fault.
A check that fails there cannot judge a fault, so its rows count as failures and the table is
left alone. A check that is stopped by the time-out (900 s by default) on a faulty copy counts as
failed, so the fault is killed.

The run prints one line per row and closes with ``N passed, N failed``. A killed fault is a
pass. A surviving fault, a fault that could not be judged, fewer than three judged faults, and no
judged fault in the constraint and flow area are each one failure. The exit status is non-zero on
any failure. Results go to ``build/mutants/results.tsv`` and the output of each copy's check to
``build/mutants/<id>/check.log``.

``--untracked`` adds the untracked files that git does not ignore to each copy. It is meant for a
working tree in which parts of the design have not been committed yet, and CI does not use it.

Make targets
------------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Rows
   * - ``mutants``
     - the rows in ``MUTANTS_CI`` of ``mk/mutants.mk``, run by CI
   * - ``mutants-all``
     - every row in the ``drawn`` state
   * - ``mutants-proof``
     - the equivalence of ``m004``, ``m015`` and ``m023``, with a row and a control that must fail
   * - ``mutants-proof-ctrl``
     - the equivalence of ``m019`` at a short power-up wait, with ``m020`` as the row that must fail

``mutants`` and ``mutants-all`` run at most three copies at a time (``MUTANTS_JOBS``). The first
four CI rows were fixed before any row had been run: the first row of the first draw in each of
the flow, host, link and common areas. ``m014`` was added to them after its first run, because it
is the only row judged by the clock check. ``m017`` and ``m022`` were added after their first runs
as the render and SDRAM rows. ``m022`` is judged by the arbiter bench alone, which takes a few
seconds. ``m017`` is judged by ``test-engine``, whose fault-free copy takes about 90 s, because the
ray-engine bench runs at the ci size (8 beams, 16 samples, 16 x 16 pane). Both run beside the
synthesis of the full design for the flow row and its fault-free copy, which still sets the time
of the target. One run of ``make mutants BUILD=<dir> MUTANTS_JOBS=3`` on commit cc73895 took
359 s and closed with ``7 passed, 0 failed``, with the flow row at 255 s and its fault-free copy
at 280 s.

``mutants-proof`` writes the faulty copy of a row's file with ``tools/mutants.py apply``, puts it
beside the unmodified port in ``tests/cases/mutants/qspi_port_miter.sv``, and proves with
SymbiYosys (``abc pdr``) that every output of the two ports stays equal for every input sequence
that starts with a reset. The miter leaves the faulty copy's registers without a reset free at the
start, so a missing reset value is covered. It passes on ``m004`` and fails on ``m012`` with a
counterexample of 30 cycles, which shows that the miter can fail.

Faults that touch no reset path are compared by Yosys instead. The target reads the unmodified
engine files and the faulty copy of one module, flattens both, matches their signals by name
(``equiv_make``) and proves every match with ``equiv_simple`` and ``equiv_induct``. ``m015`` and
``m023`` prove. The control is the gather with its last shift one bit short (``>>> 7`` in place of
``>>> 8``), and it must leave unproven cells, 16 of them on ``sample``. A Yosys run that stops for
any other reason is a failure. The whole target took 33 s in one run on the tree of commit
cc73895 and closed with ``mutants-proof: 5 passed, 0 failed``.

``mutants-proof-ctrl`` puts the faulty SDRAM controller beside the unmodified one in
``tests/cases/mutants/sdram_ctrl_miter.sv``. Its outputs are registered, so they are compared from
the first edge after the reset on. At the power-up wait of the design (``INIT_CYCLES`` = 20,000)
``abc pdr`` did not decide the miter of ``m019`` within 900 s, so the target cuts the wait to 3
cycles. ``m019`` proves, and ``m020`` fails with a counterexample of 29 cycles, which shows that
the miter can fail. One run on the tree of commit cc73895 with this target
added took 354 s and closed with ``mutants-proof-ctrl: 2 passed, 0 failed``. The target is not
part of CI because of that time.

Current table and results
-------------------------

The table holds 25 rows from 18 draws. The draw commands, with their seeds and options, are the
comment lines of the table. Seven rows are not judged: ``m004``, ``m015``, ``m019``, ``m021``
and ``m023`` are equivalent, and the lines of ``m008`` and ``m011`` are gone. The results below
come from one run of ``make mutants-all BUILD=<dir> MUTANTS_JOBS=3`` on the tree of commit
cc73895, with tracked files only. Every check passed on its fault-free copy first
(``clocks-check`` in 0 s, ``mutants-arbiter`` in 0 s, ``mutants-sdram-ctrl`` in 92 s,
``pins-check pack-check`` in 266 s, ``test-common`` in 21 s, ``test-engine`` in 84 s,
``test-host`` in 53 s, ``test-link`` in 58 s, ``test-render`` in 135 s, ``test-video`` in 34 s).
The run took 1,286 s and closed with ``17 passed, 1 failed``. The failure is ``m020``, which
survived. Times are wall-clock per faulty copy, build step included, with three copies at once on
a machine shared with other jobs (a load of about 8 on 15 cores).

.. list-table::
   :header-rows: 1
   :widths: 8 30 14 6 12 8 22

   * - Row
     - Line
     - Operator
     - CI
     - Result
     - Time
     - Failing step
   * - m001
     - ``constraints/slab.lpf:52``
     - io-type
     - yes
     - killed
     - 254 s
     - pin checker
   * - m002
     - ``constraints/slab.lpf:162``
     - io-type
     -
     - killed
     - 247 s
     - pin checker
   * - m003
     - ``rtl/host/reg_file.sv:217``
     - reset-value
     - yes
     - killed
     - 61 s
     - port bench, Icarus only
   * - m004
     - ``rtl/host/qspi_port.sv:58``
     - reset-value
     -
     - equivalent, proved
     -
     -
   * - m005
     - ``rtl/link/link_watchdog.sv:66``
     - constant
     - yes
     - killed
     - 57 s
     - link bench, Icarus
   * - m006
     - ``rtl/link/link_rx.sv:112``
     - constant
     -
     - killed
     - 60 s
     - link bench, Icarus
   * - m007
     - ``rtl/video/line_buffer.sv:97``
     - constant
     -
     - killed
     - 35 s
     - video bench, both simulators
   * - m008
     - ``rtl/common/async_fifo.sv:67``
     - logical
     -
     - gone
     -
     -
   * - m009
     - ``flow/synth.tcl:3``
     - drop-flag
     -
     - killed
     - 519 s
     - pin checker finds no netlist
   * - m010
     - ``mk/flow.mk:3``
     - alter-flag
     -
     - killed
     - 283 s
     - utilisation check of the pack log
   * - m011
     - ``rtl/host/reg_file.sv:272``
     - constant
     -
     - gone
     -
     -
   * - m012
     - ``rtl/host/qspi_port.sv:78``
     - constant
     -
     - killed
     - 84 s
     - port bench, both simulators
   * - m013
     - ``rtl/common/reset_sync.sv:15``
     - constant
     - yes
     - killed
     - 28 s
     - common bench, both simulators
   * - m014
     - ``constraints/slab.lpf:5``
     - frequency
     - yes
     - killed
     - 0 s
     - clock check
   * - m015
     - ``rtl/render/engine_coord.sv:64``
     - constant
     -
     - equivalent, proved
     -
     -
   * - m016
     - ``rtl/render/engine_coord.sv:127``
     - constant
     -
     - killed
     - 89 s
     - ray-engine bench, both simulators
   * - m017
     - ``rtl/render/engine_coord.sv:125``
     - relational
     - yes
     - killed
     - 95 s
     - ray-engine bench, both simulators
   * - m018
     - ``rtl/sdram/sdram_ctrl.sv:298``
     - constant
     -
     - killed
     - 438 s
     - controller bench times out at every corner
   * - m019
     - ``rtl/sdram/sdram_ctrl.sv:188``
     - constant
     -
     - equivalent, argued
     -
     -
   * - m020
     - ``rtl/sdram/sdram_ctrl.sv:80``
     - constant
     -
     - survived, listed miss
     - 103 s
     -
   * - m021
     - ``rtl/render/volume_loader.sv:56``
     - constant
     -
     - equivalent, argued
     -
     -
   * - m022
     - ``rtl/sdram/sdram_arbiter.sv:83``
     - constant
     - yes
     - killed
     - 4 s
     - arbiter bench
   * - m023
     - ``rtl/render/engine_interp.sv:98``
     - relational
     -
     - equivalent, proved
     -
     -
   * - m024
     - ``rtl/render/volume_loader.sv:101``
     - condition
     -
     - killed
     - 155 s
     - render-unit bench and render case
   * - m025
     - ``rtl/sdram/sdram_phy.sv:83``
     - constant
     -
     - killed
     - 88 s
     - controller bench, three corners and nominal

Note that ``m003`` (the reset of ``replay_record`` removed) is caught by the Icarus run alone.
Verilator starts every register at zero, which is the value the reset would have given.

``m004`` removes the reset of ``shift_in`` in the quad-SPI port. Every bit of ``shift_in`` that
reaches ``word_in`` at counts 1, 5 and 13 is written by an earlier rising edge of the same frame,
so the reset value never reaches an output. ``make mutants-proof`` now proves this for every input
sequence. ``m011`` was drawn in its place, and after an edit of ``rtl/host/reg_file.sv`` moved its
line from 272 to 270, ``m012`` was drawn in place of ``m011``.

``m012`` moves the register write of a frame from count 13 to count 14. A write frame of two
command, four address and eight data nibbles then ends before the write, so the port bench reads
zero back from the registers it wrote and times out, in both simulators. The miter of
``mutants-proof`` finds the same difference at the port in 30 cycles.

``m010`` changes ``--85k`` to ``--45k`` in ``DEVICE_FLAGS``. ``--pack-only`` places nothing and
does not fail on a device that is too small, but the utilisation check of ``pack-check``
(``tools/check_utilisation.py``) fails on the overflow in the pack log::

   Info: 	              DP16KD:     147/    108   136%
   Info: 	          MULT18X18D:      99/     72   137%

In the first run of every row, before that check existed, ``m010`` survived. ``m010`` is not a CI
row. The m008 line of ``rtl/common/async_fifo.sv`` was removed by the FIFO rework, so the row is
``gone`` and ``m013`` (seed 2, ``rtl/common/reset_sync.sv``) replaced it in CI.

``m014`` halves the FREQUENCY of clk27. The pin and pack checks pass on it, because neither reads a
FREQUENCY line. The clock check fails on the input of PLL B, on its VCO (297 MHz, below the
400 MHz limit) and on the frequency and period of clk_pixel.

Render and SDRAM rows
---------------------

The render rows were drawn from the coordinate, gather and loader files (``engine_coord.sv``,
``engine_interp.sv``, ``volume_loader.sv``), and the SDRAM rows from the arbiter and the read
path of the controller and the PHY (``sdram_arbiter.sv``, ``sdram_ctrl.sv``, ``sdram_phy.sv``).
Every equivalent row was followed by a draw of one more row from the same files. ``m022`` was
drawn from the arbiter alone, because the first draw put all three SDRAM rows in the controller.

``m016`` and ``m017`` move the edge of the valid sample range by one step (``w_fx >= 1`` and
``u_fx <= BEAM_LIMIT``). The ray-engine bench flags the valid bit of single samples at the edge
of the volume (``FAIL ray 38 sample 9 valid expected 1 got 0`` for ``m016``), on four of the
twelve Verilator vectors and on one or two of the four Icarus vectors.

``m018`` waits for ``wait_count == '1`` after the mode register write. The counter stops at zero,
so the controller never leaves initialisation and the controller bench times out at every corner.
The time-outs make it the slowest SDRAM row. ``m025`` holds the input DDR registers of the PHY in
reset, so every read returns zero, calibration fails at the nominal, fast, slow and late corners,
and the read data are wrong. The beyond corner expects a failed calibration and passes. ``m022``
sets a second grant bit beside the granted port, which the arbiter bench reports on its first
case. ``m024`` inverts the end test of the loader, so it stops after the first word, and the
render-unit bench and the render case both fail.

``m020`` changes the fourth calibration word from ``C33C`` to ``C33D``. It survived, and it is a
listed miss. The fault is not equivalent, because the word is driven on DQ during the
calibration write. It does not change what calibration finds, because the write and the compare
take the word from the same function and the eight words stay distinct, so every corner picks
the same capture cycle. The controller bench does not compare the words that the controller
writes during calibration with the intended pattern, and that is the check that would catch it.

``m015`` widens the dividend port of the divider to 17 bits. The 16-bit ``k_scale`` is
zero-extended into it, and the divider widens the dividend to its 20-bit remainder at the first
stage, so every stage sees the same value. Its first run (on commit 1e24dea) counted it killed,
but only because the Verilator build of the ray-engine bench stops on the width warning. The
Icarus bench of ``spheres-a-p0`` passes on it, and ``mutants-proof`` proves the synthesised
coordinate unit equivalent. This is a gap of the operator list: a parameter given in an instance
is a width as often as a value, and the ``constant`` operator does not tell them apart.

``m023`` runs the last loop of the gather's second lerp once more, with an index of 2 on
two-element arrays. The standard ignores a write out of range and Yosys does the same, so the
netlist is unchanged, as ``mutants-proof`` shows. Its first run (on commit 2a01dc5) counted it
killed, because the Verilator arithmetic bench failed on 19,912 of 60,000 checks while the
Icarus bench passed. Verilator does not ignore that write, so the two simulators differ on it.

``m019`` resets ``burst_write`` to one instead of zero. ``burst_write`` is read only in
``S_ACTIVATE``, ``S_COLUMN`` and ``S_PRECHARGE``, and the only way into these states is through an
``S_IDLE`` branch that loads ``burst_write``. ``m021`` resets the
loader's ``half`` counter to all ones. ``half`` is read only in the ``active`` branch, ``active``
is set only by ``start``, and ``start`` loads ``half`` with zero. Both survived their first run
(on commits 1e24dea and 733094f), and both are equivalent by these arguments. For ``m019``,
``mutants-proof-ctrl`` also proves the miter with the power-up wait cut to 3 cycles. The fault
touches no register that depends on the length of the wait, so the argument covers the design's
own wait.

The tool's own failure paths were run once each on scratch tables. A row whose recorded text no
longer matched its line was set to ``gone`` and the run closed with ``0 passed, 2 failed`` (no
fault judged, none in the flow area). A row naming a make target that does not exist, in a copy
that lacked the uncommitted units, was reported as not judged and left in the ``drawn`` state.

The draw options were run the same way. A range without a file, a file outside the area and an
expression that does not compile each stopped the draw, and a range that held one candidate line
stopped a draw of two rows with ``only 1 free lines``.
