Interfaces
==========

The host reaches every register of the renderer through a quad-SPI port in the
clk_ctrl domain. The port is a slave in SPI mode 0 and oversamples SCLK, CS# and
IO[3:0] with two-flop synchronizers, so the host clock needs no relation to
clk_ctrl. Registers used by other domains are held in clk_ctrl and reach their
domain through handshakes, either on a host write or on a commit.

Host port
---------

Pins
~~~~

========= ========= =====================================================
Pin       Direction Function
========= ========= =====================================================
QSPI_SCLK in        serial clock, idle low, 0 to 10 MHz
QSPI_CS#  in        frame select, active low, one register per frame
QSPI_IO   inout     four data lines, most significant nibble first
IRQ       out       active high, OR of FLAGS and IRQ_ENABLE
========= ========= =====================================================

Frames
~~~~~~

The host drives IO after falling SCLK edges and after CS# falls. The port samples
IO on rising edges. Every field is sent most significant nibble first. A write
frame has 14 rising edges and a read frame has 16.

====== ========================= ====================================
Rise   Write frame (command 02h) Read frame (command 0Bh)
====== ========================= ====================================
1, 2   command, host             command, host
3 to 6 address[15:0], host       address[15:0], host
7      data[31:28], host         dummy, host releases IO after the
                                 following falling edge, and port
                                 turns IO around at that edge
8      data[27:24], host         dummy, port launches data[31:28]
                                 after this rise
9      data[23:20], host         host samples data[31:28], port
                                 launches data[27:24]
10     data[19:16], host         host samples data[27:24]
11     data[15:12], host         host samples data[23:20]
12     data[11:8], host          host samples data[19:16]
13     data[7:4], host           host samples data[15:12]
14     data[3:0], host, the      host samples data[11:8]
       register is written
15                               host samples data[7:4]
16                               host samples data[3:0]
====== ========================= ====================================

The port answers frames that begin once both PLLs are locked and rst_ctrl has
released, two clk_ctrl cycles later. Until then IO is not driven, so a host polls
ID until it reads 534C4142h.

In a read frame the port drives IO from the moment it sees the falling edge
before rise 8 until it sees CS# high. It never drives IO in any other frame.
Until data[31:28] is launched after rise 8, IO carries what the port's output
registers last held, which the host ignores. Read data is latched from
the register in one clk_ctrl cycle at rise 8, so a 32-bit read is never torn.
Address bits [1:0] are ignored. A frame with any other command, or one that ends
before its last rising edge, changes nothing. Rising edges after the last one of
a frame are ignored, and a read keeps data[3:0] on IO until CS# rises.

Host timing
~~~~~~~~~~~

==========================  ==========  ==========
Parameter                   Symbol      Value
==========================  ==========  ==========
SCLK period                 tSCK        100 ns min
SCLK high time              tSCLK_HIGH  45 ns min
SCLK low time               tSCLK_LOW   45 ns min
CS# low to first SCLK rise  tCSS        50 ns min
last SCLK rise to CS# high  tCSH        50 ns min
CS# high between frames     tCSW        100 ns min
==========================  ==========  ==========

The port sees an SCLK rise on the second or third clk_ctrl edge after it reaches
the pin, and takes IO from the clk_ctrl edge before the one that first caught
SCLK high. IO is therefore sampled within one clk_ctrl period (tCTRL, 20 ns) of
the rise, where the host's data is stable from its previous falling edge to its
next one. Read data leaves from the output registers of the IO pins (ODDRX1F,
both data inputs equal), which take the next nibble at the clk_ctrl edge after
the rise is seen, 2 to 3 periods after SCLK reaches its synchronizer. The host
samples it on the next rising edge. The output enable (io_oe) is a fabric
register, raised in the same way at the clk_ctrl edge after the port sees the
falling edge before rise 8, and dropped after the port sees CS# high. When the
first synchronizer flop resolves late, an edge is seen one clk_ctrl period later
and the IO sample, the launch and the enable move by one period.

The figures marked routed are those of seed 1 of the place and route of commit
8ef6906 and include the pad cell delays of the Trellis speed-7 database. The
figures marked assumed must be confirmed against the host that is fitted. make
io-timing recomputes every routed figure and every margin of this section, and of
the budgets of :doc:`sdram`, :doc:`link` and :doc:`video`, from a routed run. It
fails on a negative margin, and on a figure, arithmetic or margin of these tables
that differs from the run or from tools/io_timing.py by more than the rounding of
the table. Without a run, make io-selftest holds the tables to the tool and to
their own arithmetic.

=========  ================  ===================================================================
Symbol     Value             Source
=========  ================  ===================================================================
tCTRL      20.00 ns          clk_ctrl period (constraint)
tSCLK_IN   5.77 to 5.86 ns   SCLK pad to its synchronizer (routed)
tCS_IN     4.80 to 4.93 ns   CS# pad to its synchronizer (routed)
tIO_IN     5.33 to 5.66 ns   IO pads to their synchronizers (routed)
tIO_OUT    2.86 to 3.40 ns   IOLOGIC clock to read data at the IO pads (routed)
tIO_EN     8.39 to 10.21 ns  clk_ctrl edge to IO driven, from io_oe (routed)
tH_FF      0.27 ns           synchronizer hold, with no setup time (Trellis database)
tV_HOST    0 to 10 ns        host IO change or release after its SCLK falling edge (assumed)
tSU_HOST   5.0 ns            host input setup at its SCLK rising edge (assumed)
tH_HOST    2.0 ns            host input hold at its SCLK rising edge (assumed)
tPCB       1.0 ns            each trace between host and port (assumed)
tPCB_SKEW  0.5 ns            trace mismatch between SCLK and any IO line (assumed)
=========  ================  ===================================================================

