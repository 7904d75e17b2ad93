Render datapath
===============

Every pixel of a pane is a ray of up to 24 samples. The scheduler walks the
plane in integers and hands each engine the start state of four adjacent rays.
The engine steps each ray along its direction, maps every sample into beam
coordinates, gathers the eight neighbours from the banked beam memory,
interpolates, and folds the result into the plane's mode. All arithmetic is
integer and exact as written here, and the C++ model (``model/src``) follows it
bit for bit. The RTL must match the model on every pixel.

Positions are measured in range steps (one sample spacing along a beam). The
probe sits at the origin with z along its axis. A format Qm.f has f fraction
bits, and a signed value is two's complement.

Registers
---------

.. list-table::
   :header-rows: 1

   * - Field
     - Format
     - Bits
     - Use
   * - ORIGIN x, y, z (O)
     - signed Q10.10
     - 21
     - position of pixel (0, 0), sample 0
   * - STEP_U x, y, z (Su)
     - signed Q5.10
     - 16
     - step between pixel columns i
   * - STEP_V x, y, z (Sv)
     - signed Q5.10
     - 16
     - step between pixel rows j
   * - RAY x, y, z (D)
     - signed Q5.10
     - 16
     - step between samples k
   * - K
     - unsigned Q8.8
     - 16
     - beams per unit tangent
   * - R0
     - unsigned Q11.8
     - 19
     - range of sample 0
   * - ZMIN
     - unsigned Q10.10
     - 21
     - smallest valid z, used as max(ZMIN, 1)
   * - STOP
     - unsigned Q0.16
     - 16
     - transmittance at which a composite ray ends
   * - STEPS
     - unsigned
     - 5
     - samples per ray, 0 and values above 24 mean 24

Plane walk
----------

The sample of pixel (i, j) at step k lies at P = O + i Su + j Sv + k D, with
every component an integer in units of 2\ :sup:`-10`. The host must keep every
component of every such P, for k up to 23, inside [-2\ :sup:`20`,
2\ :sup:`20`), so 21 bits hold any position. The model checks the eight
corners of the slab, which bound it because P is affine in i, j and k, and
reports a plane that breaks the rule. The results of such a plane are
undefined.

The squared range is never formed by multiplication in the engine. It is
carried exactly by forward differences, with the dot products below.

.. list-table::
   :header-rows: 1

   * - Level
     - State
     - Update
   * - plane
     - SuSu, SvSv, SuSv, SuD, SvD, DD
     - fixed for the plane
   * - row
     - Pr, R2r = Pr.Pr, Hr = Pr.Su, Vr = Pr.Sv, Gr = Pr.D
     - Pr += Sv, R2r += 2 Vr + SvSv, Vr += SvSv, Hr += SuSv, Gr += SvD
   * - pixel
     - P, R2, H, G (start at the row state)
     - P += Su, R2 += 2 H + SuSu, H += SuSu, G += SuD
   * - sample
     - P, R2, G (start at the pixel state)
     - P += D, R2 += 2 G + DD, G += DD

Each update uses the old values on its right side. The row starts from
R2o = O.O, Ho = O.Su, Vo = O.Sv and Go = O.D.

All dot products and accumulators are 44-bit signed. With each component
below 2\ :sup:`20` in magnitude, R2 is below 3 x 2\ :sup:`40`, which needs 42
bits unsigned and 43 signed. A Q5.10 step is below 2\ :sup:`15`, so G, H and Vr
stay below 3 x 2\ :sup:`35`, and SuSu, DD and the other plane terms below
3 x 2\ :sup:`30`. 44 bits leave one spare bit over R2. An engine needs, per
ray, X, Y and Z (21 bits each), R2 and G (44 bits each), and per plane D and DD.

Sample mapping
--------------

A beam column is uniform in the tangent of azimuth, so a sample at (x, y, z)
lies at beam column u = K x / z + (BEAMS - 1) / 2, beam row
v = K y / z + (BEAMS - 1) / 2 and sample index w = r - R0.

