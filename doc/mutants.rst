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
``doc/sdram.rst``, all in Icarus, and then the fault campaign of the bus test (``controller-faults``
of ``make test-sdram``), which is the only part of the controller bench that names a faulty line. The three targets are defined in ``mk/mutants.mk`` and use the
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
     - the bench of the link FIFO's write side first (``make test-link-fifo``, a few seconds),
       then the scenarios ``resets`` and ``link_loss`` and the render of ``spheres-a``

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
     - ``drawn``, ``miss: <reason>``, ``equivalent: <reason>``, ``gone`` or ``does-not-build``

The table is committed before any run of its rows. A later draw only appends rows. A row is never
deleted and never rewritten, except that its status changes in three cases:

- ``gone`` is set by a run when the line at the recorded number no longer equals the recorded
  text.
- ``does-not-build`` is set by a run when the build step fails on the copy with the fault while it
  passes on the copy without it.
- ``equivalent: <reason>`` is set by hand, with ``tools/mutants.py equivalent --id ID --reason
  TEXT``, once the fault has been shown to leave every output unchanged. A new row is then drawn
  in the same area.
- ``miss: <reason>`` is set by hand on a row that survived its check and is not shown equivalent.
  It names what the tests lack. The row stays live and is judged by every run.

Rows in the last three states stay in the table and are listed by every run, but they are not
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
left alone. A check that the tool stops at its time-out (900 s by default, 1,800 s from the make targets)
leaves the fault undecided,
which is a failure of the run. A bench that stops at its own time limit inside the check fails
that check, and the fault is killed.

The run prints one line per row and closes with ``N passed, N failed``, followed by ``, N listed
misses`` and a ``listed miss: <id>: <reason>`` line for each row in the ``miss`` state that
survived again. Such a row counts neither as a pass nor as a failure, and one that is killed
says so and must go back to ``drawn``. A killed fault is a pass. A surviving fault, a fault that could not be judged, fewer than three judged faults, and no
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
     - the equivalence of ``m004``, ``m015``, ``m023``, ``m037`` and ``m038``, each miter with a row or
       a control that must fail
   * - ``mutants-proof-ctrl``
     - the equivalence of ``m019`` at a short power-up wait and without the bus test, with ``m020``
       as the row that must fail
   * - ``mutants-proof-fifo``
     - the equivalence of ``m033`` on the write side of the link FIFO, with a control that must fail

``mutants`` and ``mutants-all`` run at most three copies at a time (``MUTANTS_JOBS``). The first
four CI rows were fixed before any row had been run: the first row of the first draw in each of
the flow, host, link and common areas. ``m014`` was added to them after its first run, because it
is the only row judged by the clock check, and ``m012`` replaced ``m003`` when that line was
gone. The other rows were added after their first runs, one for each area that had none:

- ``m036`` (render), judged by ``mutants-interp``, the arithmetic bench of the engine, which
  replaced ``m017`` of ``test-engine`` when the coordinate unit moved that line,
- ``m022`` (SDRAM), judged by the arbiter bench alone, which takes a few seconds,
- ``m026`` (top level), judged by the clock check, which reads the sources and needs no
  synthesis or simulation,
- ``m039`` (minimum intensity), judged by ``mutants-tb-min``, the slowest check of the set, because
  of the bench build, which replaced ``m028`` when the compositor moved that line,
- ``m030`` (gray map), judged by ``test-render`` first, which fails on it within about three
  minutes, so ``mutants-tb-map`` is built only for its fault-free copy.

Release 1.2 added one killed row for each of its four functions, each judged by a unit bench
(times from the run of the release 1.2 rows below, three copies at once on a load of about 17):

- ``m043`` (test patterns), the walking one shifted from ``80_0000`` to ``80_0001``, judged by
  ``test-video`` (108 s, fault-free copy 114 s),
- ``m044`` (bus test), ``test_finished`` reset to 1, so the test ends before it starts, judged by
  ``mutants-sdram-ctrl`` (342 s, fault-free copy 169 s),
- ``m047`` (lane counts), a loss counted after six bad bytes instead of four, judged by
  ``test-link`` (131 s),
- ``m049`` (volume spacing), ``spacing_refusals`` reset to all ones, judged by ``test-link``
  (129 s).

