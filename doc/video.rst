Video output
============

The video output scans out 720p60 video with the three rendered panes side by
side on a background colour. The video fetcher in clk_sdram reads one output line
(one row of each pane) from the frame buffers and writes it into the line buffer.
video_unit in clk_pixel generates the raster, reads the line buffer while the
raster is inside a pane, and drives the registered outputs rgb, hs, vs and de,
which the top level passes through IOLOGIC output registers. A pane pixel of gray
level g shows as (g, g, g), and everything else shows the background. For bring-up
the host can replace the whole active raster with one of three test patterns.

Raster timing
-------------

The raster follows CEA-861 1280 x 720 at 60 Hz. Every line begins with its active
part, followed by the front porch, the sync pulse and the back porch. The frame
begins with its 720 active lines. HS and VS are active high, and both edges of VS
fall on an HS leading edge, as in the progressive CEA-861 formats.

==================  ===========  ==========  ======================
Parameter           Full         ci          Unit
==================  ===========  ==========  ======================
H_ACTIVE            1280         64          pixels
H_FRONT             110          4           pixels
H_SYNC              40           4           pixels
H_BACK              220          8           pixels
line                1650         80          pixels
V_ACTIVE            720          24          lines
V_FRONT             5            2           lines
V_SYNC              5            2           lines
V_BACK              20           4           lines
frame               750          32          lines
pixel clock         74.25        74.25       MHz
line period         22.22        1.08        us
frame period        16.667       0.0345      ms
==================  ===========  ==========  ======================

At full size VS rises at the HS leading edge in line 724 and falls at that in line
729, counting active lines from 0, so exactly five blank lines end at the VS leading edge. The outputs lag the raster counters by four
clk_pixel cycles, and rgb is 0 while de is low.

Pane layout
-----------

The panes are PANE pixels square and sit at PANE_X0, PANE_X1 and PANE_X2 across and
PANE_Y down, in pixels of the active area.

==========  ==========  ==========
Parameter   Full        ci
==========  ==========  ==========
PANE        384         16
PANE_X0     32          4
PANE_X1     448         24
PANE_X2     864         44
PANE_Y      168         4
==========  ==========  ==========

At full size the panes leave 32 pixels at both sides and between them, and 168
lines above and below. Line PANE_Y + r of the frame shows row r of each pane.

Line buffer
-----------

line_buffer holds four line slots. Line j of a frame goes into slot j mod 4, and a
slot holds 3 * PANE bytes, pane 0 first. Each 16-bit word (word index
pane * PANE / 2 + m) holds pixel 2m of the pane in its low byte and pixel 2m + 1 in
its high byte, as in the frame buffers, so the fetcher writes one word per
clk_sdram cycle. The words are kept in two byte-wide dual-clock memories (even and
odd bytes) addressed by {slot, word}. At full size a slot is 576 words, the word
index takes 10 bits, and each memory is 4096 x 8, which is two DP16KD. The line
buffer uses four EBRs.

The buffer depth follows from the fetcher's rule. The fetcher starts line f only
while rows_fetched - rows_consumed is less than 2, so it keeps at most two lines
ahead. When line c is opened, lines c and c + 1 can both be complete, and line c + 2
is written as soon as the close of line c has crossed to clk_sdram, while the last
reads of line c may still be in the read pipeline. That takes three slots. The
fourth gives the slot index its two bits and lets the pixel side accept a line up
to three lines behind rows_fetched, since line c + 4 is the first that would
overwrite slot c. At
the full raster a pane line carries 1152 bytes in 22.2 us, so the fetcher reads
51.8 MB/s on pane lines and 26.5 MB/s on average.

The two sides count lines in ROW_BITS (10) bit counters. rows_fetched counts
row_done pulses in clk_sdram, and the pixel side counts consumed lines in
clk_pixel. Each count crosses as a Gray code through a two-flop cdc_sync. The
present bits of each line (row_present, one per pane) are stored per slot in
clk_sdram at row_done and read in clk_pixel only once the synchronised
rows_fetched shows the line written, in the way that FIFO memory is read. That
path must be shorter than two clk_pixel periods in the routed design.

Line sequence
-------------

video_unit asks for each pane line in the blanking of the line before it.

===========  =====================================  ================================
Request      Raster position (counters)             Line buffer action
===========  =====================================  ================================
line_open    HS leading edge of the line before a   checks rows_fetched against the
             pane line (line_first for row 0)       consumed count, latches the
                                                    slot, line_ready and
                                                    line_present
line_close   h = H_ACTIVE of a pane line            consumed count + 1
===========  =====================================  ================================

