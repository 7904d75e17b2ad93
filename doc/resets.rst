Resets and fences
=================

Every domain has its own active-high reset, rst_ctrl, rst_link, rst_sdram,
rst_render and rst_pixel. A domain reset asserts asynchronously inside its own
domain and releases through a two-flop synchronizer on the domain's clock. The
reset controller (reset_ctrl) runs in clk_ctrl and sequences every domain reset
except rst_ctrl.

Each side of a clock crossing has its own reset, xrst_N_D, which is the reset of
domain N's side of its crossings with domain D. It is asserted when N is reset or
when D is fenced. A fence is the warning that D is about to be reset, and it
reaches N through a two-flop synchronizer and one more flop in clk_N. Only a
domain's own reset asserts asynchronously in that domain. A fence asserts
synchronously in the neighbour, because an asynchronous clear from another domain
can land inside a setup window of a domain that keeps running.

Reset sources
-------------

================== =============================== ================================
Source             Resets                          Path
================== =============================== ================================
reset_n low        every domain, the link divider, asynchronous, then each domain
                   the committed set               releases on its own clock
PLL A unlocked     every domain, the link divider, as reset_n
                   the committed set
PLL B unlocked     every domain                    as reset_n
SOFT_RESET bit 0   link                            fence, then reset
SOFT_RESET bit 1   sdram                           fence, then reset
SOFT_RESET bit 2   render                          fence, then reset
SOFT_RESET bit 3   pixel                           fence, then reset
link watchdog      link                            fence, then reset
================== =============================== ================================

The clk_link toggle divider that feeds the link watchdog has its own reset,
rst_link_divider. It asserts from reset_n and PLL A lock only and releases through
a synchronizer on clk_link, so that a held link reset never stops the divider that
shows the lane clock's return.

The committed set of the render domain also has its own reset, rst_render_config,
from the same sources as the global reset (reset_n and the lock of both PLLs),
released through a synchronizer on clk_render. A render soft reset therefore keeps
the committed geometry and rendering resumes without a new COMMIT. Every global
reset, a loss of PLL B lock included, clears the committed set together with the
port's copy of the committed banks.

The gray maps follow the committed set. Each plane's map bank and map-enable bit
are fields of the committed set, so every global reset clears them and the panes
show the unmapped image until the host commits a set that enables a map again. A
render soft reset keeps them, and the mapped image continues without a COMMIT.
The map contents, like the opacity tables, are kept through every reset, because
they live in block RAM that no reset writes. After a global reset the committed
map bank of every plane is bank 0, so a host that wants the map it had before
writes it into bank 1 and commits that bank with its enable set, or commits bank 0
with its enable set to use the contents that bank still holds.

============== ============== ============== ==============
Reset          Map bank and   Map contents   Panes after it
               enable bits
============== ============== ============== ==============
reset_n        cleared        kept           unmapped
PLL A or B     cleared        kept           unmapped
unlocked
render soft    kept           kept           mapped as
reset                                        before
sdram, link    kept           kept           mapped as
or pixel soft                                before
reset
============== ============== ============== ==============

Sequence
--------

A request for domain D (its SOFT_RESET bit, or the watchdog for link) runs these
steps in clk_ctrl.

1. fence_D asserts and RESET_STATUS bit D reads 1. The clk_ctrl side of every
   crossing with D (xrst_ctrl_D) asserts on the next clk_ctrl edge, and each other
   neighbour N asserts xrst_N_D three clk_N edges later.
2. Eight clk_ctrl cycles (160 ns) after the fence, rst_D asserts asynchronously.
   The slowest neighbour has asserted its side by then, so every neighbour is
   fenced before D is reset.
3. rst_D stays asserted while the request is held and until clk_ctrl has seen
   rst_D asserted through its echo synchronizer.
4. Once the request is gone, rst_D releases through its synchronizer on clk_D.
5. When clk_ctrl sees rst_D released, fence_D drops, RESET_STATUS bit D reads 0,
   and every neighbour releases its side through its synchronizer.

A request of a single clk_ctrl cycle runs the whole sequence. A request that
returns during step 4 puts the domain back to step 3.

The cine ring controller in the SDRAM domain takes xrst_sdram_render through one
more register (ring_fence_render), because the fence register sits with the
render-side FIFOs across the device. The ring therefore asserts and releases its
side of the render fence one clk_sdram edge after the FIFOs, the handshakes and
the load and frame-buffer ports. The eight cycles of step 2 still cover the extra
edge. After the release those ports need several cycles to form a request, so
none reaches the ring while it is still fenced.

