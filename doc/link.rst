Beam-link receiver
==================

The beam-link receiver (link_rx) runs in clk_link and turns the four LVDS lanes
into entries of the link FIFO, which the ring writer reads in clk_sdram. It finds
the byte boundary of each lane, removes the skew between lanes, checks every
packet's order and CRC, and writes the samples of each volume between a start
entry and an end or abort entry. A toggle divider (link_clock_divider) in clk_link
and a watchdog (link_watchdog) in clk_ctrl detect a lost lane clock and hold the
link domain in reset until the clock has been back for 100 us.

The DELAYG and IDDRX1F cells of the four lanes are instantiated in the top level
(the link_lane generate of slab_top). Each IDDRX1F gives two bits per
lane and clk_link cycle, Q0 sampled at a rising edge and Q1 at the following
falling edge, so Q0 is the earlier bit. Bytes are sent most significant bit first,
and with four lanes the link carries one byte per clk_link cycle (100 MB/s).

Packet format
-------------

A packet carries one beam. It is L = 16 * ceil((8 + SAMPLES) / 16) bytes long
(128 at full size, 32 in the ci configuration). Byte n of a packet is sent on lane
n mod 4, as the (n div 4)-th byte after that lane's start byte 47h. Between packets
every lane carries at least one idle byte B8h. The 2-, 4- and 6-bit rotations of
B8h all differ from B8h, which is what lets a lane find its byte boundary.

=====================  ============================================================
Bytes                  Contents
=====================  ============================================================
0, 1                   volume number, big-endian
2, 3                   beam index b = v * BEAMS + u, big-endian
4 to 3 + SAMPLES       samples w = 0 to SAMPLES - 1
4 + SAMPLES to         CRC-32 of bytes 0 to 3 + SAMPLES, least significant byte
7 + SAMPLES            first
8 + SAMPLES to L - 1   zero padding
=====================  ============================================================

The CRC is that of IEEE 802.3: reflected polynomial EDB88320h, initial value
FFFFFFFFh and final inversion. The receiver compares each received CRC byte, low
byte first, with the matching byte of the inverted register as it arrives, so the
result is a registered flag when the CRC event is raised.

Lane alignment and deskew
-------------------------

Each lane (link_lane) shifts its two bits per cycle into an 8-bit register, so one
of four 2-bit offsets holds each byte. While a lane is unaligned it watches every
cycle for B8h. The first B8h fixes a candidate offset, and 8 idles in a row at that
offset (ALIGN_IDLES) declare the lane aligned. A B8h seen at another offset
restarts the count there.

An aligned lane reads one byte every fourth cycle. Outside a packet it expects
idle or start bytes. A start byte opens a packet of L / 4 lane bytes, which are
pushed into the lane's 8-entry deskew buffer with the first one marked. Four bytes
in a row outside a packet that are neither idle nor start (LOSE_BYTES) drop the
lane's alignment. Inside a packet nothing is checked, because the CRC covers it.
The status output aligned is the AND of the four lanes.

The framer starts a packet once all four lanes are aligned and every deskew buffer
holds a first byte at its head. It then takes byte n from lane n mod 4, one byte a
cycle, for L cycles. Lanes run at the same byte rate, so a started packet never
waits. While the framer waits, a lane whose head is not a first byte is drained,
and a lane that already holds 6 bytes is given up on and drained too. The earliest
lane holds 5 bytes when the latest one delivers its first, so skew of up to 4 byte
times plus the difference in bit offset is tolerated. More skew loses the packet,
and the volume then fails its order check.

Lane status
~~~~~~~~~~~

Each lane reports its alignment state, its byte offset and two counts, so that a
lane that never aligns or keeps losing its alignment can be named at bring-up.

The byte offset is the value of the receiver's 2-bit cycle phase in which the
lane's bytes are complete in its shift register (0 to 3). While the lane is
aligned it is the offset in use. While it is not, it is the candidate being tried,
which is the offset of the last B8h seen, and it stays 0 until the lane has seen a
B8h after the link reset. A lane that shows no idle at any offset therefore reads
as unaligned with offset 0.

================  ===============================================================
Count             Incremented for
================  ===============================================================
alignment losses  every drop of an aligned lane's alignment after LOSE_BYTES bytes
                  in a row outside a packet that are neither B8h nor 47h