The two link rows share the fault-free copy of ``m005``. The four rows add two fault-free copies
and four faulty ones, about 990 s of copy time in all. One run of ``make mutants BUILD=<dir>
MUTANTS_JOBS=3`` on commit 25eb660, on a load of about 8, took 1,107 s and closed with ``14 passed,
0 failed``. Its longest copies were the faulty ``m044`` (324 s), the fault-free ``test-render
mutants-tb-map`` (421 s), the pin and pack checks (244 s and 232 s) and the two copies of
``mutants-tb-min`` (251 s and 250 s), so the list is now set by its total copy time rather than by
``m039``.

One run of ``make mutants BUILD=<dir> MUTANTS_JOBS=3`` on commit 22351e3 took 1,645 s and
closed with ``10 passed, 0 failed``. The minimum-intensity row set that time. Its fault-free copy
took 725 s and its faulty copy reached the tool's time-out of 900 s, which that version of the
tool counted as a kill, because the check then also ran an Icarus render of ``behind-probe-min``.
The ci suite now gives its Icarus run to ``behind-probe``, which ``--only`` leaves out of this
check, and a tool time-out is no longer a kill. The bench checks of the planted bugs
(``mutants-tb-min``, ``mutants-tb-map``, ``mutants-tb-top``) compiled the Verilator bench at -O0
for a while, because the scenario code of the testbench then compiled to one C++ function that
took over ten minutes at the default optimisation on a loaded machine; at -O0 the bench built in
about 1.5 minutes and ran about seven times slower. On the tree of b8573f4 with that change,
``mutants-tb-min`` passed its fault-free copy in 5 min 21 s and ``mutants-tb-top`` in 4 min 17 s.
Each scenario now runs from an initial block of its own, the ci bench builds in about 71 s at the
default -Os, and the bench checks use that build again.

``mutants-proof`` writes the faulty copy of a row's file with ``tools/mutants.py apply``, puts it
beside the unmodified port in ``tests/cases/mutants/qspi_port_miter.sv``, and proves with
SymbiYosys (``abc pdr``) that every output of the two ports stays equal for every input sequence
that starts with a reset. The miter leaves the faulty copy's registers without a reset free at the
start, so a missing reset value is covered. It passes on ``m004`` and fails on ``m012`` with a
counterexample of 30 cycles, which shows that the miter can fail.

The volume loader has a miter of its own (``tests/cases/mutants/volume_loader_miter.sv``). Its
``load_addr`` and ``load_pair`` have no reset and copy the state one edge late, so the miter holds
the reset for two edges and compares every output after them. It runs at 4 beams and 4 samples,
because ``abc pdr`` did not decide it within 15 minutes at the full size nor at the ci size (8 beams,
16 samples). The size only sets the widths of the word counters and the constants they are compared
with, and no part of the argument for ``m037`` below depends on it. ``m037`` proves, and ``m024``
(the inverted end test of the loader) fails at step 5.

Faults that touch no reset path are compared by Yosys instead. The target reads the unmodified
engine files and the faulty copy of one module, flattens both, matches their signals by name
(``equiv_make``) and proves every match with ``equiv_simple`` and ``equiv_induct``. ``m015`` and
``m023`` prove. The control is the gather with its last shift one bit short (``>>> 8`` in place of
``>>> 9`` since the lerp weights gained their ninth bit), and it must leave unproven cells on
``sample``. A Yosys run that stops for
any other reason is a failure. The whole target took 33 s in one run on the tree of commit
cc73895 and 44 s on that of commit 6062350, and closed with ``mutants-proof: 5 passed, 0 failed``
both times.

``m038`` changes the compare that feeds only the selection of ``peak_2`` in the compositor. The
compositor holds the opacity table, and Yosys cannot model that memory in ``equiv_simple`` and did
not finish ``equiv_induct`` on the mapped memory within 15 minutes, so the target proves the one
function the row changes. Both copies are matched by name with ``higher`` left out, because a
match would turn the changed compare into an assumption, and ``equiv_simple`` proves the next value
of ``peak_2`` equal for every value of the registers it reads. No other line differs, so this is a
proof of the whole module. The control swaps the compare to ``<`` and leaves all 16 bits of
``peak_2`` unproven. With the loader miter and this step the target closed with ``mutants-proof:
9 passed, 0 failed`` in about one minute on the tree of commit 955f2f8.