tIO_OUT is the IOLOGIC clock to pad path of the IO pins, as tCO_ROUTED is in
:doc:`sdram`. Like tIO_EN and the synchronizer figures it starts at the clock pin
of its register, so the route of clk_ctrl to its global buffer, which every one of
these registers shares, is left out.

Times are taken from the SCLK rise at the port's pin, with the shortest SCLK high
and low times. The IO sample falls between tSCLK_IN - tCTRL and tSCLK_IN + tCTRL.
A read nibble is launched 2 to 3 clk_ctrl periods after the rise reaches the
synchronizer, 4 with a late flop, and reaches the pin tIO_OUT later. The enable is
raised as many periods after the falling edge before rise 8 reaches the
synchronizer, which is at least tSCLK_LOW before the rise, and drives the pin
tIO_EN later. The host samples a nibble tSCK after the rise, less tPCB on the SCLK
trace and tPCB on the IO trace, so the first nibble needs both the read setup and
the enable setup. A value written tIO_IN(max) is the largest of a range, and x is
multiplication.

=======================  ==========================================================  =======
Check                    Arithmetic                                                  Margin
=======================  ==========================================================  =======
IO setup                 tSCLK_IN(min) - tCTRL - (-tSCLK_LOW + tV_HOST(max)          14.6 ns
                         + tPCB_SKEW + tIO_IN(max))
IO hold                  tSCLK_HIGH + tV_HOST(min) - tPCB_SKEW + tIO_IN(min)         23.7 ns
                         - (tSCLK_IN(max) + tCTRL + tH_FF)
Read setup               tSCK - (tSCLK_IN(max) + 3 x tCTRL + tIO_OUT(max))           23.7 ns
                         - 2 x tPCB - tSU_HOST
Read setup, late flop    tSCK - (tSCLK_IN(max) + 4 x tCTRL + tIO_OUT(max))           3.7 ns
                         - 2 x tPCB - tSU_HOST
Read hold                tSCLK_IN(min) + 2 x tCTRL + tIO_OUT(min) + 2 x tPCB         48.6 ns
                         - tH_HOST
Enable setup             tSCK + tSCLK_LOW - (tSCLK_IN(max) + 3 x tCTRL               61.9 ns
                         + tIO_EN(max)) - 2 x tPCB - tSU_HOST
Enable setup, late flop  tSCK + tSCLK_LOW - (tSCLK_IN(max) + 4 x tCTRL               41.9 ns
                         + tIO_EN(max)) - 2 x tPCB - tSU_HOST
Turnaround               tSCLK_IN(min) + 2 x tCTRL + tIO_EN(min) - tV_HOST(max)      44.2 ns
Release                  tCSW - (tCS_IN(max) + 3 x tCTRL + tIO_EN(max))              24.9 ns
Release, late flop       tCSW - (tCS_IN(max) + 4 x tCTRL + tIO_EN(max))              4.9 ns
=======================  ==========================================================  =======

Turnaround is measured from the falling edge before rise 8. The host releases IO
at most tV_HOST after it, and the port drives IO no earlier than tSCLK_IN + 2 x
tCTRL + tIO_EN after it. At the end of a read the port releases IO at most 3
clk_ctrl periods and tIO_EN after CS# reaches its synchronizer, 4 with a late
flop, and the release checks keep that within the tCSW for which CS# stays high.
The enable is raised about one SCLK low time ahead of the first nibble, so its
fabric route is held to the host's setup by the enable setup checks and does not
enter the read setup. The smallest margins are those of the read setup and the
release with a late flop. The first rests on the SCLK input route, which moves
with the placement of the synchronizer, and on the IOLOGIC output path of the read
data, which does not. The second rests on the fabric route from io_oe to the four
tristate controls. Both are the first budgets to check after a new placement. The
checks are arithmetic on these figures. The late-resolving synchronizer case is
not simulated.

Top-level ports
---------------

Every port has its ball, bank and I/O standard in :doc:`pins`. The link lanes
are LVDS inputs in bank 6 (2.5 V), everything else is LVCMOS33.