stray bytes       every byte that an aligned lane reads outside a packet and that
                  is neither B8h nor 47h, the byte that drops the alignment
                  included
================  ===============================================================

Bytes inside a packet are never counted, and neither are bytes read while the
lane is unaligned. A burst of LOSE_BYTES or more such bytes between packets
therefore counts LOSE_BYTES stray bytes and one loss, and the first alignment
after a link reset is not a loss. Both counts are 16 bits wide and stop at FFFFh.
A link reset clears them, the alignment and the offsets, and nothing else does.

Framer and volume rules
-----------------------

The framer raises an event when the header is complete (after byte 3), one for
every sample pair, and one when the CRC bytes are in. The events of a packet fall
in different cycles, and each writes at most one FIFO entry. A volume start
follows its header event by one cycle, so an abort of the previous volume can be
written first. The order and number tests of a header (beam 0, the expected beam,
the open volume's number, the last beam) are registered with the header event
itself, while its last byte is taken in.

A volume is good only if beams 0 to BEAMS^2 - 1 arrive in order, all under the
volume number of beam 0, all with good CRCs, and nothing is lost to a full FIFO.
Samples are written as they arrive, and the CRC of a beam is known only after its
samples are in the FIFO, so a failed beam aborts the whole volume. The ring writer
commits a volume only on its end entry.

================================  ====================  ===========================
Event                             FIFO entries          Counters
================================  ====================  ===========================
beam 0 header, no volume open,    start                 none
spacing passed
beam 0 header, volume open,       abort, start          order_errors,
spacing passed                                          volumes_discarded
beam 0 header, no volume open,    none, beams dropped   spacing_refusals
inside the spacing
beam 0 header, volume open,       abort, beams dropped  order_errors,
inside the spacing                                      volumes_discarded,
                                                        spacing_refusals
next beam in order, same volume   samples follow        none
other header, volume open         abort                 order_errors,
                                                        volumes_discarded
other header, no volume open      none, beam dropped    none
good CRC                          end, if last beam     beams_good, and
                                                        volumes_good on the end
bad CRC, beam in a volume         abort                 crc_errors,
                                                        volumes_discarded
bad CRC, no volume open           none                  crc_errors
FIFO full at a write              abort once there is   fifo_overflows,
                                  room                  volumes_discarded
fence_sdram while a volume open   none                  volumes_discarded
================================  ====================  ===========================

Start, end and abort entries carry the number of the volume they belong to. A beam
whose volume number differs from the open volume's counts as an order error. After
an abort the receiver discards every beam until the next beam 0.

When a write meets fifo_wr_full, the volume is dropped and its abort is written in
the first later cycle that has room and no other write. A beam 0 that arrives while
that abort is still pending, or whose start entry meets a full FIFO, is dropped as
well. It counts as one more overflow and discarded volume and writes no entry.

While fence_sdram is high the FIFO's write side is in reset. The receiver then
writes nothing, closes any open volume and clears a pending abort. Framing and the
beams_good and crc_errors counters carry on, and volumes resume at the first beam 0
after the fence drops. A link reset clears every counter, the alignment and the
deskew buffers.

Volume spacing
~~~~~~~~~~~~~~

The receiver starts at most one volume in every MIN_SPACING clk_link cycles. This
bounds the share of time in which the ring writer holds link_active high, and with
it the wait of the frame-buffer writer and the loader, whatever rate the
beamformer sends at.

A volume start is a beam-0 header event while fence_sdram is low. It is accepted
if at least MIN_SPACING cycles have passed since the header event of the last
accepted start, and the first start after a link reset is always accepted. A
refused start writes no entry, opens no volume and adds one to spacing_refusals,
and the beams after it are dropped until the next beam 0. A volume that is open
when a beam 0 arrives is aborted as before, whether or not the new start is
accepted. A start that is accepted and then lost to a full FIFO still counts as
the last accepted start. beams_good and crc_errors count the packets of a refused
volume as usual.

The spacing timer is a down counter loaded at an accepted start. Only its sign
bit reaches the volume rules, so the wide counter adds no logic to their paths.
slab_top passes its parameter LINK_MIN_SPACING to MIN_SPACING.

==============================  ==========================  =========================
Quantity                        Full size                   ci configuration
==============================  ==========================  =========================
MIN_SPACING                     1,600,000 cycles (16.0 ms)  1,600 cycles (16.0 us)
packet on the link              136 cycles or more          40 cycles or more
volume on the link              78,336 cycles or more       2,560 cycles or more
                                (0.78 ms)                   (2,808 in the ci cases)
closest starts in the tests     16.0 ms + 64 cycles         1,872 cycles
                                (held by the testbench)     (link-truncated)
==============================  ==========================  =========================

A packet takes its start byte, L / 4 lane bytes and at least one idle on each
lane, four clk_link cycles a lane byte. At full size a volume of 576 packets
therefore takes at least 78,336 cycles. MIN_SPACING is 20 times that. It is well
below the beamformer's volume period of 40 ms and lies 1.4 ms below the 17.4 ms
between volumes in the fastest live-view test, which sends a volume at every pass
boundary. An accepted volume holds link_active high for its own link time and the
ring writer's last burst. While the beamformer sends each volume without pauses,
link_active is therefore high for at most about 0.8 ms in every 16.0 ms, a duty of
5%. A volume whose stream stops is left open by the receiver until a later header,
a bad CRC or a fence arrives, but the ring writer drops it once no entry has
reached it for STALL_CYCLES, so link_active falls at most 63 us after the last
entry of that volume. Whatever the beamformer's pace, the ring writer drops a
volume still open OPEN_CYCLES (1.61 ms) after its start (:doc:`sdram`, Port
engines), so link_active is high for at most 1.61 ms in every 16.0 ms, a duty of
10%.

The ci configuration cannot keep these ratios. Its link cases send a damaged
volume and a good one back to back, with starts 2,796 to 2,836 cycles apart and
1,872 cycles apart in link-truncated, and several top-level scenarios play a case
twice in a row (2,920 cycles between starts). MIN_SPACING is 1,600 there, so that
none of them loses a volume. This is below a ci volume's link time. At ci size a
start is refused only after a short volume (an empty or truncated one), and the
duty bound holds at full size only.

Link FIFO
---------

The link FIFO is an async_fifo of 4096 entries of 18 bits (ADDR_BITS 12) in four
EBRs, written by link_rx and read by the ring writer.

====  ===============  ===============================================
Tag   Name             Data
====  ===============  ===============================================
0     sample pair      first sample in bits 7:0, second in bits 15:8
1     volume start     volume number
2     volume end       volume number, the volume is good
3     volume abort     volume number, the volume is discarded
====  ===============  ===============================================

The depth follows from the longest time that the ring writer can be kept off the
SDRAM. The link port ranks first except while video holds less than one line, so
the worst wait is a burst in flight (2.66 us), a refresh, and one urgent video line
of up to six bursts (6.1 us), about 9 us in all. At the link's peak sample rate of
87.5 MB/s (112 samples in 128 bytes at 100 MB/s) that is about 790 bytes. The ring
writer requests a burst only once 512 bytes are queued, so the FIFO holds at most
about 1.3 KB. The 8 KB FIFO leaves a margin of about six times.

Every output of async_fifo except rd_data is a register. The full and empty flags
and both used counts are computed a cycle ahead for both outcomes of the cycle's
transfer, so wr_en and rd_en only select between them. A 4096-deep FIFO is built
as two banks of 2048 entries. The EBRs read the next head on every clock, and a
read loads the bank outputs into fabric registers, so the 5 ns clock to output of
the DP16KD ends inside the FIFO and the bank select follows those registers.

The Gray pointers are converted from the registered binary counts, which delays
each side's view of the other by one cycle of the sending clock.

==========================================  ==================================
Quantity                                    Cycles
==========================================  ==================================
rd_data after rd_en                         1 read clock
rd_used and rd_empty after a write          1 write clock and 3 read clocks,
                                            plus up to 1 read clock of
                                            sampling
wr_used and wr_full after a read            1 read clock and 3 write clocks,
                                            plus up to 1 write clock of
                                            sampling
first transfer after both sides release     3 or 4 own clocks
==========================================  ==================================

The partner's alive level reaches the flag registers through three flops and its
pointer through four, so a partner reset stops a side no later than the pointer
jump reaches it.

The FIFO's EBRs can lie far from the receiver, so slab_top registers the write
(enable and data) once between link_rx and the FIFO, and gives link_rx a full flag
of its own, registered from the FIFO's full flag or wr_used of 4092 or more. The
receiver therefore sees the FIFO full four entries early, which covers the word in
the write register and the cycle of the registered flag, and no word that it
writes is ever refused by the FIFO. The write register resets with the FIFO's
write side. An enable held in that register through a fence would still never be
taken, because the write side reports full from its reset until its partner's
alive level has crossed, at least two clk_link edges later.

``make test-link-fifo`` cuts this region out of slab_top.sv unchanged and runs it
under a framer that writes on every cycle it may and a reader that stalls until
the FIFO fills: no word refused, every word once and in order, the early-full
level reached, and a clean restart after a fence of both sides in a write cycle.

Watchdog
--------

link_clock_divider flips its toggle output every 8 clk_link cycles. Its reset,
rst_link_divider, comes from reset_n and PLL A lock only, because a divider held in
the link reset would never show that the lane clock has returned. link_watchdog
passes the toggle through a two-flop cdc_sync and counts clk_ctrl cycles since the
last edge.

=====================  ==============  ===========  ===============================
Quantity               Parameter       Default      Time
=====================  ==============  ===========  ===============================
toggle edge spacing                    8 clk_link   80 ns, 4 clk_ctrl cycles
clock lost             LOST_CYCLES     64           1.28 us without an edge
clock released         RELEASE_CYCLES  5,000        100 us with no 64-cycle gap
=====================  ==============  ===========  ===============================

When the gap reaches LOST_CYCLES, clock_present falls, link_reset_request rises and
stays, lost_pulse is high for one cycle, and losses counts up. The reset controller
turns the request into a fenced link reset. Once edges have been seen for
RELEASE_CYCLES cycles without a gap of LOST_CYCLES, clock_present rises and the
request drops. Loss is declared 64 clk_ctrl cycles after the last toggle edge
passes the synchroniser, about 1.3 us after the lane clock stops.

After rst_ctrl the watchdog starts with the clock absent and the request raised,
without counting a loss. The link domain therefore leaves reset only after its
clock has run for 100 us. A top-level testbench can shorten RELEASE_CYCLES.

Ports
-----

link_rx, clk_link domain. Parameters BEAMS, SAMPLES, ALIGN_IDLES (8),
LOSE_BYTES (4) and MIN_SPACING (1,600,000).

==============================  ====  =====  =======================================
Port                            Dir   Width  Meaning
==============================  ====  =====  =======================================
clk                             in    1      clk_link
rst                             in    1      rst_link
fence_sdram                     in    1      xrst_link_sdram, FIFO write side fenced
lane_q0, lane_q1                in    4      IDDRX1F Q0 and Q1 of each lane
fifo_wr_en                      out   1      never high while fifo_wr_full is high
fifo_wr_data                    out   18     {tag, data}
fifo_wr_full                    in    1      async_fifo wr_full
aligned                         out   1      all four lanes aligned
beams_good, crc_errors          out   32     per received packet
order_errors                    out   32     volumes broken by order or number
volumes_good                    out   32     end entries written
volumes_discarded               out   32     volumes opened and not ended good
fifo_overflows                  out   32     volumes lost to a full FIFO
spacing_refusals                out   32     volume starts refused by the spacing
lane_aligned                    out   4      lane l aligned in bit l
lane_offset                     out   8      byte offset of lane l in [2l +: 2]
lane_counts                     out   128    lane l in [32l +: 32], stray bytes in
                                             the upper 16 bits, alignment losses
                                             in the lower 16
==============================  ====  =====  =======================================

The counters and the lane status change in clk_link and are snapshotted into
clk_ctrl by handshake.

link_clock_divider has clk (clk_link), rst (rst_link_divider) and toggle.

link_watchdog, clk_ctrl domain. Parameters LOST_CYCLES and RELEASE_CYCLES.

==============================  ====  =====  =======================================
Port                            Dir   Width  Meaning
==============================  ====  =====  =======================================
clk, rst                        in    1      clk_ctrl, rst_ctrl
link_toggle                     in    1      divider toggle, asynchronous
clock_present                   out   1      STATUS bit 0
link_reset_request              out   1      held while the clock is absent
lost_pulse                      out   1      FLAGS bit 0 event
losses                          out   32     link lost counter
==============================  ====  =====  =======================================

Input timing budget
-------------------

The lane clock is 100 MHz with data on both edges, so a bit lasts 5 ns. The clock
enters on PCLKT6_0 and reaches the IDDRX1F registers of the four data pairs in bank
6 through the primary clock network. Each data pad reaches its IDDRX1F through a
DELAYG in the same IOLOGIC. This is the generic X1 receive interface of the Lattice
guide "ECP5 and ECP5-5G High-Speed I/O Interface", with the capture clock on the
primary network and a fixed input delay on the data.

Neither the requirements nor the architecture give the beamformer's clock
alignment, and no data sheet of the beamformer is at hand. The design assumes a
centred transmitter, in which every clock edge leaves the beamformer in the middle
of its data bit. This is an assumed figure of the beamformer and must be confirmed
with its makers. The guide (section "External Interface Description") defines a
centred interface as one where the clock is centred in the data opening at the
device pins, and notes that such an interface must balance the clock and data
delays. The DELAYG therefore runs in DEL_MODE SCLK_CENTERED, which delays the data by
a fixed amount meant to match the clock insertion delay of the primary network, so
the edge stays near the middle of the bit at the IDDRX1F. An edge-aligned
transmitter would need SCLK_ALIGNED or a shifted clock and a new budget.

Tool support
~~~~~~~~~~~~

The following was found by reading the nextpnr ECP5 packer and timing model
(``ecp5/pack.cc`` and ``ecp5/arch.cc`` of YosysHQ/nextpnr, in versions older than
0.11.1) and the Trellis database. The packing, the tap counts and the missing path
were then confirmed on nextpnr-ecp5 0.11.1 by the runs in ``runs/link-input.md``.

===========================  ==================================================
Question                     Finding
===========================  ==================================================
synthesis                    yosys (read_slang, synth_ecp5) keeps DELAYG as a
                             black box with DEL_MODE SCLK_CENTERED
packing                      nextpnr-ecp5 0.11.1 packs each DELAYG into the
                             IOLOGIC of its pad together with the IDDRX1F
DEL_MODE in the bitstream    there is no DEL_MODE field. The packer turns the
                             mode into a tap count and writes it to the 7-bit
                             DELAY.DEL_VALUE word of the IOLOGIC
tap counts of the packer     SCLK_CENTERED 39, SCLK_ALIGNED 50, SCLK_ZEROHOLD 59
numeric DEL_VALUE            overrides DEL_MODE, even when it is 0
DELAYG in timing analysis    no delay. IOLOGIC cells have no combinational arc in
                             the nextpnr ECP5 model, and the pad-to-IDDRX1F path
                             is not reported
===========================  ==================================================

Because a numeric DEL_VALUE wins over the mode, the DELAYG black box in
``flow/ecp5_cells.sv`` gives DEL_VALUE the string default DELAY0, which the packer
ignores. With a default of 0 a trial run put 0 taps in the bitstream. The full
netlist of ``make synth-check`` packs to DELAY.DEL_VALUE 39 on all four link pins.

The time of one tap is not given in any document at hand. The budget assumes 25 ps,
so SCLK_CENTERED delays the data by 39 x 25 ps = 0.975 ns (assumed). nextpnr neither
adds this delay to the data path nor checks the input setup and hold of the
IDDRX1F, so the budget below is worked by hand from routed figures.

Budget
~~~~~~

The IDDRX1F setup and hold times are those of the Trellis speed-7 timing database
(cell IOLOGIC, MODE=IDDRX1F, pin DI against the rising CLK edge). The routed rows
are taken from the routed design by ``tools/io_timing.py`` and are those of seed 1
of the place and route of commit 8ef6906. make io-timing checks them and the
margins against a routed run (see Host timing in :doc:`interface`). The routed
data path does not contain the DELAYG, because nextpnr gives it no delay, so its
delay is a row of its own, and the check fails when a lane reaches its IDDRX1F
without a DELAYG.

======  =================  ===========================================================================
Symbol  Value              Source
======  =================  ===========================================================================
T       5.000 ns           bit time, half the link_clk period (constraint)
s       0.50 ns            transmitter clock-to-data skew (assumed)
j       0.15 ns            transmitter jitter, half of 0.3 ns peak to peak (assumed)
b       0.10 ns            skew between pairs on the board (assumed)
t_su    0.353 ns           IDDRX1F setup, DI against the rising CLK edge (Trellis database)
t_h     0.215 ns           IDDRX1F hold, DI against the rising CLK edge (Trellis database)
t_dly   0.975 ns           DELAYG in SCLK_CENTERED, 39 taps of 25 ps (assumed)
t_clk   0.715 to 0.717 ns  link_clk pad, its PIO and the route to the primary clock buffer (routed)
t_pad   0.615 to 0.617 ns  each data pad, its PIO and the route to its IDDRX1F, DELAYG excluded
                           (routed)
======  =================  ===========================================================================

The setup margin takes the smallest t_clk and the largest t_pad, over the four
lanes and the minimum and maximum pad delays of the database, and the hold margin
the reverse. A value written t_pad(max) is the largest of a range.

=====  ========================================================  ========
Check  Arithmetic                                                Margin
=====  ========================================================  ========
Setup  T/2 - s - j - b - t_su + t_clk(min) - t_pad(max) - t_dly  0.520 ns
Hold   T/2 - s - j - b - t_h - t_clk(max) + t_pad(min) + t_dly   2.408 ns
=====  ========================================================  ========

With D = t_clk - t_pad - t_dly, the setup margin is 1.397 ns + D and the hold
margin is 1.535 ns - D. Both are positive for -1.397 ns < D < 1.535 ns, which
with t_dly = 0.975 ns means -0.422 ns < t_clk - t_pad < 2.510 ns. nextpnr gives
every sink of the primary clock network zero delay, so the network's own insertion
delay is missing from t_clk. Because that delay only adds to t_clk, setup can only
gain, and hold keeps a positive margin while the network adds less than the hold
margin.

Skew between lanes up to 4 byte times (80 ns) is removed by the deskew buffers and
does not enter the bit-level budget.

Simulation model
~~~~~~~~~~~~~~~~

The simulation models in ``tb/models/ecp5_prims.sv`` follow the budget as far as an
RTL simulation can. The simulated clock has no insertion delay, so the DELAYG model
delays its data by the mode's delay less the insertion delay that the mode balances
(parameter CLOCK_INSERTION, by default equal to the SCLK_CENTERED delay). In
SCLK_CENTERED mode the net delay is therefore 0, and the model stops with an error on
a mode it does not know or a net delay below 0. The IDDRX1F model takes a random bit,
and prints the instance for its first four cases, when its data changes less than
t_su before or t_h after the sampling edge. Changes in the same time step as the
edge are left to the event order, because an ideal clock and a zero-delay ODDRX1F on
the SDRAM data pins make them without any timing meaning.

In the link_early and link_late scenarios ``link_tx`` moves its clock edge 0.5 ns
before or after the middle of the bit (parameter CLOCK_SKEW, the transmitter skew
s) and draws each bit time with up to 0.3 ns of jitter either way (CORNER_JITTER_PS),
so each half bit moves by up to the 0.15 ns of the budget, while its rate drift
stays on. ``+link_clock_skew=<ns>`` sets any other skew. In the simulation a bit is
lost once the skew passes T/2 - j - t_su = 1.997 ns early or T/2 - j - t_h = 2.135 ns
late. These limits leave out the board, the routed delays and the DELAYG's own
tolerance, so the runs check the receiver logic and the window model, not the margin
of the hardware.

Verification
------------

tb/unit/link/tb_link.sv contains a lane transmitter of its own. It builds packets
and their CRCs in the bench, serialises all four lanes in step, and delays each
lane by a random 0 to 16 bit pairs, which gives every lane a random bit offset and
up to 4 byte times of skew. A sink drives fifo_wr_full and fence_sdram in windows
and checks every FIFO entry against the expected list. Entries of a volume that may
be cut short (overflow, fence, reset) form an optional run that must be a prefix of
the volume's entries. Every counter is compared after every scenario, and so are
spacing_refusals, lane_aligned, the offset of each lane and both counts of each
lane. The expected offset of a lane follows from its delay and from the phase of
the receiver against the transmitter's symbol count.

The bench runs link_rx with MIN_SPACING 4,000, above the link time of its own
volumes (about 2,800 cycles), so that volumes sent back to back are refused as
they would be at full size. Ordinary volumes are sent at least MIN_SPACING apart.
The spacing scenarios push a whole sequence at once, so that lane bytes measure
time, and decide each start with the bench's own copy of the rule. The stray count
is taken to its limit. The loss count is not, because 65,535 losses need about 3.1
million cycles (about six minutes in Icarus Verilog), and it relies on the same
saturating form.

The make target test-link runs Verilator lint of the link RTL at both sizes, the
bench in Icarus Verilog in the ci configuration with two seeds and at full size in
a short form, and a yosys synthesis of link_rx for the LFE5U-85F.

The make target ooc-link places and routes link_rx with the registered FIFO write
stage of the top level and the 4096-deep link FIFO out of context at 133 MHz on
seeds 1 and 2 (``tb/unit/link/link_ooc.sv``), with clk_sdram on the read side. It
fails below 133 MHz on either clock. The runs are recorded in
``runs/link-ooc.md``.

===========================  ==============================================================
Scenario                     Checked
===========================  ==============================================================
power-up                     link held in reset until the watchdog releases it, no loss
good volumes                 every entry, volumes_good, beams_good
bad CRC                      abort after the failing beam's samples, at beam 5 and the last
missing, reordered beam      abort at the header, order_errors
wrong volume number          abort at the header, order_errors
truncated volume             abort written ahead of the next volume's start
FIFO full in mid-volume      no write while full, abort once there is room, overflow count
FIFO full at the end entry   abort instead of end, overflow count
fence in mid-volume          no write while fenced, next volume good
start inside the spacing     an empty volume and a full one at once, the first aborted, the
                             second refused and its beams dropped, the next spaced volume good
spacing boundary             a start exactly MIN_SPACING after the last accepted one taken,
                             one 4 cycles short refused
volumes back to back         nine volumes at the full lane rate (good, empty, bad CRC), at
                             least four refused
stray bytes                  30 stray bytes on lane 1 in runs of three, no loss, next volume
                             good
garbage on one lane          4 stray bytes and one loss on lane 2, alignment lost and
                             regained, next volume good
stray count at its limit     65,532 stray bytes on lane 0 counted exactly, 65,538 read as
                             FFFFh
link reset in mid-volume     counters, lane status and spacing_refusals cleared, lanes
                             realigned, the next start taken less than MIN_SPACING after
                             the last, next volume good
lane never aligned           lane 3 sends only 00h from a link reset, lane_aligned 0111b,
                             offset and counts of lane 3 at 0, the other offsets as
                             expected, nothing framed, a good volume once lane 3 aligns
lane clock stopped           loss after about 64 clk_ctrl cycles, one loss counted, divider
                             running while the link is in reset, release after 100 us, new
                             lane skew, next volume good
===========================  ==============================================================

Each check of the spacing and the lane status was seen to fail on a copy of the
RTL with one fault planted, in the ci run on seed 1. The bench's own checks of its
sequences failed when it ran with MIN_SPACING 8, shorter than a packet.

==========================================  ==============================================
Fault                                       First check that failed
==========================================  ==============================================
spacing timer one cycle longer              truncated volume then good, whose start falls
                                            exactly MIN_SPACING after the last
refused start not counted                   start inside the spacing, spacing_refusals
start accepted whatever the spacing         start inside the spacing, FIFO entries
refused start also restarts the timer       volumes back to back, spacing_refusals 10
                                            against 8
bytes inside a packet counted as stray      first good volume, stray bytes on every lane
loss not counted                            garbage on one lane, losses of lane 2
stray count not saturated                   stray count at its limit, 2 against 65,535
offsets of lanes 0 and 3, 1 and 2 swapped   first good volume, offsets
counts kept through a link reset            link reset, cleared lane status
spacing_refusals kept through a link reset  link reset, cleared lane status
offset of a lane reset to 1                 link reset, cleared lane status
lane_aligned bits in reverse order          lane never aligned, lane_aligned 1110b
==========================================  ==============================================

The top-level testbench checks the input timing in two CI scenarios, link_early
and link_late (``make test-tb``), with the transmitter of the budget described
under Simulation model. Each renders ci spheres-a and must show every pane equal
to the model's, one good volume and none discarded, which needs all four lanes
aligned. A clock 2.3 ns early or 2.3 ns late, beyond the simulated limits, is not
in CI. Both were run once and lost the volume, and 1.9 ns either way passed
(``runs/link-input.md``).

The full-size run covers power-up and the first three volumes only. The link bench
is not run in Verilator, because Verilator takes several minutes to compile its
lane and expectation arrays. Skew beyond the tolerance, a corrupted start byte and
a start byte missing on one lane are not tested.
