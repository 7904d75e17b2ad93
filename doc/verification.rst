Verification
============

The top-level testbench (``tb/top/tb_top.sv``) drives ``slab_top`` only through its pins and its
registers. It places the design on a model of the board: the two oscillators, ``reset_n`` with its
pull-up, a beamformer link transmitter, an SDR SDRAM, a quad-SPI host with pull-ups on ``qspi_io``,
and a video capture that checks the raster and compares every pane with the bit-exact model's
output. The same bench runs in Verilator (``--binary --timing``) and in Icarus Verilog (``-g2012``).
The configuration is chosen at compile time. Without a define the bench uses the ci sizes, and
``+define+SLAB_FULL`` (``-DSLAB_FULL``) selects the full sizes of the specification.

Each scenario prints one ``PASS`` or ``FAIL`` line per check and ends with ``N passed, N failed``.
Two checks close every scenario: the SDRAM model must have counted no protocol or timing error,
and the captured raster must have kept its CEA-861 counts.

Models
------

Every model was written for this project. None is taken from a vendor library.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Contents
   * - ``tb/models/ecp5_prims.sv``
     - ``EHXPLLL``, ``IDDRX1F`` and ``ODDRX1F`` with the port and parameter names of the Yosys ECP5 cell library
   * - ``tb/models/sdram_model.sv``
     - 256-Mbit x16 SDR SDRAM with protocol, timing, setup and hold checks, and board faults
   * - ``tb/models/link_tx.sv``
     - four-lane DDR link transmitter playing ``stream.hex`` on a drifting clock, with lane faults and
       volumes sent back to back
   * - ``tb/models/qspi_host.sv``
     - quad-SPI host with ``write_reg`` and ``read_reg``
   * - ``tb/models/video_capture.sv``
     - raster checks, pane extraction and comparison with ``expect.hex``
   * - ``tb/models/models.vlt``
     - Verilator waivers for the models (testbench idioms and unused vendor ports)

ECP5 cells
~~~~~~~~~~

The DDR cells follow the IDDRX1F and ODDRX1F entries of the Lattice *FPGA Libraries Reference
Guide* and the generic DDR sections of *ECP5 and ECP5-5G High-Speed I/O Interface*.

``IDDRX1F`` samples ``D`` at a rising ``SCLK`` edge and at the following falling edge, and
presents both at the next rising edge, the earlier bit on ``Q0``. ``ODDRX1F`` registers ``D0`` and
``D1`` at a rising edge and drives ``D0`` while ``SCLK`` is high and ``D1`` while it is low, so
``D0 = 0``, ``D1 = 1`` forwards the clock inverted. ``RST`` clears both cells asynchronously and
both power up at zero, as after the global set/reset.

``EHXPLLL`` measures the period of ``CLKI`` over its second and third rising edges and then
generates every output from the VCO period ``T(CLKI) * CLKI_DIV / (CLKFB_DIV * CLKOP_DIV)``,
divided by the output's own divider. The feedback is taken from ``CLKOP``. The phase, trim and
dynamic-phase parameters and the ``ENCLK*`` inputs are ignored. Edge *n* of an output falls at
``start + n * T/2``, computed from the start time, so rounding to the 1 ps precision never
accumulates. All outputs start at one rising edge of ``CLKI``. With the design's dividers every
rising edge of ``clk_ctrl`` therefore falls on an edge of ``clk25``, which the host-port scenario
uses to hold one synchroniser phase. ``LOCK`` rises 5 us after the outputs start
(``ECP5_PLL_LOCK_NS``). ``RST`` stops the outputs and drops ``LOCK``.

SDRAM
~~~~~

The model decodes a command at each rising edge of its ``clk`` pin, which is the inverted
``clk_sdram`` forwarded by the design. Its figures are parameters, and those below are the
defaults used by the bench. Figures marked assumed are not taken from a data sheet of the fitted
part.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Value
     - Note
   * - tRCD, tRP
     - 20 ns
     - assumed, PC100 class
   * - tRAS, tRC
     - 45 ns, 65 ns
     - assumed
   * - tRFC
     - 66 ns
     - assumed
   * - tRRD, tWR
     - 15 ns, 15 ns
     - assumed
   * - tMRD
     - 2 cycles
     - assumed
   * - tIS, tIH
     - 1.5 ns, 0.8 ns
     - assumed, command, address, DQM and write data
   * - tAC, tOH
     - 6.0 ns, 2.5 ns
     - assumed, CAS latency 2 at 100 MHz
   * - power-up wait
     - 100 us (ci 1 us)
     - ci follows ``SDRAM_INIT_CYCLES``
   * - refresh
     - 7.8125 us average, 15.625 us longest gap
     - 8192 per 64 ms

Read data is driven from tAC after the edge that follows ``READ + CL - 1`` until tOH after the next
edge. Between tOH and tAC the bus carries unknown values in Icarus and random values in Verilator,
so a capture in the wrong place gives wrong pixels. DQM masks write bytes at once and read bytes
two cycles later. The array keeps every bank and column but, when ``MEM_ADDR_BITS`` is below 24,
only the low rows (ci uses 16 bits, 32 rows a bank). Words written above them go to a table of
256 entries, so the SDRAM bus test reaches every row line at any size.

Each of the following counts one error, and the first 40 are printed:

* any command before the power-up wait has passed, ``ACT``, ``READ`` or ``WRITE`` before the
  initialisation (``PALL``, two ``REF`` and ``MRS`` in any order after the ``PALL``) is complete;
* ``READ`` or ``WRITE`` to an idle bank, ``ACT`` to an open bank, ``REF`` or ``MRS`` with a bank open;
* a violation of tRCD, tRP, tRAS, tRC, tRFC, tRRD, tWR or tMRD;
* a refresh gap beyond 15.625 us, or fewer refreshes than the elapsed time requires at the end;
* a setup or hold violation on any input against the rising clock edge;
* an unknown ``cke`` or ``cs_n``, or an unknown command, address or unmasked write data with
  ``cs_n`` low;
* a ``WRITE`` while read data is on the bus, ``cke`` low after initialisation, a burst length
  other than 1, a CAS latency other than 2 or 3, ``BST``, and a write above the modelled rows once
  the table is full.

``report`` prints the command counts, the longest refresh gap and the error count.

The model can also stand for a faulty board. A bench may set its variables ``fault_kind``,
``fault_line`` and ``fault_line2`` (``int``) hierarchically at any time, and a new value applies
from the next command. ``+sdram_fault=<kind>,<line>[,<line2>]`` sets them at time 0, and a value
that is malformed or out of range stops the simulation.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Kind
     - Fault
     - Lines
   * - 0
     - none
     -
   * - 1, 2
     - DQ line stuck low, stuck high (writes and reads)
     - DQ 0 to 15
   * - 3
     - DQ line open: nothing is stored from it, and a read returns on it the level that the last
       ``WRITE`` drove (bus hold)
     - DQ 0 to 15
   * - 4, 5
     - address line stuck low, stuck high
     - 0 to 12 for A0 to A12, 13 for BA0, 14 for BA1
   * - 6
     - two DQ lines shorted, wired AND in both directions
     - ``fault_line`` and ``fault_line2``
   * - 7
     - two address lines shorted, wired AND
     - as kind 4

An address fault acts on every command that carries the line: the row of ``ACT``, the column and
A10 of ``READ`` and ``WRITE``, A10 of ``PRE``, the bank of every command and the mode register, so
a stuck A4 changes the CAS latency that the model takes. A mode register with a reserved CAS
latency leaves the latency unchanged, and any burst length is taken as 1, each with its error as
above. DQ faults act on what the model stores and drives, not on the FPGA side of the pin. The
errors that a fault provokes are counted like any other, so a bench that injects one judges the
design by its own checks rather than by the error count.

Link transmitter
~~~~~~~~~~~~~~~~

``link_tx`` reads ``stream.hex`` (lines ``{lane3, lane2, lane1, lane0}``, the comment line skipped)
and sends each line as one byte on every lane, most significant bit first. Bit 7 of every byte
goes with a rising edge of ``link_clk`` and every clock edge sits in the middle of its bit. When
nothing is queued every lane carries the idle byte 0xB8 and the clock keeps running.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Property
     - Value
     - Control
   * - bit time
     - 5 ns (100 MHz clock)
     - ``BIT_TIME``
   * - drift
     - triangle of +-300 ppm, period 100 us
     - ``drift_enable``, ``drift_ppm``
   * - jitter
     - uniform +-20 ps on every bit
     - ``JITTER_PS``
   * - lane skew
     - 0 bits unless set (cases carry their own skew)
     - ``lane_skew[lane]``, even values
   * - clock stop
     - clock and data held mid-bit
     - ``clock_enable``
   * - forced lane
     - one byte value on a lane in every byte time (00h never shows B8h at any offset)
     - ``lane_force[lane]``, ``lane_force_value[lane]``
   * - stray bytes
     - bytes on one lane while nothing is queued, in runs with idles between them
     - ``send_stray(lane, count, value, run, gap)``
   * - volume spacing
     - MIN_SPACING + 64 clk_link cycles from one volume start of a played stream to the next
     - ``MIN_SPACING``, ``PACKET_LANE_BYTES``, ``+link_tx_spacing=<cycles>``

``play(n)`` queues the file *n* times exactly as written, so the volume numbers repeat, and
``play_at(time, n)`` does the same at an absolute time. ``tb_top`` sets ``MIN_SPACING`` to the
``LINK_MIN_SPACING`` that it passes to ``slab_top``. At load every beam-0 packet of the stream is
marked as a volume start, and a start is held back, with idles on every lane, until the spacing has
passed since the last one. The link therefore refuses no start of a case or scenario, and at full
size the second volume of a two-volume case follows the first by 16.0 ms instead of a few idles. At
ci size the closest starts of any stream are 1,872 cycles apart, so nothing is held there.
``wait_done`` returns once the queue is empty and the last bits are out, and ``wait_stray_done``
once every stray byte is sent.

``split_packets`` cuts the loaded stream into its packets lane by lane at each start byte, so that
the lane skew of the case drops out. ``queue_volume`` then sends the case's volume again at the
full rate of the lanes, every packet on all lanes in step with one idle after it: every beam
(``VOLUME_GOOD``), beam 0 alone so that the next beam 0 follows at once (``VOLUME_EMPTY``), or every
beam with the first sample of the middle beam inverted, which fails its CRC (``VOLUME_BAD_CRC``).
A ci volume then takes 640 byte times (25.6 us) and a full-size one 19,584 (0.78 ms). These
volume starts are never held, so the ``spacing`` scenario keeps sending them back to back.
``VOLUME_HALF`` sends beams 0 to N/2 - 1 of the N in the same way and then only idles, as a
beamformer that stops in mid-volume with its lane clock running.

Quad-SPI host
~~~~~~~~~~~~~

