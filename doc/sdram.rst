SDRAM unit
==========

The SDRAM unit (sdram_unit) runs in clk_sdram at 100 MHz and owns the external
256-Mbit SDR SDRAM. It contains the pin interface (sdram_phy), the command
sequencer (sdram_ctrl), a four-port arbiter (sdram_arbiter), the ring and pane
ownership (cine_ring_ctrl, described with the ring) and four port engines:
ring_writer, video_fetch, fb_port and volume_reader. Every transfer is a burst of
1 to 256 words inside one 512-word SDRAM row, issued as one column command a
cycle with burst length 1. Each burst opens its row and closes it again, so no
row is left open between bursts and refresh can follow any burst.

Part and command timing
-----------------------

The part figures below are assumed for a PC100-class 16-bit part and must be
checked against the part that is fitted. Cycle counts are at 10 ns.

============  ===================  ======  ===============================================
Figure        Value                Cycles  Use
============  ===================  ======  ===============================================
Organisation  4 x 8192 x 512 x 16          word address {bank, row, column}
CAS latency   2                            mode register 020h (burst length 1, sequential)
tRCD          20 ns                2       ACT to first column command
tRP           20 ns                2       PRE to ACT or REF
tRAS          45 ns                5       ACT to PRE
tRC           65 ns                7       met by tRAS + tRP
tRFC          66 ns                7       REF to next command
tWR           15 ns                2       last WRITE to PRE
tMRD                               2       MRS to next command
tIS, tIH      1.5, 0.8 ns                  command, address and data at the SDRAM
tAC, tOH      6.0, 2.5 ns                  read data after the clock at CL 2
Refresh       8192 in 64 ms        780     one REF every 7.8 us
============  ===================  ======  ===============================================

tWR and tMRD are not among the given part figures and take typical values.

While in reset the pins carry a NOP with CKE low. The controller then issues NOPs with
CKE high for SDRAM_INIT_CYCLES (20,000, or 200 us, at full size), precharges all
banks, gives two auto refreshes, loads the mode register, calibrates the read
capture (see Read capture calibration) and tests the SDRAM lines (see Bus test)
before it raises sdram_ready. The refresh timer starts when calibration ends,
about 1 us after the mode register is loaded. Each 780-cycle period adds one
refresh owed, and the controller issues owed refreshes ahead of any new burst when it is idle, so a
refresh waits at most for the burst in progress and the average rate never falls
below one per 7.8 us.

A burst of L words takes these cycles from acceptance to the next acceptance:

=======  =================================================  ======
Burst    Sequence                                           Cycles
=======  =================================================  ======
Write    ACT, 1 wait, L x WRITE, 1 wait (tWR), PRE, 1 wait  L + 5
Read     ACT, 1 wait, L x READ, PRE, 1 wait                 L + 4
Refresh  REF, 6 waits                                       7
=======  =================================================  ======

PRE is delayed further when a short burst would break tRAS. The testbench
measured 261 cycles for a 256-word write and 260 for a 256-word read.

Address map
-----------

The 24-bit word address is {bank[1:0], row[12:0], column[8:0]}. Cine slot s
starts at s * SLOT_WORDS, where SLOT_WORDS is VOLUME_WORDS rounded up to a
multiple of 512 (32,768 at full size). The frame buffers start at
FB_BASE = RING_SLOTS * SLOT_WORDS. Buffer b of pane p starts at
FB_BASE + (3p + b) * PANE * ROW_STRIDE, and pane row j at j * ROW_STRIDE above
that, with PANE/2 words per row and pixel 2m in the low byte of word m.
ROW_STRIDE is the smallest power of two not below PANE/2 (256 at full size), so
a pane row of 192 words always lies inside one SDRAM row and is fetched or
written as one burst.

The map ends at FB_BASE + 9 * PANE * ROW_STRIDE. The first SDRAM row at or above
that address (CHECK_ADDR) is never used by a port and holds the calibration
pattern. At full size CHECK_ADDR is 13,238,272 (CA0000h), well below the end of
the part at 16,777,216 words.

Arbiter
-------

The arbiter picks one port whenever the controller can accept a burst. Ports in
fixed priority are link write (ring_writer), video read (video_fetch),
frame-buffer write (fb_port) and volume load (volume_reader). Two rules change
the order:

* Video ranks above the link while video_fetch reports urgent, which is while
  rows_fetched - rows_consumed of the line buffer is 0 or less, that is while the
  line buffer holds less than one complete line.
* The frame-buffer writer and the loader are not granted while link_active is
  high. link_active is high from the cycle in which the ring writer takes a
  volume-start entry until it has handled that volume's end or abort entry,
  after the volume's last write burst, or until it drops a volume whose stream
  has stopped (at most 63 us after the last entry that reached it) or that has
  been open for OPEN_CYCLES (Port engines). A burst that was granted before is
  never cut short.

A burst is not preempted. Refresh goes ahead of every port.

The pick is registered and offered to the controller in the next cycle. It is
offered only while the chosen port still holds its request and, for the
frame-buffer writer and the loader, while link_active is low, so a pick that has
gone stale in that cycle is never granted. The controller opens for a burst one
cycle ahead (the open register), in the last wait cycle after a precharge or a
refresh, so the registered pick adds no cycle between bursts. Only the first
burst after initialisation is accepted one cycle later than before.

Traffic and efficiency
----------------------

