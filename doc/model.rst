Bit-exact model
===============

The model is a C++17 program, ``slabgen``, built with CMake from
``model/``. It renders a plane with the fixed-point arithmetic of the render
datapath and, beside it, with the double-precision twin. It builds the
phantoms, sends them through the link packetiser, and writes the test cases
that the testbenches run against the RTL. The arithmetic it implements is
given in the chapter on the render datapath.

Building and running
--------------------

``make cmodel`` builds ``build/model/slabgen`` and the unit tests. The
rule depends on a SHA-256 stamp of the sources, so the program is rebuilt only
when their text changes.

.. list-table::
   :header-rows: 1

   * - Target
     - Action
   * - ``cmodel``
     - build the program and the unit tests
   * - ``test-model``
     - run the unit tests, the gate on the ci cases under the identity and
       inverting maps, and regenerate the ci cases into
       ``build/model/regen/ci``, failing on any difference from
       ``tests/cases/ci``
   * - ``model-gate-maps``
     - run the gate on both configurations under every map of the test set
   * - ``cases-ci``
     - rewrite ``tests/cases/ci`` from the model
   * - ``cases-full``
     - write the full-size cases into ``build/model/cases/full``
   * - ``model-gate-record``
     - run the gate on both configurations and write ``runs/model-gate.md``

.. list-table::
   :header-rows: 1

   * - Command
     - Options
     - Action
   * - ``list``
     - ``--config``
     - print the case names
   * - ``cases``
     - ``--config``, ``--out DIR``, optionally ``--case NAME``
     - write every case, or one, into ``DIR/<case>/``
   * - ``engine``
     - ``--config``, ``--case``, ``--plane P``, ``--out DIR``, optionally
       ``--table-bank B`` and ``--mode M``
     - write engine vectors for one plane of a case
   * - ``stream``
     - ``--config``, ``--phantoms A,B``, ``--out FILE``, optionally
       ``--defects`` and ``--defect-beams`` (one entry per volume)
     - write a link stream of the listed phantoms, one volume each
   * - ``gate``
     - one or more ``--config``, optionally ``--record FILE``,
       ``--min-share PERCENT``, ``--maps A,B``, ``--coordinates C`` and
       ``--fraction F``
     - compare the model with its twin on every case, mode and map
   * - ``pattern``
     - ``--config``, ``--pattern N`` (1 to 3), ``--out FILE``
     - write one frame of a video test pattern

Every command also takes ``--k``, ``--r0`` and ``--zmin`` (raw register
values), ``--pitch`` and ``--ray-step`` (range steps), ``--skew`` (four lane
delays in bytes) and ``--lead-idle`` (idle bytes before the first packet),
which override the configuration. Case names and the committed files assume
the configuration as it stands. Generated files record the options that produced them in their
first line. The exit status is 0 on success, 1 on a failed check and 2 on a
usage error.

Configurations
--------------

.. list-table::
   :header-rows: 1

   * - Parameter
     - full
     - ci
   * - BEAMS x BEAMS x SAMPLES
     - 24 x 24 x 112
     - 8 x 8 x 16
   * - PANE
     - 384
     - 16
   * - K
     - 3520 (13.75)
     - 1088 (4.25)
   * - R0
     - 2048 (8 range steps)
     - 1024 (4 range steps)
   * - ZMIN
     - 4096 (4 range steps)
     - 2048 (2 range steps)
   * - fan half-angle
     - 39.9 degrees
     - 39.5 degrees
   * - range covered
     - 8 to 119
     - 4 to 19
   * - pixel pitch
     - 0.4 range steps
     - 1.5 range steps
   * - ray step
     - 0.5 range steps
     - 0.25 range steps
   * - lane skew, lanes 0 to 3
     - 0, 3, 1, 2 bytes
     - 0, 3, 1, 2 bytes
   * - idle bytes before the first packet
     - 32
     - 16

The fan half-angle is atan((BEAMS - 1) / (2 K)). ZMIN lies above K / 4
(3.44 and 1.06 range steps), so every sample that passes the z test also
passes the divider range test. A pane is 153.6 range steps across in the full
configuration and 24 in ci. Centred at mid-range, it covers the whole range
of the volume and the fan at its deepest point (76 and 12 range steps to
either side of the axis). A slab is 24 samples deep, 12 range steps full and 6
in ci.