``mutants-proof-ctrl`` puts the faulty SDRAM controller beside the unmodified one in
``tests/cases/mutants/sdram_ctrl_miter.sv``. Its outputs are registered, so they are compared from
the first edge after the reset on. At the power-up wait of the design (``INIT_CYCLES`` = 20,000)
``abc pdr`` did not decide the miter of ``m019`` within 900 s, so the target cuts the wait to 3
cycles. ``m019`` proves, and ``m020`` fails with a counterexample of 29 cycles, which shows that
the miter can fail. One run on the tree of commit cc73895 with this target
added took 354 s and closed with ``mutants-proof-ctrl: 2 passed, 0 failed``. The target is not
part of CI because of that time.

Since the bus test entered the controller, ``abc pdr`` no longer decides ``m019`` within the
1,800 s of the target. Both copies therefore leave the test out with two line substitutions, so
that the test launches no burst and finishes one cycle after it starts. The target fails when the
substitutions do not change exactly two lines of ``sdram_ctrl.sv``. This is sound for ``m019``,
because the one path that the substitutions remove, the test's branch from ``S_IDLE`` into
``S_ACTIVATE``, loads ``burst_write`` like every other branch into that state, so the argument for
the row holds there and the proof covers the rest. The miter itself is unchanged and still does
not compare ``bus_test_result``. One run of the target as committed in 629f74b took 337 s
and closed with ``mutants-proof-ctrl: 2 passed, 0 failed``, ``m020`` failing at step 29.

``mutants-proof-fifo`` cuts the write side of the link FIFO out of ``slab_top.sv`` with
``tools/link_fifo_write_wrap.py``: the lines from the declaration of ``link_fifo_wr_en`` to the end
of the ``link_fifo`` instance, copied unchanged into a module of their own, once from the design and
once from the faulty copy that ``tools/mutants.py apply`` writes. The script fails when it does not
find that region exactly once. ``tests/cases/mutants/link_fifo_write_miter.sv`` puts the two beside
each other on two free clocks (``multiclock on``), with both resets asserted at the start and free
afterwards, and asserts that the full flag given to the receiver, the FIFO's full flag, both used
counts, the empty flag and the write that the FIFO takes (enable without full) stay equal, and the
data of every write taken. The memory is read by nothing in the miter, so Yosys removes it. ``m033``
proves. The control is a write enable that stays set once set (``link_fifo_wr_en <= link_wr_en ||
link_fifo_wr_en``), which fails with a counterexample of 7 steps, so the miter sees an extra write.
One run on the tree of commit 4cceef9 took 161 s, most of it the proof of ``m033``, and closed with
``mutants-proof-fifo: 2 passed, 0 failed``. A first control, the early-full level moved from 4092
to 4091, was not decided by ``abc pdr`` in 20 minutes, because its counterexample must first fill
the 4096 entries; it was replaced by the control above before the target was committed. The target
is part of CI.

Current table and results
-------------------------

The table holds 68 rows from 47 draws. The draw commands, with their seeds and options, are the
comment lines of the table. Twenty-three rows are not judged. Fourteen are equivalent (``m004``,
``m015``, ``m019``, ``m021``, ``m023``, ``m027``, ``m031``, ``m033``, ``m037``, ``m038``,
``m042``, ``m058``, ``m060`` and ``m063``), and the lines of ``m003``, ``m006``, ``m008``, ``m011``, ``m016``, ``m017``, ``m028``, ``m029`` and
``m034`` are gone. ``m061`` is the one listed miss. ``m020`` and ``m033`` were listed misses until
commit 4cceef9, which added the check that kills ``m020`` and the proof that ``m033`` is
equivalent, and drew ``m034`` in the place of ``m033`` (below).

One run of ``make mutants-all BUILD=<dir> MUTANTS_JOBS=2`` on the tree of commit 935ed32, beside a
release run on the same machine (a load of about 16 on 15 cores), judged every live row and closed
with ``23 passed, 0 failed`` in 58 min 55 s. Every check passed on its fault-free copy first.

The results of ``m001`` to ``m025`` below come from one run of ``make mutants-all BUILD=<dir>
MUTANTS_JOBS=3`` on the tree of commit cc73895, with tracked files only. Every check passed on its fault-free copy first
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
     -
     - killed, then gone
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
     - yes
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
     - killed (survived on cc73895)
     - 175 s
     - controller bench, calibration pattern at CHECK_ADDR (commit 4cceef9)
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
Verilator starts every register at zero, which is the value the reset would have given. The
rework of the host port for the gray map moved its line from 217 to 252, so the next run set it
``gone``, and ``m012``, the other live host row, took its place in CI.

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

