Render unit
===========

The render unit (``render_unit``) holds everything in ``clk_render`` except the crossings. It
contains the pass control (``render_pass``), the volume loader (``volume_loader``), four beam-memory
copies (``beam_memory``), the ray scheduler (``ray_scheduler``), eight ray engines (``ray_engine``)
and the frame-buffer writer (``fb_writer``). A pass asks the SDRAM side for a volume, loads it into
all four copies if one is sent, and then renders plane 0, 1 and 2. Each plane's geometry is latched
from the committed set when that plane starts, walked pixel by pixel with exact forward differences,
and handed to the engines four pixels at a time. The writer looks every result up in the running
plane's gray map, and the pixels leave as pairs through the frame-buffer FIFO, framed by a
plane-start and a plane-end entry.

All sizes come from the parameters ``BEAMS``, ``SAMPLES``, ``PANE``, ``STEPS_MAX`` and ``ENGINES``.
``RETRY_WAIT`` (4,096 cycles by default) sets the pause before a failed pass asks again.

Ports
-----

===================  ===  =====  ================================================================
Port                 Dir  Width  Use
===================  ===  =====  ================================================================
clk, rst             in   1      ``clk_render`` and ``rst_render``
rst_config           in   1      global reset in ``clk_render``: clears the committed set
fence_sdram          in   1      ``xrst_render_sdram``: aborts a load or a plane, no FIFO access
fence_ctrl           in   1      ``xrst_render_ctrl``: commit and table writes are ignored
commit_valid         in   1      one-cycle pulse, replaces the committed set
commit_data          in   755    committed set, plane p at ``[233p +: 233]``, globals at
                                 ``[699 +: 56]``
table_valid          in   1      one-cycle pulse, one opacity or map write of four entries
table_data           in   44     ``{map, plane[1:0], bank, index[7:0], entries[31:0]}``
table_refused        out  1      one-cycle pulse for a refused table or map write
table_busy           out  3      bit p: both opacity banks of plane p are in use
map_busy             out  3      bit p: both map banks of plane p are in use
plane_active         out  3      bit p: plane p is running
plane_bank           out  3      bit p: opacity bank of the running plane, valid with
                                 ``plane_active[p]``
plane_map_bank       out  3      bit p: map bank of the running plane, valid with
                                 ``plane_active[p]``
load_req_valid       out  1      load request offered, low while ``fence_sdram`` is high
load_req_ready       in   1      request taken in a cycle with both high
load_req_data        out  34     ``{force, have_valid, have_record[31:0]}``, force in bit 33
load_resp_valid      in   1      one-cycle pulse
load_resp_data       in   34     ``{status[1:0], record[31:0]}``, status in bits 33:32
ld_rd_en             out  1      loader FIFO read, data valid on ``ld_rd_data`` one cycle later
ld_rd_data           in   16     two samples, the first in bits 7:0
ld_rd_empty          in   1      loader FIFO empty
fb_wr_en             out  1      frame-buffer FIFO write, never while ``fence_sdram`` is high
fb_wr_data           out  18     ``{tag[1:0], data[15:0]}``
fb_wr_full           in   1      frame-buffer FIFO full
fb_wr_used           in   12     words in the FIFO, never below the true fill (2,048 deep)
volume_complete      out  1      the copies hold one whole volume
loaded_record        out  32     record in the copies
loaded_valid         out  1      ``loaded_record`` is valid
pass_count           out  32     completed passes
load_count           out  32     completed loads
load_failure_count   out  32     loads aborted by ``fence_sdram``
table_refused_count  out  32     refused table and map writes
===================  ===  =====  ================================================================

Every output but the table write port of the engines is cleared by ``rst``, and every counter
wraps.

Pass sequence
-------------

A pass starts with a load request. ``force`` is set while ``volume_complete`` is clear, and
``have_valid`` and ``have_record`` report the record in the copies. The SDRAM side answers with one
of three status values.

======  =========  ==================================================================================
Status  Name       Action
======  =========  ==================================================================================
0       none       no record exists yet, the pass goes on with whatever the copies hold
1       unchanged  the copies already hold the selected record, the pass goes on
2       loading    ``volume_complete`` and ``loaded_valid`` clear, ``VOLUME_WORDS`` words are loaded,
                   then ``volume_complete`` and ``loaded_valid`` set, ``loaded_record`` takes the
                   record and ``load_count`` counts
