Clocks and crossings
====================

The design has five clock domains. Two PLLs make four of the clocks from the
board oscillators, and the beamformer forwards the fifth with the link data.
Every domain is treated as asynchronous to every other, including the three
that share PLL A, so every signal that passes between domains goes through
one of the crossing primitives in ``rtl/common``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - Period
     - Contents
   * - clk_sdram
     - PLL A CLKOP
     - 100 MHz
     - 10.00 ns
     - SDRAM controller, arbiter, cine ring, port engines
   * - clk_render
     - PLL A CLKOS
     - 75 MHz
     - 13.33 ns
     - beam memories, engines, scheduler, frame-buffer writer
   * - clk_ctrl
     - PLL A CLKOS2
     - 50 MHz
     - 20.00 ns
     - register port, status counters, reset controller, link watchdog
   * - clk_pixel
     - PLL B CLKOP
     - 74.25 MHz
     - 13.47 ns
     - video timing, line buffer read side, video output
   * - clk_link
     - link_clk pin H2 (PCLKT6_0)
     - 100 MHz, both edges
     - 10.00 ns
     - lane capture, framer, CRC, link FIFO write side

Each clock is placed on a global network (DCCA). The link lanes are captured
by IDDRX1F cells on clk_link, which give one byte per lane clock, so the
fabric behind them runs on rising edges only.

PLL settings
------------

.. list-table::
   :header-rows: 1

   * - Setting
     - PLL A
     - PLL B
   * - Input
     - clk25, 25 MHz on A2 (ULC_GPLL1T_IN)
     - clk27, 27 MHz on A24 (URC_GPLL1T_IN)
   * - CLKI_DIV
     - 1
     - 4
   * - CLKFB_DIV
     - 4
     - 11
   * - Feedback
     - CLKOP
     - CLKOP
   * - VCO
     - 600 MHz
     - 594 MHz
   * - CLKOP_DIV, CPHASE
     - 6, 5 (100 MHz)
     - 8, 7 (74.25 MHz)
   * - CLKOS_DIV, CPHASE
     - 8, 7 (75 MHz)
     - unused
   * - CLKOS2_DIV, CPHASE
     - 12, 11 (50 MHz)
     - unused
   * - Bel in the placed design
     - EHXPLL_UL (X1/Y4)
     - EHXPLL_UR (X125/Y4)

Every CPHASE equals its divider less one, which is the zero-phase setting, so
the three outputs of PLL A rise together once every 60 ns. The design does not
rely on that relation.

Both PLLs feed back from CLKOP, so the VCO runs at the input frequency times
CLKFB_DIV times CLKOP_DIV, divided by CLKI_DIV, and each output runs at the VCO
frequency divided by its own divider. The VCO must stay between 400 and
800 MHz, the range against which nextpnr-ecp5 checks a derived VCO frequency.

The SDRAM clock (sdram_clk, ball K25) and the video clock (vid_clk, ball C13)
are forwarded by ODDRX1F cells with D0 = 0 and D1 = 1, so each pin carries its
clock inverted. Commands, write data and video data leave from ODDRX1F cells
on the rising edge and are centred on the rising edge seen at the pin. SDRAM
read data is captured by IDDRX1F cells on clk_sdram. The SDRAM timing budget
states the capture cycle.

Resets
------

reset_n and the lock outputs of both PLLs reset every domain. Each domain
reset asserts asynchronously inside its own domain and is released through a
two-flop reset synchroniser (reset_sync) on that domain's clock. The host and
the link watchdog can reset one domain at a time through the fence sequence in
reset_ctrl, which first holds every neighbour's side of the crossings with
that domain. The sequence and what each reset does are given in
:doc:`resets`.

Timing constraints
------------------

The LPF gives a FREQUENCY for the three clock pins (clk25 at 25 MHz, clk27 at
27 MHz, link_clk at 100 MHz). nextpnr-ecp5 derives the PLL output clocks from
the PLL settings and the input frequency, and reports 100, 75, 50 and
74.25 MHz for clk_sdram, clk_render, clk_ctrl and clk_pixel.

