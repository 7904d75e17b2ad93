Floorplan
=========

The LFE5U-85F is a grid of 126 by 95 tiles in the nextpnr coordinates used
below, with x growing to the right and y growing downwards. Logic slices fill
the grid. The block RAMs and multipliers sit in full-width rows.

.. list-table::
   :header-rows: 1

   * - Row
     - y
     - Sites
   * - DSP row 10
     - 10
     - 52 MULT18X18D, 26 ALU54B
   * - EBR row 0
     - 22
     - 52 DP16KD
   * - DSP row 34
     - 34
     - 52 MULT18X18D, 26 ALU54B
   * - EBR row 1
     - 46
     - 52 DP16KD
   * - DSP row 58
     - 58
     - 52 MULT18X18D, 26 ALU54B
   * - EBR row 2
     - 70
     - 52 DP16KD
   * - EBR row 3
     - 82
     - 52 DP16KD

PLL A is placed at EHXPLL_UL (X1/Y4) next to its input pin A2, and PLL B at
EHXPLL_UR (X125/Y4) next to A24. The link enters on the left edge, the SDRAM
on the right edge, and video and the host port on the top edge, as fixed by
the pin plan.

Release placement
-----------------

The release is placed without a floorplan of the soft logic. The pins, banks
and PLL sites are fixed by the LPF (``constraints/slab.lpf``, see :doc:`pins`),
and nextpnr-ecp5 0.11.1 places the rest with its static placer on the seed
that the flow commits (``SEED`` 1 in ``mk/flow.mk``). The committed run of
release 1.1 is ``runs/release-1.1`` (commit 3c24fef). Its placement picture
(``runs/release-1.1/placement.png``) gives one colour per unit, with the two
engines of a pair in two shades of one hue.

=========================  =================  =================
Resource                   Used               Available
=========================  =================  =================
LUT4 and carry             36,981             83,640 (44%)
flip-flops                 55,970             83,640 (67%)
DP16KD                     149                208
MULT18X18D                 96                 156
I/O                        82                 365
EHXPLLL                    2                  4
=========================  =================  =================

Copy c of the beam memory holds 32 EBRs and serves engines 2c and 2c + 1. The
placer spreads each copy over two adjacent EBR rows and places each engine
near the DSP rows that hold its twelve multipliers, so an engine's memory
reads and multiplier paths span up to half the die. All four seeds of release
1.1 meet every clock without a floorplan, with clk_render at 80.29 to 91.90 MHz
against 75 MHz and clk_sdram at 105.10 to 115.69 MHz against 100 MHz
(``runs/release-1.1``).

Flip-flop fill is the limit of this placer. With 62,473 flip-flops (75%) on the
RTL of commit 129a48a, every seed stayed in the static placer's final strict
legalisation for 44 minutes and was stopped, while at 55,833 (67%) every seed
legalised and routed in 38 to 49 minutes in all. Registers added for timing must be weighed
against that fill.

Hard-block floorplan
--------------------

``flow/pnr/floorplan.py`` is an optional ``--pre-place`` script
(``make pnr-seeds FLOORPLAN=flow/pnr/floorplan.py``, and
``make pnr-floorplan-seeds``). It binds only the hard blocks:

=========  ===================================  =====================================
Pair       Multipliers (12 per engine)          EBRs of its copy (16 per row)
=========  ===================================  =====================================
0          DSP row 34, left end                 EBR rows 22 and 46, left end
1          DSP row 34, right end                EBR rows 22 and 46, right end
2          DSP row 58, left end                 EBR rows 70 and 82, left end
3          DSP row 58, right end                EBR rows 70 and 82, right end
=========  ===================================  =====================================

Soft logic stays free and gathers in one quadrant per pair
(``runs/pnr-floorplan-trial/placement.png``). A first version that put every
cell of a pair into a horizontal region stalled in the static placer's strict
legalisation on every seed and is not kept.

On the release RTL the floorplan raises clk_render on three seeds (98.53 to
107.23 MHz) but lowers clk_sdram to 98.68 to 103.11 MHz, and seed 4 misses
clk_sdram, while every seed meets every clock without it. The release flow
therefore runs without the floorplan, which has the better worst seed
(``runs/release-1.0``). On release 1.1 the floorplan misses clk_sdram on seeds 1
and 2 (93.76 and 90.93 MHz), on a path from the SDRAM side's copy of the link
fence through the ring controller to its pin register with about 9 ns of routing,
while seeds 3 and 4 meet every clock (``runs/release-1.1``). The ring controller now
takes that fence through a register of its own (``ring_fence_link``), as it does the
render fence, and with it the floorplanned seeds 1 and 2 meet clk_sdram at 103.63 and
103.40 MHz (``runs/floorplan-fence``). The release run keeps the floorplanned seeds
beside the plain ones. The pins stay as they are for either placement.

Placement constraints
---------------------

nextpnr-ecp5 0.11.1 reads only LOCATE, IOBUF, FREQUENCY, SYSCONFIG and BLOCK
from an LPF. LOCATE binds a named cell to a named site, and BLOCK is read and
ignored. Regions and fixed sites for internal cells can only be set through
its Python interface (createRectangularRegion, constrainCellToRegion and
bindBel in a ``--pre-place`` script). The bel iterator of that interface
cannot be walked from Python in this version, so ``floorplan.py`` finds the
DSP and EBR sites by probing site names with checkBelAvail.