At 100 MHz and 16 bits the peak is 200 MB/s. A 256-word burst costs 4 to 5
cycles of activate, tRCD and precharge in this design, and refresh costs 8
cycles in 780 (1.0%), which gives 97% for 256-word bursts and 96.5% for the
192-word rows of video and frame buffer. The budget keeps the planning figure of
10 cycles per burst and 1.3% for refresh, about 94% or 188 MB/s. The
customer's 70% figure gives 140 MB/s, and the link and video peaks together
need 87.5 + 51.8 = 139.3 MB/s, so the frame-buffer writer and the loader are
held off during a link volume.

The link's longest wait before its burst starts is one burst in flight (256
words, 2.6 us), one refresh (0.08 us) and one urgent video line of three 192-word
bursts (5.9 us), about 8.6 us, which at 87.5 MB/s is about 750 bytes. With the
ring writer's threshold of 256 words (512 bytes) the link FIFO peaks near
1.3 KB (about 630 entries) of its 8 KB.

==================  =========  ===========================
Traffic             Average    Peak while active
==================  =========  ===========================
Link write          1.6 MB/s   87.5 MB/s
Video read          26.5 MB/s  51.8 MB/s
Frame-buffer write  24.3 MB/s  25 MB/s
Volume load         1.6 MB/s   about 136 MB/s beside video
==================  =========  ===========================

Port engines
------------

ring_writer reads the link FIFO through an eight-entry look-ahead buffer, so that
the entry at the head is known before it is written. The FIFO read enable is a
register of the buffer, and eight entries keep one word a cycle flowing through
the two cycles from a read decision to its data. At a volume-start entry it
asks the ring for a slot (wr_begin, wr_grant) and then writes the volume's words
in order from the slot base. A burst is requested when the words for it are
waiting in the FIFO, 256 words or the rest of the volume. A stream that stops
short of a burst for 1,024 cycles is written out with what is waiting, so that an
end or abort entry behind it is seen. A volume whose stream stops altogether, so
that the look-ahead buffer stays empty for STALL_CYCLES (4,096 cycles, 41 us)
while no burst is pending, is dropped with wr_abort. Its later beams are read and
discarded up to the next volume start. From the last entry of such a volume,
link_active falls after at most 1,024 idle cycles, the flush burst with its
longest wait (about 11 us) and STALL_CYCLES, about 63 us in all. A beamformer that
sends a volume without pauses leaves no gap near that bound, because a packet
takes 1.4 us on the link. A volume that is still open OPEN_CYCLES after its start
entry is dropped the same way once no burst is pending, so a stream paced with
gaps below STALL_CYCLES cannot keep link_active high either. OPEN_CYCLES is twice
the volume's link time at the shortest packet spacing, BEAMS^2 (L + 8) cycles,
plus 4,096: 160,768 cycles (1.61 ms) at full size and 9,216 at ci size.
wr_commit follows a good end entry
once all VOLUME_WORDS words have left the controller. An abort entry, an end
entry after too few words, a second start entry or a data entry beyond the
volume gives wr_abort. A fence from the link side (xrst_sdram_link) drops the
volume without wr_abort, because the ring drops it on the same fence. If a burst
meets a non-data entry or the fence, the rest of that burst is written with DQM
high and the volume is not committed. The writer records the largest rd_used it
has seen (link_high_water) and counts every dropped volume (ring_aborts).

The length of the next burst and the tests on it (enough words waiting, volume
complete) are registered a cycle ahead of the decision. A decision is taken only
when no grant and no pop has happened in the two cycles before, so that these
registers have caught up. The next burst is therefore requested three cycles
after the last word of a burst instead of one, and commit or abort follows the
last burst two cycles later than before. The controller needs four cycles after
the last write for tWR, precharge and tRP, so the link rate is unchanged.

fb_port works the same way on the frame-buffer FIFO. A plane-start entry gives
fb_begin with its pane, and the granted buffer is written one pane row per burst
at ROW_STRIDE. A row is written only when all of its PANE/2 words are waiting, and
there is no flush after a pause, because at full size the engines take about
1,500 clk_sdram cycles to deliver one row and a partial row written early would
misplace the rest of the plane. fb_done is given after the plane-end entry, once PANE rows have
left the controller, so the buffer is complete in SDRAM before it can be made
ready. A short plane or an entry out of order gives fb_abort. A plane start with
pane 3 is dropped. On the render fence the ring frees the buffer itself.

volume_reader takes a load request, asks the ring (ld_req, ld_resp) and answers
with {status, record}. After the answer "loading" it streams exactly
VOLUME_WORDS words of the slot into the loader FIFO and then gives ld_done. A
burst is only requested when the words in flight and the burst fit in the space
that wr_used leaves, so the FIFO never overflows. The burst length, the words in
flight plus wr_used, and the room test are registered in turn, and a burst is
asked for two settle cycles after the last grant or the start of the stream.
Returned words are registered once before the loader FIFO, so a word is written
there one cycle after rd_valid, and it leaves the in-flight count in that cycle,
so that the count and wr_used move together. On the render fence the request
and the stream are dropped, words still returning from the SDRAM are discarded,
and a new request waits until none is in flight.

video_fetch walks frame rows j = 0 to PANE-1 and starts again. Before row 0 it
asks the ring for the shown buffers (frame_begin, frame_grant). For each row it
reads the three pane rows of the shown buffers into line-buffer slot j mod 4 at
word pane * PANE/2 + m and then pulses lb_row_done with lb_row_present, one bit
per pane with a shown buffer. It starts a row only while
rows_fetched - rows_consumed is at most 1, so it never holds more than two lines
ahead. A row that the pixel side has already consumed is skipped with
lb_row_present = 0 and no SDRAM read.