``make clocks-check`` runs ``tools/check_clocks.py``, which reads the
FREQUENCY and LOCATE lines of ``constraints/slab.lpf``, the EHXPLLL parameters
and connections in ``rtl/top/slab_clocks.sv`` and the instance in
``rtl/top/slab_top.sv``, and the two tables above. It derives the VCO and
every output frequency in exact arithmetic from the constrained input and the
dividers, and fails unless every figure equals the one in the tables. That
includes the input pin, ball and frequency of each PLL, the dividers, phases
and feedback output (which must also drive CLKFB), the VCO range, the
FREQUENCY_PIN attributes, the source, frequency and period of every clock, and
the use of every FREQUENCY line of the LPF. The target then runs the check on
a copy of the LPF with clk27 at 26 MHz and on a copy of this chapter with the
clk_render period at 13.34 ns, and fails unless both copies fail.

nextpnr-ecp5 0.11.1 has no false-path or clock-group constraint. Its
set_false_path has no effect, and the LPF BLOCK ASYNCPATHS and BLOCK
RESETPATHS commands are read and ignored. nextpnr relates two clocks only when
it finds exactly one common driver of both clock nets through combinational
cells. It does not trace through the PLL, so the outputs of PLL A are treated
as unrelated to each other, like clk_pixel and clk_link. nextpnr therefore
checks no crossing against a period. It prints the worst path of each pair of
clock events and nothing else. The crossings are listed and bounded by
``tools/cdc_check.py`` from the routed design instead, and no
``--ignore-rel-clk`` option is needed.

Crossing rules
--------------

A register that samples a signal from another domain is named by its role.
The flow finds every crossing from the structure of the routed netlist and
classifies it by these names. Synthesis sometimes names a register after
another alias of its output net, so the check also reads the always block
that the netlist gives as the register's source, and accepts the register
when that block assigns a ``*_meta`` or ``*_xdata`` register.

.. list-table::
   :header-rows: 1

   * - Kind
     - Capturing register
     - Source
     - Bound on the routed delay
   * - synchroniser
     - first flop of cdc_sync, named ``*_meta``
     - one register, at most one LUT between
     - one destination period
   * - gray pointer
     - ``*_meta`` of a cdc_sync whose source register is Gray-coded
       (``*gray*``, or an instance named ``pointer_sync``)
     - one register per bit
     - one source period
   * - fence
     - ``*_meta`` of the open synchroniser in fence_sync
     - the fence register in clk_ctrl
     - one destination period
   * - held data
     - register named ``*_xdata``
     - data held stable by a handshake or a Gray count
     - two destination periods
   * - reset
     - asynchronous clear of the two flops of reset_sync
     - reset_n, PLL lock, the hold registers of reset_ctrl
     - none, the release is synchronised
   * - pin synchroniser
     - ``*_meta`` fed from an input pin
     - asynchronous pin
     - none

The bounds follow from the primitives. A Gray-coded count may have only one
bit in flight, so every bit must arrive within one period of the clock that
changes it. Held data is captured by cdc_handshake two destination edges after
the request is first sampled, and by the line buffer later still, so it must
settle within two destination periods. A single synchroniser has no
correctness bound, and one destination period keeps its latency at the two or
three cycles that the fence sequence and the handshakes count on.

Any other path between domains is an unknown crossing and fails the check. So
does a crossing into a synchroniser through more than one logic level, a
crossing into the synchronous reset of a register, and an asynchronous clear
from another domain outside reset_sync. The dual-clock EBRs of the FIFOs and
the line buffer have one clock on each port, so no fabric path crosses inside
them. Their read side is protected by the Gray pointers above.

Checking
--------