.. list-table::
   :header-rows: 1

   * - Signal
     - Definition
     - Format
     - Bits
   * - Zc
     - max(Z, 1)
     - unsigned Q10.10
     - 20
   * - vz
     - Z >= max(ZMIN, 1)
     - flag
     - 1
   * - vq
     - K < Z (raw integers)
     - flag
     - 1
   * - q
     - floor((K << 17) / Zc), 0 when vq is false
     - unsigned Q2.15
     - 17
   * - x18, y18
     - X >>> 3, Y >>> 3
     - signed Q10.7
     - 18
   * - u_fx, v_fx
     - ((x18 q) >>> 14) + (BEAMS - 1) 128
     - signed Q.8
     - 21
   * - uh, vh
     - bit 13 of x18 q and of y18 q
     - 1/512 beam
     - 1
   * - r_fx
     - floor(sqrt(R2 >> 4))
     - unsigned Q11.8
     - 19
   * - w_fx
     - r_fx - R0
     - signed Q.8
     - 20

K carries 8 fraction bits and Z carries 10, so (K << 17) / Z is K / z scaled
by 2\ :sup:`15`. The quotient is below 2\ :sup:`17` exactly when K < Z, which
is the flag vq. The shift >>> is arithmetic, so every right shift of a signed value is a
floor. The product x18 q has 18 + 17 = 35 bits and 22 fraction bits, so a
shift of 14 leaves Q.8, and bit 13 (uh, vh) is the next bit below it. u and v
are therefore known to 1/512 of a beam, floored. The extra bit enters only the
lerp weights below. The cell, the banks and the validity use u_fx and v_fx. R2 >> 4 has 16 fraction bits and stays below
2\ :sup:`38`, so its root has 8 fraction bits and 19 bits.

The z test is made before the divider, and the divider sees Zc, never Z.
Without the test a point behind the probe would map into the volume, because
the mapping is unchanged under (x, y, z) to (-x, -y, -z), and a pane through
the apex would show a mirrored fan.

A sample is valid when all of these hold:

- vz and vq,
- 0 <= u_fx < (BEAMS - 1) 256 and 0 <= v_fx < (BEAMS - 1) 256,
- 0 <= w_fx < (SAMPLES - 1) 256,
- k < STEPS.

An invalid sample changes nothing in any mode. Because the upper bounds are
exclusive, u0 + 1, v0 + 1 and w0 + 1 below always address a sample that
exists. ZMIN must be set above K / 4 in real terms so that vz implies vq. Both
configurations do so.

Banked gather
-------------

The integer parts u0 = u_fx >> 8, v0 and w0 select the cell. The fractions
are fu = 2 (u_fx & 255) + uh and fv = 2 (v_fx & 255) + vh in Q0.9, and
fw = w_fx & 255 in Q0.8. The volume is split
into eight banks by the parities of u, v and w.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Definition
   * - bank number
     - (u & 1) + 2 (v & 1) + 4 (w & 1)
   * - address in bank
     - ((v >> 1) BEAMS / 2 + (u >> 1)) SAMPLES / 2 + (w >> 1)
   * - neighbour held by bank (pu, pv, pw)
     - u = u0 + (pu ^ (u0 & 1)), likewise v and w

A bank holds BEAMS / 2 x BEAMS / 2 x SAMPLES / 2 samples (8,064 full, 512 ci),
so its address is 13 bits. Every sample of the volume has exactly one bank
word, and the eight neighbours of any cell fall in eight different banks.

Interpolation
-------------

The seven lerps run along w, then v, then u, with n[a][b][c] the sample at
(u0 + a, v0 + b, w0 + c).

.. list-table::
   :header-rows: 1

   * - Stage
     - Definition
     - Format
     - Bits
   * - L[a][b]
     - (n[a][b][0] << 8) + (n[a][b][1] - n[a][b][0]) fw
     - unsigned Q8.8
     - 16
   * - M[a]
     - L[a][0] + (((L[a][1] - L[a][0]) fv) >>> 9)
     - unsigned Q8.8
     - 16
   * - S
     - M[0] + (((M[1] - M[0]) fu) >>> 9)
     - unsigned Q8.8
     - 16

The lerps along w are exact. The differences are 9 bits signed into the first
stage and 17 bits signed into the others, so the products are 17 and 26 bits.
A floored lerp never leaves the interval between its two inputs, so every stage
stays within 0 to 65,280 and fits 16 bits.