================ ===== ===== ==============================================================
Port             Dir   Width Function
================ ===== ===== ==============================================================
clk25            in    1     25 MHz oscillator, PLL A reference (ULC_GPLL1T_IN)
clk27            in    1     27 MHz oscillator, PLL B reference (URC_GPLL1T_IN)
reset_n          in    1     global reset, active low, asynchronous
link_clk         in    1     forwarded lane clock, 100 MHz, data on both edges (PCLKT6_0)
link_data        in    4     lane data, MSB first, rising-edge bit before falling-edge bit
sdram_clk        out   1     clk_sdram inverted (ODDRX1F with D0 = 0, D1 = 1)
sdram_cke        out   1     clock enable, low while the SDRAM domain is in reset
sdram_cs_n,      out   1     command, changes at the falling edge of sdram_clk
sdram_ras_n,
sdram_cas_n,
sdram_we_n
sdram_ba         out   2     bank address
sdram_a          out   13    row and column address
sdram_dqm        out   2     byte masks
sdram_dq         inout 16    data, driven for writes only
vid_clk          out   1     clk_pixel inverted, so data is centred on its rising edge
vid_rgb          out   24    {R, G, B}, gray g of a pane shows (g, g, g), 0 while DE is low,
                             or the test pattern of TEST_PATTERN
vid_hs, vid_vs   out   1     active high, VS edges coincide with HS leading edges
vid_de           out   1     active video
qspi_sclk        in    1     host port clock, 0 to 10 MHz
qspi_cs_n        in    1     host port select
qspi_io          inout 4     host port data
irq              out   1     interrupt, active high
================ ===== ===== ==============================================================

Register map
------------

Registers are 32 bits at byte addresses. Unused bits read 0 and writes to
read-only registers are ignored. Write-only registers read 0. Signed fields are
sign-extended on read. Addresses not listed read 0.

============== ================ ====== ========== =====================================
Address        Name             Access Reset      Reaches
============== ================ ====== ========== =====================================
0000h          ID               RO     534C4142h  
0004h          CONFIG           RO     parameters 
0008h          SOFT_RESET       RW     0          reset controller, each domain reset
000Ch          RESET_STATUS     RO     0          
0010h          STATUS           RO                 
0014h          FLAGS            RW1C   0          
0018h          IRQ_ENABLE       RW     0          IRQ pin
001Ch          COMMIT           WO                render, commit handshake
0020h          REPLAY_CONTROL   RW     0          sdram, selection handshake on write
0024h          REPLAY_RECORD    RW     0          sdram, with the next REPLAY_CONTROL
0028h          NEWEST_RECORD    RO     0          from sdram, snapshot
002Ch          LOADED_RECORD    RO     0          from render, snapshot
0030h          BACKGROUND       RW     0          pixel, background handshake on write
0034h          VOLUME_K         RW     0C00h      render, on commit
0038h          VOLUME_R0        RW     0          render, on commit
003Ch          VOLUME_ZMIN      RW     400h       render, on commit
0040h to 007Ch counters         RO     0          from their domains, snapshot
0080h          commit counter   RO     0          kept in clk_ctrl
0084h          VERSION          RO     00000102h  
0088h          TEST_PATTERN     RW     0          pixel, with BACKGROUND
0090h          BUS_TEST         RO     0          from sdram, snapshot
00C0h          LANE_STATUS      RO     0          from link, snapshot
00C4h + 4l     LANE_COUNTS l,   RO     0          from link, snapshot
               l = 0 to 3
00D4h          refused starts   RO     0          from link, snapshot
0100h + 40h p  plane p, 0 to 2  RW     0          render, on commit
1000h to 15FCh opacity tables   WO                render, table handshake on write
1800h to 1DFCh gray maps        WO                render, table handshake on write
============== ================ ====== ========== =====================================

Control and status fields
~~~~~~~~~~~~~~~~~~~~~~~~~

============== ======= ===============================================================
Register       Bits    Field
============== ======= ===============================================================
CONFIG         7:0     BEAMS
CONFIG         15:8    SAMPLES
CONFIG         27:16   PANE
SOFT_RESET     0       link domain held in reset while 1
SOFT_RESET     1       sdram domain held in reset while 1
SOFT_RESET     2       render domain held in reset while 1
SOFT_RESET     3       pixel (video) domain held in reset while 1
RESET_STATUS   3:0     domain in reset or fenced, same order as SOFT_RESET
STATUS         0       link clock present
STATUS         1       link aligned
STATUS         2       volume complete
STATUS         3       newest record valid
STATUS         4       commit busy (commit in flight, or render in reset or fenced)
STATUS         5       replay active
STATUS         8:6     table busy for plane 2 to 0: both banks in use
STATUS         9       SDRAM ready: initialised and read capture calibrated
STATUS         10      SDRAM read calibration failed, capture cycle left at 6
STATUS         14:11   SDRAM read capture cycle in use (5 to 8)
STATUS         17:15   gray map busy for plane 2 to 0: both map banks in use
STATUS         18      SDRAM bus test done (BUS_TEST bit 31)
STATUS         19      SDRAM bus test failed (BUS_TEST bit 30)
IRQ_ENABLE     10:0    bit n lets FLAGS bit n drive IRQ
COMMIT         0       write 1 to commit the staged plane and volume registers, a
                       write with bit 0 clear is ignored
REPLAY_CONTROL 0       write 1 to replay REPLAY_RECORD, 0 for live view. Reads the
                       mode the ring serves
BACKGROUND     23:0    RGB, applied at the next frame start
VERSION        15:8    major release number, 1
VERSION        7:0     minor release number, 2
TEST_PATTERN   1:0     0 off (panes and background), 1 colour bars, 2 gray ramp,
                       3 walking one, applied at the next frame start