Phantoms
--------

A phantom is defined in probe coordinates, in range steps, and placed by
fractions of the volume's range and of the fan's width at a given depth, so
the same definition fills both configurations. It is sampled at the centre of
every beam sample: beam (u, v) points along (tx, ty, 1) with
tx = (u - (BEAMS - 1) / 2) / K, and sample w lies at range R0 + w. Every sample
is multiplied by 1 + 0.12 n, where n is a deterministic hash of (u, v, w) in
[-1, 1], and rounded to eight bits.

.. list-table::
   :header-rows: 1

   * - Name
     - Content
     - Background
   * - ``wires``
     - six wires of peak 235: two across the fan in x, two in y, one oblique
       and one parallel to the axis, with a Gaussian profile of width
       0.45 beam spacings (at least 0.6 range steps)
     - 18
   * - ``spheres``
     - a solid sphere of 170, a small solid sphere of 210, and a graded sphere
       rising from 60 at its surface to 250 at its centre, edges softened over
       0.3 beam spacings
     - 30
   * - ``shell``
     - a spherical shell of 200 (radii 0.24 and 0.32 of the range span) around
       an anechoic cavity of 3, with a small target of 150 inside
     - 45

The beam spacing grows with range (r / K), so the blur widths follow it, as
the beamformer's point spread would.

Plane sets
----------

Each case renders three panes. A pane is built from an orientation, a centre,
the pixel pitch and the ray step. The two in-plane unit vectors scaled by the
pitch become STEP_U and STEP_V, the plane normal scaled by the ray step
becomes RAY, each rounded to Q5.10. ORIGIN is placed so that the pane and its
slab are centred on the chosen point.

.. list-table::
   :header-rows: 1

   * - Orientation
     - Plane
     - Centre depth
   * - 0
     - azimuth (x across, z down)
     - mid-range
   * - 1
     - elevation (y across, z down)
     - mid-range
   * - 2
     - constant depth (x across, y down)
     - 0.55 of the span
   * - 3
     - azimuth, 30 degrees about z
     - mid-range
   * - 4
     - elevation, 25 degrees about y
     - mid-range
   * - 5
     - constant depth, 35 degrees about x
     - 0.5 of the span
   * - 6
     - constant depth, 50 degrees about y
     - 0.6 of the span
   * - 7
     - azimuth, 45 degrees about z then 20 degrees about x
     - mid-range
   * - 8
     - azimuth, 55 degrees about (1, 1, 1)
     - mid-range

Depths are measured from R0 as fractions of the span SAMPLES - 1. The three
behind-the-probe panes are centred on the axis at 0.12 of the span, so that in
each pane more than 30 % of the pixels have every sample below ZMIN. They are
an azimuth plane, an elevation plane turned 20 degrees about z and an azimuth
plane turned 25 degrees in its own plane.

Opacity tables are ramps. In the normal style, the entry is 0 up to a floor
index, rises linearly to a ceiling at a knee index and stays there. Floor,
knee and ceiling differ per plane and per bank. The dense style used for early
termination is 0 below index 8 and min(255, 150 + index) above it. Every plane
of a case uses table bank 1, and ``regs.hex`` loads bank 1 only, because after
a reset the committed registers select bank 0 and a write to that bank is
refused. Bank 0 is still filled in the model and appears in the engine
vectors' ``table.hex``.

Output pixel
------------

Every ray gives an 8-bit result in the plane's mode and a no-data flag, which
is set when none of its samples is valid.

.. list-table::
   :header-rows: 1

   * - Mode
     - Name
     - 8-bit result
   * - 0
     - max
     - saturating (P + 128) >> 8, P the peak of the valid samples
   * - 1
     - mean
     - the scaled sum times the reciprocal of the valid-sample count
   * - 2
     - composite
     - saturating (C + 128) >> 8 after front-to-back compositing
   * - 3
     - min
     - saturating (P + 128) >> 8, P the lowest valid sample