``qspi_host`` uses mode 0. It drives a nibble 2 ns after each falling ``SCLK`` edge (the first one
half a period after ``CS#`` falls) and samples ``IO`` at the rising edge. A write is 14 SCLK and a
read 16 SCLK, and the host releases ``IO`` after the sixth nibble of a read. The period is
``sclk_period`` (100 ns by default). With ``align_to_ref`` set, every rising SCLK edge falls
``align_offset`` after an edge of ``clk25`` whenever the period is a multiple of 20 ns.

Video capture
~~~~~~~~~~~~~

``video_capture`` samples at the rising edge of ``vid_clk``. It checks the line length, the HSYNC
and active widths, both horizontal porches, the frame length, the VSYNC width, the active line
count, that VSYNC starts with HSYNC, and both vertical porches counted from that edge (as in
CEA-861). It extracts the three panes of every whole frame, a pane pixel being valid only when R, G
and B are equal, and compares them with up to four expected frames (slots) as the pixels arrive.
After the last active line it publishes per slot and pane the mismatch count and the first
difference (row, column, expected, got) and the time of each pane's last pixel. ``frame_done`` is
raised at that point. ``first_frame_showing`` returns the first frame whose pane equals a slot,
which gives the rotation latency. Outside the panes it can check the background colour.

Scenarios
---------

``tb_top`` takes ``+scenario=<name>``, ``+case=<case directory>`` and, where a second case is
needed, ``+second=<case directory>``. ``+limit_us`` bounds the simulated time (20 ms in ci, 400 ms at full
size) and running into it is a failure.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Scenario
     - What it shows
     - Finding
     - Cases (ci)
   * - ``render``
     - registers written through the host port, the stream played, every pane equal to
       ``expect.hex`` on two consecutive frames, good and discarded volumes counted as the case says,
       no volume start refused
     - 3
     - every case with ``regs.hex``, ``stream.hex`` and ``expect.hex``
   * - ``link_loss``
     - lane clock stopped in mid-burst: clock-absent status, link-lost flag and counter, only the link
       domain in reset, every frame still shows the last good panes, the link released after the
       clock returns with no other domain reset, the next good volume committed and loaded
     - 1
     - ``spheres-a``
   * - ``resets``
     - each SOFT_RESET bit alone in mid-burst, then a register write and a read at once on release
       while link bytes arrive, rendering resumes on the next volume, link and render resets never
       blank a pane, video timing intact after a video reset
     - 2, 5
     - ``spheres-a``
   * - ``frame_phase``
     - frame starts at 0, 1/4, 2/4 and 3/4 of a link burst, every volume committed, FIFO high water
       reported and below the FIFO depth, no overflow
     - 4
     - ``spheres-a``
   * - ``latency``
     - new plane geometry and COMMIT, time from the start of the commit write to the last pixel of
       each changed pane in the first frame that shows it, against four frames
     - 8
     - ``spheres-a``, ``spheres-b``
   * - ``live_rate``
     - live view with a volume started at every pass boundary, so every pass loads the previous
       volume while the next burst runs over the load, plane rate from the panes made ready over
       ``LIVE_WINDOW`` (2 ms in ci, 200 ms at full size) against 30 a second, the longest pass
       against 19.2 ms (192 us in ci), and a check that no pass went without a load
     - 8
     - ``spheres-a``
   * - ``latency_phase``
     - COMMIT at phase ``+phase=N`` of ``+phases=M`` (default 0 of 8) of a pass timed from the
       ``PASSES`` counter, 10 us after the boundary at phase 0 so that it lands just after plane 0
       started, with a record committed before the next pass and a second burst over that pass's
       load, latency as in ``latency``
     - 8
     - ``spheres-a``, ``spheres-b``
   * - ``replay``
     - replay of an older record while live volumes arrive, the record held for RING_SLOTS + 2 more
       volumes, a render reset while it is held, a rejected request that leaves the selection as it
       was, and the return to live view
     - 2
     - ``spheres-a``, ``wires-a``
   * - ``table``
     - opacity tables written into the idle bank while bank 1 renders, a refused write into the bank
       in use that changes no pane, commit onto bank 0, every frame's panes from one table set only
     -
     - ``early-stop``, ``spheres-c``
   * - ``qspi``
     - writes and reads at 10 MHz with SCLK 0.1, 5, 10, 15 and 19.9 ns after a ``clk_ctrl`` edge, and
       at 1 MHz and 100 kHz
     - 10
     -
   * - ``link_early``, ``link_late``
     - the render scenario with the lane clock 0.5 ns early or late against the bit centre, 0.3 ns of
       bit-time jitter and the drift on, every lane aligned and every volume received
     -
     - ``spheres-a``
   * - ``sdram_fast``, ``sdram_slow``, ``sdram_late``, ``sdram_beyond``
     - the render scenario with the SDRAM model at the fast and slow board corners and with a read
       delay of 21.6 ns, where read calibration must choose a working capture cycle and every pane
       stays exact, then (``sdram_beyond``, register traffic only) with 31.6 ns, where calibration
       must report its failure in STATUS
     -
     - ``spheres-a``
   * - ``x_check``
     - Icarus only: no unknown value on any SDRAM, video or interrupt output for two frames after
       the first register read
     -
     -

The bench sees a pass boundary as a change of ``PASSES``, read back to back over the host port
(a read takes about 2 us). In ``live_rate`` the burst of each volume starts at the boundary and
lasts 0.81 ms at full size, longer than the 0.47 ms load it overlaps, and the volume is loaded by
the next pass. The link therefore carries one volume a pass, about twice the 25 a second of the
specification, because at 25 a second only every second pass would load. In ``latency_phase`` at
full size each pane must show the new geometry within four frames. A ci pass lasts about two
frames, so there the bound is two passes (as measured before the commit) and two frames. The first
burst of ``latency_phase`` goes out one burst ahead of the second at ci size and one volume spacing
ahead at full size, where it therefore leaves before the COMMIT at most phases.

The replay scenario cannot predict the panes of the second volume, because no case renders it with
the first case's planes. It checks instead that live view differs from the first case's panes and
that a replay shows them again exactly. The latency and table scenarios rely on the cases named
above sharing one volume, which the model guarantees for its angle sets. In ``table`` the second
case's tables are moved to bank 0 by clearing address bit 8 and the table-bank bit of each MODE
write, so that its ``expect.hex`` still applies.

A register access in the first cycle after a reset ends cannot be placed exactly from the pins. The
``resets`` scenario issues a COMMIT write immediately after the write that releases the reset, and
the link carries a byte on every lane in every byte time, so both arrive within a few cycles of the
release. The crossings' own testbenches place the access on the exact cycle.

Transfers, loads and displays across resets
--------------------------------------------

The scenarios below are in ``tb/top/scenarios_faults.svh``, which ``tb_top`` includes. The bench
runners pass ``tb/top`` as an include folder. Besides the pins they use two things the other
scenarios do not. A domain's clock is stopped by forcing its PLL output (``CLKOP`` or ``CLKOS`` of
the ``EHXPLLL`` model) low, set and released at a falling edge of the model's own register so that
neither end makes a runt pulse. Probes read nets of ``slab_top`` (``in_reset``, the selection and
background handshakes, ``rst_pixel``, ``newest_valid``) and the ports of the cine ring
controller. A netlist has none of them, so the gate-level build defines ``SLAB_NETLIST``, which
leaves them out, and a scenario that needs them then fails.

The full-size runs of ``lost_transfers``, ``load_hold``, ``live_rate_25`` and ``resets`` raise
``+limit_us`` above 400 ms, because each waits for many frames after its resets.

At ci size the live figures run 100 times faster, as ``LIVE_WINDOW`` does (2 ms against 200 ms).
A volume every 400 us stands for 25 a second, 3,000 planes a second per pane for 30, and 192 us for
the worst pass of 19.2 ms derived in :doc:`overview`. A ci pass with a load lasts about 100 us, so the
pass bound has a wide margin at ci size and is close only at full size.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Scenario (job)
     - What it checks
   * - ``lost_transfers``
     - COMMIT written while render is fenced: FLAGS bit 6 and one count at 0080h. COMMIT with
       clk_render held: STATUS bit 4 set and no flag while it is in flight, then SOFT_RESET bit 2:
       FLAGS bit 6 and one count at 0080h. An opacity write into the idle bank with clk_render held,
       lost at the render fence: FLAGS bit 7, one count at 0078h and none at 0080h. REPLAY_CONTROL
       written while sdram is fenced: FLAGS bit 5, one count at 0074h, and REPLAY_CONTROL reads 0,
       also after the release. A replay of a record above the newest is rejected, counted and reads
       0, an accepted replay reads 1 and an accepted live selection 0, neither counted. A replay
       selection with clk_sdram held reads 0 while in flight and is lost at the sdram fence (flag,
       count, reads 0). A replay selection written 1.4 us into a load, whose reply the ring withholds
       until the read ends, is lost at the sdram fence (the probe confirms that it was waiting),
       after which REPLAY_CONTROL reads 0, STATUS bit 5 is clear and the next volume is loaded.
       A table write into the idle bank in the third clk_ctrl cycle after a commit acknowledge is
       refused and one in the fourth is taken. The link FIFO filled with clk_sdram held counts two
       volumes lost and sets FLAGS bit 3, and the panes come back after the sdram reset that ends it
   * - ``load_hold``
     - live view for ``LIVE_WINDOW`` with volumes at 25 a second and REPLAY_CONTROL written with 0
       back to back, so that the port sends a new live selection as each reply arrives. Every load
       request at the ring controller is timed from the edge that takes it to the edge of its
       answer, as the ring testbench counts. Each must be answered within 11 clk_sdram cycles plus 3
       for each writer request served meanwhile (:doc:`cine_ring`), none may wait behind more than
       one selection, and each request made while a newer record is waiting must be answered
       "loading" with that record or a newer one. Every volume is recorded and loaded once, the
       plane rate is at least 30 a second per pane, and the host kept at least one selection every
       3 us
   * - ``live_rate``
     - as before, and the longest pass at most 19.2 ms (192 us at ci size)
   * - ``live_rate`` with ``+volume_rate=25`` (``live_rate_25``)
     - volumes at a fixed 25 a second instead of one at every pass boundary. Every volume recorded
       and loaded exactly once, the plane rate at least 30 a second per pane and the longest pass at
       most 19.2 ms
   * - ``resets``
     - as before, and then the display across an SDRAM reset and a video reset, each alone in the
       middle of a burst and each with a register access in the first cycle after it ends, against
       the tables of :doc:`resets` (Display across SDRAM and video resets)

The register file refuses a table write while ``commit_quiet`` counts down the three clk_ctrl
cycles that follow a commit acknowledge, because a plane start can reach clk_ctrl up to a cycle
apart from the acknowledge. The pins alone cannot place a write there. The acknowledge comes back
about 160 ns (eight clk_ctrl cycles) after the COMMIT write lands, and the next write of a 10 MHz
port lands at least 1.4 us later. ``lost_transfers`` therefore holds clk_render from before the
COMMIT, so that the commit stays in flight, and lets it go while the table write is on the port,
timed so that the acknowledge (``commit_src_ready`` rising) comes back just ahead of the write
(``table_request`` of the register file). The distance in clk_ctrl cycles is measured and the pair
run again until it is the one wanted. A write at a distance of 2 must be refused and counted at
0078h, and one at a distance of 3 must be taken, which pins the end of the window to the cycle.