``m020`` changes the fourth calibration word from ``C33C`` to ``C33D``. It survived the run on
cc73895 and was a listed miss. The fault is not equivalent, because the word is driven on DQ
during the calibration write. It does not change what calibration finds, because the write and
the compare take the word from the same function and the eight words stay distinct, so every
corner picks the same capture cycle. Since commit 4cceef9 the controller bench reads the eight
words at CHECK_ADDR from the SDRAM model after calibration and compares them with the pattern of
``doc/sdram.rst``, written out in the bench. One run of ``tools/mutants.py run --ids m020 m034`` on
that commit (two copies at once) killed it in 175 s: word 3 read ``C33D`` where the pattern has
``C33C``. The fault-free copy passed first, and ``make test-sdram`` passed the new check at the
nominal, fast, slow, late and beyond boards.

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

Top-level, minimum-intensity and gray-map rows
----------------------------------------------

These rows were drawn on the tree that carries minimum intensity and the gray map (commit
bcc6d67 and later), each draw aimed with ``--file``, ``--lines`` or ``--match`` and given its
check with ``--check``:

- the PLL dividers and phases of ``slab_clocks.sv`` (``--match '_DIV\(|_CPHASE\('``), judged by
  the clock check,
- the fence block of the link FIFO's write side in ``slab_top.sv`` (lines 154 to 163), judged by
  ``mutants-tb-top``,
- the lines of ``engine_composite.sv`` that name ``minimum`` or ``higher``, judged by
  ``mutants-tb-min``,
- the lines of ``fb_writer.sv`` and ``render_pass.sv`` that name a map, the lookup or the
  no-data bit, judged by ``test-render`` and then ``mutants-tb-map``.

Each row was run once with ``tools/mutants.py run``, ``m026`` to ``m031`` together (commit
89b32c9, three copies at once, 1,299 s, ``4 passed, 2 failed``), then ``m032`` (commit cf339ad)
and ``m033`` (commit b49cc49) alone. Every check passed on its fault-free copy first
(``clocks-check`` in 0 s, ``mutants-tb-top`` in 177 s, ``mutants-tb-min`` in 640 s,
``test-render mutants-tb-map`` in 399 s).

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
   * - m026
     - ``rtl/top/slab_clocks.sv:43``
     - constant
     - yes
     - killed
     - 3 s
     - clock check, CLKOS2 phase of PLL A
   * - m027
     - ``rtl/top/slab_top.sv:158``
     - constant
     -
     - equivalent, argued
     -
     -
   * - m028
     - ``rtl/render/engine_composite.sv:95``
     - constant
     - yes
     - killed
     - 831 s
     - all 12 minimum cases, Verilator and Icarus
   * - m029
     - ``rtl/render/engine_composite.sv:118``
     - constant
     -
     - killed
     - 898 s
     - all 12 minimum cases, Verilator and Icarus
   * - m030
     - ``rtl/render/fb_writer.sv:84``
     - constant
     - yes
     - killed
     - 187 s
     - render-unit bench
   * - m031
     - ``rtl/render/fb_writer.sv:135``
     - constant
     -
     - equivalent, argued
     -
     -
   * - m032
     - ``rtl/render/fb_writer.sv:198``
     - constant
     -
     - killed
     - 219 s
     - render-unit bench and both render cases
   * - m033
     - ``rtl/top/slab_top.sv:156``
     - reset-value
     -
     - equivalent, proved (survived on b49cc49)
     - 198 s
     -
   * - m034
     - ``rtl/top/slab_top.sv:162``
     - logical
     -
     - killed (commit 4cceef9; survived the scenarios alone)
     - 14 s
     - link FIFO write-side bench, words refused by a full FIFO

``m026`` sets the CLKOS2 phase of PLL A to 12 where the clock chapter has 11. ``m028`` flips the
comparison in mode 2 instead of mode 3, so a minimum-intensity plane is rendered as a maximum,
and ``m029`` no longer takes the first valid sample of a ray unconditionally. Both fail every minimum-intensity case. The
Icarus run in ``mutants-tb-min`` comes from the suite, which names its one Icarus render after
the first case it finds, here ``behind-probe-min``. It takes about ten minutes alone and sets
the time of the check. ``m030`` gives plane 1 the map of plane 0. The render-unit bench loads
different maps per plane and fails, while the two render cases of ``test-render`` pass, because
``map-invert-apex`` uses the same map on every plane. ``m032`` sets a marker bit in every pixel
word of the frame-buffer stream.