Line-buffer counters
~~~~~~~~~~~~~~~~~~~~

lb_rows_fetched must count lb_row_done pulses and lb_rows_consumed the rows that
the pixel side has finished showing, both from 0 after reset or the pixel fence,
modulo 2^ROW_COUNT_BITS. video_fetch waits for lb_rows_fetched to equal its own
row count after each lb_row_done, so any latency in the line buffer is allowed.

Ports of sdram_unit
-------------------

Parameters are BEAMS, SAMPLES, PANE, RING_SLOTS and SDRAM_INIT_CYCLES, with
LINK_ADDR_BITS (12), FRAME_ADDR_BITS (11), LOAD_ADDR_BITS (9), ROW_COUNT_BITS (16)
and the read capture range CAPTURE_FIRST (5), CAPTURE_LAST (8) and CAPTURE_DEFAULT
(6). W is $clog2(3 * PANE / 2).

===================================  ==========  =====================  ===================================================
Port                                 Dir         Width                  Meaning
===================================  ==========  =====================  ===================================================
clk, rst                             in          1                      clk_sdram and rst_sdram
xrst_sdram_link                      in          1                      fence of the link crossing
xrst_sdram_render                    in          1                      fence of the render crossing (loads and planes)
xrst_sdram_pixel                     in          1                      fence of the pixel crossing (video fetch)
xrst_sdram_ctrl                      in          1                      fence of the host crossing (replay selection)
sdram_*                              out, inout  39 pins                SDRAM pins, sdram_dq bidirectional
link_rd_en                           out         1                      link FIFO read side
link_rd_data, link_rd_empty          in          18, 1                  read data the cycle after link_rd_en
link_rd_used                         in          LINK_ADDR_BITS + 1
frame_rd_en                          out         1                      frame-buffer FIFO read side
frame_rd_data, frame_rd_empty        in          18, 1
frame_rd_used                        in          FRAME_ADDR_BITS + 1
load_wr_en, load_wr_data             out         1, 16                  loader FIFO write side
load_wr_full, load_wr_used           in          1, LOAD_ADDR_BITS + 1
load_req_valid, load_req_data        in          1, 34                  load request {force, have_valid, have_record}
load_resp_valid, load_resp_data      out         1, 34                  answer {status, record}, held until load_resp_ready
load_resp_ready                      in          1
select_req_valid, select_req_data    in          1, 33                  replay selection {replay, record}
select_resp_valid, select_resp_data  out         1, 1                   accepted, held until select_resp_ready
select_resp_ready                    in          1
lb_wr_en, lb_wr_slot                 out         1, 2                   line-buffer write, slot = row mod 4
lb_wr_word, lb_wr_data               out         W, 16                  word = pane * PANE/2 + m
lb_row_done, lb_row_present          out         1, 3                   end of a row, panes written in it
lb_rows_fetched                      in          ROW_COUNT_BITS         count of lb_row_done pulses
lb_rows_consumed                     in          ROW_COUNT_BITS         rows finished by the pixel side
sdram_ready                          out         1                      initialisation, calibration and bus test done
read_capture                         out         4                      read capture cycle in use
calibration_failed                   out         1                      no capture cycle passed, default in use
bus_test_result                      out         32                     result of the bus test, 0 until it ends
newest_valid, newest_record          out         1, 32                  from the ring
replay_active, records_committed     out         1, 32                  from the ring
ring_aborts                          out         32                     volumes dropped by the ring writer
link_high_water                      out         LINK_ADDR_BITS + 1     largest link_rd_used seen
load_count                           out         32                     loads streamed in full
planes_written                       out         32                     fb_done pulses
===================================  ==========  =====================  ===================================================

All counters clear on rst only.

External timing budget
----------------------

Every SDRAM pin is registered in its IOLOGIC. sdram_clk is clk_sdram forwarded
through an ODDRX1F with D0 = 0 and D1 = 1, so it rises half a period after the
internal rising edge. Command, address, DQM and write data go through ODDRX1F
cells with D0 = D1, so they change at the internal rising edge, which is the
falling edge of sdram_clk. The ODDRX1F model presents the value registered at one
rising edge from that edge onwards. The DQ output enable comes from a fabric
register (dq_enable) and is raised one cycle before the first write and dropped
one cycle after the last, so its routed delay has a whole period and never sets
the write data window. Read data is captured by the rising-edge register of an
IDDRX1F (Q0) and retimed in the fabric.

The figures marked assumed are datasheet-class figures that must be confirmed
against the fitted part and the board, as must tIS, tIH, tAC and tOH of Part and
command timing. The figures marked routed are those of seed 1 of the place and
route of commit 8ef6906, with cell delays from the Trellis speed-7 database. make
io-timing checks them and the margins against a routed run (see Host timing in
:doc:`interface`).

===========  ===============  ======================================================================
Symbol       Value            Source
===========  ===============  ======================================================================
tCK          10.00 ns         clk_sdram period (constraint)
tCO          2.5 to 4.5 ns    IOLOGIC output register to pad, LVCMOS33 (assumed)
tCO_ROUTED   2.86 to 3.40 ns  IOLOGIC clock to pad on every SDRAM pin, cells and route (routed)
tIN          0.8 to 1.5 ns    pad to IDDRX1F input (assumed)
tIN_ROUTED   1.01 to 1.10 ns  DQ pads to their IDDRX1F, PIO cell and route (routed)
tPCB         0.3 ns           each trace (assumed)
tPCB_SKEW    0.1 ns           trace mismatch between sdram_clk and any other line (assumed)
tOUTSKEW     0.4 ns           tCO difference between two pins of one bank (assumed)
tDCD         0.3 ns           duty-cycle error of the forwarded clock (assumed)
tSU          0.5 ns           IDDRX1F input setup, 0.35 ns in the Trellis database (assumed)
tH           0.5 ns           IDDRX1F input hold, 0.22 ns in the Trellis database (assumed)
tEN          4.0 ns           output enable to driven pad, 2.16 to 2.78 ns for LVCMOS33 in the
                              Trellis database (assumed)