The same scenario ends by filling the link FIFO, which no ordinary traffic does. clk_sdram is held
while volumes are played until FIFO_OVERFLOWS rises, and one more volume is played, which the link
domain refuses at its start because the FIFO is still full. The sdram domain is then reset before
clk_sdram returns, so that the controller's reset parks ``cke`` low ahead of the first clock edge
and the memory model counts no missed refresh. At ci size the FIFO fills after eight volumes.

The host selects live view only in ``load_hold``. A replay selection makes the replayed record the
load target, so a pass in replay has no newer volume to load, and whether a pass should load would
depend on when each reply arrived. Live selections leave the target at the newest record and still
go through the selection path of the ring controller on every reply. The port sends one selection
every 1.4 us at most, a SPI write, which is 140 clk_sdram cycles. A load therefore never met more
than one selection in the runs of release 1.0 either, and the hold-off that the ring testbench
shows at the controller's ports cannot be produced from the pins.

For the display checks BACKGROUND is set to gray 30h, and two more expected frames, all 30h and all
0, let every pane of every whole frame be read as complete (the case's plane), background, black or
neither. Each frame is logged with the time of its first DE. For an SDRAM reset, every pane must be
background in the frames that start from 0.2 us after the fence up to frame 0, complete in the
frames before the fence, and afterwards background until it comes back and complete from then on.
The panes must be back by the second frame start after E + t_wait + t_pass and, at full size, by
the fourth frame that starts after E. E is the release, or the first commit after it when the load
failure count rose. t_wait is SDRAM_INIT_CYCLES cycles of clk_sdram after a release and 4,096 cycles
of clk_render after a commit, and t_pass is 19.2 ms (192 us at ci size). Every background pixel
must show BACKGROUND, and no underrun and no raster error may be counted. For a video reset the
pins must show rgb 0 with HS, VS and DE low on every vid_clk edge while rst_pixel is held, frame 1
must begin within one line of the release and run (V_ACTIVE + V_FRONT) lines less H_SYNC + H_BACK
clocks from its first DE to VSYNC, frame 1 must show complete panes on a black background (at ci
size it may instead show every pane black) and later frames complete panes on BACKGROUND. No
underrun may be counted and rendering must carry on. The raster restarts at the first active line
without a VSYNC, so the bench tells the capture that a frame starts there, and the raster count
errors up to the first VSYNC after the restart are excused.

A third SDRAM reset ends a few pixel clocks before the pixel side opens the first pane line of a
frame, while the fetcher cannot have written row 0 yet (the case of the line buffer's own table in
:doc:`video`). clk_sdram is held through the write that ends the reset and let go so that the pixel
side of the line buffer leaves its fence 5 to 60 ns before that line opens, measured and retried as
below. The time of that line is predicted from the period between the two first pane lines before
it, not from the nominal frame time: the bench's 27 MHz clock has its half period rounded to 1 ps,
which makes a full-size frame about 430 ns longer than 1,237,500 periods of 74.25 MHz, and with the
nominal time the full-size run of c94b853 missed the window on all eight attempts. No underrun may be counted, FLAGS bit 4 must stay clear, and every frame after the release
must show each pane complete or blank.

An access in the first cycle after a reset ends is placed by holding the domain's clock from before
the write that releases the reset and letting it go so that the fence drops one clk_ctrl cycle
before the access lands. The write time and the delay from the clock's return to the fence drop
are measured, and the reset is run again with the corrected delay until the probes see exactly one
cycle between the two. The access is a live selection for the SDRAM reset, which must be accepted
(no FLAGS bit 5, REPLAY_CONTROL reads 0) with the panes back afterwards, and a new BACKGROUND value
for the video reset, which frame 1 must not show and frames 2 and later must.

Each check of these scenarios was seen to fail on one of the bad inputs below. The copies of the
RTL are not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Checks that fail
   * - release 1.0 RTL (bfbb4d2), ``lost_transfers``
     - every flag and count of a refused or lost commit, table write or selection, and every
       REPLAY_CONTROL read that expects a value not yet accepted
   * - release 1.0 RTL, ``resets``
     - no underrun and FLAGS bit 4 clear after the SDRAM reset that ends just before the first pane
       line
   * - copy of the ring controller that holds every load request off for 400 cycles after each
       selection, ``load_hold``
     - the answer bound, at most one selection during a wait, a load for every newer volume, the
       load count and the plane rate
   * - copy of the design with two engines and clk_render at 60 MHz, ``live_rate`` and
       ``live_rate_25``
     - the longest pass
   * - ``live_rate`` with ``+volume_rate=200`` at ci size, more volumes than passes
     - a load for every volume
   * - copy of the video unit whose reset keeps the next background, and of the line buffer that
       starts at any line after a reset, ``resets``
     - frame 1 on a black background after a video reset, each pane blank until it is back and
       complete from then on, and the panes back in time, after every SDRAM reset

Bad inputs planted by the bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The other checks of these scenarios were seen to fail on bad inputs that the bench plants itself.
``+break_check=<name>`` selects one. Most are inputs that a board can produce: a slow host, a volume
with a broken CRC, a stopped clock, a reset held too long or aimed wrongly, a plane moved by the host.
Where no input reaches the fault, the bench forces one net of the design while the step runs, as a
copy of the RTL with that fault would behave, and the forced net is named below. Each run was made
once on the ci bench of ``make test-tb`` and exited non-zero with the failing line shown. A bad input
can also break the steps after it, and those failures are not listed. No run with a bad input is
part of CI. The command, from a folder of its own, is

.. code-block:: none

   build/tb/verilator_ci/obj/Vtb_top +scenario=<scenario> +case=<worktree>/tests/cases/ci/spheres-a \
       +break_check=<name> [+resets_part=<n>] [+volume_rate=25]

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Scenario, ``+break_check``
     - Bad input
     - Failing line
   * - ``lost_transfers``, ``refused_at_start``
     - a COMMIT written while render is fenced before the count at 0080h is first read
     - ``FAIL commits refused or lost reads 1 after reset``
   * - ``lost_transfers``, ``render_clock``
     - clk_render not held, so the COMMIT is acknowledged at once
     - ``FAIL commit in flight while clk_render is held (STATUS bit 4)``, and the flag and count of
       the commit lost at the fence
   * - ``lost_transfers``, ``render_fence``
     - SOFT_RESET written with the sdram bit instead of the render bit
     - ``FAIL render fenced with the commit in flight``, and the flag and count of the lost commit
   * - ``lost_transfers``, ``render_release``
     - RESET_STATUS polled while clk_render is still held
     - ``FAIL render domain released``
   * - ``lost_transfers``, ``moved_plane``
     - plane 0 moved (0100h plus 2000h) and committed after the render fences
     - ``FAIL panes rendered again after the render fences (frame -1)``
   * - ``lost_transfers``, ``sdram_ready``
     - the sdram domain put back into reset before STATUS bit 9 is polled
     - ``FAIL SDRAM ready again after its reset``
   * - ``lost_transfers``, ``one_volume``
     - one volume played after the sdram reset instead of two
     - ``FAIL records 0 and 1 committed after the sdram reset (newest 0)``
   * - ``lost_transfers``, ``selection_late``
     - the replay selection written 20 us after the load began, when its reply has come
     - ``FAIL selection waiting for its reply when the sdram fence rose``, and the flag and count of
       the lost selection
   * - ``lost_transfers``, ``replay_after_reset``
     - record 0 selected for replay after the sdram reset, then another volume played
     - ``FAIL STATUS shows live view after the sdram reset``, ``FAIL live view loads the newest record
       1 (loaded 0)`` and ``REPLAY_CONTROL reads 1, 0 expected``
   * - ``lost_transfers``, ``stale_flags``
     - FLAGS never cleared between the steps
     - ``FAIL commit in flight, not yet refused: FLAGS 040, bits 000 set and 0c0 clear expected``,
       and the same for the table write in flight, the table write lost at the fence and the
       accepted replay selection
   * - ``lost_transfers``, ``commit_quiet``
     - ``commit_quiet`` of the register file forced to 0 (no window after the acknowledge)
     - ``FAIL table write in the third clk_ctrl cycle after a commit acknowledge refused (2 cycles,
       refused 0)``
   * - ``lost_transfers``, ``quiet_stuck``
     - ``commit_quiet`` forced to 3 (a window that never closes)
     - ``FAIL table write in the fourth clk_ctrl cycle after a commit acknowledge taken (3 cycles,
       refused 1)``
   * - ``lost_transfers``, ``sdram_clock``
     - clk_sdram not held while the volumes are played
     - ``FAIL link FIFO overflow with clk_sdram held: 0 volumes lost, 2 expected (17 played)`` and
       FLAGS bit 3 clear
   * - ``load_hold``, ``selection_gap``
     - 4 us of pause after every selection
     - ``FAIL host selected at least every 3 us (358 selections)``
   * - ``load_hold``, ``lost_volume``
     - the second volume of the window sent with the low bit of every byte of eight stream lines
       flipped, so that it fails its CRC
     - ``FAIL every live volume recorded (4 of 5)``, and the loads and newer volumes counted
   * - ``load_hold``, ``render_stall``
     - clk_render held for 90% of ``LIVE_WINDOW``
     - ``FAIL plane rate 1500.0 per second per pane, at least 3000.0``, and the loads
   * - ``live_rate_25``, ``lost_volume``
     - as for ``load_hold``
     - ``FAIL every live volume recorded (4 of 5)`` and ``FAIL 4 loads for 5 volumes``
   * - ``live_rate_25``, ``render_stall``
     - as for ``load_hold``
     - ``FAIL plane rate 1937.4 per second per pane over 2.1 ms, at least 3000.0``, the loads and the
       longest pass
   * - ``resets`` part 4, ``stale_rows``
     - the SDRAM reset held for two frames with ``line_ready`` and ``present_xdata`` of the line
       buffer forced high, so the pixel side shows the rows left in its memory
     - ``FAIL sdram reset alone: every pane blank from the fence through frame 0 (2 frames not)``
   * - ``resets`` part 4, ``moved_plane``
     - plane 0 moved and committed four frames before the fence
     - ``FAIL sdram reset alone: panes complete before the fence (2 frames not)``, and the panes
       after it
   * - ``resets`` part 4, ``background_value``
     - BACKGROUND written as gray 31h while the bench expects 30h
     - ``FAIL sdram reset alone: every background pixel shows BACKGROUND (3840 did not)``
   * - ``resets`` part 4, ``line_buffer_fence``
     - ``rd_rst`` of the line buffer forced low through the reset (its pixel side left out of the
       fence)
     - ``FAIL sdram reset alone: no underrun counted (11)``
   * - ``resets`` part 4, ``video_with_sdram``
     - SOFT_RESET written with the video bit as well
     - ``FAIL sdram reset alone: raster unchanged``
   * - ``resets`` part 5, ``quiet_pins``
     - ``de`` of the video unit forced high while the video domain is reset
     - ``FAIL video reset alone: rgb 0 and syncs low on all 328 clocks in reset (328 not)``
   * - ``resets`` part 5, ``raster_blank``
     - the line counter ``v`` of the video unit forced to V_ACTIVE + 1 until the reset ends
     - ``FAIL video reset alone: frame 1 begins within a line of the release (564 clocks)``
   * - ``resets`` part 5, ``raster_line``
     - ``v`` forced to 5 until the reset ends
     - ``FAIL video reset alone: frame 1 runs 1668 clocks from its first DE to VSYNC, 2068 expected``
   * - ``resets`` part 5, ``background_resend``
     - ``background_pending`` of the register file forced low (BACKGROUND not sent again after the
       pixel reset)
     - ``FAIL video reset alone: frames 2 and later show every pane complete on background 30``
   * - ``resets`` part 5, ``line_buffer_fence``
     - ``rd_rst`` of the line buffer forced low through the video reset
     - ``FAIL video reset alone: no underrun counted (5)``, and the panes of frames 1 and later
   * - ``resets`` part 5, ``render_held``
     - clk_render held for the whole part
     - ``FAIL video reset alone: rendering carried on``
   * - ``resets`` part 6, ``access_early``
     - the live selection aimed before the fence drops instead of one cycle after
     - ``FAIL REPLAY_CONTROL write landed in the first clk_ctrl cycle after the reset ended (-1)``
       and ``FAIL live selection in the first cycle after the sdram reset: FLAGS 020, bits 000 set
       and 020 clear expected``
   * - ``resets`` part 6, ``render_reset``
     - the render domain reset with the SDRAM domain and no volume played after
     - ``FAIL sdram reset with an access at its end: panes back (frame -1)``
   * - ``resets`` part 7, ``access_early``
     - the BACKGROUND write aimed before the fence drops
     - ``FAIL BACKGROUND write landed in the first clk_ctrl cycle after the reset ended (-1)``
   * - ``resets`` part 8, ``edge_offset``
     - the release aimed 330 ns instead of 30 ns before the first pane line
     - ``FAIL pixel side of the line buffer released 5 to 60 ns before a first pane line (323.2 ns)``
   * - ``resets`` part 8, ``render_reset``
     - the render domain reset with the SDRAM domain and no volume played after
     - ``FAIL sdram reset ending before the first pane line: panes back (frame -1)``

The background check of the SDRAM reset could not fail until these runs, because the capture
compared background pixels only after a video reset. It now compares them from the moment the
display checks set BACKGROUND. The return of the panes after an SDRAM reset does not depend on the
volume played after it, because the render domain still holds its own volume (event E of
:doc:`resets`), so a missing volume is no bad input for it, and a render reset is added instead.

Some checks judge few frames. An SDRAM reset of the scenario lasts about 5 us, less than a frame at
either size, so "every pane blank from the fence through frame 0" judges a frame only when the
reset is longer, and "panes complete before the fence" only the frames that end between the start of
the log and the fence, which is rarely any at full size. "Panes rendered again" after a render
reset passes as soon as the frame buffer shows the case, which it does before the render domain
renders again, so it does not show that rendering resumed. "REPLAY_CONTROL reads 0" after the live
selection in the first cycle after an SDRAM reset was not seen to fail. The reset clears the served
mode, and no selection other than a live one can be accepted by an empty ring, so no input at the
pins gives another value.

The check that the panes are back by the fourth frame that starts after E exists at full size only.
Its bad input ``render_late`` holds clk_render from before the fence to six frames after the release,
and it was run once on the full-size bench of ``make full-bench``, 632.7 ms simulated in about 100
minutes:

.. code-block:: none

   build/tb/verilator_full/obj/Vtb_top +scenario=resets +case=<build>/model/cases/full/spheres-a \
       +resets_part=4 +limit_us=1200000 +break_check=render_late

It failed with ``FAIL sdram reset alone: panes back by the fourth frame that starts after E (frame 3,
back in -1)``. In that run the panes never came back equal to the model, not even after the volume
played once the clock returned, which was not traced further because a stopped clk_render alone is
no condition the board can produce. At ci size the same input does not delay the panes, which were
back in the second frame after the release with clk_render still held.

Cases
-----

The cases are written by the C++ model (``model/``) into ``tests/cases/ci/`` and
``tests/cases/full/``. Each case directory contains ``meta.txt``, ``regs.hex``, ``stream.hex``,
``expect.hex`` and ``volume.hex``. The bench reads ``volumes_good``, ``volumes_bad`` and
``stream_lines`` from ``meta.txt``. The model self-tests write their own small input files into the
build directory and need no case.

Minimum intensity and gray map
------------------------------

The model's cases of the second release go through ``render`` like every other case:
``wires-min-a`` to ``shell-min-c``, ``behind-probe-min``, ``map-invert-apex``, ``map-a``, ``map-b``
and ``map-change``. ``tb/run/run_tb.py`` names them in ``MAP_CASES``, and ``make test-tb`` and
``make full-cases`` count a listed case that is missing from the case folder as a failed job, so a
case that the generator stops writing cannot drop out of either suite. Four scenarios in
``tb/top/scenarios_map.svh`` check the map path from the host port to the panes. Each runs in CI at
ci size and in ``make full-scenarios`` at full size.

.. list-table::
   :header-rows: 1
   :widths: 14 68 18

   * - Scenario
     - What it shows
     - Cases (ci)
   * - ``map_change``
     - the second register set of ``map-change`` committed inside plane 0, then the first set (whose
       maps are still loaded) inside plane 1, then the second set again inside plane 2. Every write
       of a set is accepted and the plane still runs after the COMMIT. Every pane of every frame
       equals its part of ``expect.hex`` or of ``expect2.hex``, never a mix, and each pane that
       changes shows the new set within the latency limit, timed from the start of the COMMIT write
       to the pane's last pixel
     - ``map-change``
   * - ``map_refused``
     - a map write to the committed bank of plane 0 and of plane 2 (whose map is off) refused, each
       with FLAGS bit 7 and one count at 0078h, writes at 1E00h and 1FFCh neither flagged nor
       counted, and the panes unchanged. The second set's maps written to the free bank are accepted,
       change nothing for three frames and show after the COMMIT. A commit that moves plane 0 to
       bank 1 while plane 0 runs on bank 0 sets STATUS bit 15, a write to bank 0 of plane 0 is then
       refused while one to bank 0 of plane 1 is accepted, and STATUS 17:15 read 0 once plane 0 has
       restarted. Both sets are shown exactly again at the end, so no refused write reached a map
     - ``map-change``
   * - ``map_table_wait``
     - 192 map writes into bank 0 of the three planes and 192 opacity writes into bank 0, all free
       banks, while every plane renders through its map. Every write is delivered, at least one
       meets map reads, the longest delivery is within 21 ``clk_render`` cycles, and the mapped
       panes do not change
     - ``map-a``
   * - ``map_resets``
     - inverting maps loaded into bank 0 of every plane, which a cleared set would select. A render
       reset in mid-burst with a map write to a committed bank as the first access after its
       release: that write and a later one are refused, and the mapped panes come back without a
       COMMIT, every frame mapped. Then ``reset_n`` and a loss of PLL B lock, each in mid-burst
       with a register write started as it ends: two passes of a new volume before any COMMIT give
       black panes, a map write to bank 1 is accepted and one to bank 0 refused, the case's set
       without its maps gives the unmapped panes, and its MODE bits written again give the mapped
       panes with no map loaded since
     - ``map-a``, ``spheres-a``

At full size the latency limit of ``map_change`` is four frames (66.7 ms). A ci pass lasts about two
frames, so at ci size the limit is that of ``latency_phase``, two passes (as measured before the first
commit) and two frames. Each COMMIT starts at 0.6 of the plane's active time, while the engines
deliver the plane's pixels. A commit that lands in the 663-cycle setup changes the whole pane and
cannot show a pane that mixes two maps. ``map_resets`` first checks that its second case is its
first without the map writes and with MODE bits 10:9 clear, as ``spheres-a`` is for ``map-a``.

The writer reads the map once for every result of a plane whose map is enabled, and each of the four
entries of a table write waits for a cycle without a read. The engines of a round start five cycles
apart and return the four results of a group on consecutive cycles, so the reads come back to back
in runs of four, four cycles in every five, for the eight groups of a round (32 reads in 40 cycles).
This is the densest pattern the writer can make. It occurs whenever the scheduler issues at its
full rate, as it does at every plane start because every engine is then idle. ``map-a`` enables the
map on all three planes, and the 384 writes, one every 1.6 us, are spread over several passes. The
bench counts ``clk_render`` cycles from the cycle in which a write arrives (``table_dst_valid`` in
``slab_top``) to the cycle of its fourth entry (``tab_we`` of ``render_unit``), 5 with port B free
and 21 when every run of reads delays it, the bound of the render chapter. It prints the longest
delivery, the reads met on the way and the longest run of reads seen. In ``make test-tb`` on commit
b8f0c71 at ci size, 85 of the 384 writes met reads, the longest took 21 cycles with 17 reads on the
way, and the longest run of reads was 4 cycles.

In ``map_resets`` the write after ``reset_n`` starts as the pin rises, so its first SCLK edge comes
about 100 ns later. After a loss of PLL B lock it starts when the bench sees ``pll_b_lock`` rise,
which no host can see, so the access is as close to the release as the bench can place it. The
specification does not say whether such a write is taken, so the scenario accepts the written value
or the reset value of VOLUME_K and prints which. The raster errors of the frame cut by either reset
are excused up to the first VSYNC after the release, and the raster is checked from then on.

The bench reaches into the design where no pin or register shows what a check needs: ``plane_active``
of ``slab_top``, to place a COMMIT or a write inside a plane and to check that the plane was still
running, the PLL B model's ``RST`` input (``dut.clocks.pll_b``), held for 2 us to drop its lock and
stop ``clk_pixel`` as a lost lock does, and the nets of the table write delivery above. Verilator
does not restore a tied input on release, so the hold ends by forcing ``RST`` to its tied value. The
netlist has none of these nets, so the gate-level bench is built with ``SLAB_NETLIST``, which leaves
them out, and the four scenarios fail there.

Each check was run once on a bad input and failed as listed below. The mutated RTL was a copy in
the build folder, never committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Failing checks
   * - RTL whose scheduler and writer take the map bank and enable from the committed set in every
       cycle instead of at the plane start
     - ``map_change``: every pane from one map set, never a mix
   * - ``expect2.hex`` of ``map-change`` with one pixel of pane 1 changed
     - ``map_change``: pane 1 never showed the new map, every pane from one map set, the second set
       stays on screen
   * - RTL whose port and render domain take a map write to the committed bank
     - ``map_refused``: map write to the committed bank of plane 0 refused, panes unchanged by the
       refused writes, the first set shown again
   * - RTL whose committed set is cleared by PLL A lock loss only
     - ``map_resets``: panes black before any COMMIT and map write to bank 1 accepted, after
       ``reset_n`` and after the PLL B loss
   * - ``+map_wait_bound=10``
     - ``map_table_wait``: longest table write delivery within the bound
   * - RTL whose writer sends no-data pixels through the map
     - ``render`` of ``map-invert-apex``: every pane equals the model's

Bring-up diagnostics, volume spacing and link FIFO overflow
-----------------------------------------------------------

The scenarios of the third release are in ``tb/top/scenarios_diag.svh``. Each runs in CI at ci
size (``make test-tb``) and in ``make full-scenarios`` at full size. ``fifo_overflow`` runs at ci
size on a second bench, built with ``-DSLAB_LINK_FIFO_ADDR_BITS=4``, whose link FIFO holds 16
entries. The wall times below are those of single Verilator runs at ci size on the integration tree,
three runs side by side. Together they add about 2 min of runs to ``make test-tb``, and the
small-FIFO bench is built beside the ordinary one, so the suite gains no build time.

.. list-table::
   :header-rows: 1
   :widths: 14 60 8 10 8

   * - Scenario
     - What it checks
     - Finding
     - Cases (ci)
     - ci time
   * - ``version``
     - VERSION equals the RELEASE of ``rtl/common/release_pkg.sv``, which the runner reads from the
       file and passes as ``+release``, and is unchanged by a write and while the link, SDRAM and
       render domains are in reset
     -
     -
     - 1 s
   * - ``patterns``
     - TEST_PATTERN written in the middle of a frame: that frame keeps what it showed and the next
       two show the new pattern, for 0 to 1, 1 to 2, 2 to 3 and 3 to 0. New planes committed under
       the walking one (six frames unchanged) are shown, equal to the model's panes, in the first
       frame without it. A video reset under the gray ramp with a TEST_PATTERN write in the first
       clk_ctrl cycle after it: frame 1 shows the panes on black without the pattern and frames 2
       and 3 the gray ramp again. No underrun is counted
     -
     - ``spheres-a``, ``spheres-b``
     - 23 s
   * - ``bus_test``
     - the bus test of a good board, then an SDRAM reset alone in mid-burst with a live selection in
       the first cycle after it: the test runs again and passes, and the panes come back. Then 100
       faults of the SDRAM model one at a time, each behind its own SDRAM reset: BUS_TEST reads 0
       while the domain is fenced, and afterwards STATUS bits 18 and 19, FLAGS bit 10 and the whole
       BUS_TEST value must be as expected. Without faults again the test passes and the panes come
       back
     - 17
     - ``spheres-a``
     - 40 s
   * - ``lanes``
     - every lane aligned and nothing counted after power-up. Five stray bytes on lane 1, each
       between idles: counted, alignment kept, next volume received and shown. Two runs of four
       stray bytes on lane 2: two losses and eight stray bytes, the lane aligned again, next volume
       shown. Lane 3 held at 00h through a link reset alone: only the link domain in reset, every
       count cleared, lane 3 reads 00h while the others are aligned, no volume received, frames and
       the refused-start counter carry on. Lane 3 released: aligned, next volume shown. Every frame
       shows the case's panes throughout
     -
     - ``spheres-a``
     - 16 s
   * - ``spacing``
     - volumes back to back at the full rate of the lanes for 1 s at full size and 2 ms at ci size,
       in the repeating order good, empty, good, bad CRC, good, empty, empty, bad CRC, ending with a
       good volume: every start refused or ended good or discarded, the accepted starts within the
       spacing bounds below, the refused starts counted at 00D4h with FLAGS bit 9, at least 30 planes
       a second per pane (3,000 at ci size), no underrun, no overflow, link_active high for at most
       one volume, every load answered within its bound, every frame showing the case's panes. At full
       size also the stated bounds of the link chapter: link_active rising at most once per
       MIN_SPACING, the frame-buffer writer and the loader granted within one volume and a burst, and
       the link FIFO at most 640 entries
     - 18
     - ``spheres-a``
     - 30 s
   * - ``fifo_overflow``
     - ci size, 16-entry FIFO: a first volume shown, then bursts with a video reset released inside
       them until one overflows the FIFO. FLAGS bits 3 and 2, one count at 0058h and one discarded
       volume, no record committed, the loaded record kept and the last good panes in every frame
       after the restart. The next volume is received, committed, loaded and shown. Full size: a
       burst over the SDRAM initialisation after an SDRAM reset sets FLAGS bit 3 and counts one
       overflow and one discarded volume, and the next volume is shown
     - 19
     - ``spheres-a``
     - 12 s

Expected values
~~~~~~~~~~~~~~~

The expected pattern frames are the model's (``slabgen pattern``, :doc:`model`), given to the bench
with ``+patterns=DIR``, and a run without them fails. The ci frames are committed in
``tests/cases/ci/patterns/`` (written by ``slabgen pattern --config ci --pattern N``, as their first
line says), and at full size ``tb/run/run_tb.py`` writes them with the built model into
``$(BUILD)/tb/patterns/full``. Every whole frame is compared pixel by pixel with all three patterns
at once, and with the background outside the panes for pattern 0, whose panes the capture compares
with the model's. Every pixel outside the active raster must be 0. A frame counts as showing a
pattern only when it has no miss at all.

The SDRAM faults are set through ``fault_kind``, ``fault_line`` and ``fault_line2`` of the SDRAM
model while the domain is held in reset, so that the initialisation, the calibration and the bus
test all run on the faulty board. The faults are each DQ line stuck low, stuck high and open, seven
DQ shorts (0 and 1, 3 and 4, 6 and 7, 9 and 10, 12 and 13, 15 and 0, 0 and 8), each address and
bank line stuck low and stuck high, and fifteen address shorts (A0 and A1, A2 and A3 up to A10 and
A11, BA0 and BA1, and each of BA0 and BA1 with A9, A10, A11 and A12). The expected BUS_TEST follows the naming rule of :doc:`sdram`:

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Fault
     - BUS_TEST
   * - DQ k stuck or open
     - E000_0000h with bit k set
   * - DQ j and k shorted
     - E000_0000h with bits j and k set
   * - A_k or BA_k stuck low or high
     - D000_0000h with the line's code in bits 20:16 (BA0 1, BA1 2, A_k 3 + k, a pin that carries a
       column line being named by its row line)
   * - two address lines shorted
     - D000_0000h with the code of the line whose word is written later (BA0, BA1, then the row
       lines in order)