The ring takes xrst_sdram_link through a register of its own in the same way
(ring_fence_link), because that fence's synchroniser sits with the link FIFO's
read side. The ring writer and the FIFO leave the fence one clk_sdram edge ahead
of the ring, and the writer's first request needs a FIFO entry, which the FIFO
gives no earlier than three cycles after its release. When the fence rises, the
ring still serves a request of the writer in the cycle before it sees the fence,
as it would for a fence one cycle later, and then drops the open volume.

Because the fence is released from the echo of rst_D, a domain whose clock is
stopped stays in reset after its request is gone, and its neighbours stay fenced.
When the clock returns, the domain releases and the fences drop.

After a global reset every domain starts at step 3 with its request gone, so the
domains release one after another through the same sequence after rst_ctrl.

Signals
-------

=================== ======== ================================================
Signal              Domain   Asserted by
=================== ======== ================================================
rst_ctrl            ctrl     global reset
rst_link            link     global reset, link fence sequence
rst_sdram           sdram    global reset, sdram fence sequence
rst_render          render   global reset, render fence sequence
rst_pixel           pixel    global reset, pixel fence sequence
rst_link_divider    link     reset_n, PLL A unlocked
rst_render_config   render   reset_n, PLL A unlocked
xrst_link_sdram     link     rst_link, sdram fence
xrst_link_ctrl      link     rst_link
xrst_sdram_link     sdram    rst_sdram, link fence
xrst_sdram_render   sdram    rst_sdram, render fence
xrst_sdram_pixel    sdram    rst_sdram, pixel fence
xrst_sdram_ctrl     sdram    rst_sdram
ring_fence_render   sdram    rst_sdram, render fence one clk_sdram cycle after
                             xrst_sdram_render (cine ring controller)
xrst_render_sdram   render   rst_render, sdram fence
xrst_render_ctrl    render   rst_render
xrst_pixel_sdram    pixel    rst_pixel, sdram fence
xrst_pixel_ctrl     pixel    rst_pixel
xrst_ctrl_link      ctrl     rst_ctrl, link fence
xrst_ctrl_sdram     ctrl     rst_ctrl, sdram fence
xrst_ctrl_render    ctrl     rst_ctrl, render fence
xrst_ctrl_pixel     ctrl     rst_ctrl, pixel fence
in_reset[3:0]       ctrl     fence of pixel, render, sdram, link
=================== ======== ================================================

clk_ctrl is reset only with every other domain, so xrst_D_ctrl equals rst_D.

Crossings in reset
------------------

Both sides of every crossing are in reset together at some point of every domain
reset, because the neighbour's side is fenced before rst_D asserts and released
only after rst_D is released. The primitives are built so that the side that is
still running for the eight fence cycles does not act on its partner's reset.

=============== ======================================================================
Primitive       Behaviour
=============== ======================================================================
async_fifo      Each side sends an alive level to the other. While the partner is in
                reset the write side reports full (wr_used at the depth) and the read
                side reports empty (rd_used 0). A side whose partner has been reset
                under it stays stopped until its own reset, because the pointers only
                agree again after both sides are reset. The alive level reaches the
                flag registers through three flops and the pointer through four, so
                the stop is never seen after the pointer has moved.
cdc_handshake   Four-phase request and acknowledge levels. A reset drives a level to 0
                and only a rising request starts a transfer, so a reset of either side
                never makes a transfer. A transfer accepted just before a fence is
                either delivered or dropped, never delivered twice or with other data.
cdc_pulse       The same four-phase levels. Pulses that arrive while one is crossing
                are merged into one more pulse.
cdc_sync        Reset value 0. A synchronizer that must read as inactive after reset
                carries the inverted level (not fenced, running, selected).
=============== ======================================================================

A port never accepts a transfer while the logic behind it is in reset. The write
side of a FIFO is full and the source of a handshake is not ready while its own
side or the far side is in reset. After its release a FIFO side accepts its first
transfer three or four cycles later, once it has seen its partner alive. A
handshake source is ready in the first cycle after its release. A transfer offered
then waits for the destination if that side is still in reset.

Counters and status
-------------------