``flow/pnr/export_routed.py`` runs inside nextpnr after routing and writes
every cell, its bel, its connections and the routed delay of every net arc.
``tools/cdc_check.py`` walks back from every register input through the
combinational cells to the launching registers, pins and PLLs, and reports
each input whose launch clock differs from its capture clock. The delay of a
crossing is the sum of the routed net delays on its longest path plus, for
every cell on it, the largest delay of that cell type in the Trellis speed-7
database (0.46 ns clock to output for a slice register, 0.61 ns for a LUT or
carry cell). It is therefore an upper bound on the routed delay that nextpnr
itself computes. Paths from clock pins through the PLLs are not data paths and
are not followed.

``make cdc`` checks the committed seed of ``make pnr-seeds``. ``make
flow-selftest`` places and routes a small two-clock design
(``tests/cases/cdc/cdc_pair.sv``) and shows that the check passes on it, fails
when the design samples a counter in the other domain with no synchroniser
(``DIRECT=1``), and fails when the held-data bound is made shorter than the
routed delay by declaring clk_b at 4000 MHz.

Hold
----

nextpnr-ecp5 0.11.1 checks hold itself. The router used by this flow (router1,
named in every routed log) ends by calling ``timing_analysis()`` with the path
report, the Fmax table and the histogram enabled. That function sets
``setup_only = false`` and ``with_clock_skew = true`` before it runs the
analyser, and the analyser then collects every min-delay violation in
``get_min_delay_violations()``. The closing report prints the critical-path
reports first, then a line ``N Hold/min time violations (showing 10 worst
paths):`` and the paths, and then the Fmax table. The line and the paths are
printed only when N is above zero. Each path is raised as an ``ERROR`` (a
``Warning`` with ``--timing-allow-fail``, which ``flow/pnr/run.sh`` does not
pass), and nextpnr then exits with status 1. These statements were read from
the following files of YosysHQ/nextpnr, in the versions held by the code index
used here (``common/kernel/timing.cc`` and ``timing_log.cc`` at commit
a0356aa), not at the 0.11.1 tag:

.. list-table::
   :header-rows: 1

   * - File
     - What it shows
   * - ``common/route/router1.cc``
     - ``timing_analysis()`` called after "Routing complete" with every report enabled
   * - ``common/kernel/timing.cc``
     - ``setup_only = false`` and ``with_clock_skew = true`` in ``timing_analysis()``, the hold slack and the
       pairs of clock domains that are checked
   * - ``common/kernel/timing_log.cc``
     - the violation line, printed after the cross-domain path reports and only for N above zero
   * - ``common/kernel/command.cc``
     - exit status 1 after any nonfatal error
   * - ``common/kernel/context.cc``
     - routed delay of a net as the sum of the maximum pip delays, and zero for any ECP5 global net
   * - ``ecp5/arch.cc``
     - cell delays and setup and hold times taken from the speed-grade tables as minimum and maximum
   * - ``ecp5/trellis_import.py``
     - the minimum and maximum columns of the Trellis database written into those tables

The hold slack at a register input is the earliest arrival, less the hold
time and the clock delay at the capturing register. The earliest arrival
starts from the clock delay at the launching register and adds the minimum
clock-to-output and minimum logic delays of the speed-7 tables, but every
routed net at its maximum pip delays, because the routed delay of a net is a
single value. A slack of zero or less is a violation. Only paths within one
clock and edge, or between two clocks that nextpnr relates, are checked.
Paths from pins, paths between the two edges of one clock and paths between
unrelated clocks, which here means every crossing, are not. The IOLOGIC cells
have a fixed hold time of zero.

Clock skew enters through the clock delays, but nextpnr counts no routing
delay on an ECP5 global net, and all five clocks run on global networks. On
this design the check therefore sees no skew, and no same-clock path can fail
it. The smallest clock-to-output time in use (0.378 ns for a slice register)
already exceeds the largest hold time in the speed-7 tables (0.357 ns). Real
skew of the global network, and routing delays at the minimum corner (smaller
for most pip classes, for example 0.289 against 0.416 ns for ``f_to_a``), are
not checked.