A column command carries A9 to A12 low, so a bank line shorted with one of them reads low in every
READ and WRITE to a row in which that line is high. The data patterns lie in rows 0155h and 00AAh,
whose A9 to A12 are low, so the list includes BA0 and BA1 each shorted with A9 to A12, and every
short gives the value of the table.

At ci size the SDRAM model keeps the words of rows beyond its 32 in a table of 256 words. The address
faults that move every word into new rows (A5 to A12 stuck high) fill it over the list, after which
the model drops writes and A7, A8, A9 and A11 stuck high gave wrong results. The bench therefore
empties that table while the domain is held in reset before each fault. The full-size model keeps
every row and needs no such step.

The SDRAM model counts protocol errors while a fault is in place (a stuck A10 turns the initial
``PALL`` into a single-bank precharge, for example). These belong to the faulty board, not to the
controller, so the bench subtracts the errors counted from the first fault to the last and prints
their number. Errors after the faults are removed still fail the run.

Every scenario closes with the bus test result: done and passed, or at the ``sdram_beyond`` corner,
where calibration must fail, done and failed. The four SDRAM corner runs therefore check the bus test
on a good board at the fast, slow and late boards, and every other run at the nominal board.

Lane counters and spacing
~~~~~~~~~~~~~~~~~~~~~~~~~