tGSKEW       0.3 ns           skew of the clk_sdram global network across the SDRAM IOLOGIC
                              cells (assumed)
tSKEW_IO     0.00 ns          largest clock arrival difference between the SDRAM IOLOGIC cells
                              (routed)
tOE_ROUTE    2.80 to 5.13 ns  dq_enable clock to the 16 DQ tristate controls (routed)
tFABRIC_OUT  6.28 ns          latest fabric arrival at an SDRAM output register (routed)
===========  ===============  ======================================================================

All 39 SDRAM IOLOGIC cells are clocked from PLL A CLKOP through the one global
buffer of clk_sdram. nextpnr gives every sink of a global network a delay of 0 ns,
so tSKEW_IO is 0 by construction and the skew of the network itself is carried as
the assumed tGSKEW, which every check adds. tOE_ROUTE includes the
clock-to-output of dq_enable and the inverter LUT in front of each tristate
control. tFABRIC_OUT, the latest fabric path into an SDRAM output register, enters
no check. The database has no setup time for the ODDRX1F inputs, so nextpnr checks
that path against tCK alone.

Command and write data at the SDRAM have half a period each side of the sdram_clk
rising edge, less the skews. The DQ enable rises a whole cycle before the first
write word, which the SDRAM samples half a period after that word leaves its
register. A value written tOE_ROUTE(max) is the largest of a range, and x is
multiplication.

============  ================================================================  =======
Check         Arithmetic                                                        Margin
============  ================================================================  =======
Output setup  tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIS     2.40 ns
Output hold   tCK/2 - tOUTSKEW - tDCD - tPCB_SKEW - tSKEW_IO - tGSKEW - tIH     3.10 ns
DQ enable     1.5 x tCK - tOE_ROUTE(max) - tEN - tPCB - tSKEW_IO - tGSKEW       3.77 ns
              - tIS
============  ================================================================  =======

For reads, let the READ leave its output register at t = 0. The SDRAM registers
it at the next sdram_clk rising edge, tCK/2 + tCO + tPCB later (7.8 to 9.8 ns).
With CAS latency 2 the word is valid at the SDRAM from that edge + tCK + tAC
until that edge + 2 x tCK + tOH, and at the IDDRX1F input, after tPCB and tIN,
from 27.6 ns to 31.4 ns. The falling edge at 25 ns is before the window opens,
so the rising edge at 30 ns, three cycles after the READ leaves its register,
captures the word. The read checks rest on the assumed tCO and tIN, so two more
checks hold the routed figures inside those ranges.

============  ================================================================  =======
Check         Arithmetic                                                        Margin
============  ================================================================  =======
Read setup    3 x tCK - (tCK/2 + tCO(max) + tCK + tAC + 2 x tPCB + tIN(max))    1.60 ns
              - tSU - tSKEW_IO - tGSKEW
Read hold     tCK/2 + tCO(min) + 2 x tCK + tOH + 2 x tPCB + tIN(min) - 3 x tCK  0.60 ns
              - tH - tSKEW_IO - tGSKEW
tCO bounds    min(tCO_ROUTED(min) - tCO(min), tCO(max) - tCO_ROUTED(max))       0.36 ns
tIN bounds    min(tIN_ROUTED(min) - tIN(min), tIN(max) - tIN_ROUTED(max))       0.21 ns
============  ================================================================  =======

IDDRX1F presents Q0 at the following rising edge and the fabric register takes
it one edge later, so with the latencies of the testbench's primitive models a
word captured at that edge reaches the port engines 6 cycles after the
controller registers the READ. The cycle actually used is found at start-up
(see Read capture calibration). The retiming path from Q0 to that
register is a normal 100 MHz path. Bus turnaround needs no extra cycles, because
consecutive bursts are separated by PRE, ACT and tRCD, at least five cycles from
the last read to the first driven write.

Read capture calibration
------------------------

The IDDRX1F captures DQ at every rising edge of clk_sdram, and the read capture
cycle c decides which of those samples belongs to a READ. It is counted from the
edge at which the controller registers the READ to the edge at which rd_valid
and rd_data reach the port engines, so the word is the one sampled by the
IDDRX1F (c - 2) periods after the READ is registered. The phy delays the read
tag through a pipeline of CAPTURE_LAST - 1 registers and takes rd_valid and rd_id
from the tap that the controller selects. The tap select is a register, and it
only changes while no read is in flight.

Sequence
~~~~~~~~

After the mode register is loaded, and before any port is served, the controller
runs these steps through its normal burst states:

#. Write the eight-word pattern below to column 0 of the row at CHECK_ADDR.
#. For each candidate c from CAPTURE_FIRST to CAPTURE_LAST, select c in the phy,
   read the eight words back and wait until the last of them has been compared.
#. Take the middle of the passing candidates, (first + last) / 2 rounded down,
   publish it on read_capture and start the bus test.