============== ======= ===============================================================

VERSION names the release of the image and is the same for every build of the
same RTL. Its value is set in one place, the release package of the RTL
(rtl/common/release_pkg.sv). The test patterns are defined in :doc:`video`.

STATUS bit 0 is kept in clk_ctrl by the link watchdog and bit 4 is the commit
handshake's own ready. Bits 1, 2, 3, 5, 14:9 and 19:18 travel with the counter
snapshots of their domain (link_status, render_status, sdram_status), and bits 1,
2, 3 and 5 then pass two more flops. Bits 8:6 and 17:15 come from the render domain through
two-flop synchronizers. A snapshot value is cleared two clk_ctrl cycles after its
domain is fenced and reads 0 until the first snapshot after the release.
NEWEST_RECORD and LOADED_RECORD behave the same way.

REPLAY_CONTROL reads the mode of the last selection the ring accepted. An accepted
replay selection sets it, and an accepted live selection or an SDRAM fence clears
it, because the ring restarts in live view after an SDRAM reset. A value written
but not yet accepted is not read back, and a rejected selection leaves the mode as
it was. REPLAY_RECORD reads as written.

While the SDRAM part is initialised, the read capture is calibrated and the bus
test runs, snapshots carry the controller's reset values, so bits 9, 10, 18 and 19
read 0 and bits 14:11 read 6. The result appears with the first snapshot after
sdram_ready rises. The calibration and the bus test are described in the SDRAM
chapter.

SDRAM bus test
~~~~~~~~~~~~~~

BUS_TEST holds the result of the bus test that the SDRAM controller runs at every
initialisation, after the read calibration. It is a value of the SDRAM snapshot
like NEWEST_RECORD, so it reads 0 while the SDRAM domain is fenced and until the
first snapshot after its release. A failed test sets FLAGS bit 10, and the ring
then runs as after a good test. The naming rule for address faults is given in the
SDRAM chapter.

======= ====================================================================
Bits    Field
======= ====================================================================
31      done, the test has run since the last SDRAM reset
30      failed, a DQ fault or an address fault
29      DQ fault, a data pattern read back wrong
28      address fault, an address word read back another word's value or a
        value that is no test word
27:21   0
20:16   address line named, valid with bit 28: 0 none, 1 BA0, 2 BA1, 3 to 15
        row line A0 to A12, 16 to 24 column line A0 to A8
15:0    DQ lines named, bit k set when DQ k read back wrong in a data
        pattern
======= ====================================================================

Flags
~~~~~

A flag is set by its event and cleared by writing 1 to its bit. An event in the
same clk_ctrl cycle as the clearing write wins, so no event is lost. IRQ is
registered and follows FLAGS and IRQ_ENABLE (bits 10:0) one cycle later. Bits 1 to
4, 8 and 9, and the render domain's part of bit 7, are set when a snapshot shows
that the counter behind them has changed, so several events between two snapshots
set the flag once. Bit 2 also follows the ring writer's count of abandoned volumes,
which has no register of its own. Bit 10 is set when a snapshot shows BUS_TEST bit
30 rising from 0 to 1. The fence clears the value, so a test that fails again
after an SDRAM reset sets the flag again.

==== ======================= ============================================
Bit  Flag                    Set by
==== ======================= ============================================
0    link lost               link watchdog
1    CRC error               link framer
2    volume discarded        link framer or ring writer
3    link FIFO overflow      link framer
4    video underrun          video output
5    selection refused       selection response with accepted = 0,
                             REPLAY_CONTROL write refused, or selection
                             lost at the SDRAM fence
6    commit refused          COMMIT refused by the port, or lost at the
                             render fence
7    table write refused     opacity or map write refused by the port or
                             by the render domain, or lost at the render
                             fence
8    load failed             loader
9    volume start refused    link framer, a volume start inside the
                             minimum spacing (counter at 00D4h)
10   SDRAM bus test failed   SDRAM controller, at the end of the bus test
==== ======================= ============================================

Counters
~~~~~~~~

Each counter is 32 bits, counts in its own domain and is copied into clk_ctrl as a
snapshot. A domain's counters and status values are captured together, and the
next snapshot is taken once the last one has been acknowledged. Counted from the
handshake's registers, snapshots are at most eight clk_ctrl and eight source
cycles apart (under 0.3 us in every domain), so a value read is at most about
0.4 us old.

A counter keeps its total through a reset of its own domain, because the clk_ctrl
side of the crossing adds the last snapshot before the fence to a base that only
rst_ctrl clears.
Events counted after that snapshot and before the domain reset are lost. The
link FIFO high water at 005Ch is a value of the SDRAM domain rather than a count.
It reads 0 while that domain is fenced and starts again from 0 after its reset.
Every counter reads 0 after a global reset.

======= ==========================================
Address Counter
======= ==========================================
0040h   beams good
0044h   CRC errors
0048h   order errors
004Ch   volumes good (link)
0050h   volumes discarded (link framer)
0054h   link lost
0058h   FIFO overflows
005Ch   link FIFO high water (entries)
0060h   passes
0064h   loads
0068h   load failures
006Ch   frames
0070h   underruns
0074h   selections refused, rejected or lost
0078h   table writes refused or lost
007Ch   panes ready
0080h   commits refused or lost
======= ==========================================