3       (none)     treated as none
======  =========  ==================================================================================

If ``volume_complete`` is then set, planes 0, 1 and 2 are rendered and ``pass_count`` counts when
the plane-end entry of plane 2 has been written. Otherwise nothing is rendered, the unit waits
``RETRY_WAIT`` cycles and sends a new request. A volume whose load was cut short is therefore never
rendered, and the panes on screen stay those of the last complete volume.

Before the first commit the committed set is all zero. Planes rendered from it are black, because
every sample has z = 0 and is invalid.

Fences and reset
^^^^^^^^^^^^^^^^

``fence_sdram`` acts in every state, even for a single cycle. A load in progress stops at once,
``volume_complete`` stays clear and ``load_failure_count`` counts. A plane in progress finishes the
group it is writing, issues no further group and waits until the engines are idle. The scheduler
holds the abort for that time, even if the fence has dropped, and the writer drops every result and
marker of the plane, so the FIFO sees no word of it. The pass ends without counting. When the fence
has dropped and the engines are idle, a new pass starts with a request. ``volume_complete`` keeps
its value outside a load, because only the loader writes the copies.

``rst`` clears ``volume_complete``, ``loaded_valid`` and all counters, and the first request is
offered in the first cycle after ``rst`` falls. It keeps the committed set with its map enables, the
tables and maps, and a table write already taken, which still writes its four entries.
``rst_config`` (global reset and loss of PLL lock) clears the committed set, so every map is
bypassed after it until the host commits an enable. No reset clears a table or a map. The loader,
the scheduler, the writer and each engine take ``rst`` through a register of their own, placed
beside them, so they enter and leave reset one cycle after the pass control. The lag is not seen at
the ports, because ``fence_sdram`` asserts with ``rst`` and falls at least three cycles after it,
and the pass control cannot start a load or a plane within two cycles of its first request.
``fence_ctrl`` only blocks ``commit_valid`` and ``table_valid``. The committed set and a table write
already in progress are kept.

Volume loader
-------------

Word ``m`` of a slot holds samples ``2m`` (bits 7:0) and ``2m + 1`` (bits 15:8) of the volume in
link order. With ``WH = SAMPLES / 2`` and ``BH = BEAMS / 2`` it belongs to beam ``b = m div WH``,
so ``u = b mod BEAMS``, ``v = b div BEAMS`` and ``w = 2 (m mod WH)``. Both samples share the bank
address ``((v >> 1) BH + (u >> 1)) WH + (m mod WH)`` and go to banks ``pu + 2 pv`` (even ``w``)
and ``pu + 2 pv + 4`` (odd ``w``). The loader keeps ``u``, ``v``, ``m mod WH`` and the address as
counters, with the base address of the current beam pair and row pair, so no multiplier is used.

The loader reads the FIFO whenever it is not empty, at most one word a cycle, until exactly
``VOLUME_WORDS`` words have been requested. The write reaches the EBRs through two register
stages: one loader register, then one register set per copy (kept apart from synthesis merging),
which drives the 32 EBRs of that copy. A load therefore takes at least ``VOLUME_WORDS`` cycles:
32,256 cycles or 0.430 ms at 75 MHz for the full volume (512 cycles in the ci configuration). The
SDRAM side sets the real rate.

Beam memories
-------------

Each copy holds the whole volume in eight parity banks. Bank ``n = pu + 2 pv + 4 pw`` holds the
samples with ``u & 1 = pu``, ``v & 1 = pv`` and ``w & 1 = pw`` at the address above, 8,064 of its
8,192 words in the full configuration. A bank is four DP16KD in 8192 x 2 mode. EBR ``k`` of a bank
holds bits ``2k + 1`` and ``2k`` of every sample, so all four share one address.

=====  ===============  ===============  =======================  ===================
Copy   Port A           Port B           EBRs                     Load path
=====  ===============  ===============  =======================  ===================
0      engine 0 read    engine 1 read    32 (banks 0 to 7 x 4)    port A write
1      engine 2 read    engine 3 read    32                       port A write
2      engine 4 read    engine 5 read    32                       port A write
3      engine 6 read    engine 7 read    32                       port A write
=====  ===============  ===============  =======================  ===================