The lane counters are 16 bits wide and the RTL has no parameter for a shorter counter. At ci size
``lanes`` therefore checks the counts only. At full size (``+lane_saturation``) it drives both counts
to their limit: 65,544 stray bytes on lane 1 in runs of three with one idle between them (3.5 ms),
then 65,538 runs of four on lane 2 with twelve idles after each, one loss each (42 ms). Both counts
must then read FFFFh and the next volume must be shown.

The waits are measured at the arbiter: how long link_active stays high (one volume's link time and
the ring writer's last burst, at most the volume time and two bursts), how far apart it rises, and the
longest time that the frame-buffer writer and the loader ask for a burst without a grant. At ci size
MIN_SPACING (16 us) is below a volume's link time (25.6 us), so link_active can rise again as soon as
it falls, and the render ports waited up to 36.4 us (frame-buffer writer) and 51.8 us (loader) on the
integration tree. Those two bounds are therefore checked at full size only, as the link chapter
states them. The load answer bound of the ring controller, that of ``load_hold``, is checked at both sizes.

A start is accepted at most once per MIN_SPACING (16 ms at full size, 16 us at ci size) and a refused
start is followed by the next one within one volume time V (0.78 ms or 25.6 us). Over a span S of
traffic the number of accepted starts A must therefore lie between floor(S / (MIN_SPACING + V)) and
floor(S / MIN_SPACING) + 1. A is taken as the sum of the good and the discarded volumes, because
every accepted start ends as one of them once the last volume, a good one, has ended.

Small link FIFO
~~~~~~~~~~~~~~~

In the ci configuration a packet of 32 bytes takes 40 clk_link cycles at the full rate of the lanes
and carries 16 samples, so the link fills the FIFO at 0.2 entries a cycle. The ring writer's highest
level in every ci scenario is 10 entries (FIFO_HIGH_WATER in ``frame_phase`` at four phases of a
frame, and in ``spacing`` with the link never idle). The longest wait stated for the ring writer is a
burst in flight, a refresh and one urgent video line. At ci size a burst is 16 words (about 26
cycles with its commands), a refresh about 9 cycles, and a video line three pane rows of 8 words
(about 54 cycles), about 89 cycles in all, or 18 entries. With the burst that the writer waits for,
that is 34 entries.

The receiver sees a FIFO of 2^N entries full at 2^N - 4, so the FIFO overflows once the writer is
held off long enough for the level to climb from its ordinary peak to 2^N - 4.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - LINK_FIFO_ADDR_BITS
     - Full at
     - Extra wait that overflows it
     - Result
   * - 3
     - 4
     - none
     - below the ordinary peak, every burst overflows
   * - 4
     - 12
     - 2 entries, 10 cycles
     - an urgent line overflows it, a refresh alone does not
   * - 5
     - 28
     - 18 entries, 90 cycles
     - above the worst stated wait, never overflows

LINK_FIFO_ADDR_BITS is therefore 4 (``LINK_FIFO_ADDR_BITS_CI`` in ``tb/run/run_tb.py``). At ci size
the video fetcher is urgent only in the first 5.4 us after power-up, because three 8-word rows a line
leave it far ahead, so an ordinary burst meets no urgent line (16 bursts at 16 phases of a frame
all stayed at 10 entries). The scenario makes one with a video reset alone: the fetcher restarts
with no row held, and its first rows go ahead of the link. The release is placed 0, 100, 200 ns and
so on before a refresh seen on the SDRAM pins until a burst overflows. On the integration tree the second
try overflowed, with the FIFO at 13 entries and a refresh 61 ns from the urgent line, and the first,
with the refresh 701 ns away, did not.

At full size the 4,096 entries fill in about 94 us at the link's peak rate, while the SDRAM
initialisation after an SDRAM reset takes over 200 us, so a burst started as the SDRAM fence drops
overflows the FIFO. The render domain keeps the volume it holds and brings the panes back without a
new one, so that run checks the flag and the counts, and then sends the next volume once MIN_SPACING
has passed since the start of the lost one, which still counts as an accepted start. That volume
must be counted good, committed and loaded, and no start refused. The first full-size run (06ea785)
sent it at once, the link refused it, and only the volume count showed that the panes had come back
from the render domain.

Each check was seen to fail once on a bad input, as listed below. The RTL copies were made in the
build folder and never committed.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Failing checks
   * - release 1.1 RTL (010d3f8), ``lanes``
     - every check of LANE_STATUS and LANE_COUNTS (both read 0)
   * - release 1.1 RTL, ``spacing``
     - the accepted starts within the spacing bounds (21 of 21 accepted in 0.4 ms), the refused
       starts counted with FLAGS bit 9
   * - release 1.1 RTL, every scenario
     - the closing bus test check (BUS_TEST reads 0)
   * - ``version`` with ``+release=0101``
     - VERSION equals the release
   * - RTL whose pixel domain takes the pattern as soon as it arrives, ``patterns``
     - the old pattern kept to the end of the frame in which the new one was written (all five
       changes), frame 1 after the video reset without the pattern
   * - bench that sets each SDRAM fault on the neighbouring line (``line ^ 1``), ``bus_test``
     - every fault's BUS_TEST value
   * - full-size ``version`` with ``+sdram_fault=5,7,0`` (A7 stuck high)
     - the closing bus test check (BUS_TEST D00A_0000h)
   * - bench that reads BUS_TEST after the release instead of during the fence, ``bus_test``
     - BUS_TEST reads 0 while the SDRAM domain is fenced (55 reads not, DQ faults only)
   * - ``spacing`` with the link_active bound 2,000 cycles short
     - link_active high for at most one volume (25.6 us)
   * - planted bug ``m034`` (early full of the link FIFO removed), ``fifo_overflow``
     - a burst overflowed the FIFO: eight bursts fill it to 16 entries and lose words there, and every
       volume is still counted good
   * - link self-test with ``+link_tx_spacing=0``
     - ``FAIL second volume start 11 words after the first, 116 expected``
   * - full-size ``render`` of ``link-bad-crc`` with ``+link_tx_spacing=0`` (e6a2092)
     - ``FAIL ... 1 volume starts refused``, with the panes never equal to the model's and 0 good
       volumes counted against 1
   * - RTL of 62c19e4, ``bus_test``
     - ``FAIL bus test, A10 and BA0 shorted: BUS_TEST e000ffff (d00d0000 expected)``, and the same
       for A12 and BA0 (d00f0000), A10 and BA1 and A12 and BA1

Render reset over frame starts and a stopped link stream
--------------------------------------------------------

Two scenarios in ``tb/top/scenarios_hold.svh`` check the pane side of the SDRAM domain through a
long render reset and the ring writer when a beamformer stops in mid-volume. A third,
``link_paced``, is described below. Both run in
``make test-tb`` at ci size and in ``make full-scenarios`` at full size with ``+limit_us=800000``.
``link_stall`` reads ``link_active`` at the arbiter, so it fails on a netlist like the other
scenarios with probes.

.. list-table::
   :header-rows: 1
   :widths: 14 60 16 10

   * - Scenario
     - What it checks
     - Cases (ci)
     - ci time
   * - ``render_hold``
     - the case rendered, BACKGROUND set to gray 30h, then SOFT_RESET = 4 written, held for three
       frames once RESET_STATUS bit 2 reads 1, and released. Every whole frame from the reset write
       to four frames after the release must show all three panes equal to the model's and every
       background pixel gray. No underrun may be counted at 0070h, FLAGS bit 4 must stay clear, and
       at least three panes must be made ready in the four frames after the release
     - ``spheres-a``
     - 11 s
   * - ``link_stall``
     - the case rendered and the second case's planes staged. Beams 0 to N/2 - 1 of the next volume
       (``VOLUME_HALF``) are sent with good CRCs and then only idles with the lane clock running.
       link_active must fall within 52.9 us of the last byte (the ring writer's 1,024-cycle flush
       and 4,096-cycle stall count, its last burst and 1 us). The COMMIT is written 300 us after the
       last byte, and each changed pane must show the new geometry within the bound of
       ``latency_phase`` (two worst passes and two frames at ci size, four frames at full size) plus
       those 52.9 us, after which all three panes equal the second case's. The panes made ready from
       the drop to the end of that wait must give at least 30 planes a second per pane (3,000 at ci
       size). FLAGS bit 2 must be set, with no record committed and no good volume counted. The next
       whole volume must then be committed, counted good and loaded
     - ``spheres-a``, ``spheres-b``
     - 15 s

The ci times are those of the ``make test-tb`` run of e76f761 with both scenarios in it (64 jobs,
1,419 checks passed, 0 failed, 13 min 2 s of wall time with the builds at four jobs). Half of a volume is 256 words at ci size and 16,128 at full size, a whole number of bursts, so the
stream stops with nothing waiting and the volume is dropped by the stall count alone. On the mended
RTL at ci size link_active fell 40.9 us after the last byte, 15 panes were made ready between the
drop and the COMMIT, the panes showed the new geometry 78.7 to 113.4 us after it, and the plane rate
over 413 us from the drop was 17,749 a second per pane.

At full size, the runs that ``make full-scenarios FULL_ONLY=link_stall,render_hold,bus_test`` starts
were made once through ``tb/run/run_tb.py`` on the bench of c0b1a30 (RTL of e76f761), three side by
side. ``link_stall`` closed 29 passed,
0 failed (182.7 ms simulated, 1,405 s), with link_active low 43.2 us after the last byte of beam
287, no pane made ready in the 300 us before the COMMIT, the new geometry on screen after 28.8 to
45.5 ms (1.73 to 2.73 frames) and 60.5 planes a second per pane over 66.1 ms from the drop.
``render_hold`` closed 19 passed, 0 failed (216.0 ms, 1,639 s) with every logged frame ``CCC``.
``bus_test`` closed 229 passed, 0 failed (182.7 ms, 1,336 s), the fifteen address shorts
included. The RTL of 62c19e4 was run at ci size only.

Both scenarios were run on the RTL of 62c19e4, the commit before e76f761, with the three SDRAM
files of that commit (``cine_ring_ctrl.sv``, ``ring_writer.sv``, ``sdram_ctrl.sv``) checked out in
the worktree and restored afterwards. Both failed there and pass on e76f761.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Scenario
     - Failing lines on the RTL of 62c19e4
   * - ``render_hold``
     - ``FAIL every pane kept the last planes in the 3 frames of the render reset and the 4 after
       it``, with the frames logged as ``CCC BBB BBB CCC CCC CCC CCC`` (the panes blank on the
       background while the video fetcher was not served), ``FAIL no underrun during the render
       reset (32 counted at 0070h)`` and ``FAIL FLAGS bit 4 clear after the render reset (010)``
   * - ``link_stall``
     - ``FAIL volume stopped after 32 of 64 beams dropped, link_active low within 52.9 us (high
       after 300.0 us)``, ``FAIL pane 0 never showed the new geometry`` (and panes 1 and 2),
       ``FAIL every pane shows the new geometry of the last good volume``, ``FAIL plane rate 0.0
       per second per pane after the drop, at least 3000.0`` and ``FAIL FLAGS bit 2 set by the
       dropped volume (000)``

The other checks of the two scenarios were seen to fail on inputs that the bench plants with
``+break_check=<name>``, each run once on the ci bench of e76f761, as in the table of bad inputs
above.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Scenario, ``+break_check``
     - Bad input
     - Failing line
   * - ``render_hold``, ``hold_unset``
     - SOFT_RESET written with 0 instead of 4
     - ``FAIL render reset shown in RESET_STATUS (0000)``
   * - ``render_hold``, ``hold_kept``
     - SOFT_RESET bit 2 never cleared
     - ``FAIL render domain released``, ``FAIL rendering resumed after the render reset (0 panes
       ready in 4 frames)``
   * - ``link_stall``, ``lane_bytes``
     - the stream split with four lane bytes too many a packet
     - ``FAIL -1 packets of 8 lane bytes in the case's stream``
   * - ``link_stall``, ``whole_volume``
     - every beam of the volume sent instead of half
     - ``FAIL no record committed for the dropped volume (newest 1)``, ``FAIL dropped volume: 1
       counted at 004ch, 0 expected``
   * - ``link_stall``, ``next_volume``
     - no volume played after the drop
     - ``FAIL next volume committed as record 0``, ``FAIL next volume: 0 counted at 004ch, 1
       expected``, ``FAIL record 0 loaded for rendering``

A paced link stream
-------------------

``link_paced`` in ``tb/top/scenarios_hold.svh`` checks the ring writer's bound on the age of an open
volume (:doc:`sdram`, Port engines). A beamformer that sends every beam of a volume with gaps below
STALL_CYCLES is never caught by the stall count, so the volume ends only when it has been open for
OPEN_CYCLES (9,216 cycles or 92.2 us at ci size, 160,768 or 1.61 ms at full size). The scenario runs
in ``make test-tb`` at ci size and in ``make full-scenarios`` at full size with
``+limit_us=800000``. It reads ``link_active`` at the ring writer, so it fails on a netlist like
``link_stall``.

The link transmitter model sends one idle after each packet of ``queue_volume`` and ``packet_gap``
idle words more, set by the bench or with ``+link_tx_packet_gap=<words>`` and 0 by default. The link
self-test sends its four packets with a gap of 13 and checks that their start bytes leave the model
17 words apart. With a model that sends one idle too few after each packet that check fails with
``FAIL 4 packets sent 16 words apart with a gap of 13, 64 words in all``, in Verilator and in Icarus.

.. list-table::
   :header-rows: 1
   :widths: 14 60 16 10

   * - Scenario
     - What it checks
     - Cases (ci)
     - ci time
   * - ``link_paced``
     - the case rendered and the second case's planes staged. Every beam of the next volume is sent
       in order with good CRCs, one packet every 7.2 us at ci size (a gap of 6.84 us, the volume
       five times OPEN_CYCLES) and every 32 us at full size (a gap of 30.68 us, 18.4 ms in all). The
       gap must lie below the 40.96 us of STALL_CYCLES and the volume must last at least four times
       OPEN_CYCLES. The COMMIT is written as soon as the start entry raises ``link_active``, which
       must fall between OPEN_CYCLES less 100 ns and OPEN_CYCLES plus the last burst and 1 us after
       that entry (93.9 us at ci size, 1.61 ms at full size) while packets are still queued. The
       panes made ready from the drop to the last packet must give at least 30 planes a second per
       pane (3,000 at ci size). Each changed pane must show the new geometry within the bound of
       ``latency_phase`` plus that OPEN_CYCLES bound, after which all three panes equal the second
       case's. FLAGS bit 2 must be set and no record committed for the paced volume. The next
       volume at the full rate must then be committed and loaded
     - ``spheres-a``, ``spheres-b``
     - 19 s

The ci time is that of a ``tb/run/run_tb.py --suite ci`` run with the scenario in it (65 jobs,
1,449 checks passed, 0 failed). In that run ``link_active`` fell 92.1 us after the start entry
with 9,208 of the volume's 11,520 words still queued, the panes showed the new geometry 153.4 to
154.0 us after the COMMIT, and 22 panes were made ready in the 366.9 us from the drop to the last
packet, 19,987 planes a second per pane.

One full-size run (``--suite full-scenarios --only link_paced``) passed all 30 checks in 1,784 s of
wall time and 182.7 ms of simulated time. ``link_active`` fell 1,607.7 us after the start entry
with 420,600 of 460,800 words still queued, 3 panes were made ready in the 16.8 ms from the drop to
the last packet (59.4 planes a second per pane), and the panes showed the new geometry 29.5 to
46.2 ms after the COMMIT against a bound of 68.3 ms. The full-size scenario was not run on the RTL
without the bound.

The scenario was run at ci size on the RTL without the bound, with ``ring_writer.sv`` and
``sdram_unit.sv`` of e76f761 in place of the mended ones. There the paced volume holds
``link_active`` high until its last packet and is committed as a record. The rotation checks still
passed there, because at ci size the panes showed the new geometry 498.5 to 533.2 us after the
COMMIT against a bound of 546.8 us, so at ci size they do not tell the two designs apart.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Scenario
     - Failing lines on the RTL of e76f761
   * - ``link_paced``
     - ``FAIL paced volume dropped while still sent, link_active low 92.06 to 93.88 us after its
       start (high after 187.80 us)``, ``FAIL plane rate 2458.2 per second per pane while the paced
       volume was sent, at least 3000.0`` (2 panes made ready, all after the last packet), ``FAIL
       FLAGS bit 2 set by the dropped volume (000)`` and ``FAIL no record committed for the dropped
       volume (newest 1)``

The other checks were seen to fail on bad inputs planted with ``+break_check=<name>`` on the ci bench.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Scenario, ``+break_check``
     - Bad input
     - Failing line
   * - ``link_paced``, ``paced_gap``
     - a gap of 1,024 idle words after each packet
     - ``FAIL gap between packets 41.00 us, below the stall bound of 40.96 us``
   * - ``link_paced``, ``full_rate``
     - no gap, so the volume is sent at the full rate of the link
     - ``FAIL paced volume lasted 28.1 us, at least 368.6 us``, ``FAIL paced volume dropped while
       still sent, link_active low 92.06 to 93.88 us after its start (low after 25.50 us)``,
       ``FAIL FLAGS bit 2 set by the dropped volume (000)`` and ``FAIL no record committed for the
       dropped volume (newest 1)``
   * - ``link_paced``, ``next_volume``
     - no volume played after the drop
     - ``FAIL next volume committed as record 0, 1 expected``, ``FAIL record 0 loaded for
       rendering``

Running
-------

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Target
     - Runs
   * - ``make tb-models``
     - the five model self-tests, each in Verilator (``-Wall``, fatal) and in Icarus
   * - ``make test-tb``
     - every ci case through ``render``, the ci scenarios in Verilator (``fifo_overflow`` on a second
       bench with a 16-entry link FIFO), and ``x_check`` and one ``render`` in Icarus
   * - ``make full-bench``
     - the full-size bench in Verilator, with ``-j $(JOBS)``, rebuilt only when a source changes
   * - ``make test-tb-full``
     - one full-size case (``FULL_CASE``, ``spheres-a`` by default) through ``render``, outside CI
   * - ``make full-cases``
     - every case of ``make cases-full`` through ``render``, outside CI
   * - ``make full-scenarios``
     - ``live_rate`` (one volume a pass and 25 a second), ``resets`` in its nine parts, ``rate``,
       ``link_loss``, ``latency``, ``latency_phase`` at phases 0 to 7 of 8, ``lost_transfers``,
       ``load_hold``, the four gray-map scenarios, the six diagnostics scenarios, ``link_stall``,
       ``link_paced`` and ``render_hold``, at full size, outside CI, longest first

``tb/run/run_tb.py`` builds each bench once, runs the jobs two at a time with a wall-clock time-out,
and counts the ``PASS`` and ``FAIL`` lines. A job fails when it does not build, exits non-zero,
times out, prints no closing line or prints a failing check. Its closing line adds every check and
counts a broken job as one failure. ``--only`` keeps the named jobs and ``--case`` renders the given
case directories instead of the suite. Outputs go to ``$(BUILD)/tb``, with a log per job and
``rates_<suite>.csv`` giving wall time and simulated time per job.

The model self-tests cover the checks themselves. The SDRAM self-test issues a clean sequence at CAS
latency 2 and 3 and then one deliberately bad command at a time, each of which must raise the error
count. The capture self-test changes one bit of one expected pixel and must see exactly that pixel
reported. The link self-test receives the stream through ``IDDRX1F`` cells with four lane skews and
a stopped clock. It then plays two skewed volumes of two beams on a transmitter with a spacing of
400 cycles, whose second volume start must leave exactly 116 byte times after the first, sends half
of the split stream's four packets as eight words (it sent 16 with ``VOLUME_HALF`` taking every
packet), and loads a stream whose skew puts a volume start inside the packet before it, which must be
refused. The host
self-test checks the frame lengths, the bus release and the phase alignment against a behavioural
port.