Maximum and minimum share the peak register P. It takes the sample S when S
is the ray's first valid sample, and after that when S > P in mode 0 or
S < P in mode 3. Only valid samples are compared, and early termination
stops compositing only, so a minimum-intensity ray always sees every valid
sample up to STEPS. A ray with no valid sample gives 0 in every mode.

The gray map set holds two banks of 256 entries for each of planes 0 to 2,
1,536 bytes, addressed {plane[1:0], bank, value[7:0]}. The plane register
MODE carries the map bank in bit 9 and the map enable in bit 10, both
latched with the rest of the plane. The pixel written to the pane is

- 0 when the ray has no data, whatever the map,
- map[plane][bank][v] when the plane's map is enabled, v being the 8-bit
  result,
- v otherwise.

The twin computes each mode in double precision (the minimum is the lowest
trilinear value of its valid samples) and rounds once, at the pixel. With the
map enabled it reads the 256 entries as a function that is linear between
entries v and v + 1 (v + 1 clamped at 255), takes that function at its
unrounded result x clamped to 0 to 255, and rounds the mapped value as
floor(value + 1 / 2). Without the map it rounds x itself. A ray without data
gives 0 either way. The twin is the reference for the displayed pixel, so it
is not allowed a rounding step of its own before the map.

The test set holds four maps, defined for v = 0 to 255 in integer arithmetic.

.. list-table::
   :header-rows: 1

   * - Map
     - Entry
   * - ``identity``
     - v
   * - ``invert``
     - 255 - v
   * - ``window``
     - min(255, max(0, 2 (v - 64)))
   * - ``gamma``
     - (v\ :sup:`2` + 127) div 255, a gamma of 2

Map entries are written as register writes to 1800h + 200h p + 100h bank +
4m, entries 4m to 4m + 3 in bytes 0 to 3, like the opacity tables. A write to
the bank that is committed for that plane is refused by the host port. After
a reset the committed map bank of every plane is 0, so a case loads its maps
into bank 1 and commits with bank 1. The generator refuses a case whose map
loads break this rule or whose enabled plane selects a bank it never loaded.
The map memory is not cleared by any reset, and the model does not depend on
the contents of a bank that no enabled plane selects.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - Phantom
     - Planes
     - Purpose
   * - ``wires-a`` to ``-c``, ``spheres-a`` to ``-c``, ``shell-a`` to ``-c``
     - as named
     - modes max, mean, composite, rotated across planes
     - every phantom in every mode at three angles each
   * - ``wires-min-a`` to ``-c``, ``spheres-min-a`` to ``-c``,
       ``shell-min-a`` to ``-c``
     - as named
     - the geometry of the case without ``-min``, every plane in mode min
     - minimum intensity on every phantom, the shell's cavity as a dark
       structure
   * - ``behind-probe``
     - wires
     - the behind-the-probe planes in max, mean, composite
     - samples behind the probe or below ZMIN are background
   * - ``behind-probe-min``
     - wires
     - the behind-the-probe planes in min
     - rays with no valid sample are 0 in minimum intensity
   * - ``map-invert-apex``
     - wires
     - the behind-the-probe planes in max, composite and min, each with the
       ``invert`` map on bank 1
     - pixels without data stay 0 under a map that turns 0 into 255
   * - ``map-a``
     - spheres
     - as ``spheres-a`` (max, mean, composite) with ``identity``,
       ``invert`` and ``window`` on bank 1
     - a different map on every plane
   * - ``map-b``
     - shell
     - the geometry of ``shell-b`` in min, max and composite with ``gamma``,
       ``window`` and ``invert`` on bank 1
     - a different map on every plane, so that with ``map-a`` every mode
       meets a map other than the identity
   * - ``map-change``
     - shell
     - the geometry of ``shell-c`` in max, min and composite, then a second
       register set
     - a second commit changes the maps, described below
   * - ``early-stop``
     - spheres
     - orientations 0, 4 and 8, composite, dense tables, STOP 0x1000
     - rays end once the transmittance is below STOP
   * - ``link-bad-crc``, ``link-missing-beam``, ``link-reordered-beam``,
       ``link-wrong-number``, ``link-truncated``
     - shell (damaged), then spheres
     - rotated as for spheres
     - a damaged volume is discarded and the good one after it is shown
   * - ``link-bad-last``
     - spheres, then shell (bad CRC on its last beam)
     - rotated as for spheres
     - a good volume stays on screen when the next one is damaged