Calibration reads carry their own tag through the phy (check_valid), so no port
engine sees them. Each returned word is compared with the expected word in a
register per bit, and the 16 compare bits are folded into a miss flag in the next
cycle. A candidate passes when none of its eight words missed. The sequence takes
about 100 cycles. No refresh is needed during it, because the two initialisation
refreshes were given about 1 us before.

The pattern is A569h, 5A96h, 3CC3h, C33Ch, 0FF0h, F00Fh, 6699h, 9966h. All eight
words differ, so a capture one to three cycles early or late compares at least one
word with a different one and fails. Each odd word is the inverse of the word
before it, so every DQ line changes between neighbouring words. The row at
CHECK_ADDR lies above everything that the address map uses, so the pattern
overwrites no data.

A cycle above CAPTURE_DEFAULT means that the part also drives DQ later after the
last READ of a burst. The controller then lengthens the wait after the precharge
of every read burst by the difference, so a write that follows a read still
finds the bus free. A read burst then takes L + 4 cycles plus that difference,
and nothing changes at cycle 6 or below.

If no candidate passes, the controller keeps CAPTURE_DEFAULT (6), raises
calibration_failed and still runs the bus test and raises sdram_ready, so the rest
of the design runs and the host can read the failure (STATUS bit 10). Read data is
then probably wrong.

Calibration and the bus test run after every rst of the unit, that is after
power-up and after every domain reset of clk_sdram (SOFT_RESET bit 1). The part is
initialised again first. The fences do not touch the controller and do not
recalibrate.

Choice of cycle
~~~~~~~~~~~~~~~

A returned word is valid at the IDDRX1F for one period less the part's tAC - tOH
(6.5 ns for the assumed part), so at most one rising edge falls inside it
and normally exactly one candidate passes. Two neighbouring candidates can only
pass if the word is valid for a whole period with one edge at each end. Both
samples are then marginal, and the lower one is taken. Calibration chooses the
cycle only. The margin of the chosen edge inside the word is set by the board and
is covered by the budget above.

CAPTURE_FIRST (5) is the earliest edge that any word can reach with the
primitive latencies as modelled, because even with no board delay the word
leaves the SDRAM at least 25 ns after the READ is registered. CAPTURE_LAST (8)
leaves two cycles above the slowest corner for an IOLOGIC latency that differs
from the model or a longer board path.

Board corners
~~~~~~~~~~~~~

The corners below are assumed, built from the budget figures above. The clock
and command delays are tCO + tPCB (2.5 or 4.5 ns, plus 0.3 ns) and the read delay
is tPCB + tIN (0.3 ns plus 0.8 or 1.5 ns). The datasheet of the assumed part gives
tAC only as a maximum (6.0 ns), so the fast part is taken to drive the new word as
soon as the old one may change, at tOH (2.5 ns). The typical corner is the
default board of the benches. The window is the time, after the READ is
registered, in which the word is valid at the IDDRX1F input. The READ reaches its
pin 10 ns after it is registered and sdram_clk rises 5 ns later, so with CAS
latency 2 the window runs from 25 ns + clock + tAC + read to
35 ns + clock + tOH + read.

=========  ==========  ============  =========  ========  ==============  =====
Corner     Clock (ns)  Command (ns)  Read (ns)  tAC (ns)  Window (ns)     Cycle
=========  ==========  ============  =========  ========  ==============  =====
Fast       2.8         2.8           1.1        2.5       31.4 to 41.4    6
Typical    4.0         4.5           1.6        6.0       36.6 to 43.1    6
Slow       4.8         4.8           1.8        6.0       37.6 to 44.1    6
=========  ==========  ============  =========  ========  ==============  =====

The edge at 40 ns (cycle 6) lies inside the window at all three corners, as the
budget above also shows, so on a board that meets these figures calibration only
confirms the default. Two further cases check the range. A read delay of 21.6 ns
(window 56.6 to 63.1 ns) must give cycle 8, and a read delay of 31.6 ns (window
66.6 to 73.1 ns, cycle 9) is beyond the range and must raise calibration_failed.

Bus test
--------

The board's pinout is frozen, so the image tests the SDRAM lines itself. When
calibration has chosen the read capture cycle, or kept CAPTURE_DEFAULT after a
failure, the controller writes and reads a fixed set of test words through its
normal burst states while the ring is still empty. sdram_ready rises only after
the test, and bus_test_result keeps the result until the next rst of the unit. A
failed test stops nothing, and the ring then runs as it would after a pass. A host
that wants a new test resets the SDRAM domain.

Sequence
~~~~~~~~

#. Write the 25 address words of the table below, in its order.
#. For each of the 32 data patterns, write the pattern at PATTERN_ADDR, write its
   complement at COMPLEMENT_ADDR and read PATTERN_ADDR back.
#. Read the 25 address words back, in the same order.
#. Find whose value the first wrong address word holds (25 cycles) and publish
   the result.

Every burst is a single word (ACT, WRITE or READ, PRE), 146 bursts in all. Test
reads carry the calibration tag through the phy (check_valid), so no port engine
sees them. Every address word but address 0 has one address line high, and its value is
{code, ~code, code, 0} in fields of 5, 5, 5 and 1 bits, where the code is the line
code of the result. Any two values therefore differ in at least three bits.