The three full-size targets run on the one bench of ``make full-bench`` and start ``$(JOBS)``
simulations side by side. ``make full-scenarios`` starts its runs longest first, and it runs
``resets`` as nine runs, one for each part of the scenario (``+resets_part=0`` to ``8``: the reset
of the link, SDRAM, render and video domains alone, then the five display checks of
``resets_display``), each from the rendered case. At ci size ``make test-tb`` runs every part in one
run, in that order. A single full-size ``resets`` run simulated for over two hours without ending,
which made it the last run of the release by far. Each writes a summary into ``$(BUILD)/tb/full`` (``cases.md`` or
``scenarios.md``) with one row per run, the first difference of every case that fails (frame,
pane, row, column, expected and got), the figures each scenario prints and, for the latency runs,
the longest latency measured beside the 58.5 ms of the worst case by arithmetic. A run that fails
stays in the summary as a miss. The target ends with the closing line of ``tb/run/closing.py``,
which adds the closing lines of every run log and counts a log without one as a failure.

Simulation rate
---------------

The model self-tests take under 2 s of wall time each to run and about 50 s in total with the Verilator
builds. The rates of the top-level scenarios are taken from ``rates_ci.csv`` and
``rates_full.csv`` once ``slab_top`` runs, and are kept in ``runs/``.

