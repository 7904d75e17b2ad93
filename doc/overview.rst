Design overview
===============

The slab renderer sits between the probe's beamformer and the cart's display
processor on an LFE5U-85F-7BG554. It receives one sparse volume of 24 x 24
beams of 112 eight-bit samples every 40 ms over a four-lane LVDS link, records
every good volume in a cine ring in a 256-Mbit SDR SDRAM, copies the live or a
replayed volume into four on-chip beam memories, and renders three rotated
planes of 384 x 384 pixels with eight ray engines. The finished panes are
written back to SDRAM in triple buffers and scanned out side by side as 720p60
parallel video. A quad-SPI port gives the host every register.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - RTL
     - Chapter
   * - Quad-SPI register port, status and reset controller
     - clk_ctrl
     - ``rtl/host``, ``rtl/common``
     - :doc:`interface`, :doc:`resets`
   * - Beam-link receiver, framer, CRC and watchdog
     - clk_link, clk_ctrl
     - ``rtl/link``
     - :doc:`link`
   * - SDRAM controller, arbiter, cine ring and pane buffers
     - clk_sdram
     - ``rtl/sdram``
     - :doc:`sdram`, :doc:`cine_ring`
   * - Beam memories, loader, ray scheduler, frame-buffer writer
     - clk_render
     - ``rtl/render``
     - :doc:`render`
   * - Ray engine (coordinates, gather, interpolation, compositing)
     - clk_render
     - ``rtl/render/ray_engine.sv``
     - :doc:`engine`, :doc:`datapath`
   * - Three-pane video output and line buffer
     - clk_pixel
     - ``rtl/video``
     - :doc:`video`
   * - Clocks, I/O cells and top level
     - all
     - ``rtl/top``
     - :doc:`clocks`, :doc:`pins`

A volume always travels the same path. The link receiver checks every beam
and writes samples into an 8 KB dual-clock FIFO. The ring writer stores them
in the next cine slot and commits the slot as a new record only when the whole
volume was good. At the start of every render pass the loader asks the cine
ring for the selected record (the newest in live view, a pinned one in
replay) and copies it into the beam memories if it differs from the record
already there. Live view and replay therefore differ only in which record is
selected.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Contents
   * - clk_ctrl
     - 50 MHz
     - PLL A CLKOS2
     - register port, status, reset controller, link watchdog
   * - clk_sdram
     - 100 MHz
     - PLL A CLKOP
     - SDRAM controller, arbiter, cine ring, port engines
   * - clk_render
     - 75 MHz
     - PLL A CLKOS
     - beam memories, engines, scheduler
   * - clk_pixel
     - 74.25 MHz
     - PLL B CLKOP
     - video timing and output
   * - clk_link
     - 100 MHz, both edges
     - lane clock pin PCLKT6_0
     - link front end and framer

PLL A takes the 25 MHz oscillator on ULC_GPLL1T_IN (A2) with CLKI_DIV 1,
CLKFB_DIV 4 and feedback from CLKOP, so CLKOP is 100 MHz and the VCO runs at
600 MHz with CLKOP_DIV 6. CLKOS_DIV 8 and CLKOS2_DIV 12 give 75 and 50 MHz.
PLL B takes the 27 MHz oscillator on URC_GPLL1T_IN (A24) with CLKI_DIV 4,
CLKFB_DIV 11 and CLKOP_DIV 8, so CLKOP is 74.25 MHz and the VCO runs at
594 MHz. Every domain is asynchronous to every other. The crossings are listed
in :doc:`clocks`.

Main sizes
----------

The figures below are derived from the specification's sizes. Run figures
(resources, Fmax, simulated rates) are in ``runs/`` and are quoted with their
run where they appear.

Render rate
~~~~~~~~~~~

A plane has 384 x 384 = 147,456 rays of 24 samples. At 30 planes a second for
each of three planes the renderer must take 3 x 147,456 x 24 x 30 = 318.5
million samples a second. Eight engines at 75 MHz take 600 million.

An engine works on a group of four adjacent rays of one row, interleaving them
sample by sample for 4 x 24 = 96 cycles. A plane is 36,864 groups, or 4,608
per engine, which is 442,368 cycles or 5.90 ms. Three planes take 17.7 ms.
The loader writes two samples a cycle, so a volume of 64,512 samples takes
32,256 cycles (0.43 ms) when the SDRAM keeps up, and a pass with a load takes
18.1 ms.