``tools/pnr_report.py`` fails on any line of that violation block, and on any
other line that mentions ``Hold/min`` and does not parse. It decides that the
check ran when the log contains critical-path reports after the last "Routing
complete" line and the Fmax table after them, because the violation block can
only be printed between the two. A log without those reports fails, since the
check cannot be shown to have run. The report also keeps a second figure for
each clock, the smallest same-clock arrival in the timing report less the
largest hold time of any cell in the Trellis speed-7 database (0.357 ns). It is
listed for comparison and does not decide the result.

``make flow-selftest`` shows the report passing on the routed two-clock
design, with the check stated as run, and failing on three logs: the same log
with a violation block pasted in before its Fmax table, the same log with its
critical-path reports removed, and a real run of a 512-stage shift register
(``tests/cases/pnr/hold_chain.sv``) whose clock is kept off the global network
with ``--no-promote-globals``. In that run nextpnr reports a clock skew of up to
0.63 ns, three hold violations, and exits with status 1.

The logs of the four seeds of ``runs/pnr-release`` (commit 5c6b822) and of the
eight runs of the release RTL in ``runs/release-1.0`` (commit bfbb4d2, four
seeds with and four without the floorplan) contain no ``Hold/min`` line, and
the report states for each that the check ran, with no violation. The same holds
for the four seeds without the floorplan of release 1.1 (``runs/release-1.1``,
commit 3c24fef). On every
seed the second figure is smallest on clk_render (0.108 ns, at an EBR address
input of a beam memory).

Crossings in the routed design
------------------------------