Release simulations
-------------------

Four simulations are run for a release in addition to the CI suite. They are started by
``tb/gate/run_signoff.py`` through the make targets below, write only below ``$(BUILD)/signoff``
and end, like every other check, with ``N passed, N failed``. A check that does not build, times
out or finds no data counts as a failure. Each takes longer than two minutes, so none of them is
part of CI.

.. list-table::
   :header-rows: 1
   :widths: 22 54 24

   * - Target
     - Runs
     - Wall time
   * - ``make coverage``
     - the ci scenarios in Verilator with line coverage, and the report of ``rtl/``
     - about 4 min
   * - ``make gate-smoke``
     - ci-size synthesis of ``slab_top`` and the ``render`` scenario of ``spheres-a`` on the netlist
     - about 50 min, 45 of them compiling the netlist
   * - ``make gate-smoke-full``
     - full-size synthesis of ``slab_top`` and the ``render`` scenario of the full-size
       ``spheres-a`` on the netlist
     - several hours, see ``runs/gate-smoke.md``
   * - ``make xcheck``
     - the four-state bench ``tb/gate/xcheck_tb.sv`` in Icarus
     - about 8 min
   * - ``make signoff-negative``
     - each of the three checks on a bad input, passing only if each one fails
     - about 55 min

Line coverage
~~~~~~~~~~~~~

``tb_top`` is built once with ``--coverage-line`` (no toggle coverage) and runs the Verilator jobs
of ``make test-tb``: every ci case through ``render`` and every ci scenario. ``x_check`` runs in
Verilator as well, because Icarus writes no coverage. Each job writes its own ``coverage.dat``,
and ``verilator_coverage`` merges them into ``coverage.info`` and an annotated source tree
(``annotate/``). A job that fails ends in ``$fatal``, which leaves no data, so the figure counts
passing jobs only and the failing ones are listed as failures.

``tools/coverage_report.py`` reads the merged file and reports every file in ``rtl/``. A line
counts once however many instances or coverage points it has, and it is covered when any of them
was reached. The bar is 90% of the lines of ``rtl/`` taken together. Files below the bar are
marked and their missed lines listed, but they do not fail the check on their own. A file
without line points is listed with the reason (no procedural code, or not instantiated by the
bench). Nothing is excluded. ``--exclude`` takes a list of ``rtl/file[:line] reason`` entries,
and the report prints every entry it applied and every ``coverage_off`` pragma found in ``rtl/``.
With no merged data the report fails.

Two files were below the bar in release 1.1, ``cdc_sync.sv`` and ``link_rx.sv``. Every missed line
of ``link_rx.sv`` needs a full link FIFO, which no ordinary traffic gives, so ``lost_transfers`` now
fills it with clk_sdram held (see above). With it ``make coverage`` on b902d44 gives the file 94.5%
(171 of 181 lines) and ``rtl/`` 97.5% (2579 of 2645). The lines still missed are listed below with
the line numbers of that run.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Lines
     - Reason
   * - ``cdc_sync.sv`` 25
     - The loop over stages beyond the second. Every instance in the design has two stages, so the
       line cannot be reached from ``slab_top``. The bench of ``make test-common`` runs a
       three-stage instance and checks its latency.
   * - ``link_rx.sv`` 279 to 280
     - An open volume cut short, while the FIFO is full, by a header that does not continue it. A
       FIFO that fills inside a packet closes the volume at once, so the FIFO would have to fill
       with the last sample pair of a beam and the next beam arrive out of order.
   * - ``link_rx.sv`` 283 and 325
     - The pending abort written once the FIFO has room again. The FIFO drains only with clk_sdram
       running, and the bench can fill it only with clk_sdram held. It ends the hold with an sdram
       reset, whose fence clears the pending abort, because letting the clock run again without one
       makes the memory model count a missed refresh.
   * - ``link_rx.sv`` 312 to 317
     - The end of the last beam of a volume, or of a beam with a bad CRC, with the FIFO full. The
       FIFO would have to fill with the last sample pair of that beam.

Gate-level smoke test
~~~~~~~~~~~~~~~~~~~~~