The loader gets about 136 MB/s beside video, so a load takes 0.47 ms. A link
burst that overlaps the load holds the loader and the frame-buffer writer off
for up to 0.74 ms, which stretches the load to about 1.5 ms. The frame-buffer
FIFO (4 KB of pixels) covers about 0.33 ms of engine output at 12.5 MB/s, so
the engines stall for about 0.4 ms. The worst pass is therefore about 19.2 ms,
or 52 passes a second against the 30 required.

SDRAM traffic
~~~~~~~~~~~~~

The SDRAM peak is 100 MHz x 2 bytes = 200 MB/s. A burst of 256 words costs
about ten extra cycles for activate, CAS latency and precharge, and refresh
takes about 1.3% of the time, so about 94% of the peak is usable. The
specification's planning figure is 70% (140 MB/s).

.. list-table::
   :header-rows: 1

   * - Traffic
     - Average
     - Peak while active
   * - Link write
     - 1.6 MB/s
     - 87.5 MB/s for 0.74 ms
   * - Video read
     - 26.5 MB/s
     - 51.8 MB/s on pane lines
   * - Frame-buffer write (52 passes/s)
     - 23.0 MB/s
     - 25 MB/s
   * - Volume load
     - 1.6 MB/s
     - 136 MB/s beside video
   * - Total
     - 53 MB/s
     -

Video reads three pane rows of 384 bytes in every one of 384 lines of a frame
(22.2 us each), so it needs 51.8 MB/s while pane lines are shown and
3 x 147,456 x 60 = 26.5 MB/s on average. The link and video peaks together
(139.3 MB/s) fit in the planning figure, so the frame-buffer writer and the
loader are held off during a link burst.

Link FIFO
~~~~~~~~~

The link ranks first at the arbiter unless the video line buffer holds less
than one line. Its longest wait is one burst in flight (256 words, 2.66 us), a
refresh, and one urgent video line of up to three bursts (about 6.1 us with
their overheads), about 9 us in all. At 87.5 MB/s that is about 790 bytes,
and with the ring writer's 512-byte burst threshold about 1.3 KB of the 8 KB
FIFO.

Rotation latency
~~~~~~~~~~~~~~~~

A rotation is measured from the host's COMMIT write to the last pixel of the
pane in the first frame that shows the new geometry. In the worst case the
commit lands just after the plane started, so it waits one pass (19.2 ms),
then the plane renders (5.9 ms), the pane waits for the next frame start
(16.7 ms) and the frame scans out (16.7 ms). That is 58.5 ms against four
frames (66.7 ms).

A volume whose stream stops in mid-volume holds the frame-buffer writer and the
loader off for the part it sent and at most 63 us more, until the ring writer
drops it (:doc:`sdram`, Port engines). That is at most 0.80 ms against the
0.74 ms of a full volume, which lengthens the worst pass to 19.3 ms and the
rotation to 58.6 ms. A beamformer that paces a volume's packets holds them off
until the ring writer drops the volume 1.61 ms after its start, 0.87 ms longer
than a full volume, which gives a worst pass of 20.1 ms and a rotation of
59.4 ms, still within four frames. Rendering then goes on with the last good
volume.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - EBR
     - Organisation
   * - Beam memory copies
     - 128
     - four copies of eight parity banks, each bank four DP16KD in 8192 x 2
   * - Compositor opacity tables
     - 8
     - one 2048 x 9 per engine, three planes x two banks x 256 entries, and in
       engines 0 to 2 the two gray-map banks of that plane in the fourth quarter
   * - Link FIFO
     - 4
     - 4096 x 18 dual-clock, two banks of 2048
   * - Frame-buffer FIFO
     - 2
     - 2048 x 18 dual-clock
   * - Loader FIFO
     - 1
     - 512 x 16 dual-clock
   * - Video line buffer
     - 4
     - four line slots of 3 x 384 bytes, even and odd bytes
   * - Cine slot table
     - 2
     - ring position to physical slot

That is 149 of the 208 DP16KD, as synthesis of the full design reports. The
engines use 12 MULT18X18D each (two for the beam coordinates, seven for the
interpolator, three for the compositor) and nothing else uses one, so the design
uses 96 of the 156 multipliers.

The SDRAM map, the cine ring and the pane buffers are described in
:doc:`sdram` and :doc:`cine_ring`.