The table lists every crossing that ``tools/cdc_check.py`` found in the
committed seed of the run recorded in ``runs/pnr-first-full`` (seed 1), with
the longest routed delay of each group of bits and its bound. Every row
passed. The run that met timing (``runs/pnr-release``, commit 5c6b822) was
checked the same way and found 119 groups, all within their bounds, and so was
the committed seed of the release RTL (``runs/release-1.0``, commit bfbb4d2),
again 119 groups within their bounds, and the committed seed of release 1.1
(``runs/release-1.1``, commit 3c24fef), 120 groups within their bounds. The five
added groups are resets and one synchroniser of the reworked FIFO and ring
controller, and its longest held-data path is the commit at 6.96 ns against
26.67 ns. The register names are those of the routed netlist. Where synthesis
kept another alias as the name of a capture register (``render.pass.table_bank``
and ``sdram.ring.sel_replay`` are bits of the table and selection handshakes,
and the three ``lines`` bits are present_xdata), the check identifies the
register from its source line.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Primitive
     - From
     - To
     - Bits
     - Kind
     - Delay (ns)
     - Bound (ns)
   * - link_fifo
     - async_fifo
     - clk_link, clk_sdram
     - clk_sdram, clk_link
     - 26
     - gray pointer
     - 1.62
     - 10.00
   * - link_fifo alive levels
     - async_fifo
     - clk_link, clk_sdram
     - clk_sdram, clk_link
     - 2
     - synchroniser
     - 0.91
     - 10.00
   * - frame_fifo
     - async_fifo
     - clk_render, clk_sdram
     - clk_sdram, clk_render
     - 24
     - gray pointer
     - 1.39
     - 10.00
   * - frame_fifo and load_fifo alive levels
     - async_fifo
     - clk_render, clk_sdram
     - clk_sdram, clk_render
     - 2
     - synchroniser
     - 1.30
     - 10.00
   * - load_fifo
     - async_fifo
     - clk_sdram, clk_render
     - clk_render, clk_sdram
     - 20
     - gray pointer
     - 1.30
     - 10.00
   * - line buffer row counts
     - line_buffer
     - clk_sdram, clk_pixel
     - clk_pixel, clk_sdram
     - 20
     - gray pointer, synchroniser
     - 1.17
     - 10.00
   * - line buffer present flags
     - line_buffer
     - clk_sdram
     - clk_pixel
     - 3
     - held data
     - 3.17
     - 26.94
   * - load_request
     - cdc_handshake
     - clk_render
     - clk_sdram
     - 34 + 2
     - held data, synchroniser
     - 1.64
     - 10.00
   * - load_response
     - cdc_handshake
     - clk_sdram
     - clk_render
     - 34 + 2
     - held data, synchroniser
     - 1.80
     - 10.00
   * - commit_transfer
     - cdc_handshake
     - clk_ctrl
     - clk_render
     - 749 + 2
     - held data, synchroniser
     - 5.35
     - 13.33
   * - table_transfer
     - cdc_handshake
     - clk_ctrl
     - clk_render
     - 41 + 2
     - held data, synchroniser
     - 3.55
     - 13.33
   * - select_transfer
     - cdc_handshake
     - clk_ctrl
     - clk_sdram
     - 33 + 2
     - held data, synchroniser
     - 1.48
     - 10.00
   * - select_response
     - cdc_handshake
     - clk_sdram
     - clk_ctrl
     - 1 + 2
     - held data, synchroniser
     - 1.59
     - 10.00
   * - background_transfer
     - cdc_handshake
     - clk_ctrl
     - clk_pixel
     - 24 + 2
     - held data, synchroniser
     - 2.43
     - 13.47
   * - link_status
     - counter_crossing
     - clk_link
     - clk_ctrl
     - 193 + 2
     - held data, synchroniser
     - 2.62
     - 10.00
   * - sdram_status
     - counter_crossing
     - clk_sdram
     - clk_ctrl
     - 117 + 2
     - held data, synchroniser
     - 3.59
     - 10.00
   * - render_status
     - counter_crossing
     - clk_render
     - clk_ctrl
     - 161 + 2
     - held data, synchroniser
     - 2.07
     - 13.33
   * - pixel_status
     - counter_crossing
     - clk_pixel
     - clk_ctrl
     - 64 + 2
     - held data, synchroniser
     - 1.92
     - 13.47
   * - link watchdog toggle
     - link_watchdog
     - clk_link
     - clk_ctrl
     - 1
     - synchroniser
     - 0.90
     - 20.00
   * - domain running echo
     - reset_ctrl
     - clk_link, clk_sdram, clk_render, clk_pixel
     - clk_ctrl
     - 4
     - synchroniser
     - 5.53
     - 20.00
   * - neighbour fences
     - fence_sync
     - clk_ctrl
     - clk_link, clk_sdram, clk_render, clk_pixel
     - 6
     - fence
     - 6.27
     - 10.00
   * - domain resets
     - reset_sync
     - reset_n, PLL lock, clk_ctrl
     - every domain
     - 32
     - reset
     - 6.52
     - none
   * - quad-SPI pins
     - qspi_port
     - pins
     - clk_ctrl
     - 6
     - pin synchroniser
     - 3.34
     - none

The handshake rows give the held data first and the request and acknowledge
synchronisers after the plus sign. A row that groups several parts gives the
longest routed delay of its parts and the shortest of their bounds. The link lanes (IDDRX1F on clk_link) and the SDRAM
read data (IDDRX1F on clk_sdram) take pins straight into I/O registers. They
are interface inputs, timed by the interface budgets, and not crossings.

Release 1.2 adds no crossing primitive. The new registers widen three crossings
of the table, and their held data stays behind the same request and acknowledge
synchronisers, so the check is expected to find the same 120 groups and to bound
the new bits with the groups they join. The widths below are those of the RTL.
Synthesis drops held bits that are constant, as it does for the commit (749 of
755), so bits 27:21 of the bus test result are not expected in the routed
netlist. No routed figure exists for these rows yet.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Added
     - Bits
     - Bound (ns)
   * - background_transfer
     - TEST_PATTERN (2)
     - 26 + 2
     - 13.47
   * - link_status
     - refused volume starts (32, counter), lane aligned (4), lane offsets (8),
       lane counts (128)
     - 365 + 2
     - 10.00
   * - sdram_status
     - bus test result (32, of which 25 vary)
     - 149 + 2
     - 10.00