Compositing
-----------

Samples are taken in k order. Only valid samples update the state, and a ray
with no valid sample gives 0 in every mode and carries a no-data bit to the
frame-buffer writer.

.. list-table::
   :header-rows: 1

   * - Mode
     - State and update
     - Result
   * - 0 max
     - m = max(m, S), m starts at 0
     - min(255, (m + 128) >> 8)
   * - 1 mean
     - sum += S >> 4, n += 1
     - min(255, ((((sum RECIP[n]) >> 16) + 8) >> 4)), 0 when n = 0
   * - 2 composite
     - see below
     - min(255, (C + 128) >> 8)
   * - 3 minimum
     - m = S for the first valid sample, then m = min(m, S)
     - min(255, (m + 128) >> 8)

The 8-bit result then passes the plane's gray map. The pixel written is 0 for
a ray with no data, MAP[plane][MAP_BANK][v] when the plane's map enable is set,
and v otherwise, with MAP_BANK and the enable latched at the plane's start.

RECIP[n] = floor(65536 / n + 1 / 2) for n = 1 to 24, so RECIP[1] is 65,536
and needs 17 bits. The sum of up to 24 terms in Q8.4 stays below 97,920, under
2\ :sup:`17`, and the product with RECIP is below 2\ :sup:`34`. The shift by 16
gives the mean in Q8.4, and the final add of 8 rounds it to a gray level.

Composite mode keeps a transmittance T (unsigned Q0.16, 17 bits, starting at
65,536), a colour C (Q8.8, starting at 0) and a done flag. For each valid
sample while done is clear:

#. a = OPACITY[plane][TABLE_BANK][S >> 8], alpha = a / 256,
#. wa = (T a) >> 8,
#. C = C + ((wa S) >> 16),
#. T = T - wa,
#. done is set when T < STOP.

Because a is at most 255, wa never exceeds T, so T never goes negative and
STOP = 0 never ends a ray. The weights wa of one ray sum to at most 65,536,
so C stays below 65,280 and 16 bits, and wa S is a 32-bit product. The ray
still occupies all its sample slots after done is set, and max and mean do not
look at the flag.

Opacity tables
--------------

Each plane index has two banks of 256 eight-bit entries, held in one 2048-entry
table addressed by {plane[1:0], bank, index[7:0]}. A plane reads the bank
named by its TABLE_BANK, so the host can rewrite the other bank while the
plane renders.

Floating-point twin
-------------------

The twin reads the same register values and evaluates them in double
precision. It takes positions as the exact integers O + i Su + j Sv + k D
scaled by 2\ :sup:`-10`, u = K x / z + (BEAMS - 1) / 2,
r = sqrt(x\ :sup:`2` + y\ :sup:`2` + z\ :sup:`2`) and w = r - R0. A sample is
valid under the same rules on the real values, z >= max(ZMIN, 2\ :sup:`-10`)
and K < 4 z among them. The sample value is the exact trilinear interpolation.
Max takes the largest sample, mean divides the sum by the count, and composite
uses alpha = a / 256 from the same table entry, indexed by floor(S) clamped to
255, with the ray ending once T < STOP / 65536. The result x is rounded once,
at the pixel. Without the map the pixel is floor(x + 1 / 2) clamped to 0 to
255. With the map it is floor(g(x) + 1 / 2), where g reads the 256 entries as
a function linear between v and v + 1 (v + 1 clamped at 255) and x is first
clamped to 0 to 255. A ray without data gives 0.

The fixed-point model must agree with the twin within one gray level on at
least 99 % of the pixels of every case and mode. A larger difference has one
of three causes, and the gate counts each. A sample near the edge of the
volume or at the z test can be valid in one and not in the other. An opacity
lookup can fall on either side of an integer sample value. On the steep flank
of a wire, about 200 levels per beam, the model's position error can be worth
two gray levels. It is below 1/512 of a beam in the lerps along v and u (and
was up to 1/256 with 8-bit weights). Under a map of slope two the model's
8-bit index adds up to one level of its own, so the steep maps are where the
bar binds. The measured shares are in ``runs/model-gate.md``.