At line_open the line is ready if the synchronised rows_fetched is 1 to 3 lines
ahead of the consumed count. A ready line shows the pixels of every present pane.
A pane that has no shown buffer in this frame (row_present bit 0) shows the
background.

With the fetcher kept two lines ahead, line n can be started once line n - 2 is
closed and must be complete at the open of line n, which leaves about one line
period (22.2 us at full size) for it.

Underruns
---------

A line that is not ready at its line_open is an underrun. All three panes of that
line show the background, the underruns counter counts up, and underrun_pulse is
high for one cycle for the FLAGS bit. The consumed count still advances at the
line's close, so the following lines stay in their own rows and the display
recovers on the first line that is ready in time. A line that arrives after its
open is never shown. A fetcher that finds itself behind (rows_fetched -
rows_consumed at or above 2^(ROW_BITS - 1)) can skip lines by pulsing row_done
without writing, and it is urgent while the difference is 0 or it is behind.

Resets
------

The sdram side of the line buffer is reset by xrst_sdram_pixel and the pixel side
by xrst_pixel_sdram. Both counts then restart at 0. After a reset of either side
the pixel side ignores every line_open until one with line_first at which row 0
is already written (line_ready would be set), so it starts consuming at row 0 of
a frame and counts no underrun before that. The fetcher starts at row 0, and its
frame rows stay in step with the pixel side because both count lines from the
same point and PANE is a multiple of 4. A first line opened before row 0 is
written is not counted as an underrun, because after an SDRAM reset the fetcher
leaves reset only about 0.1 us before the pixel side and needs about ten
clk_sdram cycles for a row without panes. The pixel side then starts one frame
later.

During the fence sequence one side is reset a few cycles before the other, and the
side still running can see the other's count jump to 0. The value is not acted on,
because the running side is reset before its fence ends.

A reset of the pixel domain restarts the raster at the first active line and
clears frames, underruns, the background and the test pattern selection. The
frame that begins at the release is the first one shown. The host unit sends
BACKGROUND and TEST_PATTERN again once the pixel domain leaves reset, but the
first frame has already taken the cleared values at its start, so its background
is (0, 0, 0) and it shows the panes. A selected pattern returns at the second
frame.

The fetcher asks the ring for the buffers of the next frame (frame_begin) as soon
as it has fetched the last pane row of the current one. Because it keeps two lines
ahead, that happens when the pixel side closes row PANE - 3, near line
PANE_Y + PANE - 2 (line 550 at full size). The ring then gives each pane its newest
complete buffer, so a plane completed at time T is on screen from the first frame
that starts after T if T falls before that line, and from the second otherwise. A
pane of any frame comes from one complete buffer or is wholly background.

The tables of what the pins show across an SDRAM reset and a video reset are in
:doc:`resets` (Display across SDRAM and video resets). Their bounds follow from
the rules above.

* SDRAM reset. The pixel side is fenced before the SDRAM domain is reset, so
  line_ready drops and the pane pixels show the background from the fence on. After
  the release every pane buffer is free, and the first frame the fetcher asks for
  has no pane. The pixel side consumes that frame in frame 0 if it is released
  before line PANE_Y - 1 of frame 0 begins, and in frame 1 otherwise, so frame 0
  shows no pane. The panes come back with the first pass after event E of the
  resets chapter. Its planes are written once t_wait has passed, which is the
  SDRAM initialisation time t_init of the SDRAM chapter (power-up wait, read
  calibration and bus test) when E is the release, and at most one retry wait of
  the pass control (4096 clk_render cycles, 55 us) when E is a commit. The pass
  completes its three planes within the worst pass time t_pass (19.2 ms at full
  size, :doc:`overview`). The last plane is therefore complete by E + t_wait +
  t_pass and on screen from the second frame start after that, at most E + t_wait
  + 52.5 ms at full size. That is no later than the fourth frame that starts after
  E as long as t_wait + t_pass stays within two frame periods, which holds for any
  t_init below 14 ms.
* Video reset. The sdram side is released about 0.1 us after the pixel side, asks
  for a frame at once and so gets the newest complete buffer of each pane. Row 0
  takes three bursts, which complete within about 9 us even behind a link burst and
  a refresh (:doc:`overview`, Link FIFO), while line PANE_Y - 1 of frame 1 begins
  3.7 ms after the release at full size. Frame 1 therefore shows complete panes.
  If row 0 were late, the pixel side would start at frame 2 instead.

Background
----------

BACKGROUND arrives from clk_ctrl through a cdc_handshake as bg_valid and bg_data.
video_unit keeps the latest value and applies it at the next frame start (the
first pixel of the first active line at the counters), so a frame never changes
colour part way down.

Test patterns
-------------