``tb/gate/synth_gate.tcl`` synthesises ``slab_top`` with the commands of the synthesis flow
(``read_slang`` with ``flow/ecp5_cells.sv``, ``synth_ecp5 -nowidelut``) and the ci parameters of
``CI_PARAMS``, renames the top to ``slab_top_gate`` and writes the netlist with ``write_verilog``.
The runner then writes a ``slab_top`` wrapper into the build directory, with the parameter list of
``rtl/top/slab_top.sv`` and the ports of the netlist, so the bench is used unchanged. The wrapper
stops the simulation at time zero if ``tb_top`` passes a parameter value other than the one
synthesised. Verilator builds the bench on the netlist, and the scenario passes only if all its
checks pass. The build of a netlist of about 77,000 cells takes most of the run's time.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Cells
     - Model
   * - ``LUT4``, ``TRELLIS_FF``, ``TRELLIS_DPR16X4``, ``CCU2C``
     - Yosys ECP5 library, ``common_sim.vh`` and ``ccu2c_sim.vh``, read from the Yosys installation
   * - ``$_TBUF_`` (the tristate of ``sdram_dq`` and ``qspi_io``)
     - Yosys ``simcells.v``, read from the installation
   * - ``DP16KD``, ``MULT18X18D``
     - ``tb/gate/ecp5_gate_models.sv``
   * - ``EHXPLLL``, ``IDDRX1F``, ``ODDRX1F``
     - ``tb/models/ecp5_prims.sv``

The Yosys library declares ``DP16KD`` and ``MULT18X18D`` as blackboxes only, and its
``cells_sim.v`` cannot be read whole beside a model of its own ``DP16KD``. The two models cover
the configurations that ``synth_ecp5`` emits and stop the simulation at time zero on any other.
``DP16KD`` supports port widths 1, 2, 4, 9 and 18 with both ports of equal width,
``REGMODE`` ``NOREG``, ``RESETMODE`` ``ASYNC`` (``RST`` clears the output latch), the three write
modes, byte enables on ``AD[1:0]`` at width 18, and ``INITVAL`` in the 18-bit word layout at
widths 9 and 18 (the bit order of the narrow widths is the model's own, so they take no initial
contents).
``MULT18X18D`` supports the unregistered multiplier with ``SIGNEDA`` and ``SIGNEDB`` only.

``make gate-smoke-full`` does the same at full size. The netlist is synthesised by the same script
with no parameters, so it differs from the one of ``flow/synth.tcl`` only in the renamed top and
the Verilog output, and the case is the full-size ``spheres-a`` from ``make cases-full``. The
bench is built with ``SLAB_FULL``, and Verilator splits both the files and the functions of the
generated C++ (``--output-split`` and ``--output-split-cfuncs`` at 20,000 statements) and compiles
them with eight jobs, because the flattened netlist is one module and otherwise lands in one huge
function. The run is allowed 12 hours (``GATE_FULL_TIMEOUT``, in seconds) and prints its
simulation speed, simulated time per second of wall time.

``TRELLIS_FF`` starts at its set or reset value, as after configuration, so the netlist run shows
no unknown values and says nothing about them. That is the four-state run's job.

Four-state run
~~~~~~~~~~~~~~

``x_check`` in ``tb_top`` watches the SDRAM, video and interrupt outputs, but not the two
bidirectional buses, and only from the first register read. ``tb/gate/xcheck_tb.sv`` places the
RTL on the same models and watches every control output in Icarus from the release of
``reset_n`` to the end of the run. The run reads ``ID`` until it answers, waits two frames, writes
the registers of ``spheres-a`` and plays its stream, waits eight frames, then sets and clears each
SOFT_RESET bit alone (3 us in reset, two frames after it).

Every output group is sampled every 2.5 ns. A sample counts as bad only if it is still bad 0.1 ns
later, because a model may change its own drive in the time step of the sample before the net
follows. One check per group passes when no sample was bad.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Group
     - Bad when
   * - ``sdram_clk``, ``sdram_cke``, ``sdram_cs_n``, ``sdram_ras_n``/``cas_n``/``we_n``,
       ``sdram_ba``, ``sdram_a``, ``sdram_dqm``
     - any bit is x or z
   * - ``vid_clk``, ``vid_hs``, ``vid_vs``, ``vid_de``, ``irq``
     - x or z
   * - ``sdram_dq``
     - a byte that the memory model drives differs from the model's own drive (the design drives too)
   * - ``qspi_io``
     - x while the host is silent, or different from the host's drive while it drives

``sdram_dq`` cannot show an unknown enable apart from unknown write data, so the bench prints,
without checking them, the active pixels with unknown ``vid_rgb``, the writes with unknown
unmasked data and the ``sdram_clk`` edges with unknown ``dq`` outside a write. The SDRAM model's
own report follows.

Negative runs
~~~~~~~~~~~~~

``make signoff-negative`` runs each check once on a bad input and passes only if each run exits
non-zero with the expected failing check in its log.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Bad input
     - Failing check
   * - coverage report on a file that does not exist
     - ``FAIL coverage data ... exists``
   * - coverage of the ``qspi`` scenario alone
     - ``FAIL line coverage of rtl/``
   * - copy of ``slab_top.sv`` with ``irq`` left undriven
     - ``FAIL no bad sample on irq after reset``
   * - copy of the netlist with both data inputs of the ``vid_rgb[0]`` output register tied to 0
     - ``FAIL gate/render/spheres-a``

CI and release runs
-------------------

``make test`` runs the CI targets through ``tools/run_tests.py``, six at a time, with one log per
target in ``$(BUILD)/logs``. A target passes when it exits with 0 and every closing line in its
log shows no failure. The run closes with one line that counts the targets (jobs) and the checks
inside them apart, for example
``jobs: 16 passed, 0 failed; checks: 436,229 passed, 0 failed, 0 listed``. The check count is
dominated by per-pixel comparisons, so only the job count is a number of tests.

A target that fails and stays in is listed in ``tests/known_misses.txt``. Its entry gives the
target, the number of failed checks that its closing lines add up to and the reason, and below it,
indented, every ``FAIL`` line that the target prints, with ``*`` for any text. Spacing is not
compared. A listed target is a listed miss only when it exited, printed a closing line, did not time
out, and failed on exactly the listed checks: the same count, and its ``FAIL`` lines paired one to
one with the listed ones. It then counts with neither the passed nor the failed jobs, the closing
line adds ``N listed misses``, and its failed checks are counted as listed. Any other failure of a
listed target fails it like an unlisted one, and a ``listed miss broken:`` line gives the
difference. A listed target that passes fails the run as well (``listed miss now passes:``), so the
commit that mends it must also remove its entry. A list that cannot be read fails the run before any
target starts. The seed table of ``tools/pnr_report.py`` repeats the ``FAIL`` lines of a failing
committed seed below its own, so that an entry can name the clock that misses. ``make
runner-selftest`` (in CI) shows each of these rules failing on written logs and on stand-in make
targets with a two-second time-out.

``make release`` runs every full-size run of a release from an empty build folder and closes with
``release: N passed, N failed``, counting steps. It empties ``$(BUILD)`` first (``RELEASE_CLEAN=no``
keeps it) and exits non-zero if any step failed. ``tools/release.py`` starts each step as a make
target with its own log in ``$(BUILD)/release/logs`` and writes ``$(BUILD)/release/summary.md``
with the commit, whether the tree was clean, and each step with its result, wall time and closing
line.

.. list-table::
   :header-rows: 1
   :widths: 20 22 8 50

   * - Step
     - Starts after
     - Cores
     - Runs
   * - ``cases-full``
     -
     - 1
     - the full-size cases of the model
   * - ``full-bench``
     -
     - 2
     - the full-size Verilator bench, which ``full-scenarios`` and ``full-cases`` share
   * - ``full-scenarios``
     - ``cases-full``, ``full-bench``
     - 9
     - the full-size latency, rate, reset and gray-map scenarios
   * - ``gate-smoke-full``
     - ``cases-full``
     - 2
     - the full-size netlist smoke test
   * - ``test``
     - ``cases-full``
     - 6
     - the CI suite
   * - ``full-cases``
     - ``cases-full``, ``full-bench``
     - 6
     - the full-size cases through ``render``
   * - ``release-runs``
     - ``test``
     - 4
     - synthesis, the four seeds and the crossing check
   * - ``io-timing``
     - ``release-runs``
     - 1
     - the external interface budgets from the routed committed seed
   * - ``pnr-floorplan-seeds``
     - ``release-runs``
     - 4
     - the same four seeds with the hard-block floorplan, and the crossing check and I/O
       figures of its committed seed
   * - ``mutants-all``
     - ``test``
     - 3
     - every live planted bug
   * - ``coverage``, ``xcheck``, ``gate-smoke``, ``model``
     -
     - 2, 1, 2, 2
     - the release simulations above and the Murphi models
   * - ``size-bar``
     -
     - 1
     - the second-release features against a tenth of the eight compositors of bfbb4d2

The full-size scenarios are the longest step, about 25 core-hours in the release run of 3c24fef,
so they come first in the order and start as soon as the bench is built; the shorter steps fill
the cores around them. Steps start in the order of the table, each once the steps it follows have
finished and its cores are free.

The order keeps apart the steps that share a folder. ``cases-full`` builds the model and its
full-size cases before any other step that uses them starts; the model stamp is rewritten only
when the model sources change, under a lock, so the later steps that check it run side by side, ``test`` and ``release-runs``
both use ``$(BUILD)/synth``, ``test`` and ``mutants-all`` both use ``$(BUILD)/mutants``, and the
two full-size RTL steps share one bench build. ``gate-smoke-full`` makes the cases only when
they are missing, so it does not touch the model build once ``cases-full`` has run. A step starts
when the steps it follows have finished, whatever their result, and when its cores are free out of
``RELEASE_CORES`` (15), and make gets its core count as ``JOBS``. The Verilator compile of ``gate-smoke-full`` uses eight jobs for a while
above its two cores.

A step passes when make exits with 0, it printed at least one closing line (``N passed, N failed``,
with or without a label before it) and none of its closing lines reports a failure or a skip. A
closing line may report listed misses only when the log names each of them on a ``listed miss:``
line. The release's closing line then names them after the counts, for example
``release: 14 passed, 0 failed; listed misses: model-gate-maps in test``.
A step listed in ``tests/known_misses.txt`` is judged by the same rules as a listed CI target. When
it fails on exactly its listed checks it is a listed miss of the release: it counts with neither the
passed nor the failed steps, the closing line adds ``N listed misses`` and names it, and the summary
gives its ``FAIL`` lines. A listed step that fails in any other way, or passes, fails the release.
The summary says whether the tree was clean at the start and whether ``git status`` read
differently at the end. ``make release-selftest`` (in CI) runs this judgement on written logs,
failing ones among them, and runs the tool with stand-in steps in a scratch repository: once
leaving it clean and once writing a file into it, once with a listed step that fails on exactly its
listed checks and once on one more, and once with a list that cannot be read. Two steps are listed.
The hard-block floorplan of ``pnr-floorplan-seeds`` misses clk_sdram on three of the four seeds
(``doc/floorplan.rst``), and the bring-up diagnostics take ``size-bar`` over its bar.
``cases-full`` prints no closing line and is judged by its exit status. A missing target, a time-out
(16 hours per step) or a crash counts as a failed step. ``RELEASE_STEPS`` runs only the named
steps.