``m027`` resets the full flag of the link FIFO's write side to 0 instead of 1. The flag feeds only
``fifo_wr_full`` of ``link_rx``, which ignores it while ``fence_sdram`` is high, and that is the
same net that holds the flag in reset. In the first cycle after the fence, ``in_volume``,
``beam_in_volume``, ``abort_pending`` and ``start_due`` are still clear, so no write and no branch
reads the flag, and the next edge loads the same value into both copies. ``m031`` resets the
writer's ``nodata`` to 1. ``nodata`` is loaded from the engine result in every cycle out of
reset, and its reset value travels down the lookup pipeline beside ``take``, which resets to 0,
so it reaches ``mapped_pixel`` only in a cycle whose pixel is neither kept nor written. Both
survived their run and are equivalent by these arguments, and ``m032`` and ``m033`` were drawn
after them.

``m033`` removes the reset of ``link_fifo_wr_en``, so a fence that rises in a write cycle leaves
the enable high until the first clk_link edge after the fence. It survived its run on b49cc49 and
was a listed miss, because the argument for its harmlessness had not been completed. The FIFO
never takes that enable: its write side resets ``wr_full`` to 1 and keeps it there until the
partner's alive level has crossed its two-flop synchroniser, which is reset with the write side,
so the full flag can fall at the third edge after the reset at the earliest, while the held
enable lasts only until the first. ``make mutants-proof-fifo`` proves this for every input
sequence on two free clocks (above), so the row was set to equivalent on commit 4cceef9, and a
new row was drawn from the same lines with the next seed.

``m034`` is that row. It turns the early full flag given to the receiver from ``link_fifo_full ||
link_fifo_used >= 4092`` into ``&&``, so the receiver sees the FIFO full only when it already is,
and the word in the write register, and the next, meet a full FIFO and are lost. Its first run, on the working tree before commit
4cceef9, when ``mutants-tb-top`` still ran the scenarios alone, survived (214 s), because at the design's rates
the link FIFO never fills in them: its depth is about six times the longest wait of the ring
writer (``doc/link.rst``). The write-side bench of ``make test-link-fifo`` stalls its reader until
the FIFO fills, and fails on the fault with 1,797 words refused and 1,298 out of order. In
``mutants-tb-top``, which now runs that bench first, the run on 4cceef9 killed the fault in 14 s.
The bench passes on ``m033``, whose held enable meets a full FIFO but is never a word of the
receiver.

The top-level scenario ``fifo_overflow`` kills ``m034`` as well. On its bench with a 16-entry link
FIFO, the fault-free copy overflows on the second of its placed bursts, counts one overflow and
discards the volume. With ``m034`` in a copy of the integration tree of 06ea785, all eight bursts
fill the FIFO to 16 entries and lose words there, none is counted as an overflow, and every volume
is counted good, so ``a burst overflowed the link FIFO of 16 entries`` fails (25.4 s). The line was
changed by hand in the copy, because the row still holds the line with the fixed threshold 4092,
which ``LINK_FIFO_ADDR_BITS`` has replaced, and ``tools/mutants.py`` sets such a row to ``gone``. The scenario is not in ``mutants-tb-top``, whose job list names the ordinary bench
only.

The tool's own failure paths were run once each on scratch tables. A row whose recorded text no
longer matched its line was set to ``gone`` and the run closed with ``0 passed, 2 failed`` (no
fault judged, none in the flow area). A row naming a make target that does not exist, in a copy
that lacked the uncommitted units, was reported as not judged and left in the ``drawn`` state.

The draw options were run the same way. A range without a file, a file outside the area and an
expression that does not compile each stopped the draw, and a range that held one candidate line
stopped a draw of two rows with ``only 1 free lines``.

Release 1.2 rows
----------------

The release 1.2 changes to ``link_rx.sv``, the coordinate unit and the compositor moved the lines
of ``m006``, ``m016``, ``m017``, ``m028`` and ``m029``, and the early-full level of ``m034`` became
a parameter, so a run set these six rows ``gone``. ``m035`` to ``m040`` were drawn in their places
with the same draw commands and the next seeds. One run of ``tools/mutants.py run --ids m035 m036
m037 m038 m039 m040`` killed ``m036``, ``m039`` and ``m040``, which took the CI places of ``m017``
and ``m028``. The other three survived and were judged as follows.