Port A takes the loader's address while the scheduler is idle and the even engine's address while
a plane runs. The loader writes only while no plane runs, so the banks are declared without
read-during-write behaviour (``no_rw_check``). Without it Yosys doubles the EBRs to emulate the
read-old result on a collision. A read returns data exactly two cycles after the address: the EBR's
own address register, then an output register in the fabric beside the EBR. The EBRs use
``REGMODE = NOREG``.

The four copies take 128 EBRs. The 8-EBR compositor tables of the engines bring the unit to 136.
The gray maps live in three of those eight blocks and add none.

Ray scheduler
-------------

Plane start
^^^^^^^^^^^

At a plane start the scheduler latches that plane's 233 bits of the committed set and the 56 bits of
globals, and the writer queues the plane-start entry and latches the plane's map bank and map
enable. Mode, opacity bank, map bank and map enable therefore never change inside a pane. A serial
multiplier then forms the plane constants, one multiplier bit a cycle over 21 bits, with the top bit
weighted negative. Each of the 10 dot products below takes three products of 22 cycles. The operands
of the next product are selected in three register stages while the current one runs, so the first
product waits three cycles for them and the setup takes 663 cycles in all. All values are 44-bit
signed.

=====  ================================  ============================
Order  Value                             Use
=====  ================================  ============================
0-5    SuSu, SvSv, SuSv, SuD, SvD, DD    pixel and row steps, ``dd``
6      O.O                               ``R2`` of row 0
7      2 O.Su + SuSu                     ``H2`` of row 0
8      2 O.Sv + SvSv                     ``V2`` of row 0
9      O.D                               ``G`` of row 0
=====  ================================  ============================

Plane walk
^^^^^^^^^^

The walk keeps the recurrences of the specification with the doubled terms folded in, so every
step is a single two-input add. With ``H2 = 2 P.Su + SuSu`` and ``V2 = 2 P.Sv + SvSv``:

* next pixel: ``P += Su``, ``R2 += H2``, ``H2 += 2 SuSu``, ``G += SuD``;
* next row: ``P += Sv``, ``R2 += V2``, ``V2 += 2 SvSv``, ``H2 += 2 SuSv``, ``G += SvD``, and the
  pixel state restarts from the new row state.

These give the same ``P``, ``R2 = P.P`` and ``G = P.D`` as the specification, exactly. The pixel
registers drive ``start_x``, ``start_y``, ``start_z``, ``start_r2`` and ``start_g`` of all engines
directly.

Group issue and credit
^^^^^^^^^^^^^^^^^^^^^^

Group ``g`` (pixels ``4g`` to ``4g + 3`` in raster order) goes to engine ``g mod ENGINES``. The
scheduler spends one cycle on the issue decision and then four cycles writing the rays in pixel
order (``start_ray`` 0 to 3), so it can feed a group every five cycles. Eight engines need one
every 12 cycles, so the engines set the rate.

A group is issued only when its engine shows ``start_ready`` and the FIFO has room for every
result word still owed plus the two words of this group. ``in_flight`` rises by two at each issue
and falls by one as each pair word is written. The writer samples ``fb_wr_used`` and ``in_flight``
in the same cycle, so a word is counted in exactly one of them. The sum reaches the issue decision
four cycles after it was sampled, and an issue reaches ``in_flight`` three cycles after its
decision. A group issued up to six cycles before a decision can therefore be missing from the sum.
Issues are at least five cycles apart, so at most one group (two words) is missing, and the rule
keeps a margin of two words::

    fb_wr_used + in_flight + 2 + 2 <= 2048

An engine therefore never waits inside a group, and a FIFO held off by the SDRAM side only pauses
the issue. The FIFO can still fill to 2,048 words, when the missing group is the last one issued.
The ray starts reach each engine through a register and ``start_ready`` comes back through one
in the scheduler, so the scheduler sees an engine's ``start_ready`` two cycles late. The engine
pointer moves on at the issue, so that term has settled for the next engine by the next decision.
An engine sees its next group at least ``5 (ENGINES - 1)`` cycles after its last, which hides the
two stale cycles for any even ``ENGINES``.