The link domain also counts volume starts that it refused because they came
within the minimum spacing of the last accepted start (:doc:`link`). That counter
is read at 00D4h, in the lane window below, and keeps its total through a link
reset like the counters above.

The port gives one clk_ctrl pulse for each refused or lost commit, each refused or
lost table write and each refused, rejected or lost selection, and the counters at
0074h, 0078h and 0080h count these pulses in clk_ctrl. The counter at 0078h adds
the render domain's table refusals to the port's, for opacity and map writes
together. The counter at 0080h is kept in the port and has no snapshot.

Lane window
~~~~~~~~~~~

The window at 00C0h to 00DCh holds the state of each link lane, taken with the
link snapshot. LANE_STATUS and LANE_COUNTS are values of the link domain, so they
read 0 from two clk_ctrl cycles after the link is fenced until the first snapshot
after its release, and the link domain reset clears them at the source. No base is
kept for them in clk_ctrl. The count of refused starts at 00D4h is a counter of
the same snapshot with a base in clk_ctrl. 00D8h and 00DCh read 0.

=========== ======= ==================================================================
Address     Bits    Field
=========== ======= ==================================================================
00C0h       8l      lane l aligned (l = 0 to 3)
00C0h       8l+2:   byte offset of lane l (rotation, 0 to 3) in use, or being tried
            8l+1    while the lane is not aligned
00C0h       8l+7:   0
            8l+3
00C4h + 4l  15:0    alignment losses of lane l
00C4h + 4l  31:16   stray bytes of lane l: bytes outside a packet that are neither
                    idle (B8h) nor start (47h), counted only while the lane is aligned
00D4h       31:0    volume starts refused
=========== ======= ==================================================================

Both lane counts are 16 bits wide and stay at FFFFh once they reach it.

Plane registers
~~~~~~~~~~~~~~~

Plane p occupies 0100h + 40h p for p from 0 to 2. Writes to these registers only
change the staged set, which reaches the render domain on the next accepted
commit.

====== ========= ===== ============================================
Offset Name      Bits  Format
====== ========= ===== ============================================
00h    ORIGIN x  20:0  signed Q10.10
04h    ORIGIN y  20:0  signed Q10.10
08h    ORIGIN z  20:0  signed Q10.10
0Ch    STEP_U x  15:0  signed Q5.10
10h    STEP_U y  15:0  signed Q5.10
14h    STEP_U z  15:0  signed Q5.10
18h    STEP_V x  15:0  signed Q5.10
1Ch    STEP_V y  15:0  signed Q5.10
20h    STEP_V z  15:0  signed Q5.10
24h    RAY x     15:0  signed Q5.10
28h    RAY y     15:0  signed Q5.10
2Ch    RAY z     15:0  signed Q5.10
30h    MODE      1:0   mode: 0 max, 1 mean, 2 composite, 3 minimum
30h    MODE      8     opacity table bank
30h    MODE      9     gray map bank
30h    MODE      10    gray map enable
30h    MODE      20:16 steps
34h    STOP      15:0  unsigned Q0.16
====== ========= ===== ============================================

Opacity tables
~~~~~~~~~~~~~~

An opacity write at 1000h + 200h p + 100h bank + 4m carries entries 4m to 4m+3 of
plane p and that bank in bytes 0 to 3. Plane 3 (1600h to 17FCh) is not decoded,
so a write there changes nothing and raises no flag.
The tables are not read back and are not cleared by any reset.

Gray maps
~~~~~~~~~

A map write at 1800h + 200h p + 100h bank + 4m carries entries 4m to 4m+3 of the
gray map of plane p in that bank, in bytes 0 to 3. Addresses 1E00h to 1FFCh are not
decoded, so a write there changes nothing and raises no flag. The maps are not read
back and are not cleared by any reset. A plane uses the map bank of MODE bit 9, and
the map is applied to its pixels only while MODE bit 10 is set. The bank counts as
in use whether or not the map is enabled.

Transfers to other domains
--------------------------

=============== ============ ====== ===========================================
Transfer        Destination  Width  Content
=============== ============ ====== ===========================================
commit          render       755    plane p at [233p +: 233], globals at [699 +: 56]
table write     render       44     {map, plane[1:0], bank, index[7:0], entries[31:0]}
selection       sdram        33     {REPLAY_CONTROL[0], REPLAY_RECORD}
selection reply ctrl         1      accepted
background      pixel        26     {TEST_PATTERN[1:0], BACKGROUND[23:0]}
=============== ============ ====== ===========================================

A plane field of the commit is, from the most significant end, {map_enable,
map_bank, stop[15:0], steps[4:0], table_bank, mode[1:0], ray_z, ray_y, ray_x, sv_z,
sv_y, sv_x, su_z, su_y, su_x, o_z, o_y, o_x}, with 16 bits for each step component
and 21 bits for each origin component. The globals are {zmin[20:0], r0[18:0],
k[15:0]}. The table write carries entry index+i in entries[8i +: 8], and map is 1
for a gray map write and 0 for an opacity write.