``m035`` removes the reset of ``crc_done`` in ``link_rx.sv``. It is not equivalent, because a link
reset asserted in the one cycle in which ``crc_done`` is high leaves it high while ``crc_good``
resets to 0, and the first edge after the reset counts a CRC error. The link bench asserted its reset in
mid-volume after a fixed number of cycles, which never met that cycle. It now waits for a falling
clock edge with ``crc_done`` high before it asserts the reset, and fails ``good after link reset:
crc_errors 1, expected 0`` on the fault. The fault-free bench passes (27,200 checks), and the run
below killed the row in 140 s.

``m037`` resets the loader's ``row_base`` to all ones. ``row_base`` is read only in the ``active``
branch, ``active`` is set only by ``start``, and ``start`` loads ``row_base`` with zero in the same
cycle, so the reset value never reaches an output. ``make mutants-proof`` proves it on the loader
miter above. ``m041`` was drawn in its place.

``m038`` turns the compare ``sample_1 > peak_1`` into ``>=``. The two differ only when the sample
equals the peak, and then both branches of the ``peak_2`` selection carry the same value.
``make mutants-proof`` proves the next value of ``peak_2`` equal (above), and ``m064`` was drawn in
its place.

New draws
~~~~~~~~~

Each function of release 1.2 got two rows from a draw aimed at its own lines, with the check that
the tool picks for the file:

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Function
     - Draw options
     - Rows
   * - test patterns
     - ``--area rtl/video --file rtl/video/video_unit.sv --lines 189-241 --lines 260-261``
     - ``m042``, ``m043``
   * - bus test
     - ``--area rtl/sdram --file rtl/sdram/sdram_ctrl.sv --lines 414-626``
     - ``m044``, ``m045``
   * - lane status
     - ``--area rtl/link --file rtl/link/link_lane.sv --lines 91-114``
     - ``m046``, ``m047``
   * - volume spacing
     - ``--area rtl/link --file rtl/link/link_rx.sv --match 'spacing|start_accepted'``
     - ``m048``, ``m049``

The tool takes one RTL folder per draw, so the random rows across the design were drawn as two
rows from each of the seven RTL folders, all with seed 12 and without ``--file``, ``--lines`` or
``--match`` (``m050`` to ``m063``). The rows of ``rtl/top`` were given ``mutants-tb-top`` with
``--check``, because the default ``test-tb`` runs the whole ci suite four jobs at a time.

The bus test rows are judged by ``mutants-sdram-ctrl``, which now runs the fault campaign of the
bus test after the five boards. The campaign is the only part of the controller bench that sets a
fault in the SDRAM model, so without it a fault in the naming of a faulty line would pass.

The table was committed before the rows were run (commit 074185d). One run of
``tools/mutants.py run --ids m035 m041 ... m063 --jobs 3`` on that commit, beside other work on the
machine (a load of about 17 on 15 cores), passed every check on its fault-free copy first
(``mutants-sdram-ctrl`` in 169 s, ``mutants-tb-top`` in 307 s, ``test-common`` in 27 s,
``test-engine`` in 111 s, ``test-host`` in 101 s, ``test-link`` in 160 s, ``test-render`` in
216 s, ``test-video`` in 114 s) and closed with ``17 passed, 8 failed``. Seven rows survived, and
the run counted one more failure because it held no row of the flow area. The survivors were judged as follows, and the rows drawn
after them were run again with the two strengthened rows (below).

