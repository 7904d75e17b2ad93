Ray engine
==========

The ray engine (``ray_engine``) casts four rays of one pane row through a beam-memory copy and returns
one pixel per ray. It takes one sample per ``clk_render`` cycle. The four rays of a group are
interleaved sample by sample, so slot ``t = 4k + r`` carries ray ``r``, sample ``k``, and a group lasts
exactly ``4 * STEPS_MAX`` cycles (96 at ``STEPS_MAX = 24``). Every sample is mapped to beam
coordinates, gathered from the eight parity banks, interpolated trilinearly and folded into the
ray's maximum, minimum, mean or composite. The arithmetic is bit-exact to the fixed-point datapath
of the specification and to the C++ model.

The submodules are ``engine_coord`` (z tests, divider, square root, products, validity and bank
addresses), ``engine_divider``, ``engine_sqrt``, ``engine_interp`` (bank register, crossbar and
seven lerps), ``engine_composite`` (opacity table and gray-map port, ray loop and result rounding)
and ``engine_delay`` (alignment registers).

Ports
-----

=================  =====  ===========  ==========================================================
Port               Dir    Width        Use
=================  =====  ===========  ==========================================================
clk, rst           in     1            ``clk_render`` and its active-high synchronous reset
k_scale            in     16           K, unsigned Q8.8
r0                 in     19           R0, unsigned Q11.8
z_min              in     21           ZMIN, unsigned Q10.10 (0 is used as 1)
ray_x/y/z          in     16 signed    ray step D
dd                 in     44 signed    D.D
steps              in     5            samples per ray, 0 or above ``STEPS_MAX`` means ``STEPS_MAX``
mode               in     2            0 maximum, 1 mean, 2 composite, 3 minimum
stop               in     16           stop threshold on transmittance, Q0.16
plane, table_bank  in     2, 1         opacity table read bank
start_valid        in     1            ray start offered
start_ray          in     2            ray index in the group (0 is the leftmost pixel)
start_x/y/z        in     21 signed    sample 0 position
start_r2, start_g  in     44 signed    r2 and P.D of sample 0
start_ready        out    1            a ray start is taken in a cycle with ``start_valid`` high, low in reset
bank_addr          out    8 x 13       bank ``b`` at ``[13b +: 13]``, driven from registers
bank_data          in     8 x 8        bank ``b`` at ``[8b +: 8]``, exactly 2 cycles after the address
tab_we             in     1            table write through port B
tab_addr           in     11           ``{plane, bank, index}``, plane 3 is the gray-map region
tab_data           in     8            opacity or map entry
map_read           in     1            gray-map read through port B, ignored in a cycle with ``tab_we``
map_addr           in     9            ``{bank, value}``, read at ``{3, bank, value}``
map_data           out    8            map entry, exactly 2 cycles after ``map_addr``
res_valid          out    1            one cycle per ray result
res_pixel          out    8            gray level
res_nodata         out    1            with ``res_valid``: the ray had no valid sample
busy               out    1            a ray start is held, a group runs or a result is in flight
=================  =====  ===========  ==========================================================

The plane constants are sampled at several pipeline stages. They must therefore be held from the
first ray start of a plane until ``busy`` falls after its last group.

Group handshake
---------------

The engine holds one pending group in a shadow set of four ray starts. ``start_ready`` is high
until all four rays have been written, in any order. A ray written twice before the group starts
keeps the later values. The pending group starts at the end of the running group's last slot if
the shadow is full by then, so the next group follows with no idle slot. For that the fourth ray
start must be taken no later than in slot ``4 * STEPS_MAX - 2`` of the running group. An idle
engine runs slot 0 in the second cycle after the one in which the fourth ray start is taken.
A reset abandons the running group, the pending ray starts and every result in flight, and leaves
the opacity table as it was.

The results of a group leave in ray order on four consecutive cycles. The result of ray ``r``
appears 45 cycles after the slot of its last sample, so the first result follows the group's last
slot by 42 cycles. ``busy`` falls in the cycle after the fourth result.

Pipeline
--------

Stage numbers count clock edges after the slot in which the sample leaves the head of the ray ring.

=====  =========================================================================================
Stage  Operation
=====  =========================================================================================
0      ray ring head gives P and r2 of ray ``r``, sample ``k``
1      z tests (``Z >= max(ZMIN, 1)``, ``K < Z``), divider input clamped to 1 when ``Z <= 0``,
       ``x18``, ``y18``
2-18   restoring divider, one of the 17 quotient bits per stage (remainder select as and-or)
1-19   floor square root of ``r2 >> 4``, one of the 19 root bits per stage
19     ``x18 * q`` and ``y18 * q``
20     ``u_fx``, ``v_fx``, ``w_fx``, and bit 13 of each product beside ``u_fx`` and ``v_fx``
21     validity, bank row index ``(v0 >> 1) * BEAMS/2 + (u0 >> 1)``, parities, fractions
       (``fu`` and ``fv`` 9 bits with the product bit below, ``fw`` 8 bits)