TEST_PATTERN selects a pattern that replaces the panes and the background over
the whole active raster, so that an open or a short on the video pins can be seen
at the display processor. The selection travels with BACKGROUND in one 26-bit
transfer (bg_data[25:24]) and, like the background, is applied at the next frame
start and never inside a frame. With x the pixel and y the line of the active
raster, both counted from 0, the patterns are:

=======  ============  ======================================================================
Value    Pattern       rgb
=======  ============  ======================================================================
0        off           panes and background as described above
1        colour bars   bar i = floor(8 x / H_ACTIVE). R is 255 when bit 1 of i is 0, G when
                       bit 2 is 0 and B when bit 0 is 0, otherwise 0 (white, yellow, cyan,
                       green, magenta, red, blue, black)
2        gray ramp     g = floor(256 x / H_ACTIVE), shown as (g, g, g)
3        walking one   k = floor(24 y / V_ACTIVE), rgb = 1 << (23 - k). Band 0 drives R bit 7
                       alone and band 23 drives B bit 0 alone
=======  ============  ======================================================================

At full size a bar is 160 pixels wide, the ramp rises one level every 5 pixels and
a band of the walking one is 30 lines high, so each of the 24 RGB pins is the only
one high for 30 lines. At ci size the ramp rises 4 levels a pixel and a band is one
line. rgb stays 0 outside the active raster.

The ramp and band values are kept as a quotient and a remainder that step once per
active pixel and once per active line at the output register, so no divider or
multiplier is used, and the bars are the top three bits of the ramp.

While a pattern shows, the pixel side opens and closes every pane line exactly as
in an ordinary frame. The fetcher, the line buffer counts and the ring therefore
run as usual, and a late line is still counted as an underrun and flagged, although
it shows the pattern. When the host writes 0, the next frame starts with the
current panes.

Output timing
-------------

Every video pin is registered in its IOLOGIC. vid_clk is clk_pixel forwarded
through an ODDRX1F with D0 = 0 and D1 = 1, so it rises half a period after the
internal rising edge. rgb, hs, vs and de go through ODDRX1F cells with D0 = D1,
so they change at the internal rising edge, which is the falling edge of vid_clk.
The display processor samples on the rising edge of vid_clk, in the middle of
each pixel.

The receiver figures are assumed for the parallel RGB input of a display
processor and must be confirmed against the part that is fitted, as must the
board figures. The routed figures are those of seed 1 of the place and route of
commit 8ef6906, with cell delays from the Trellis speed-7 database. make
io-timing checks them and the margins against a routed run (see Host timing in
:doc:`interface`).

===========  ===============  =========================================================================
Symbol       Value            Source
===========  ===============  =========================================================================
tPIX         13.47 ns         clk_pixel period at 74.25 MHz (constraint)
tCO          2.86 to 3.40 ns  IOLOGIC clock to pad on every video pin (routed)
tOUTSKEW     0.4 ns           tCO difference between two pins of the top bank (assumed)
tGSKEW       0.3 ns           skew of the clk_pixel global network across the video IOLOGIC cells
                              (assumed)
tSKEW_IO     0.00 ns          largest clock arrival difference between the 28 video IOLOGIC cells
                              (routed)
tDCD         0.3 ns           duty-cycle error of the forwarded clock (assumed)
tPCB         0.2 ns           trace mismatch between vid_clk and any data or sync line (assumed)
tSU_RX       2.0 ns           receiver setup (assumed)
tH_RX        1.0 ns           receiver hold (assumed)
tFABRIC_OUT  2.79 ns          latest fabric arrival at a video output register (routed)
===========  ===============  =========================================================================

Every video IOLOGIC cell is clocked from PLL B CLKOP through the clk_pixel global
buffer. nextpnr gives the global network itself no delay, so tSKEW_IO is 0 by
construction and the skew of the network is carried as the assumed tGSKEW. tCO is
the same on the clock and on the data pins, so it drops out of the checks and only
its difference between pins (tOUTSKEW) counts. Data and syncs have half a period
on each side of the vid_clk rising edge, less the skews:

=====  ============================================================  ======
Check  Arithmetic                                                    Margin
=====  ============================================================  ======
Setup  tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tSU_RX  3.5 ns
Hold   tPIX/2 - tOUTSKEW - tSKEW_IO - tGSKEW - tDCD - tPCB - tH_RX   4.5 ns
=====  ============================================================  ======

tFABRIC_OUT enters no check. The database has no setup time for the ODDRX1F
inputs, so nextpnr checks that path against the pixel period alone. The checks
above are arithmetic on these figures, and no simulation covers them.

Ports
-----