Every transfer uses a four-phase handshake, and the data is captured from the
registers in the clk_ctrl cycle in which the transfer is accepted. A selection is
sent only when no earlier one is waiting for its reply. The background transfer
is sent on every BACKGROUND or TEST_PATTERN write and again whenever the pixel
domain leaves reset, because the copy there is cleared. A write while it is in
flight is sent once it completes, with the values held then.

Where requests meet
-------------------

The port handles one frame at a time, so two host accesses never meet. A write
takes effect in the clk_ctrl cycle after rise 14 is seen, and a read takes the
register as it stood in the clk_ctrl cycle before rise 8 is seen. A read therefore
returns every write of an earlier frame.

The port accepts a commit only when no commit or table write is in flight and the
render domain is neither in reset nor fenced. It accepts an opacity or map write
only when no commit or table write is in flight, at least three clk_ctrl cycles
have passed since the last commit was acknowledged, the render domain is neither in
reset nor fenced, and the bank is in use by neither the committed set nor the plane
now running. A map write is checked against the map banks (MODE bit 9) and an
opacity write against the opacity banks (MODE bit 8). The render domain checks the
bank again when the write arrives. A SPI write takes 1.4 us at 10 MHz and a
handshake about 0.2 us, so a well-behaved host only meets the in-flight refusals
when the render clock is stopped.

A transfer is in flight from the cycle it is accepted until the handshake's ready
returns, which is the acknowledge seen by the port. A commit or table write still
in flight when RESET_STATUS bit 2 rises is lost, because the fence resets the
source side of its handshake. The port then sets FLAGS bit 6 or 7 and counts it at
0080h or 0078h. When ready returns in the first fenced clk_ctrl cycle the transfer
is complete and nothing is counted. Ready returns about five clk_ctrl and three
clk_render cycles after the render domain has taken the data, so a transfer taken
in that last stretch before the fence is counted as lost as well. Writing it again repeats
values already delivered and is harmless. A selection that has been written and
not answered when RESET_STATUS bit 1 rises is lost in the same way, and a reply
that arrives in the first fenced cycle still answers it. Every loss is reported in
the first cycle with no register write, so it never shares a pulse with a refusal.

============================================ ====================================================
Case                                         Outcome
============================================ ====================================================
two writes to a staged register between      the later value is committed
commits
host write to a staged register while a      the commit carries the values held in the cycle of
commit is in flight                          the COMMIT write, and the new value waits for the
                                             next commit
COMMIT while a commit or table write is in   refused, FLAGS bit 6 and one count at 0080h,
flight                                       staged set kept. A second COMMIT written before
                                             the first is acknowledged (STATUS bit 4 still 1)
                                             is refused this way
COMMIT while render is in reset or fenced    refused, FLAGS bit 6 and one count at 0080h,
                                             staged set kept
COMMIT written just after an opacity or map  refused while the table write is in flight, so a
write                                        plane never starts on a bank that is still being
                                             written
opacity or map write to a bank of the        refused, FLAGS bit 7 and one count at 0078h
committed set
opacity or map write to the bank of the      refused, FLAGS bit 7 and one count at 0078h
running plane of that index
map write to the bank of a disabled map      refused as above, because a bank named by the
                                             committed set or the running plane is in use
                                             whether or not the map is enabled
opacity or map write while a commit or table refused, FLAGS bit 7 and one count at 0078h
write is in flight, or render in reset or
fenced
write to 1E00h to 1FFCh                      ignored, no flag and no count
opacity or map write just after a commit     refused until three clk_ctrl cycles after the
changes the bank                             acknowledge. The bank named by the new set is in
                                             use at once, and the old bank stays in use while a
                                             plane started with it runs
opacity or map write after a render reset    the committed set survives a render reset, so the
                                             committed banks stay in use
opacity or map write that the port passes to refused by the render domain, FLAGS bit 7 and one
a bank the render domain finds in use        count at 0078h. The two checks agree after every
                                             reset, so this needs a bank that changed use
                                             while the write was in flight
opacity or map write while the frame-buffer  held in the render domain until a cycle without a
writer reads a gray map                      map read, which comes within the render of one
                                             plane (render chapter). A write that cannot be
                                             taken is refused with FLAGS bit 7 and one count at
                                             0078h
SOFT_RESET bit 2 written while a commit or   delivered before rst_render when clk_render runs,
table write is in flight                     because the SOFT_RESET write comes at least 1.4 us
                                             after the COMMIT or table write. With clk_render
                                             stopped the transfer is lost, with FLAGS bit 6 and
                                             one count at 0080h for a commit, or FLAGS bit 7
                                             and one count at 0078h for a table write. The host
                                             writes it again after the release
commit lost at the render fence              the port's copy of the committed banks already
                                             names the lost set, so until the next accepted
                                             commit the render domain's own check keeps table
                                             writes off the banks it uses
REPLAY_CONTROL write while a selection waits one selection with the latest {REPLAY_CONTROL,
for its reply                                REPLAY_RECORD} is sent after the reply, and values
                                             written in between are never sent. REPLAY_CONTROL
                                             reads the mode served until a reply accepts a new
                                             one