Every case without a map in its name leaves the map disabled on every plane
(MODE bits 10:9 zero), so its ``regs.hex`` and ``expect.hex`` are those of
the first release.

In case variant c (a, b, c for 0, 1, 2) of phantom f (wires 0, spheres 1,
shell 2), plane p is rendered in mode (p + c) mod 3 at orientation
(3 c + p + f) mod 9, with 24, 20 or 16 steps. Every phantom is thus seen in
each mode at three orientations and at nine orientations overall. STOP is
0x0200 except in ``early-stop``.

The first register set of ``map-change`` loads ``invert``, ``window`` and
``gamma`` into bank 1 of planes 0, 1 and 2, and commits with the maps of
planes 0 and 1 enabled and that of plane 2 disabled. The second set, in
``regs2.hex``, loads ``gamma`` into bank 0 of plane 0, rewrites the registers
of all three planes and commits again. It switches plane 0 to bank 0, turns
plane 1's map off and turns plane 2's map on without a new load. The
geometry, modes, steps and opacity tables do not change, so ``expect2.hex``
differs from ``expect.hex`` only through the maps. A testbench runs it in
this order:

1. Send the stream, write ``regs.hex`` in order, and wait until every pane
   equals its part of ``expect.hex``.
2. Write ``regs2.hex`` in order. Every write in it must be accepted. Its map
   writes go to bank 0 of plane 0, which is neither committed nor in use,
   because every plane has started with the first set by the end of step 1.
3. Wait until every pane equals its part of ``expect2.hex``. In between, each
   pane equals its part of either file, since a plane latches its map at its
   start.

The ci cases are committed in ``tests/cases/ci/<case>/``, with the engine
vectors for plane 0 of ``early-stop`` in ``tests/cases/ci/engine/``. The full
cases are written by ``make cases-full`` and are not committed.

Link stream
-----------

Each volume is sent as BEAMS\ :sup:`2` packets in beam order. The packetiser
puts a start byte on every lane before each packet, stripes the packet's bytes
across the lanes (byte n on lane n mod 4) and follows it with 1, 2 or 3 idle
bytes on every lane, in turn. Six more idle bytes separate volumes and eight
end the stream. Lane l is then delayed by its skew, filled with idle bytes at
the front, and padded at the end so that all lanes have the same length.
Volumes are numbered 1, 2 and so on within a stream.

.. list-table::
   :header-rows: 1

   * - Defect
     - Effect on the stream
   * - ``bad-crc``
     - the middle sample byte of one beam is inverted in bit 4 after its CRC
       was computed
   * - ``missing-beam``
     - one beam is not sent
   * - ``reordered-beam``
     - beams b and b + 1 are sent in swapped order
   * - ``wrong-number``
     - one beam carries the volume number plus 0x100
   * - ``truncated``
     - the volume ends before beam b, and the next volume's beam 0 follows

Case files
----------

Every file starts with one line naming the generator and its options
(``// generated by model/slabgen ...`` in hex files, ``# generated by ...`` in
text files). Readers of text files must skip lines that start with ``#``.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``stream.hex``
     - one line per lane byte time, 8 hex digits {lane3, lane2, lane1, lane0},
       idles included
   * - ``regs.hex``
     - one line per register write, 12 hex digits {address[15:0], data[31:0]}:
       VOLUME_K, VOLUME_R0, VOLUME_ZMIN, the opacity tables, the gray maps
       that the case loads (64 writes per plane and bank), the registers of
       planes 0, 1 and 2, then COMMIT
   * - ``expect.hex``
     - 3 PANE\ :sup:`2` lines of 2 hex digits, the output pixels of pane 0
       rows 0 to PANE - 1, then panes 1 and 2
   * - ``regs2.hex``
     - ``map-change`` only: the second register set in the format of
       ``regs.hex``, that is the map loads of the second set, the registers of
       planes 0, 1 and 2, then COMMIT
   * - ``expect2.hex``
     - ``map-change`` only: the output pixels after the second commit, in the
       format of ``expect.hex``
   * - ``volume.hex``
     - BEAMS\ :sup:`2` SAMPLES lines of 2 hex digits, the displayed volume in
       link order
   * - ``meta.txt``
     - ``key = value`` lines, listed below