.. list-table::
   :header-rows: 1
   :widths: 7 26 11 17 5 13 7 14

   * - Row
     - Line
     - Operator
     - Check
     - CI
     - Result
     - Time
     - Failing step
   * - m035
     - ``rtl/link/link_rx.sv:158``
     - reset-value
     - test-link
     -
     - killed
     - 140 s
     - link bench, crc error counted after the link reset (commit 9448327)
   * - m041
     - ``rtl/render/volume_loader.sv:91``
     - arithmetic
     - test-render
     -
     - killed (survived on 074185d)
     - 220 s
     - render-unit bench, idle loader takes a waiting word (commit f7e2c5f)
   * - m042
     - ``rtl/video/video_unit.sv:203``
     - constant
     - test-video
     -
     - equivalent, argued
     - 101 s
     -
   * - m043
     - ``rtl/video/video_unit.sv:241``
     - constant
     - test-video
     - yes
     - killed
     - 108 s
     - video bench, walking one over a whole frame, both simulators
   * - m044
     - ``rtl/sdram/sdram_ctrl.sv:577``
     - constant
     - mutants-sdram-ctrl
     - yes
     - killed
     - 342 s
     - controller bench, bus test of 0 bursts, at every board and in the fault campaign
   * - m045
     - ``rtl/sdram/sdram_ctrl.sv:489``
     - constant
     - mutants-sdram-ctrl
     -
     - killed
     - 465 s
     - controller bench at every board and in the fault campaign
   * - m046
     - ``rtl/link/link_lane.sv:104``
     - constant
     - test-link
     -
     - killed
     - 152 s
     - link bench, stray count of every lane at 65,535
   * - m047
     - ``rtl/link/link_lane.sv:108``
     - arithmetic
     - test-link
     - yes
     - killed
     - 131 s
     - link bench, lane 2 loss not counted after the garbage
   * - m048
     - ``rtl/link/link_rx.sv:229``
     - condition
     - test-link
     -
     - killed
     - 123 s
     - link bench, FIFO entries of the back-to-back volumes
   * - m049
     - ``rtl/link/link_rx.sv:277``
     - constant
     - test-link
     - yes
     - killed
     - 129 s
     - link bench, spacing_refusals 4294967295 after the reset
   * - m050
     - ``rtl/common/reset_sync.sv:13``
     - constant
     - test-common
     -
     - killed
     - 23 s
     - common bench, reset_sync, both simulators
   * - m051
     - ``rtl/common/async_fifo.sv:78``
     - logical
     - test-common
     -
     - killed (survived on 074185d)
     - 24 s
     - common bench, wr_full against wr_used (commit d36f28e)
   * - m052
     - ``rtl/host/reset_ctrl.sv:54``
     - logical
     - test-host
     -
     - killed
     - 72 s
     - reset bench, divider domain not reset by reset_n
   * - m053
     - ``rtl/host/qspi_port.sv:87``
     - condition
     - test-host
     -
     - killed
     - 68 s
     - port bench, phase sweep reads, both simulators
   * - m054
     - ``rtl/link/link_lane.sv:76``
     - constant
     - test-link
     -
     - killed
     - 125 s
     - link bench, lane 2 stray count 5 where 4 are expected
   * - m055
     - ``rtl/link/link_lane.sv:101``
     - condition
     - test-link
     -
     - killed
     - 110 s
     - link bench, lane status held in reset, and synthesis fails on the inverted reset
   * - m056
     - ``rtl/video/video_unit.sv:277``
     - logical
     - test-video
     -
     - killed
     - 81 s
     - video bench, no whole frame timed
   * - m057
     - ``rtl/video/video_unit.sv:59``
     - constant
     - test-video
     -
     - killed
     - 100 s
     - video bench, frame length
   * - m058
     - ``rtl/render/engine_composite.sv:68``
     - constant
     - test-engine
     -
     - equivalent, argued
     - 88 s
     -
   * - m059
     - ``rtl/render/render_pass.sv:84``
     - arithmetic
     - test-render
     -
     - killed
     - 173 s
     - lint of the render folder (index out of range)
   * - m060
     - ``rtl/sdram/sdram_ctrl.sv:475``
     - constant
     - mutants-sdram-ctrl
     -
     - equivalent, argued
     - 108 s
     -
   * - m061
     - ``rtl/sdram/sdram_ctrl.sv:210``
     - constant
     - mutants-sdram-ctrl
     -
     - listed miss
     - 105 s
     -
   * - m062
     - ``rtl/top/slab_clocks.sv:105``
     - constant
     - mutants-tb-top
     -
     - killed
     - 511 s
     - scenarios resets, link_loss and spheres-a, PLL B held in reset
   * - m063
     - ``rtl/top/slab_clocks.sv:100``
     - constant
     - mutants-tb-top
     -
     - equivalent, argued
     - 234 s
     -
   * - m064
     - ``rtl/render/engine_composite.sv:134``
     - relational
     - mutants-tb-min
     -
     - killed
     - 272 s
     - all 12 minimum-intensity cases, Verilator
   * - m065
     - ``rtl/render/engine_interp.sv:91``
     - constant
     - mutants-interp
     -
     - killed
     - 16 s
     - arithmetic bench, interpolation, both simulators
   * - m066
     - ``rtl/sdram/ring_writer.sv:170``
     - arithmetic
     - test-sdram
     -
     - killed
     - 369 s
     - unit traffic bench, volumes not committed
   * - m067
     - ``rtl/video/video_unit.sv:221``
     - constant
     - test-video
     -
     - killed
     - 90 s
     - video bench, walking one bands, both simulators
   * - m068
     - ``rtl/top/slab_clocks.sv:30``
     - constant
     - mutants-tb-top
     -
     - killed
     - 214 s
     - scenarios resets, link_loss and spheres-a, PLL A input divided by 2