22     bank base address
23     eight bank addresses
25     bank data returned
26     bank data registered
27     crossbar into ``n[a][b][c]``
28-30  four lerps along w (difference, product, sum)
31-33  two lerps along v
34-36  one lerp along u, sample S
37-38  opacity table read and registered
39-42  ray loop (state select, ``T * a``, ``T - wa``, ``wa * S`` and done)
43     final state, reciprocal lookup
44     ``sum * RECIP[n]``, rounding of maximum and composite
45     ``res_pixel`` and ``res_valid``
=====  =========================================================================================

A sample of ray ``r`` reads bank ``b = pu + 2 pv + 4 pw`` at the base address plus one step along
each axis whose base coordinate is odd and whose bank parity is 0. The steps are 1 along w,
``SAMPLES/2`` along u and ``BEAMS/2 * SAMPLES/2`` along v. The crossbar swaps the returned bytes
along each odd axis, so ``n[a][b][c]`` comes from bank ``(a ^ u0) + 2 (b ^ v0) + 4 (c ^ w0)``
(parities of ``u0``, ``v0``, ``w0``). The quotient of the divider has no meaning when ``K >= Z``.
Such a sample is invalid, and its bank addresses and interpolated value are ignored.

Interleave and recursions
-------------------------

Two loops carry state from one sample of a ray to the next, and each closes through exactly four
registers, one per ray of the group.

The ray ring holds P, r2 and G of the four rays in a four-register shift ring. The head sends its
sample and returns to the tail as ``P + D``, ``r2 + 2G + D.D`` and ``G + D.D``, so each update has
one cycle of logic and three cycles of pure shift before it is used again. The group start loads
all four registers from the shadow set in the cycle after the previous group's last slot. r2 and G
are kept modulo 2^42, which is exact because every r2 on a ray is below 2^42.

The compositor loop holds the transmittance T, the colour C, the done flag, the peak, the sum
and the valid-sample count in stages 39 to 42. Stage 39 selects the start values for a ray's first
sample and the values fed back from stage 42 otherwise. ``a`` is forced to 0 for an invalid sample
or a finished ray, which leaves T and C unchanged. The T recursion is a multiply in stage 40 and a
subtraction in stage 41. The C recursion adds ``(wa * S) >> 16`` from the stage 42 product on its
way back to stage 39. The opacity lookup depends on S only, so it is made before the loop. Every
other block is feed-forward.