=====  ====  =========  ============  ====  =====  ======  =====
Order  Code  Line       Word address  Bank  Row    Column  Value
=====  ====  =========  ============  ====  =====  ======  =====
0      0     none       000000h       0     0000h  000h    07C0h
1      1     BA0        400000h       1     0000h  000h    0F82h
2      2     BA1        800000h       2     0000h  000h    1744h
3      16    column A0  000001h       0     0000h  001h    83E0h
4      17    column A1  000002h       0     0000h  002h    8BA2h
5      18    column A2  000004h       0     0000h  004h    9364h
6      19    column A3  000008h       0     0000h  008h    9B26h
7      20    column A4  000010h       0     0000h  010h    A2E8h
8      21    column A5  000020h       0     0000h  020h    AAAAh
9      22    column A6  000040h       0     0000h  040h    B26Ch
10     23    column A7  000080h       0     0000h  080h    BA2Eh
11     24    column A8  000100h       0     0000h  100h    C1F0h
12     3     row A0     000200h       0     0001h  000h    1F06h
13     4     row A1     000400h       0     0002h  000h    26C8h
14     5     row A2     000800h       0     0004h  000h    2E8Ah
15     6     row A3     001000h       0     0008h  000h    364Ch
16     7     row A4     002000h       0     0010h  000h    3E0Eh
17     8     row A5     004000h       0     0020h  000h    45D0h
18     9     row A6     008000h       0     0040h  000h    4D92h
19     10    row A7     010000h       0     0080h  000h    5554h
20     11    row A8     020000h       0     0100h  000h    5D16h
21     12    row A9     040000h       0     0200h  000h    64D8h
22     13    row A10    080000h       0     0400h  000h    6C9Ah
23     14    row A11    100000h       0     0800h  000h    745Ch
24     15    row A12    200000h       0     1000h  000h    7C1Eh
=====  ====  =========  ============  ====  =====  ======  =====

The data patterns are the walking one 0001h, 0002h to 8000h and then the walking
zero FFFEh, FFFDh to 7FFFh. PATTERN_ADDR is C2AB55h (bank 3, row 0155h, column
155h) and COMPLEMENT_ADDR is C154AAh (bank 3, row 00AAh, column 0AAh). The two
differ in every column line and in row lines A0 to A8, so no single stuck or
shorted address line makes them meet each other or an address word. The low nine
bits of each row equal its column, and row lines A9 to A12 are low, as they are in
every READ and WRITE. A bank line shorted with any address pin therefore selects
the same bank in the ACT as in the READ or WRITE, the data patterns pass, and the
address words name the short. Every test word falls in the ring, the frame buffers
or unused rows, which hold nothing after a reset of the domain, so the test
overwrites no data.

Result
~~~~~~

=======  =====================================================================
Bits     bus_test_result
=======  =====================================================================
31       done, the test has run since the last rst
30       failed, set with bit 29 or bit 28
29       DQ fault, a data pattern read back wrong
28       address fault, an address word read back another word's value or a
         value that is no test word
27:21    0
20:16    address line named, valid with bit 28: 0 none, 1 BA0, 2 BA1, 3 to 15
         row line A0 to A12, 16 to 24 column line A0 to A8
15:0     DQ lines named, bit k set when DQ k read back wrong in a data pattern
=======  =====================================================================

Each data pattern read back sets its wrong bits in 15:0. Each address word is then
compared with its own value on the DQ lines that 15:0 does not name, and any
difference there sets bit 28. The first address word in read order that differs
names the line. If it holds the value of another test word on those DQ lines, the
line of that word is named, otherwise its own line (0 for address 0). Every compare
is registered per bit and folded in the next cycle, like those of calibration, so
none of them lies on the command path. bus_test_result reads 0 until the test
ends.

The single faults give these results:

====================================  ======================================
Fault                                 bus_test_result
====================================  ======================================
none                                  8000_0000h
DQ k stuck low, stuck high or open    E000_0000h + 2^k
DQ j and DQ k shorted                 E000_0000h + 2^j + 2^k
BA0 stuck low or high                 D001_0000h
BA1 stuck low or high                 D002_0000h
Ak stuck low or high (k = 0 to 12)    D000_0000h + (3 + k) x 1_0000h
two address lines shorted             D000_0000h + (higher code) x 1_0000h
====================================  ======================================

Where a faulty line turns the mode-register word 020h into a value that JEDEC
reserves (A5 stuck low or in a short, A6 stuck high), the result depends on the
part.

Address faults
~~~~~~~~~~~~~~

All 25 words are written before any is read, so a fault that puts two words on
one location leaves the value of the later one there. A line stuck high moves
address 0 onto the location of that line's word, and a line stuck low moves that
line's word onto address 0. Either way address 0, which is read first, returns
the value of the line's word, and the line is named. The two cases cannot be told
apart. A row line stuck low therefore cannot pass by aliasing row 0, as it would
if each word were read straight after its write. Two lines shorted (wired AND) both
lose their words to address 0, and the line whose word is written later, the one
with the higher code, is named.

Pins A0 to A8 carry a row line in ACT and a column line in READ and WRITE, so a
fault on one of them moves both its words. The column words are written first,
address 0 then holds the row word, and every address pin Ak is named by its row
code 3 + k. Codes 16 to 24 are given only when the first wrong word is a column
word holding no other word's value, which no single stuck or shorted pin causes.

A fault can also change the commands that carry the line. A4 stuck high loads
CAS latency 3, and calibration then moves one cycle later (7 on the typical
board), where the test reads correctly and names A4 rather than all 16 DQ lines.
This is why the test runs after calibration, and why a board that needs cycle 7
or 8 passes it. A10 stuck high adds auto precharge to every column command. The
single-word test bursts do not notice it, but the eight-word calibration bursts
fail and the test runs at the default cycle. A stuck A0, A1 or A2 puts
calibration words on one column and also fails calibration.

DQ faults
~~~~~~~~~