.. list-table::
   :header-rows: 1

   * - Key
     - Value
   * - ``config``, ``case``, ``purpose``
     - configuration, case name, what the case tests
   * - ``phantom``
     - phantom of the displayed volume
   * - ``volumes``, ``volume_numbers``, ``defects``
     - volumes in the stream, their numbers, and each one's defect with its
       beam (``bad-crc@35``)
   * - ``shown_volume``
     - index (from 0) of the volume that must end up on screen
   * - ``volumes_good``, ``volumes_bad``
     - volumes the link must accept and discard
   * - ``stream_lines``, ``register_writes``
     - line counts of ``stream.hex`` and ``regs.hex``
   * - ``lane_skew``
     - delay of lanes 0 to 3 in bytes
   * - ``modes``, ``steps``, ``table_bank``, ``planes``
     - per plane, in plane order (modes ``max``, ``mean``, ``composite``,
       ``min``)
   * - ``maps``
     - per plane, the map that its output goes through, or ``off``
   * - ``map_bank``, ``map_enable``
     - per plane, MODE bits 9 and 10 as written
   * - ``map_loads``
     - the map loads of ``regs.hex`` as ``plane:bank:map``, or ``none``
   * - ``sets``
     - 2 when the case has ``regs2.hex`` and ``expect2.hex``, else 1
   * - ``register_writes2``, ``maps2``, ``map_bank2``, ``map_enable2``,
       ``map_loads2``
     - the same for the second set, present only when ``sets`` is 2

``slabgen pattern`` writes one frame of test pattern N, as :doc:`video` defines
it, over the active raster of the configuration (1280 x 720 at full size, 64 x 24
at ci size). After the generator line the file has H_ACTIVE x V_ACTIVE lines of
6 hex digits {R, G, B}, line 0 first and pixel 0 first within each line. The
video testbench reads it with ``$readmemh``.

Engine vectors
--------------

``slabgen engine`` writes the vectors for one plane of one case, for the
engine testbench, into one folder. Signed values in hex are two's complement
of the stated width.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``plane.txt``
     - ``key = value`` decimal lines: ``k_scale r0 z_min ray_x ray_y ray_z dd
       steps mode stop plane table_bank``
   * - ``rays.hex``
     - one line per ray in row-major pixel order, 40 hex digits: X, Y, Z as
       24-bit sign-extended values, R2 and G as 44 bits, X most significant
   * - ``expect.hex``
     - one line per ray, 2 hex digits, the 8-bit result before the gray map
   * - ``nodata.hex``
     - one line per ray, ``1`` when the ray has no valid sample, else ``0``
   * - ``banks.hex``
     - 8 x 8192 lines of 2 hex digits, bank 0 first, addresses 0 to 8191
       within a bank, unused addresses 00
   * - ``table.hex``
     - 2048 lines of 2 hex digits, address {plane[1:0], bank, index[7:0]}
   * - ``trace.txt``
     - one line per ray and sample: ``ray k valid u_fx v_fx w_fx S`` in
       decimal

``steps`` is the raw register value. The trace lists all 24 sample slots of
every ray. For an invalid sample it gives S as 0 and u_fx, v_fx and w_fx as
computed, with q taken as 0 when K >= Z. ``--table-bank`` renders the plane
with the other table bank, so that both banks can be exercised, and
``--mode`` renders it in another mode, so that any case plane gives
minimum-intensity vectors.

Gate
----

The gate renders every case with the model and the twin and compares their
output pixels. For each case and mode it counts the pixels where the two
differ by at most one gray level, first before the gray map and then under
each map of ``--maps`` (by default the four of the test set). The listed map
replaces the case's own maps on every plane. The model's pixel follows the
rule under "Output pixel", and the twin's is its unrounded result through the
linear map, rounded once. A case and mode passes when every listed map
reaches 99 %, and the command fails if any misses. Beside each share the
record gives the share against a twin that rounds to 8 bits before the map,
as the twin of release 1.1 did, so the two references can be compared.