The maximum and the minimum share the peak register. In stage 40 the peak takes a valid sample
when the valid-sample count is still 0 (the ray's first valid sample) or when ``S > peak``, and
mode 3 inverts that comparison. An equal sample leaves the same value either way. Only valid
samples enter the peak, and the done flag of early termination acts on compositing alone. The
minimum adds a few LUTs to the stage and no register.

Results
-------

============  =================================================================
Mode          ``res_pixel``
============  =================================================================
0 maximum     ``min(255, (peak + 128) >> 8)``
1 mean        ``min(255, (((sum * RECIP[n]) >> 16) + 8) >> 4)``, 0 for ``n = 0``
2 composite   ``min(255, (C + 128) >> 8)``
3 minimum     ``min(255, (peak + 128) >> 8)``
============  =================================================================

``sum`` adds ``S >> 4`` over the valid samples and ``n`` counts them. ``res_nodata`` is set when
``n`` is 0, in every mode. Such a ray gives ``res_pixel = 0`` in every mode, and the frame-buffer
writer writes 0 for it without the gray map.

Multipliers and memory
----------------------

Each product is written so that both operands fit an 18 x 18 signed multiplier, and yosys maps
each to one MULT18X18D.

==============================  =========================  =====  =====
Product                         Operands                   Stage  Count
==============================  =========================  =====  =====
``x18 * q``, ``y18 * q``        18 signed, 17 unsigned     19     2
``(n1 - n0) * fw``              9 signed, 8 unsigned       29     4
``(L1 - L0) * fv``              17 signed, 9 unsigned      32     2
``(M1 - M0) * fu``              17 signed, 9 unsigned      35     1
``T * a``                       17 unsigned, 8 unsigned    40     1
``wa * S``                      16 unsigned, 16 unsigned   42     1
``sum * RECIP[n]``              17 unsigned, 17 unsigned   44     1
==============================  =========================  =====  =====

The opacity table is one DP16KD of 2048 x 9 (8 bits used). Port A reads
``{plane, table_bank, S >> 8}``. Port B takes the table writes and, in engines 0 to 2, the gray-map
reads of the frame-buffer writer. The plane-3 region (``tab_addr[10:9] = 3``) holds the two map
banks of plane ``p`` in engine ``p``. Port B reads ``{3, map_addr}`` in a cycle with ``map_read``
high and ``tab_we`` low, and uses ``tab_addr`` otherwise, so a write always takes the port. The read
goes through the EBR's address register and one fabric register beside the block. Engines 3 to 7
are built with the parameter ``MAP_PORT`` cleared, which leaves port B as a write port, as in the
first release, and ties ``map_data`` to 0.

A read on either port of the entry written in the same cycle returns either value. The memory is
declared without read-during-write behaviour (``no_rw_check``), because the render pass never
writes a bank that a running plane uses and never writes in a map-read cycle. Without it Yosys adds
a read-first bypass of 21 LUT4 and 29 flip-flops around port A. The reciprocal table
``RECIP[n] = floor(65536 / n + 1/2)`` is a constant in LUTs.

Resources and timing
--------------------

The figures below come from ``make ooc-engine`` at commit 163df8e (yosys ``synth_ecp5`` on
``ray_engine`` alone, nextpnr-ecp5 ``--85k --package CABGA554 --speed 7 --out-of-context
--freq 100``, seeds 1 and 2). LUT4 counts a CCU2C as two LUTs. The per-block split comes from a
synthesis of the same commit with the hierarchy kept (``read_slang --keep-hierarchy``,
``synth_ecp5 -noflatten``).

=====================================  =====  =====  ====  ===  ========
Block                                  LUT4   FF     DSP   EBR  Estimate
=====================================  =====  =====  ====  ===  ========
ray ring, shadow, control, tag delays  875    1,321  0     0
coordinates, divider, square root      1,459  2,575  2     0
setup and coordinates                  2,334  3,896  2     0    2,800
bank register, crossbar, lerps         414    800    7     0    1,500
compositor                             281    559    3     1    1,100
engine                                 3,029  5,255  12    1    5,400
=====================================  =====  =====  ====  ===  ========

The compositor row is that of an engine with the gray-map port (engines 0 to 2). The flat
synthesis gives 2,922 LUT4 and 5,255 flip-flops, and the placed engine takes 3,256 TRELLIS_COMB.
Fmax out of context is 152.0 MHz on seed 1 and 147.3 MHz on seed 2 against the 100 MHz target.
Seed 1 ends on the ``T * a`` multiplier, from its operand register through the MULT18X18D to the
product register, and seed 2 on the write enable of a ray start's shadow registers. The same flow on commit d65abcc, before the
minimum and the map port, gave 2,925 LUT4, 5,275 flip-flops, 3,259 TRELLIS_COMB and 147.7 and
139.6 MHz. The earlier run records are ``runs/engine-ooc.md`` and ``runs/seed-margin.md``. No run of
the engine in the placed full design has been made with the map port.

Eight engines hold about 42,000 flip-flops, 50% of the device. Most of them sit in the alignment
delay of ``x18`` and ``y18`` across the divider (612), the divider and square-root stages (1,514),
the ray ring with its shadow set (1,176) and the registers of the interpolator (746).

Verification
------------

``make test-engine`` runs the checks below and closes with one tally.

- Lint with Verilator ``-Wall`` at the full and the ci sizes.
- ``tb_engine_arith`` checks the divider, the square root and the interpolator with its crossbar
  against reference arithmetic on edge values and 20,000 random operands (4,000 in Icarus).
- ``tb_ray_engine`` loads engine vectors written by ``slabgen engine`` and models the eight banks
  with their two-cycle read. It feeds groups back to back, with gaps between ray starts, with idle
  periods and in two ray orders. It compares every pixel and its ``res_nodata`` (``nodata.hex``),
  S and the validity of every sample, u, v and w of every valid sample, the spacing of the four
  results, the start of every group against the handshake rule above, and ``busy``. A reset is
  applied in mid-group a quarter of the way through the plane, and the plane is then run again from
  a ray start offered in the first cycle after the reset. While the plane runs, port B reads a map
  pattern written into the plane-3 region at random addresses in about half the cycles, and every
  ``map_data`` is checked. It runs in Verilator on the three planes of spheres-a, wires-b,
  behind-probe and early-stop and on three minimum-intensity planes (shell-min-b plane 1,
  spheres-min-a plane 0, behind-probe-min plane 2) at the ci size, and in Icarus on five of them.
- The bench must fail on a copy of spheres-a plane 2 with one expected pixel changed.
- Synthesis must give exactly 12 MULT18X18D and 1 DP16KD.

``make test-engine-full`` runs the same bench at the full size on four planes (147,456 rays each)
outside CI.