A stuck line fails every pattern whose bit on it differs from the stuck level, and
two shorted lines fail the walking one and the walking zero on both lines, so
exactly the faulty lines are named. An open line keeps the level last driven on it,
so a read soon after the pattern's own write would return the right bit. The
complement written at COMPLEMENT_ADDR just before each read leaves the opposite
level on the line, and an open line fails all 32 patterns.

A DQ fault changes every address word on its line as well. Because the address
words are compared only on the other lines, and any two of them differ in at least
three bits, a word with one or two lines left out is never taken for another. A
DQ fault therefore names no address line, and an address fault on the same board
is still named. The address words are read back after the data patterns for this
reason. When all 16 lines are named the address words are not judged. Most DQ
faults also fail calibration, and the test then runs at the default cycle, which is
correct on a board within the corners above. On a board that needs cycle 7 or 8,
such a fault makes every DQ line read wrong.

Length and refresh
~~~~~~~~~~~~~~~~~~

A single-word burst takes 7 cycles, set by tRAS and tRP, and each read burst waits
c - 6 cycles longer at a capture cycle c above 6. At capture cycle c the test
takes 1,055 + 57 (c - 6) cycles from the end of calibration to sdram_ready, plus 7
for each refresh given during it. The refresh timer starts at the end of
calibration, so exactly one refresh falls due 780 cycles into the test and is
given between two bursts. The test then takes 1,062 cycles (10.62 us) at cycle 6
and 1,176 cycles (11.76 us) at cycle 8. It is counted in the initialisation time
t_init, from the release of rst to sdram_ready, which at full size becomes 21,182
cycles (211.8 us) at cycle 6 and 21,296 cycles (213.0 us) at cycle 8, against 20,120
cycles without the test. The longest refresh
gap, from the second initialisation refresh to the first refresh of the test, is
8.9 us.

Verification
------------

make test-sdram runs the checks below. The benches use the SDRAM model and the
ECP5 primitive models of the testbench. Between the pins and the model they place
the typical board delays of the corner table unless a check names a corner. The
read delay is a transport delay, so that a delay longer than a word still passes
every word.

=========================  ====================================================================================
Check                      What it shows
=========================  ====================================================================================
lint-verilator             RTL clean under verilator -Wall
synth-ecp5                 sdram_unit synthesizes for ECP5 with 39 ODDRX1F and 16 IDDRX1F
arbiter                    all 64 combinations of requests, urgency and link_active one cycle after the pick,
                           a pick withdrawn with its request or when a link volume opens, and the data routing
controller                 power-up sequence and wait, calibration to cycle 6, the bus test passing
                           (8000_0000h) in 146 bursts and the stated length, the address words and the last
                           pattern pair in memory as tabled, 8 filled rows and 400 random bursts of 1 to 256
                           words with random byte masks, data checked, refresh rate and longest gap, 256-word
                           burst period, no timing error in the model, then a domain reset in the middle of a
                           write burst that clears both results, initialises the part, calibrates and runs the
                           bus test again
controller-fast-board      the controller bench with 100 random bursts at the fast corner, cycle 6
controller-slow-board      the same at the slow corner, cycle 6
controller-late-board      the same with a read delay of 21.6 ns, cycle 8
controller-beyond-board    the same with a read delay of 31.6 ns: calibration_failed raised, cycle 6 kept, the
                           bus test failed, every burst still served and the read data check seen to fail
controller-faults          the bus test with each fault of the SDRAM model alone, set before a reset of the
                           controller (power-up wait 200 cycles): every DQ line stuck low, stuck high and open,
                           every address and bank line stuck low and stuck high, DQ 2 with DQ 9 and DQ 14 with
                           DQ 15 shorted, A3 with A11 and BA0 with A7 shorted, 82 faults each giving the result
                           of the table in Bus test, then the fault removed and the test passing again
controller-faults-no-      must fail: the open DQ lines against a copy of the controller that skips the
complement                 complement write, which runs 114 bursts and names address 0 for every open line
controller-faulty-board    must fail: the controller bench with +sdram_fault=2,5 (DQ 5 stuck high), whose bus
                           test gives E000_0020h where a good board is expected
controller-unskewed-board  the bench with zero board delays must fail, because no rising edge then falls inside
                           the returned word (31.0 to 37.5 ns), so calibration fails and read data is wrong
unit-function              ci sizes: calibration to cycle 6 and the bus test passing, commit, abort entry,
                           short volume, link fence and
                           a volume straight after it, loads new, unchanged, cut by the render fence and
                           repeated in the first cycle after it, replay of record 0, plane done only with every
                           row in SDRAM, plane freed by the fence, short plane, line-buffer rows over two
                           frames with the newest buffers, row skip
unit-fast-board            unit-function at the fast corner
unit-slow-board            unit-function at the slow corner
unit-late-board            unit-function with a read delay of 21.6 ns, cycle 8, which needs the longer wait
                           after a read burst (without it two line-buffer checks failed)
unit-traffic               PANE 384 and an 8,064-word volume at 87.5 MB/s with frame-buffer and load traffic,
                           the video restarted at four phases across the volume, link FIFO high water per
                           phase, every volume committed, no underrun, no render burst inside a link volume
=========================  ====================================================================================

Besides the two checks above that must fail in every run, each new check of the bus
test was seen to fail once on a copy of sdram_ctrl.sv changed as below, with the
power-up wait at 200 cycles:

===================================  =============================================================
Change in the copy                   Result
===================================  =============================================================
address words compared on all 16     controller-faults (DQ stuck low only): 15 of 16 faults failed,
DQ lines                             each also naming an address line (DQ 0 passed, because bit 0
                                     of every address word is low)