The counters and status values of each domain reach clk_ctrl as snapshots through
a handshake (counter_crossing), whose clk_ctrl side is fenced with the domain. At
the fence it adds the last snapshot of every counter to a base that only rst_ctrl
clears, and its status values read 0 until the first snapshot after the release.
A counter therefore keeps its total through a soft reset of its own domain, less
the events counted between the last snapshot and the domain reset. The source side
of a snapshot holds its ready low for one cycle more than the reset, because the
reset term of its capture enable comes from a local flop (HELD_READY). The counters
kept in clk_ctrl (link lost, replay rejects and the port's table refusals) are
cleared by rst_ctrl only.

Bring-up diagnostics
--------------------

The four diagnostic functions follow the same rules. VERSION is a constant of the
image. The lane status and lane counts are values of the link snapshot and the
bus test result is a value of the SDRAM snapshot, so they read 0 from two clk_ctrl
cycles after their domain is fenced until the first snapshot after the release.
The count of refused volume starts is a counter of the link snapshot and keeps its
total. The test pattern selection is held in clk_ctrl and copied into the pixel
domain like BACKGROUND.

=================== =========== ============== ================= ============= ===============
Register            Global      Link reset     SDRAM reset       Render reset  Pixel reset
                    reset
=================== =========== ============== ================= ============= ===============
VERSION             unchanged   unchanged      unchanged         unchanged     unchanged
TEST_PATTERN        0           kept           kept              kept          kept, the pixel
                                                                               copy is cleared
                                                                               and sent again
BUS_TEST, STATUS    0, test run kept           0 while fenced,   kept          kept
bits 18 and 19      at the                     test run again
                    release                    at the release
LANE_STATUS,        0           0 while        kept              kept          kept
LANE_COUNTS                     fenced, counts
                                from 0 after
volume starts       0           total kept     kept              kept          kept
refused (00D4h)
FLAGS bits 9, 10    0           kept           kept, bit 10 set  kept          kept
                                               again if the new
                                               test fails
=================== =========== ============== ================= ============= ===============

A global reset releases the SDRAM domain through the same sequence, so the bus
test runs after every global reset as well. The result of a test is in BUS_TEST
from the first SDRAM snapshot after sdram_ready rises, and a host that wants the
test again resets the SDRAM domain.

Domains
-------

The tables give what a domain's reset does to itself and to each neighbour's view
of it, what the ports into it do while it is in reset, and the first cycle after.

Link
~~~~

============== =======================================================================
Item           Behaviour
============== =======================================================================
itself         framer, CRC, lane status and lane counts and the write side of the
               link FIFO are reset, the toggle divider keeps running
sdram view     its side of the link FIFO is held (xrst_sdram_link), so the ring
               writer sees no data and abandons the volume in progress
ctrl view      RESET_STATUS bit 0, flag pulses from link stop, STATUS bit 1,
               LANE_STATUS and LANE_COUNTS read 0, the count of refused volume
               starts keeps its total
ports          the link FIFO write side is full, lane data is ignored
first cycle    the framer looks for the idle pattern, the FIFO takes data once the
               sdram side is seen alive
============== =======================================================================

SDRAM
~~~~~

============== =======================================================================
Item           Behaviour
============== =======================================================================
itself         controller, ring state and record numbers are reset, the SDRAM is
               initialized again, the read capture is calibrated again, the bus
               test runs again and no earlier record can be selected
link view      its FIFO side is held and reads as full, volumes in progress are lost
render view    load FIFO and frame-buffer FIFO sides held, a load in progress is
               aborted and counted as a load failure (FLAGS bit 8), and the
               volume-complete flag stays clear
pixel view     line buffer side held, the pixel domain shows the background
ctrl view      RESET_STATUS bit 1, a selection in flight or waiting for its reply is
               lost with FLAGS bit 5 and one count at 0074h, NEWEST_RECORD, BUS_TEST
               and STATUS bits 3, 5, 14:9, 18 and 19 read 0
ports          every FIFO and handshake into sdram refuses transfers
first cycle    the ring starts empty in live view with every pane buffer free, so
               panes show background until a buffer is ready. No burst is accepted
               until initialisation, calibration and the bus test end, t_init
               after the release (the initialisation time of the SDRAM chapter).
               The first load is never answered as unchanged
============== =======================================================================

Render
~~~~~~

============== =======================================================================
Item           Behaviour
============== =======================================================================
itself         pass control, engines, scheduler, loader and writer are reset and the
               volume-complete flag is cleared. The committed set with its map
               bank and enable bits, the opacity tables, the gray maps and the
               beam memories keep their contents, because the
               committed set is reset by rst_render_config only. The engines,
               scheduler, loader and writer take rst_render through a register of
               their own and follow it one clk_render cycle late, the pass control
               and the ports follow it at once
sdram view     frame-buffer FIFO and load sides held, a load in progress ends and a
               pane buffer being written goes back to free. The ring sees the fence
               one clk_sdram cycle after the FIFOs. The buffers on screen and the
               video fetcher's frame starts are served as before, so the panes keep
               the last finished planes with no underrun
ctrl view      RESET_STATUS bit 2, COMMIT, opacity and map writes are refused, the
               banks of the committed set stay in use, LOADED_RECORD and STATUS
               bit 2 read 0
ports          commit, table write, load FIFO and load reply refuse transfers
first cycle    the pass control asks for a forced load and then renders with the
               committed set kept through the reset, so no COMMIT is needed
============== =======================================================================

Pixel
~~~~~

============== =======================================================================
Item           Behaviour
============== =======================================================================
itself         video timing and the line buffer read side are reset, the copies of
               the background and the test pattern selection are cleared
sdram view     line buffer side held, the video fetcher stops
ctrl view      RESET_STATUS bit 3, BACKGROUND and TEST_PATTERN are held for
               sending
ports          line buffer and background handshake refuse transfers
first cycle    BACKGROUND and TEST_PATTERN are sent again as one transfer, the
               first frame starts from the raster origin with background (0, 0, 0)
               and no pattern, and the values sent are applied from the next frame
============== =======================================================================

The reset controller and the primitives give the sequencing and the behaviour of
the ports. The behaviour of each unit's own logic in these tables is required of
that unit and is checked by its own testbench.

Display across SDRAM and video resets
-------------------------------------

The tables give what the video pins show when the SDRAM domain alone (SOFT_RESET bit 1) or the video
domain alone (SOFT_RESET bit 3) is reset while volumes arrive and planes are rendered. The fence is the
write that sets RESET_STATUS bit D, and the release is RESET_STATUS bit D returning to 0. Frame k is the
k-th frame whose first line of de starts after the release, so frame 0 is the frame in progress at the
release. A pane that is complete shows every pixel of one finished plane, as the model gives it. In
every frame of both tables each pane is either complete or wholly background, except for the frame cut
by the fence. The mechanism and the derivation of the bounds are in :doc:`video` (Resets).

SDRAM reset
~~~~~~~~~~~

============================ ===========================================================================
Period                       Video pins
============================ ===========================================================================
fence to release             hs, vs, de and the raster run on unchanged, and every background pixel
                             shows BACKGROUND. Pane pixels are as before up to the point where the
                             fence reaches the video pins, at most 0.2 us after the fence, and show
                             the background from there on
frame 0                      every pane pixel shows the background
frames 1 and later           each pane shows the background until it comes back, and is complete from
                             then on
panes back                   all three panes complete in the fourth frame that starts after event E
                             below at the latest, at full size. At any size they are complete from
                             the second frame start after E + t_wait + t_pass (derived in
                             :doc:`video`)
underruns                    none counted because of the reset
============================ ===========================================================================

Event E is the release when the render domain holds a complete volume at the fence. The panes then come
back with that volume rendered again with the committed set, which may be a replayed record while the
ring itself restarts in live view. When a load was in progress at the fence (counted at 0068h as a load
failure), or when no volume has been loaded since the render domain's own last reset, the render domain
has no volume to render, and E is the commit of the first volume after the release. A volume that
starts on the link once SDRAM initialisation has ended (t_init after the release, bus test included) is
committed. One that starts earlier can overflow the link FIFO while no burst is accepted, and is then
aborted.

Video reset
~~~~~~~~~~~

============================ ===========================================================================
Period                       Video pins
============================ ===========================================================================
fence to rst_pixel           unchanged, for the eight clk_ctrl cycles (160 ns) of the fence sequence
rst_pixel to release         rgb is 0 and hs, vs and de are low. vid_clk keeps running. The cut frame
                             ends wherever rst_pixel lands, in active video or in a sync pulse
frame 1                      starts at the release from the raster origin with the full frame timing.
                             The background is (0, 0, 0), no test pattern shows, and every pane is
                             complete, showing the newest finished plane of that pane (the one on
                             screen before the reset, or one completed since). A pane with no
                             finished plane since the last SDRAM reset shows the background
frames 2 and later           background BACKGROUND and panes complete, as in normal operation, or the
                             test pattern that TEST_PATTERN selects
panes back                   frame 1 at full size. A pane is never late by more than one frame: if row 0
                             is not yet fetched when line PANE_Y - 1 of frame 1 begins, frame 1 shows
                             the background in every pane and the panes are complete from frame 2
underruns                    the reset adds none, and the count at 0070h keeps its total
============================ ===========================================================================

The SDRAM, render and link domains carry on through a video reset, so the ring keeps every pane buffer
and the render domain keeps completing planes.

Verification
------------

The reset controller testbench runs all five clocks at unrelated periods with
traffic through four FIFOs and six handshakes built from the primitives. It resets
each domain alone in mid-traffic, two neighbours together, one domain from a
request of a single cycle, the link with its clock stopped and the watchdog
request dropped before the clock returns, and render with its clock stopped
across a soft reset. It also drops PLL B lock and pulses reset_n. It checks that
every neighbour is fenced before the domain reset asserts, that no fence drops
before the domain reset is released, that every xrst changes on its own clock
edge unless asserted by its own domain reset, that only the requested domain is
reset, that every crossing offers a transfer in the first cycle after each release
and that no word is lost, repeated or stale. Metastability is not modelled.
The testbench holds reset_ctrl and the primitives only, so rst_render_config and
ring_fence_render are not in it.