REPLAY_RECORD write after a REPLAY_CONTROL   the selection carries the record held when it is
write whose selection has not been accepted  accepted
REPLAY_CONTROL write while a load is in      the ring controller serves the selection once the
progress                                     volume reader has read the whole record, so the
                                             reply waits for it. The new record is loaded at the
                                             next pass start
REPLAY_CONTROL write while sdram is in reset refused, FLAGS bit 5 and one count at 0074h, and
or fenced                                    nothing is sent. The ring restarts in live view,
                                             and REPLAY_CONTROL reads 0
SOFT_RESET bit 1 written while a selection   lost, FLAGS bit 5 and one count at 0074h. A
is in flight or waits for its reply          selection written behind it and not yet sent is
                                             lost with it under the same count. The ring
                                             restarts in live view and REPLAY_CONTROL reads 0.
                                             To replay after the release the host writes
                                             REPLAY_CONTROL again
BACKGROUND write while pixel is in reset, or sent once the pixel domain leaves reset, because
a BACKGROUND transfer cut by a pixel reset   the copy there is cleared, and applied at the next
                                             frame start. TEST_PATTERN behaves the same way
TEST_PATTERN or BACKGROUND write while a     the transfer in flight completes with the values
background transfer is in flight             held when it was accepted, and one more transfer
                                             then carries both registers as they stand. Each
                                             frame start applies the last pair that has arrived,
                                             so a frame shows either the old or the new pair,
                                             never a mix of the two
TEST_PATTERN and BACKGROUND written in one   both take effect at the same frame start when the
frame                                        second write's transfer arrives before it, and
                                             otherwise the pattern or colour of the first write
                                             shows for one frame
TEST_PATTERN write in mid-frame              the frame in progress keeps its picture, the next
                                             frame start applies the new selection. Rows of the
                                             line buffer are consumed as usual, so after
                                             pattern 0 the next frame shows the current panes
BUS_TEST read during SDRAM initialisation    0 until the first snapshot after sdram_ready rises,
or while sdram is fenced                     then the result of the test just run
LANE_STATUS or LANE_COUNTS read while the    0. The first snapshot after the release shows the
link is fenced                               counts from 0 and the lanes as they align again
read of 00D4h across a link reset            the total before the reset plus the starts refused
                                             since, less the refusals counted after the last
                                             snapshot before the fence
STATUS read during SDRAM initialisation or   bits 9 and 10 read 0 and bits 14:11 read 6 until
calibration                                  the first snapshot after sdram_ready rises
counter read in the cycle it increments      the read returns the snapshot held before rise 8,
                                             never a torn value. The increment appears with a
                                             later snapshot, so two reads may differ
flag event in the cycle of its clearing      the flag stays set
write
IRQ_ENABLE write in the cycle a flag sets    the flag is set whatever the enable. IRQ follows
                                             at the second clk_ctrl edge after the later of the
                                             two, and stays low if the bit is written 0
SOFT_RESET written while a domain is         the domain stays in reset until the bit is 0 and
already releasing                            its release has been seen
============================================ ====================================================

Inside the design the same question has these answers, each fixed by the unit
that owns the resource. The SDRAM order and refresh are described in the SDRAM
chapter, the engines and the frame-buffer writer in the render chapter and the
ring in the cine ring chapter.

============================================ ====================================================
Case                                         Outcome
============================================ ====================================================
several SDRAM ports request in one cycle     one burst is granted, in the order urgent video,
                                             link, video, frame buffer, load. The others keep
                                             their requests
link and video requests together             video wins while it is urgent, that is while the
                                             line buffer holds no complete line ahead of the
                                             pixel side, and the link wins otherwise
video becomes urgent while another port      the pick is made again every cycle and offered in
waits                                        the next, so video is offered from the cycle after
                                             urgent rises. A burst accepted before then goes
                                             ahead and is never cut
frame-buffer writer or loader during a link  held off from the link volume start to its end or
volume                                       abort entry, or until the ring writer drops a
                                             volume whose stream stopped (at most 63 us after
                                             its last entry) or that has been open for
                                             OPEN_CYCLES (1.61 ms at full size). A granted
                                             burst is never cut
refresh due while a burst runs               the burst finishes, and every owed refresh is
                                             issued before the next burst is accepted
refresh during start-up calibration          cannot happen, the refresh timer is held at zero
                                             until calibration ends. During the bus test that
                                             follows, a refresh due is given between two of the
                                             test's bursts. No port burst is accepted before
                                             sdram_ready rises, and calibration and test reads
                                             never reach a port
eight engines and the frame-buffer writer    pixels are written in issue order, which is raster
                                             order within the pane, because every engine of a
                                             plane has the same latency and the writer takes the
                                             engines in turn from engine 0 at each plane start
loader and engines on one beam-memory copy   cannot happen. Port A of every copy goes to the
                                             loader only while no plane runs, and a load starts
                                             only after the scheduler is idle
commit and plane start in the render domain  a plane takes its fields from the committed set at
                                             its start, so a commit changes the next plane and
                                             never the running one
ring writer and loader on one cine slot      cannot happen, the record being loaded or replayed
                                             is pinned and the writer takes the spare slot
                                             instead