row words written before the         controller-faults (address stuck low only): the 9 faults on A0
column words                         to A8 failed, named by their column codes
refresh timer held until ready       controller: the length check and the model's refresh gap
                                     check failed
bus_test_result 8000_0000h before    controller: "reset clears the bus test result" failed
the test ends
last value bit 1 instead of 0        controller: "bus test words written as tabled" failed on 25
                                     of 27 words
===================================  =============================================================

The top-level testbench reads STATUS at the end of every run and checks bits 9
to 14 (ready, not failed, cycle 6 unless the run says otherwise). The SDRAM model
takes +sdram_clock_delay, +sdram_command_delay, +sdram_read_delay and +sdram_tac
to move one build to a corner, and tb/run/run_tb.py adds four ci runs:

============  =========================================================================================
Run           What it shows
============  =========================================================================================
sdram_fast    render of spheres-a at the fast corner, every pane equal to the model's, cycle 6
sdram_slow    the same at the slow corner
sdram_late    the same with a read delay of 21.6 ns, cycle 8
sdram_beyond  the qspi scenario with a read delay of 31.6 ns, STATUS bit 10 set and bit 9 set
============  =========================================================================================

The last run gave these results (runs/sdram-bus-test.md).

=========================  ============================================================================================
Check                      Result
=========================  ============================================================================================
controller                 20 checks passed, cycle 6, 1,164 cycles from the mode register to ready of which the bus
                           test took 1,062 with one refresh, BUS_TEST 8000_0000h, 256-word burst 261 cycles (write)
                           and 260 (read), 77 refreshes in 596 us, longest refresh gap 9.75 us, the same cycle and
                           result again after the reset
controller-fast-board      20 checks passed, cycle 6
controller-slow-board      20 checks passed, cycle 6
controller-late-board      20 checks passed, cycle 8, bus test 1,176 cycles, 256-word read burst 262 cycles
controller-beyond-board    19 checks passed, calibration_failed raised, cycle 6, bus test failed, read data wrong
controller-faults          92 checks passed, every one of the 82 faults named as the table in Bus test gives
controller-faults-no-      19 checks failed, as intended: 114 bursts, and BUS_TEST D000_0000h for each open line
complement
controller-faulty-board    5 checks failed, as intended: BUS_TEST E000_0020h, calibration and read data wrong
controller-unskewed-board  calibration failed, the bus test failed and the read data check failed on all 25,100
                           words, as intended
arbiter                    77 checks passed
unit-function              36 checks passed, and 36 at each of the fast, slow and late boards
unit-traffic               14 checks passed, link FIFO high water 254, 252, 252 and 252 entries with the video
                           restarted 0, 4608, 9216 and 13824 cycles into the volume
synth-ecp5                 sdram_unit with the ring: 1,924 LUT4, 1,455 FF, 407 CCU2C, 10 TRELLIS_DPR16X4 and
                           2 DP16KD (the ring's position table), no MULT18X18D
sdram_late                 11 checks passed, every pane equal to the model's from frame 16, cycle 8
sdram_beyond               12 checks passed, STATUS shows ready, calibration failed and cycle 6
=========================  ============================================================================================

sdram_fast and sdram_slow were not run again with the bus test. They passed with 11
checks each in the calibration run (runs/sdram-calibration.md).

The traffic bench did not meet the worst alignment of a burst in flight, a refresh
and an urgent line, so its high water stays near the 256-word threshold and the
1.3 KB bound above is shown by arithmetic only. The assumed figures above have
not been checked. The corners exercise the calibration against the testbench's
own ODDRX1F and IDDRX1F models, so they show that the scan finds the cycle that
those models give, not the latency of the silicon.

Timing
------

Every module of the domain and the whole unit are placed and routed out of
context at 133 MHz, a third above clk_sdram, because the full device has taken
about that much back from the same logic. make ooc-sdram runs them on seeds 1
and 2 with the static placer and the -nowidelut synthesis of the full flow. Out
of context the DDR I/O cells are replaced by fabric flops and the DQ tristate
becomes logic, because nextpnr has no I/O site for them there, so the paths into
and out of the I/O cells are not timed by this run. The figures below come from
runs/sdram-bus-test.md, before and after the bus test.

=================  =============  =============  =============  =============
Module             Before seed 1  Before seed 2  After seed 1   After seed 2
=================  =============  =============  =============  =============
sdram_ctrl         174.1          183.3          177.7          190.9
sdram_phy          465.5          436.3          465.5          436.3
ring_writer        134.7          137.6          134.7          137.6
video_fetch        152.3          149.7          152.3          149.7
fb_port            162.3          165.4          162.3          165.4
volume_reader      163.8          165.8          163.8          165.8
cine_ring_ctrl     147.1          143.2          147.1          143.2
sdram_unit         139.5          131.4          142.6          133.9
=================  =============  =============  =============  =============

Figures are Fmax in MHz. The calibration adds a term to the controller's idle
decision and a four-way tap select in the phy, and the bus test adds one branch of
registered address and data to that decision. Its compares are registered per bit
and folded a cycle later. The controller's worst path now lies inside the test,
from its step counter to test_data (177.7 MHz) and from the return count to the
expected word (190.9 MHz), and every other path of the controller is at least as
fast as its worst path before. The unit's worst paths stay in the ring and the load
port. Seed 2 of the unit missed 133 MHz before the bus test (131.4 MHz, from the
frame port's look-ahead count to its request) and met it after, which is placement
noise rather than a gain.