``m041`` counts the loader's requested words down instead of up, so ``request_last`` is not
reached within the volume and ``reading`` stays set after ``done``. The loader then takes every
word that appears in the load FIFO while it is idle. The render-unit bench filled the FIFO only
after each load response, so it never offered a word to an idle loader, and the row survived
(194 s). In the design the first words of the next volume can reach the FIFO before the render
domain takes the load response. The bench now pushes one word after every full load and checks
that it is still in the FIFO sixteen cycles later (commit f7e2c5f). The fault-free bench passes
(1,194 checks), and the faulty one fails the new check after each of its three full loads.

``m042`` resets the gray ramp to all ones. ``ramp`` is read only while ``de_d[1]`` is set, both by
the pattern output and by its own update, and ``de_d`` resets with it to 0, so the first edge after
the reset loads ``ramp`` with zero before any cycle reads it. The row is equivalent by this
argument, and ``m067`` was drawn in its place with seed 2.

``m051`` turns the full flag that the write side of the FIFO takes after a write into
``top bits differ || low bits equal``, so the flag is raised for a cycle after every write while
the write pointer is in the lap after the reader's. No word is lost, because the writer waits, but
in the link FIFO that flag is an overflow. The common bench checked data, order and the used
counts, but not the flag against them. It now checks at every write clock that ``wr_full`` is set
exactly when ``wr_used`` equals the depth, which holds for the fault-free FIFO in Icarus and
Verilator, and the faulty FIFO breaks it in 1,647 cycles (commit d36f28e).

``m058`` sets ``map_data`` to all ones in an engine built without the map port. In the render unit
those are engines 3 to 7, whose ``map_data`` drives only ``unused_map_data``, and that net reaches
no output. The row is equivalent by this argument. A proof would need the whole render unit with
the memories of its eight engines, so it was not attempted. ``m065`` was drawn in its place with
seed 13.

``m060`` resets the bus test's ``test_address`` to 1. ``test_address`` is read only in the
``S_IDLE`` branch taken on ``test_launch``, and ``test_launch`` resets to 0 and is set only in the
branch that loads ``test_address`` in the same cycle. The row is equivalent by this argument. The
controller miter cannot check it, because it decides only with the bus test left out (above).
``m066`` was drawn in its place with seed 13.

``m061`` resets ``phy_ba`` to 1. The bank pins then read 1 from the reset until the mode register
write, which drives them to 0. The commands before it (precharge all and two refreshes) do not
sample BA, so neither the SDRAM model nor a real device can react, but the pins differ for the
power-up wait and the row is not equivalent. It is a listed miss.

``m063`` sets ``PHASEDIR`` of PLL B to 1. The pin sets only the direction of a dynamic phase step,
and ``PHASESTEP`` and ``PHASELOADREG`` of that PLL are tied to 0, so no step is ever taken. The
bench model of ``EHXPLLL`` reads neither pin. The row is equivalent by this argument, and ``m068``
was drawn in its place with seed 13.

``m059`` indexes ``committed`` at ``233*p - 209``, which is out of range for plane 0. The lint step
of ``test-render`` fails on it before any bench runs, which counts as a kill, but the fault also
changes the committed bank of plane 0 in simulation.

The rows drawn in the places of the equivalent ones (``m064`` to ``m068``) and the two rows whose
benches were strengthened (``m041``, ``m051``) were committed and then run with
``tools/mutants.py run --ids m041 m051 m064 m065 m066 m067 m068 --jobs 2 --no-flow-needed`` on
commit e23743d, two copies at once because the first run still held one. Every check passed on its
fault-free copy first (``mutants-interp`` in 11 s, ``mutants-tb-min`` in 208 s,
``mutants-tb-top`` in 198 s, ``test-common`` in 22 s, ``test-render`` in 190 s, ``test-sdram`` in
335 s, ``test-video`` in 89 s), and the run closed with ``7 passed, 0 failed``.

``m064`` inverts the peak selection of the compositor (``higher == minimum``), so every
minimum-intensity case fails. ``m065`` sets the top bit of the v weight in the gather. ``m066``
adds a burst's length to the ring writer's words left instead of subtracting it, so the unit
traffic bench sees no volume committed. ``m067`` sets the band remainder of the walking one to all
ones at every frame start, which moves the band edges. ``m068`` divides the input of PLL A by 2,
so every clock of that PLL runs at half its rate and the three top-level jobs fail.