Results arrive in issue order, because every engine takes exactly ``4 * STEPS_MAX`` cycles per group
and returns its four results at a fixed latency. The writer follows the expected engine round-robin,
pairs the even and odd pixel and writes one word per pair. Its engine pointer returns to engine 0 at
every plane start, because an aborted plane leaves it anywhere and a group count that is not a
multiple of ``ENGINES`` would too.

Frame-buffer entries
^^^^^^^^^^^^^^^^^^^^

===  ==================  ================================================
Tag  Entry               Data
===  ==================  ================================================
0    two pixels          even pixel in bits 7:0, odd pixel in bits 15:8
1    plane start         pane index in bits 1:0
2    plane end           pane index in bits 1:0
===  ==================  ================================================

The plane-start entry is written before the walk begins. The plane-end entry is written once every
result of the plane is in the FIFO and every engine is idle, and only then can the next plane's
constants change. A marker waits for a cycle with ``fb_wr_full`` low and no pair word pending.
``in_flight`` counts a pair until its word is written, so the writer is not idle while a pixel is
in the map lookup, and no plane-end entry overtakes one.

Gray map lookup
^^^^^^^^^^^^^^^

The writer applies the running plane's map once per pixel, after the expected engine is selected:
the pixel is 0 for a result with ``res_nodata``, else ``map[p][bank][value]`` if the plane's map is
enabled, else the 8-bit result itself. The map of plane ``p`` is read through port B of engine
``p``'s opacity block at ``{3, bank, value}``. Bank, enable and ``p`` are latched at the plane-start
marker. Every result passes the same stages whether or not its map is enabled, so the order of
the words and their spacing do not depend on the map.