line_buffer, parameters PANE, ROW_BITS (10) and WORD_BITS (ceil(log2(3 * PANE /
2))).

==============  ====  =========  ==================================================
Port            Dir   Width      Meaning
==============  ====  =========  ==================================================
wr_clk, wr_rst  in    1          clk_sdram, xrst_sdram_pixel
wr_en           in    1          write wr_data at {wr_slot, wr_word}
wr_slot         in    2          line mod 4, equal to rows_fetched mod 4
wr_word         in    WORD_BITS  pane * PANE / 2 + m
wr_data         in    16         pixel 2m in 7:0, pixel 2m + 1 in 15:8
row_done        in    1          pulse after the line's last write
row_present     in    3          per pane, 1 if the pane has a shown buffer
rows_fetched    out   ROW_BITS   lines written since reset
rows_consumed   out   ROW_BITS   lines consumed, synchronised into clk_sdram
rd_clk, rd_rst  in    1          clk_pixel, xrst_pixel_sdram
line_open       in    1          from video_unit
line_first      in    1          from video_unit, the opened line is row 0
line_close      in    1          from video_unit
rd_word         in    WORD_BITS  from video_unit, data two cycles later
rd_data         out   16         both bytes of the word
line_ready      out   1          the opened line is shown
line_present    out   3          present bits of the opened line
underrun        out   1          pulse, the opened line was not ready
==============  ====  =========  ==================================================

video_unit, clk_pixel domain, parameters PANE, the raster parameters and the pane
positions of the tables above.

===============  ====  =========  =================================================
Port             Dir   Width      Meaning
===============  ====  =========  =================================================
clk, rst         in    1          clk_pixel, rst_pixel
bg_valid         in    1          handshake destination pulse
bg_data          in    26         {pattern[1:0], R, G, B}
line_open        out   1          to line_buffer
line_first       out   1          to line_buffer
line_close       out   1          to line_buffer
line_word        out   WORD_BITS  to line_buffer rd_word
line_data        in    16         from line_buffer rd_data
line_ready       in    1          from line_buffer
line_present     in    3          from line_buffer
line_underrun    in    1          from line_buffer underrun
rgb              out   24         {R, G, B}, registered
hs, vs, de       out   1          registered, active high
frame_start      out   1          pulse 3 cycles before a frame's first pixel
underrun_pulse   out   1          FLAGS bit 4 event
frames           out   32         frame starts since reset
underruns        out   32         underrun lines since reset
===============  ====  =========  =================================================

Verification
------------

tb/unit/video/tb_video.sv drives line_buffer and video_unit with a behavioural
fetcher that keeps two lines ahead, writes with random gaps, and holds back chosen
lines until the pixel side has flagged them. It checks every active pixel at the
outputs against the expected pane pixel, background or test pattern, and measures
the HS period and width, the DE width and lines per frame, the HS position after
DE, the VS width, its position and its alignment with HS, and the frame length.
The expected patterns are whole frames written by the model (``slabgen pattern``,
:doc:`model`) and given to the bench with ``+patterns=DIR``. A bench without them
fails.

The make target test-video runs Verilator lint at both sizes, writes the pattern
frames of both sizes with the model, runs the bench in the ci configuration in
Icarus Verilog and in Verilator and at full size in Verilator, and runs a yosys
synthesis that must map the full-size line buffer to exactly four DP16KD. The ci
bench is also run on the model's frames with patterns 2 and 3 swapped, and that
run must fail on pattern 2.

=======================  ==========================================================
Scenario                 Checked
=======================  ==========================================================
raster                   every count above, ci and full size
panes                    every pixel of every line, absent panes as background
background change        applied at the next frame start
late lines               single, consecutive, row 0 and the last row, each shown
                         as background and counted once, the next line shown
sdram side reset         background until the next frame, no underrun counted
                         meanwhile, rows from row 0 after it
sdram side reset ending  released a few cycles before the first pane line opens,
before the first line    with row 0 not yet written: no underrun counted, that
                         frame background, rows from row 0 in the next frame
pixel domain reset       outputs and counters cleared, the next frame shown from
                         row 0, late lines counted again. Reset while pattern 2
                         shows, the first frame after it shows the panes
test patterns            each pattern selected in mid-frame, the old picture up
                         to the frame end, then one whole frame equal to the
                         model's, PANE line requests in every pattern frame and
                         the expected underruns. Pattern 0 written in mid-frame,
                         the next frame shows the current panes
fetcher distance         never more than two lines ahead
=======================  ==========================================================

The full-size run covers two frames with one late line, then the three patterns
and the return to the panes, about ten frames in all. A pixel domain reset
without a matching sdram side reset is not tested, because the fences always reset
both sides.