Every pixel more than one level from the twin is counted under one cause,
before the map and under each map. Validity means that a sample along the ray
is valid in one and not the other, lookup that a composite sample reads the
opacity entry next to the twin's, index that the pixel comes within one level
once the model's unrounded result goes through the map as the twin's does
(the miss then lies in the 8-bit index that the model hands to the map), and
position the rest, where the model's samples themselves differ from the
twin's. The command prints one line per case and mode and a closing count.
With ``--record`` it writes a run record with the state of the working tree,
the shares, the causes, a summary with the lowest share of each map and every
miss with the maps below the bar.

``--coordinates`` and ``--fraction`` change the model for the gate alone, and
the other commands refuse them. ``--coordinates floor`` takes u and v to 1/256
of a beam without the ninth weight bit, as release 1.1 did, and ``round``
rounds them to 1/256 beam instead. ``--fraction F`` (up to 4) carries F fraction
bits of the result to the map. The engine then truncates its result to F
fraction bits, and the pixel is map[v] + f (map[v + 1] - map[v]) rounded once,
with v the integer part, f the fraction and v + 1 clamped at 255, or the
result rounded to 8 bits without the map. The design value is F = 0, the
8-bit result rounded in the engine.

``model-gate-maps`` runs the gate on both configurations under every map, and
``test-model`` on the ci cases under the identity and inverting maps. The
CTest entry ``gate_ci`` runs it with ``--maps identity``. The full-size gate
takes about two minutes. A map with a slope above one turns a difference of
one level into more than one, so ``window`` (slope 2) and the upper part of
``gamma`` (slope up to 2) are the maps that bind.

Unit tests
----------

The unit tests are registered with CTest and each prints a closing count of
checks passed and failed.

.. list-table::
   :header-rows: 1

   * - Test
     - Check
   * - ``crc``
     - CRC-32 of "123456789" is 0xCBF43926
   * - ``packet_round_trip``
     - an unpacker in the test recovers two clean volumes bit for bit through
       lane skew, and rejects every defect while keeping the good volume after it
   * - ``forward_differences``
     - the plane walk and the engine steps give exactly the directly squared
       R2 and the dot product G on random planes
   * - ``divider``, ``isqrt``
     - restoring division and digit-by-digit square root against the
       defining inequalities, exhaustively over small arguments and on random
       and boundary values
   * - ``banking``
     - the bank map puts every sample in exactly one bank word, and the
       neighbour rule finds the eight neighbours in eight banks
   * - ``range_rule``
     - every case plane keeps positions in range, and a plane that does not is
       reported
   * - ``behind_probe``
     - pixels whose samples all lie below ZMIN are background in model and
       twin, and the mirrored fan would have lit some of them
   * - ``early_stop``
     - rays stop with valid samples left, and cutting STEPS at the stopping
       sample gives the same pixel
   * - ``minimum``
     - every mode-min ray of ``shell-min-a``, ``wires-min-b`` and
       ``behind-probe-min`` equals the rounded lowest valid sample of its
       trace, no-data is set exactly when no sample is valid, STOP changes
       no such ray, and a flat volume of 200 gives 200
   * - ``gray_map``
     - entries of the four test maps at their ends and corners, and the
       selection by plane, bank and enable
   * - ``nodata_bypass``
     - under the inverting map of ``map-invert-apex`` every pixel without
       data is 0 in model and twin, and every other pixel is 255 - v
   * - ``map_registers``
     - the map words and MODE bits of ``map-change`` in both sets, its
       expected panes against the maps applied by hand, and the refusal of
       a load into a committed bank or of an enabled bank never loaded
   * - ``engine_vectors``
     - a Python re-render (``model/tests/check_vectors.py``), written from
       this chapter and the datapath chapter alone, reproduces ``expect.hex``
       and ``nodata.hex`` from the other files of the committed engine
       vectors and of 23 more ci planes, one of them on table bank 0 and
       seven in mode min
   * - ``gate_ci``
     - the gate on the ci cases with the identity map