link volume reaching the slot of the         the writer takes the spare slot and the replayed
replayed record                              slot leaves the ring until the pin moves. Replay
                                             reads the same data, and the record can be selected
                                             again while it is pinned, also after it has left
                                             the replay window
volume commit and load request in one cycle  the commit is served first, so the load answers
                                             with the record just committed. A load request
                                             served before the commit arrives loads the previous
                                             record, and the next pass loads the new one
replay selection and load request together   the selection is served first and the load then
                                             reads the newly selected record. A load request
                                             already waiting when a selection is served goes
                                             ahead of the next selection, so a load waits behind
                                             one selection at most and ld_resp follows its
                                             request within 17 clk_sdram cycles (11, and 3 for
                                             each of at most two ring writer requests, see
                                             :doc:`cine_ring`, "Load answer bound")
selection while a load is in progress        served once the volume reader has read the whole
                                             record (ld_done), with its reply within 5 clk_sdram
                                             cycles of ld_done plus 3 for each ring writer
                                             request, and ahead of the next load request. A
                                             selection waits for one volume read at most
first load request after an SDRAM reset      never answered as unchanged, because record numbers
                                             restart at 0 and the beam memories may hold an old
                                             record of the same number
pane completion and frame start in one cycle plane end is served first, so the frame shows the
                                             pane that just completed
frame start while a pane is being written    the frame keeps the newest READY buffer, the
                                             WRITING one is never shown
render fence at the ring                     the frame-buffer and load ports stop at
                                             xrst_sdram_render and the ring one clk_sdram cycle
                                             later (ring_fence_render). The ring then drops
                                             their pending requests, ends the read and frees the
                                             buffer being written
============================================ ====================================================

Host unit connections
---------------------

host_unit runs on clk_ctrl and is reset by rst_ctrl. Inputs marked async pass
through two-flop synchronizers inside it. Handshake sources follow the
cdc_handshake source side, so data is taken when valid and ready are both high.

============================ ==== ===== ===============================================
Port                         Dir  Width Meaning
============================ ==== ===== ===============================================
clk, rst                     in   1     clk_ctrl, rst_ctrl
qspi_sclk, qspi_cs_n         in   1     pins, async
qspi_io_in                   in   4     pins, async
qspi_io_next, qspi_io_oe     out  4, 1  IO nibble for the pins' output registers at this
                                        clk_ctrl edge, and the IO enable
irq                          out  1     IRQ pin
soft_reset                   out  4     SOFT_RESET to the reset controller
in_reset                     in   4     fences from the reset controller
link_present                 in   1     link watchdog, clk_ctrl
link_aligned                 in   1     link framer, async
volume_complete              in   1     render, async
newest_valid, replay_active  in   1     ring controller, async
plane_active                 in   3     render, plane p is being rendered, async
plane_bank                   in   3     render, table bank latched at plane p start,
                                        async
plane_map_bank               in   3     render, map bank latched at plane p start,
                                        async
map_busy                     in   3     render, both map banks of plane p in use,
                                        async
newest_record, loaded_record in   32    snapshots in clk_ctrl
counters                     in   512   counter i at [32i +: 32], snapshots in clk_ctrl
bus_test_result              in   32    BUS_TEST, snapshot in clk_ctrl
lane_status                  in   32    LANE_STATUS, snapshot in clk_ctrl
lane_counts                  in   128   LANE_COUNTS l at [32l +: 32], snapshots in
                                        clk_ctrl
spacing_refusals             in   32    count at 00D4h, snapshot in clk_ctrl
flag_events                  in   11    clk_ctrl pulses, FLAGS bit order
commit_refused_event         out  1     clk_ctrl pulse, commit refused or lost
table_refused_event          out  1     clk_ctrl pulse, table write refused or lost
replay_rejected_event        out  1     clk_ctrl pulse, selection refused, rejected or
                                        lost
commit_valid, commit_ready   out, 1     commit source
                             in
commit_data                  out  755   commit source
table_valid, table_ready     out, 1     table write source
                             in
table_data                   out  44    table write source
replay_valid, replay_ready   out, 1     selection source
                             in
replay_data                  out  33    selection source
background_valid,            out, 1     background source
background_ready             in
background_data              out  26    background source
replay_response_valid        in   1     selection reply pulse, clk_ctrl
replay_response_accepted     in   1     selection reply data
============================ ==== ===== ===============================================

plane_active[p], plane_bank[p] and plane_map_bank[p] leave registers of the render
domain, set in the clk_render cycle after the plane latches its geometry and
cleared in the cycle after it ends, so plane_bank[p] and plane_map_bank[p] are
valid whenever plane_active[p] is high. The port's bank check therefore refuses
most writes to a running bank, and the render domain's own check refuses the
rest, including a write that reaches it before plane_active[p] has crossed.

A render soft reset keeps the committed set and the opacity tables, so rendering
resumes with the old geometry and no COMMIT is needed. The committed set is
cleared to zero only by the global reset (reset_n low or either PLL unlocked,
rst_render_config), which also resets clk_ctrl, so the port's copy of the
committed banks reads 0 as well. The two agree at all times except after a lost
commit, until the next one is accepted.