=====  ======================================================================================
Stage  Operation (cycles after the engine's result register)
=====  ======================================================================================
1      ``res_valid``, ``res_pixel`` and ``res_nodata`` of all engines registered
2      expected engine selected, ``map_claim`` to the pass control if the map is enabled
3      ``map_read`` and ``map_addr = {bank, value}`` registered, sent to engines 0 to 2
4      port B address register of the DP16KD
5      ``map_data`` registered beside engine ``p``
6      engine ``p``'s entry selected, pixel formed and registered
7      pair word written to the FIFO
=====  ======================================================================================

Stages 3 to 6 form the lookup and lie outside every loop. They add 4 cycles at the end of a plane.
The discard of an aborted plane acts on the FIFO write as before.

Handshakes
^^^^^^^^^^

In the full device the placer spreads the pass control, scheduler, writer and loader among the
engines and the copies, so every control signal between them leaves a register. Where a term arrives
from far away it is registered again before it enters a decision.

=============================  ==================  ================================================
Signal                         From, to            Registers and their effect
=============================  ==================  ================================================
``group_issue``                scheduler, writer   one at each end, ``in_flight`` rises 3 cycles
                                                   after the decision
``credit``                     writer, scheduler   sum and compare in the writer, one more in the
                                                   scheduler
``writer_idle``                writer, scheduler   one at each end
``mark_start``                 scheduler, writer   one, the writer queues the entry a cycle later
``mark_end``                   scheduler, writer   one, the scheduler ignores ``writer_idle`` for
                                                   two cycles after it
``start_valid``, ray start     scheduler, engines  one in the scheduler, copied again beside each
                                                   engine
plane constants                scheduler, engines  latched at the plane start, copied again beside
                                                   each engine
``start_ready``                engines, scheduler  selected and registered in the scheduler
``busy``                       engines, scheduler  reduced and registered in the scheduler
``res_valid/pixel/nodata``     engines, writer     registered, then the expected engine is selected
                                                   into a second register
``map_read``, ``map_addr``     writer, engines     one in the writer, none at engines 0 to 2
``map_data``                   engines, writer     one beside the engine, selected and registered
                                                   in the writer
``map_claim``                  writer, pass        from the writer's selection register, one LUT
``rst``                        input, blocks       one beside the loader, the scheduler, the writer
                                                   and each engine, none for the pass control
``aborting``                   scheduler, writer   one, ``fence_sdram`` itself also discards at
                                                   once
``plane_done``, ``idle``       scheduler, pass     one each
``load_start``, ``load_done``  pass, loader, back  one each
=============================  ==================  ================================================

The copies of the plane constants (174 bits) and of the ray start (154 bits) take 2,624
flip-flops for eight engines. They keep the long route from the scheduler out of the compares and
adders that the constants feed, and keep each engine's shadow set, which loads from the shared ray
start, beside its own engine. The constants change only at a plane start, at least 663 cycles
before the first ray start, so their copy is never seen late.

``fence_sdram`` enters the pass control, the scheduler and the loader without a further register,
because it must act in its first cycle. Counters compared with a constant (the column and row of
the walk, the multiplier bit, the loader's word counts and bank walk, the retry wait) drive the
control through flags that are set one step ahead.

Table writes and gray maps
--------------------------

A table write carries four entries of one plane and bank. With ``map`` clear it writes opacity
entries ``index`` to ``index + 3`` into every engine's block. With ``map`` set it writes gray-map
entries into engine ``p``'s block only, at ``{3, bank, index}``. It is refused when:

* its bank is that plane's bank in the committed set (opacity bank or map bank, as the write);
* that plane is running on that bank;
* its plane is 3, because that region of every block holds the maps;
* an earlier write still has entries to write.

A map bank counts as in use whether or not its map is enabled. A refused write pulses
``table_refused`` and counts in ``table_refused_count``, which the host shows as FLAGS bit 7 and in
the count at 0078h. No write is dropped without that count.

A plane is running from its start until its plane-end entry is written (or, after a fence, until
its engines are idle). ``table_busy[p]`` is set while plane ``p`` runs on one opacity bank and the
committed set names the other, so both opacity banks of plane ``p`` are in use. ``map_busy[p]``
is the same for the map banks, taken from a register one cycle later, because it crosses to
``clk_ctrl`` for STATUS. To write a table or a map in use, the host first commits that plane
onto the other bank.

A commit and a table write in the same cycle are checked against the committed set before the
commit. The order is free, because the write ends at most 21 cycles later and no plane reads its
table until at least 663 cycles after its start.

Port B sharing and write wait
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Port B of a block takes one table write or one map read a cycle. The writer raises ``map_claim`` in
the cycle before each map read. The pass control writes an entry only in a cycle after one with
``map_claim`` low, so a write never meets a read, and an opacity write, which reaches all eight
blocks, waits on the reads of the running plane's block like a map write.

The wait is bounded because the reads come in runs of at most four with a free cycle after each.
The writer reads once per result. An engine returns the four results of a group on consecutive
cycles, at a fixed latency after the group starts. Group ``k`` starts at
``max(issue_k + c, start_(k - ENGINES) + 4 STEPS_MAX)``, because its ray starts are written in a
fixed ``c`` cycles and an engine takes its next group at the end of its running one. Issues are at
least five cycles apart, so by induction over ``k`` consecutive group starts are too, and at least
one cycle in every five has no map read. Each entry therefore waits at most four cycles. With ``t``
the cycle of ``table_valid`` the entries are written as below.

=========================  ==============================  ================================
Case                       Entries written in cycles       Last entry
=========================  ==============================  ================================
port B free                ``t + 2`` to ``t + 5``          ``t + 5``
reads in every run         ``t + 6``, ``+ 11``, ``+ 16``,  ``t + 21``
                           ``+ 21``
=========================  ==============================  ================================

A write therefore completes within 21 cycles (0.28 us at 75 MHz), far inside the render of one
plane.

A frame-buffer stall does not change the bound. The scheduler issues a group only when the writer
has reserved room for its four results, so while the FIFO is full no group is issued and the
engines finish the groups they hold, whose results and reads keep their runs of four. When room
returns, the idle engines take up to eight groups at the five-cycle issue spacing, and their reads
come in runs five cycles apart, which is the second row above. The gray map is read from engines 0
to 2 only, one block per plane, so no other block's port B enters the derivation. The unit testbench
places writes at that restart, and the top-level ``map_table_wait`` scenario writes the maps while
the frame-buffer port is held off until every engine is idle and again while the engines restart.

Between planes and while the running plane's map is disabled no map is read. A register write
over the host port takes at least 1.4 us, so the refusal of a write that arrives during the wait is
a guard that the host does not normally meet.

Rates
-----

A full plane has ``PANE * PANE / 4 = 36,864`` groups. Each engine runs 4,608 of them back to back at
96 cycles each, 442,368 cycles. The setup adds 663 cycles, the first issues about 40 and the last
results, the map lookup and the plane-end entry about 75, so a plane takes about 443,150 cycles
(5.91 ms at 75 MHz).
A pass without a load takes about 1,329,440 cycles (17.73 ms), and a load at the FIFO's full rate
adds 32,256 cycles (0.43 ms), 18.16 ms in all. A load at the SDRAM side's rate beside video
(about 136 MB/s) takes about 0.47 ms.

In the ci configuration (``PANE = 16``) a plane is 64 groups, 768 cycles of engine time, and the
setup dominates. The unit testbench shows 1,500 cycles from one plane start to the next, of which 4
are the map lookup at the plane's end.

Resources
---------

Yosys ``synth_ecp5`` (``make synth-render``) gives the figures below for the full configuration
with the eight real engines at commit 163df8e. The render logic is the difference between the unit
and eight engines synthesized alone with the same options. It is approximate, because registers
that the engines derive from the shared plane constants are merged across engines in the unit, and
engines 3 to 7 lose their gray-map port there. Its flip-flops include the 2,624 of the copies
beside the engines.

==========  ======  ===========================  ===============  ======
Resource    Unit    Engines alone (8 x)          Render logic     Device
==========  ======  ===========================  ===============  ======
LUT4        15,832  12,984 (8 x 1,623)           about 2,850      83,640
CCU2C       5,701   5,312 (8 x 664)              about 390
TRELLIS_FF  48,053  42,040 (8 x 5,255)           about 6,000      83,640
DP16KD      136     8 (8 x 1)                    128              208
MULT18X18D  96      96 (8 x 12)                  0                156
==========  ======  ===========================  ===============  ======

On commit d65abcc, before the minimum and the gray map, the unit gave 15,896 LUT4, 5,701 CCU2C,
47,987 flip-flops, 136 DP16KD and 96 MULT18X18D. Declaring the compositor tables without
read-during-write behaviour removed a read-first bypass of 21 LUT4 and 29 flip-flops per engine,
which more than pays for the LUTs the two features add. The blocks synthesized alone give the
split below (LUT4 with a CCU2C as two).

==============================  =============  =============  ==============
Block                           d65abcc        163df8e        Change
==============================  =============  =============  ==============
``fb_writer``                   124 / 174      155 / 232      +31 / +58
``render_pass``                 709 / 1,032    756 / 1,042    +47 / +10
``ray_scheduler``               2,154 / 1,443  2,154 / 1,445  0 / +2
``engine_composite``, map port  290 / 579      281 / 559      -9 / -20
``engine_composite``, no map    290 / 579      270 / 551      -20 / -28
==============================  =============  =============  ==============

Each entry is LUT4 / flip-flops. The compositor without the bypass but without the features gives
269 / 550, so the features alone add 12 LUT4 and 9 flip-flops to a compositor with the map port and
1 and 1 to one without. With the hierarchy kept inside the engine the compositor with the map port
gives 281 / 519 against 222 / 510 without bypass and features, a spread that comes from the
mapping of the same logic in another context.

Out of context (``make ooc-render``, nextpnr-ecp5 with the static placer, 100 MHz target, no
floorplan) the unit at commit 6090ff9, with the ninth weight bit of u and v, reaches 92.9 MHz on
seed 1. Its worst path is a ray start's shadow enable in engine 0 (``loaded`` through ``take`` to
the enable of ``next_y``, 1.08 ns logic and 9.68 ns routing), and the ``fu`` lerp is no longer
the limit. The same run on e449205, the ninth bit without ``MAP_PORT``, gave 94.7 MHz, ending on
the ``T * a`` product of engine 5. Seed 2 was not run for these commits. At commit 163df8e the unit
reached 88.6 MHz on seed 1 and 104.6 MHz on seed 2, and on commit d65abcc 86.1 and 108.1 MHz.
In those runs every limit lay in an engine, a multiplier whose operand or product is routed across
the device (on seed 1 the ``fu`` lerp of the interpolator, on
seed 2 the ``T * a`` product, and before the change ``T * a`` on seed 1 and a ray start's shadow
enable on seed 2), so no path through the map lookup, ``map_claim`` or the table write port is
slower than the figures above. On 839e0dc, whose divider writes its remainder as and-or, the unit
reached 79.3 MHz on seed 1 and 90.8 MHz on seed 2. Both runs end on the ``T * a`` product of a
compositor (engines 4 and 3), whose multiplier was placed 86 columns away from the registers on either
side of it (8.65 ns of routing in 12.61 ns). Seed 1 misses the 100 MHz target in every run. The earlier run
records are ``runs/render-ooc.md`` and ``runs/seed-margin.md``. ``make ooc-render-blocks`` runs the
scheduler, writer, pass control, loader and one copy alone. The unit has not been placed beside the
engines in the floorplan of the full design with these figures.

Verification
------------

``make test-render`` runs the following checks and closes with a pass and fail count.

=============================  ========================================================================
Check                          Content
=============================  ========================================================================
lint-render                    Verilator ``-Wall`` on the unit with the real engines, full and ci sizes
render-unit                    unit testbench with a stand-in engine (Icarus, ci sizes, 1,191 checks)
render-planted-layout          the same testbench with a wrong bank layout in its reference, must fail
render-ebr-shape               Yosys maps one copy to exactly 32 DP16KD in 8192 x 2 on both ports
render-case-spheres-a          one pass with the real engines against the model's ``expect.hex``
render-case-map-invert-apex    the same with an inverting map on a pane through the apex, so every
                               no-data pixel must stay 0 and the rest be mapped
=============================  ========================================================================

The stand-in engine (``tb/unit/render/ray_engine_stub.sv``) has the engine's ports and timing. It
reads all eight banks in every slot at addresses derived from the ray start and folds every eighth
slot's data, the ray start and the plane constants into each result. It flags one result in sixteen
as no data and leaves its pixel as computed, and it models the table block with port B shared as in
the compositor, counting every cycle with both ``tab_we`` and ``map_read``. The testbench checks:

* the copies read back byte for byte against the bank layout after every load;
* every ray start against ``O + i Su + j Sv``, ``X^2 + Y^2 + Z^2`` and ``P.D`` computed directly,
  the engine order and ``start_ray``, and the plane constants against the latched set, for random
  geometry with steps from 2^5 to 2^15;
* every FIFO word, markers included, through the real ``async_fifo`` crossing;
* a commit during plane 0 reaches planes 1 and 2 only;
* with the FIFO read side stopped, the FIFO fills, no word is written while it is full and no
  group is issued, and every word arrives in order once reading resumes;
* a one-cycle fence while the scheduler writes a group, after which no word of the aborted plane
  reaches the FIFO and the next pass renders correctly;
* a fence and a reset in mid-load, after which ``volume_complete`` stays clear, no plane is rendered
  until a full load, and the next request is forced;
* the table refusal rule for the committed bank, the running bank and a released bank, with
  ``table_busy``, the counter and the table contents;
* both map banks of every plane loaded, each while the other is committed, and every engine's block
  against what it must hold: the opacity tables in all eight, plane ``p``'s maps in engine ``p``
  only and nothing in the map region of engines 3 to 7;
* the map refusal rule for the committed map bank, the running map bank, a newly committed map
  bank, plane 3 and a write that arrives while one is waiting, with ``map_busy``,
  ``plane_map_bank`` and the shared counter;
* 150 opacity and map writes at random times while the writer reads the maps, each timed from
  ``table_valid`` to its last entry against the 21-cycle bound. Some must have waited for a read,
  and no block may see a write in a map-read cycle;
* 16 writes after frame-buffer stalls. Each stall holds the FIFO full until no group is issued and
  every engine is idle, then 16 words are read. A write is placed at offset 0 to 15 cycles from the
  first map read after the release, so it meets the back-to-back groups of the restart. The longest
  must be exactly 21 cycles and none longer. With the bound set to 20 the check fails;
* every FIFO word against the output pixel rule, with random maps on planes whose map is randomly
  enabled. Planes with the map and without it, and no-data pixels under both, must all occur;
* a table write taken in the cycle before a render reset still writes its four entries.

``make test-render-cases`` runs further model cases through the real engines, among them map-a and
map-b (identity, inverting and window maps on every mode) and two minimum-intensity cases.

The EBRs come up as zero after configuration. The engine reads bank words that the loader has not
written (for samples it then discards) and lets their X reach the results in four-state simulation,
so the case testbench zeroes the copies at time 0.
