Sealskin-OFE specification
==========================

Sealskin-OFE computes dense optical flow by polynomial expansion for one
1080p60 camera pipeline. It is hardened as the flat ASAP7 block
``sealskin_ofe`` with a 1.125 GHz core clock (``clk``) and a 400 MHz AHB-Lite
register clock (``hclk``). A DMA on the south edge feeds it in passes over a
three-level image pyramid. An expansion pass turns luma into five polynomial
coefficients per pixel. A flow pass takes frame-1 coefficients with the prior
flow, samples frame-2 coefficients at the displaced position, builds and
averages each pixel's 2x2 system and solves it for a new displacement. Every
pass takes one input pixel per cycle once a stripe is running.

Ports, beat formats, registers and reset behaviour are in the interface
document. This document gives the function, the arithmetic, the
microarchitecture and the physical plan. The reference model
(``model/ofe_model.py``) implements the arithmetic below exactly, and the
testbench compares every result bit for bit against it.

Revisions
---------

This document specifies revision 1.3 of the block (ID 0x4F46_4534). Its RTL
carries the clamp count and the CLAMPED register that revision 1.1 added to
release 1.0 (revision 1.0, commit 742abc0). Revisions 1.2 and 1.3 are laid
out by a full run of the flow from their RTL, with the floorplan script,
outline, pins and pin order of release 1.0, and keep nothing of release
1.0's database.
The differences of the earlier revisions that a driver can see are listed in
the interface document (Revisions).

Passes and stripes
------------------

An image of ``WIDTH`` by ``HEIGHT`` output pixels is processed in vertical
stripes of 48 output columns, from west to east. The number of stripes is
``S = ceil(WIDTH / 48)``, and the last stripe has ``w = WIDTH - 48 (S - 1)``
output columns. Every stripe also carries two halo columns on each side, so
a stripe row has ``c = w + 4`` input pixels, 52 for a full stripe. Stripe
``s`` covers image columns ``48 s - 2`` to ``48 s + w + 1``. The DMA
replicates the border pixels (whole frame-1 beats in a flow pass) for halo
columns outside the image, and frame-2 rows and columns outside the image
likewise.

Within a stripe the frame-1 stream carries ``HEIGHT`` rows of ``c`` beats,
row by row from the top, each row from west to east. Stripe column ``x``
(0 to ``c - 1``) and row ``y`` (0 to ``HEIGHT - 1``) name an input pixel.
The result stream carries ``HEIGHT`` rows of ``w`` beats per stripe, for
stripe columns 2 to ``w + 1``.

Rows above and below the image are not sent. The vertical filters clamp the
row index to the image instead, so row -1 and row -2 read row 0, and rows
``HEIGHT`` and ``HEIGHT + 1`` read row ``HEIGHT - 1``. The horizontal filters
need no clamp, since the halo columns cover them.

In a flow pass the frame-2 stream carries the coefficient window of each
stripe: ``HEIGHT + 12`` window rows of 32 beats. Window row ``j`` is image row
``j + oy - 6`` and window column ``k`` is image column ``48 s + ox - 8 + k``,
where ``(ox, oy)`` is the stripe offset. Beat ``b`` of a window row holds
window columns ``2 b`` and ``2 b + 1``.

Number formats and narrowing
----------------------------

Values are two's complement integers with an implied binary point, except
luma and the determinant constant LAMBDA, which are unsigned.

=================== ======= ================ =====================================
value               bits    fraction bits    range
=================== ======= ================ =====================================
luma                8       0                0 to 255, unsigned
coefficient         12      4                -2048 to 2047
prior flow, result  16      6                -512 to +511.984 pixels
stripe offset       10      0                -512 to 511 pixels
relative sample     10      6                -384 to 383 (-6 to +5.984 pixels)
=================== ======= ================ =====================================

Every narrowing uses one function, written ``rs(x, s, n)`` here: divide by
``2^s``, round to nearest with ties away from zero, then saturate to ``n``
signed bits. For ``s >= 1`` the rounded value is
``(x + 2^(s-1) - (x < 0 ? 1 : 0)) >>> s`` with an arithmetic shift. For
``s = 0`` only the saturation applies. Saturation clamps to
``-2^(n-1)`` and ``2^(n-1) - 1``.

Polynomial expansion
--------------------

The expansion fits ``f(x, y) = r + bx x + by y + rxx x^2 + ryy y^2 + rxy x y``
to each pixel's 5 by 5 neighbourhood with the separable binomial weight
``k0 = (1, 4, 6, 4, 1)`` over offsets ``t = -2 .. 2``. With the moment
kernels ``k1(t) = t k0(t) = (-2, -4, 0, 4, 2)`` and
``k2(t) = t^2 k0(t) = (4, 4, 0, 4, 4)``, the vertical pass forms, from the
five luma values ``p(t)`` of one column at rows ``y + t`` (clamped):

* ``v0 = sum k0(t) p(t)``
* ``v1 = sum k1(t) p(t)``
* ``v2 = sum k2(t) p(t)``

The horizontal pass then forms, from ``v0``, ``v1`` and ``v2`` of the
columns ``x + t``:

* ``q00 = sum k0(t) v0(t)``, ``q10 = sum k1(t) v0(t)``, ``q20 = sum k2(t) v0(t)``
* ``q01 = sum k0(t) v1(t)``, ``q11 = sum k1(t) v1(t)``, ``q02 = sum k0(t) v2(t)``

The weights sum to 256, their second moment is 256 and their fourth moment
640, so the least-squares solution decouples. The coefficients, with four
fraction bits, are:

=========== =============================================
coefficient definition
=========== =============================================
``rxx``     ``rs((q20 - q00) * 2731, 16, 12)``
``ryy``     ``rs((q02 - q00) * 2731, 16, 12)``
``rxy``     ``rs(q11, 4, 12)``
``bx``      ``rs(q10, 4, 12)``
``by``      ``rs(q01, 4, 12)``
=========== =============================================

The exact quadratic term is ``(q20 - q00) / 384``, which with four fraction
bits is a division by 24. The constant 2731 / 65536 stands for 1/24; it is
0.0014% high. For luma in 0 to 255 no coefficient saturates: ``|bx|`` stays
below 1531, ``|rxx|`` below 1021 and ``|rxy|`` at most 1148. The largest
``|q11|`` is 12 x 1530 = 18,360, reached at a full-contrast corner whose
diagonal quadrants are bright and dark, so ``q11`` is held in 16 bits like
``q10`` and ``q01``.

Gather and interpolation
------------------------

A frame-1 beat of a flow pass carries the pixel's coefficients ``c1``, its
prior flow ``(dx, dy)`` at this level's scale and the stripe offset
``(ox, oy)``. The gather samples frame 2 at the prior flow, relative to the
offset and clamped to the window's reach:

* ``ex = clamp(dx - 64 ox, -384, 383)`` and ``ey = clamp(dy - 64 oy, -384, 383)``,
  where the difference needs 17 bits before the clamp
* window column ``u = x + 6 + (ex >>> 6)``, fraction ``fx = ex & 63``
* window row ``j = y + 6 + (ey >>> 6)``, fraction ``fy = ey & 63``

The upper clamp is one step below six pixels, so the bilinear pair ``u``,
``u + 1`` lies in window columns ``x`` to ``x + 12`` and the pair ``j``,
``j + 1`` in window rows ``y`` to ``y + 12``. The four corner coefficient
sets ``c00 = W(j, u)``, ``c10 = W(j, u + 1)``, ``c01 = W(j + 1, u)`` and
``c11 = W(j + 1, u + 1)`` are combined for each of the five coefficients by
two linear interpolations with 6-bit weights:

* ``a0 = 64 c00 + fx (c10 - c00)``
* ``a1 = 64 c01 + fx (c11 - c01)``
* ``v  = 64 a0 + fy (a1 - a0)``
* ``c2 = rs(v, 12, 12)``

This equals the bilinear sum with the weights ``(64 - fx)(64 - fy)``,
``fx (64 - fy)``, ``(64 - fx) fy`` and ``fx fy``.

The relative sample ``e = (ex, ey)``, and not the raw prior flow, travels
beside the gather to the equation build. The linear mismatch is then formed
with the displacement at which frame 2 was actually sampled. With the raw
prior, a clamped pixel would add the clamped-off part of its flow on every
iteration and diverge.

The gather also counts the frame-1 beats of a pass whose relative sample was
clamped, in x, in y or in both. A beat is clamped when
``dx - 64 ox`` or ``dy - 64 oy`` lies outside -384 to 383, and it counts once.
Such a pixel sampled frame 2 at the edge of the window's reach, and its solved
flow is limited there. The count tells the driver how many pixels need
another pyramid level or iteration. It is read from the CLAMPED register
(interface document, Registers). The reference model computes the count of
each pass from its frame-1 beats.

Equation build
--------------

The build forms the pixel's 2x2 system from ``c1``, ``c2`` and ``e``. With
``A = (A1 + A2) / 2``, the quadratic matrices of the two frames, it uses
``M = 4 A`` in coefficient units:

* ``m11 = 2 (rxx1 + rxx2)``, ``m22 = 2 (ryy1 + ryy2)``, ``m12 = rxy1 + rxy2``

The linear mismatch ``4 db = 2 (b1 - b2) + M e`` with four fraction bits is

* ``r1 = 2 (bx1 - bx2) + rs(m11 ex + m12 ey, 6, 18)``
* ``r2 = 2 (by1 - by2) + rs(m12 ex + m22 ey, 6, 18)``

and the normal equations ``G = M^T M``, ``h = M^T r`` are

* ``G11 = m11^2 + m12^2``, ``G12 = m12 (m11 + m22)``, ``G22 = m12^2 + m22^2``
* ``h1 = m11 r1 + m12 r2``, ``h2 = m12 r1 + m22 r2``

Both carry the same scale (4096 times ``A^T A`` and ``A^T db``), so their
quotient is the displacement in pixels. The build narrows them with the
programmed ``BUILD_SHIFT`` value ``s``:

* ``g11 = rs(G11, s, 12)``, ``g12 = rs(G12, s, 12)``, ``g22 = rs(G22, s, 12)``
* ``f1 = rs(h1, s, 14)``, ``f2 = rs(h2, s, 14)``

The right-hand terms keep two more bits than the matrix terms, which holds
relative samples up to about four pixels at the matrix terms' full range
without saturation. Because ``e`` is relative to the stripe offset, the
right-hand terms stay small wherever the offset follows the motion.

Averaging
---------

The five fields ``g11``, ``g12``, ``g22``, ``f1`` and ``f2`` are averaged
over a separable binomial window of ``AVG_TAPS`` taps, 3 as built
(weights 1, 2, 1) or 5 (weights 1, 4, 6, 4, 1). The first synthesis gave
74,067 cells with 5 taps and 71,827 with 3, so 3 taps came nearer the
first estimate of 52,000 cells and were chosen. Throughput does not depend on the
choice. The vertical pass runs first,
with rows clamped as above, then the horizontal pass over stripe columns
``x - 2`` to ``x + 2`` (``x - 1`` to ``x + 1`` and rows ``y - 1`` to ``y + 1``
for 3 taps). For the output column ``x`` (2 to ``w + 1``) the full
two-dimensional sum ``T`` of weight times field is narrowed once, to two more
fraction bits than the input. The vertical sums are kept at full width:

* 5 taps: ``rs(T, 6, n)``; 3 taps: ``rs(T, 2, n)``
* ``n`` is 14 for ``g11``, ``g12``, ``g22`` and 16 for ``f1``, ``f2``

The results are written ``G11a``, ``G12a``, ``G22a``, ``h1a`` and ``h2a``.
Their saturation cannot trigger, since the largest sums fit, but the same
narrowing function is used.

Solve
-----

The solve computes ``(G + lambda I)``-style regularised displacements
relative to the stripe offset, then adds the offset back:

* ``det = G11a G22a - G12a^2 + LAMBDA``
* ``nx = G22a h1a - G12a h2a``, ``ny = G11a h2a - G12a h1a``

If ``det <= 0`` both relative results are zero. Otherwise the reciprocal of
``det`` is taken by normalisation, a 128-entry table and one Newton-Raphson
step:

1. ``k = floor(log2(det))`` (``det`` is below ``2^27``, so ``k <= 26``).
2. ``m = det << (27 - k)``, so ``2^27 <= m < 2^28``.
3. ``i = (m >> 20) & 127`` and ``r0 = T(i)``, with
   ``T(i) = floor((2^19 + 257 + 2 i) / (2 (257 + 2 i)))``, which is
   ``2^18 / (257 + 2 i)`` rounded half up (513 to 1020).
4. ``p = (m >> 11) r0`` and ``d = 2^27 - p``.
5. ``R = (r0 (d >> 10)) >> 10``, about ``2^(16 + k) / det``.
6. ``qx = rs(nx R, 10 + k, 16)`` and ``qy = rs(ny R, 10 + k, 16)``.

The results are ``dx' = rs(qx + 64 ox, 0, 16)`` and
``dy' = rs(qy + 64 oy, 0, 16)``, with the offset of the stripe that the pixel
belongs to. The table's relative error is below ``2^-9`` and the Newton step
squares it. The reciprocal is within ``2^-14`` of ``2^(16 + k) / det``, and
the quotient within two output steps of ``64 nx / det``.

A matrix term saturated by the build can make ``det`` negative although the
true matrix is positive definite. Such a pixel returns its stripe offset.
``BUILD_SHIFT`` must therefore be chosen so that the build rarely saturates;
the driver derives it from the contrast of the level.

Clocks and resets
-----------------

``clk`` clocks everything except the register file and the hclk side of the
crossings, which ``hclk`` clocks. The two clocks are asynchronous.

``rst_n`` passes through a synchronizer of two flip-flops (``ofe_reset_sync``)
for assertion and release alike. Its output is the only reset of the clk
domain, so every clk register resets synchronously and can be an ASAP7 scan
flip-flop, and the stream handshake outputs change only at a clk edge. The
register file takes ``ahb_hresetn`` directly as a synchronous reset.

Only control state is reset. Datapath registers are not.

Every clock gate's enable is ORed with its domain's reset, so a gated
register sees the clock while reset is asserted. The gate of the held
configuration is an exception, since the held copy has no reset (see
Crossings). The gate of the clamp count is another, because its count must
survive a core reset (see Clamp count). The clock gates' test enable is
``scan_en``.

Crossings
---------

Pass start crosses from hclk to clk as a four-phase request and acknowledge
with held data:

1. A START write loads the held copy of the configuration (``ofe_regs``) and
   sets a one-flop start pending bit. BUSY reads 1 from the next cycle.
2. One hclk cycle later the request flop rises, unless ``ahb_hresetn`` is
   asserted.
3. The core sees the synchronized request, drops its idle flag, clears its
   reset flag and both framing error flags, copies the held configuration,
   waits two clk cycles and raises acknowledge.
4. The register file clears the request when it sees the synchronized
   acknowledge, and the core drops acknowledge when it sees the request low.
5. At the end of the pass the core raises idle.

The held copy has no reset and is loaded only by a START that is accepted, so
it is stable whenever the request is open. A START is accepted only when BUSY
is 0.

Status crosses from clk to hclk through two-flop synchronizers
(``ofe_sync``): idle, acknowledge, the reset flag and the two framing error
flags. The core changes the reset flag, idle and the framing flags at least
two clk cycles before acknowledge, so the hclk side sees each change no later
than it sees acknowledge, at any clock ratio. The status synchronizers have
no reset, so ``ahb_hresetn`` leaves BUSY to follow the core's idle.

Equation of BUSY: ``BUSY = pending | request | ack_sync | ~idle_sync``.

The core's idle flag resets to 0 and rises in the first clk cycle after the
core leaves reset, unless a request is seen then. A request seen in that
first cycle was open during the reset: the core acknowledges it without
starting a pass and leaves its reset flag set, so the register file reports
ABORTED when BUSY falls.

A framing error flag is set in its stream unit by a framing error, copied by
the sequencer for the crossing, and held until the core takes the next start
request or enters reset. The register file therefore takes each synchronized
flag once per pass, and only after it has seen the acknowledge of that pass.
A live bit enables the take. It is set by the synchronized acknowledge, but only
while a pass that the register file accepted after its last reset is open,
and cleared by an accepted START or by ``ahb_hresetn``. A request
withdrawn by ``ahb_hresetn`` can still be acknowledged after the reset, and its
pass then runs to the end, but its flags are never taken. A seen register for each
flag keeps a flag that stays high from being taken again, so a W1C write or
``ahb_hresetn`` clears FRAME1_ERROR and FRAME2_ERROR until a later pass has a
framing error. A flag left high by the previous pass already reads low when
the live bit is set, by the order given above.

The clamp count also crosses from clk to hclk. It needs no synchronizer,
because it is stable whenever the register file loads it (see Clamp count).

Scan
----

Every flip-flop is an ASAP7 scan flip-flop (``SDFHx1``) with its scan enable
on ``scan_en``. The flow stitches them after placement into 16 chains from
``scan_in[i]`` to ``scan_out[i]`` of nearly equal length. Each chain takes
a band of the die with an equal share of the flip-flops, from south to north,
and runs east along the lower half of the band and back west along the upper
half, so that it starts and ends near the scan ports.

The scan flip-flop has only an inverted output, and each link runs from QN to
the next SI. A chain of odd length therefore returns the complement of what
was shifted in, and a chain of even length returns it unchanged.

A chain that holds hclk registers takes them first and passes to the clk
registers once, through a lockup latch (``DLLx1``, open while ``hclk`` is low).
No chain ends on a synchronizer flip-flop. In the shift mode ``scan_en`` is 1
and the tester runs both clocks at 100 MHz in phase.

Microarchitecture
-----------------

Units
~~~~~

========================= ======================================================================
module                    function
========================= ======================================================================
``ofe_regs``              AHB-Lite slave, registers, held configuration, hclk side of the crossings
``ofe_sequencer``         core start and idle, configuration capture, pass geometry, pipeline advance, entry tags, drain, stripe offsets
``ofe_stream_in``         two-entry skid buffer at a 128-bit input, beat counting, framing check
``ofe_stream_out``        three-entry output buffer at the 64-bit result port
``ofe_window``            frame-2 fill, eight window macros, fill release
``ofe_gather``            admission, position and clamp, bank addresses, crossbar, frame-1 delay line, output queue, clamp count
``ofe_interp``            bilinear interpolation of the five coefficients
``ofe_build``             matrix and right-hand terms and their narrowing
``ofe_average``           vertical window in the two averaging macros, horizontal window, luma rows in an expansion pass
``ofe_polyexp``           expansion sums and coefficients
``ofe_solve``             determinant, reciprocal, displacements, offset
``ofe_mult``              two-stage signed multiplier
``ofe_round_sat``         the narrowing function ``rs``
``ofe_clock_gate``        wrapper of the kit's integrated clock gate
``ofe_sync``              two-flop synchronizer
``ofe_reset_sync``        reset synchronizer
``ofe_regfile_128x64``    macro wrapper of the window register files
``ofe_ram_64x256``        macro wrapper of the averaging RAMs
========================= ======================================================================

Size
~~~~

The block is planned at about 61,000 standard cells and ten macros. The
first estimate was about 52,000 cells. The first synthesis with
``AVG_TAPS`` at 3 gave 71,827 cells, and carry-save multipliers brought the
frozen RTL to 60,720 (run R17). The estimate is exceeded mainly by the
gather, the build and the solve, whose multipliers and the gather's delay
line and queue are larger than planned (run R1). The specification's ceiling
of 104,000 cells stands.

Flow pass pipeline
~~~~~~~~~~~~~~~~~~

The gather never stalls. A pixel enters G1 only when the frame-1 port
register (the head of the frame-1 skid buffer) holds it, the window holds
every row that it can read, and the output queue has a place for it. From
then on it reaches the queue in fixed time.

======= =====================================================================
cycle   step
======= =====================================================================
admit   admission decision, registered into G1
G1      relative sample, clamp, window position and fractions
G2      bank addresses at the macros' read ports, fractions registered
G3      macro read, macro select by row bit 3, registered per bank
G4      crossbar from the four banks into the four corners, registered
G5      horizontal interpolation ``a0``, ``a1``
G6      vertical interpolation ``v``, registered as a sum and a carry
G7      final add of ``v``, round and saturate, written into the queue
======= =====================================================================

The pixel's coefficients ``c1``, its relative sample and its stripe column
travel beside the gather in a delay line of the same length. Measured from
the cycle in which the prior flow is in the frame-1 port register, the
interpolated coefficients are registered 8 cycles later, one cycle inside the
9-cycle bound. The queue after G7 has ten places. A pixel is admitted only
if the queue's occupancy plus the pixels in G1 to G7 is below ten, so the
queue never overflows when the rest of the core stops.

From the queue onwards the core advances on one registered enable, the
advance, which the sequencer computes and every unit receives as its own
register copy. All registers of a stage load on the advance, every stage
carries a valid bit, and the advance also enables each stage's clock gate.
The advance for the next cycle is 1 when there is work (the queue holds a
pixel, a valid pixel is anywhere in the core, or drain entries remain) and
the output buffer will have room even if no beat leaves in the current
cycle:

``occupancy + push_now + valid_next_at_last_stage <= 3``

where ``push_now`` is the last stage's emit bit under the current advance
and ``valid_next_at_last_stage`` is the emit bit that the last stage will
hold next cycle.

Entries and tags
~~~~~~~~~~~~~~~~

The sequencer forms each entry's tag as it enters the core pipeline, in the
same cycle as the advance:

============ ======================================================================
field        meaning
============ ======================================================================
valid        the stage holds an entry
drain        a drain entry: no input data, the vertical window repeats its newest row
first        the entry belongs to row 0: the vertical window stores it in every slot
col          stripe column, 0 to 51
emit         the entry completes an output pixel: row at least 2 and column at least 4
last         the completed output pixel is the stripe's last
odd          stripe number bit 0, which selects the stripe offset at the solve
============ ======================================================================

After the last input row of a stripe the sequencer enters two drain rows of
``c`` entries each. The output of image row ``r`` completes when the entry
of row ``r + 2`` (or the drain row in its place) reaches the averaging
window, and the output of stripe column ``x`` when the entry of column
``x + 2`` arrives. The drain rows therefore push the stripe's last two
output rows out, and the following bubbles push out the rest of the
pipeline, so no stripe waits for the next stripe's pixels.

Vertical window
~~~~~~~~~~~~~~~

Each of the two averaging macros holds the even or the odd stripe columns,
one 256-bit word per column pair index ``x >> 1``. A word holds four rows of
one column, oldest first. A valid entry of column ``x`` reads its word from
macro ``x & 1`` in one stage and writes the updated word back in the next,
while the other macro serves column ``x + 1``. An entry of row 0 writes its
value into all four slots. A drain entry writes its newest slot again as the
new row. The five taps of the entry are the four stored rows and the new
value, which gives the clamped window above. With three averaging taps the
flow pass weights the three stored rows before the new one, so the output of
row ``r`` still completes with the entry of row ``r + 2``. The macro's read data holds
from a read to the next read, so a stall between the read and the write
loses nothing.

A narrow last stripe can have an odd number of columns. The write of a row's
last column and the read of the next row's column 0 would then meet in the
even macro in one cycle, so column 0's word is kept in flip-flops instead of
the macro.

In a flow pass the word holds the five fields (64 bits a row). In an
expansion pass it holds luma (8 bits a row), and the averaging unit passes
the five vertical luma taps to the expansion unit.

Window
~~~~~~

The window holds 16 rows of 64 columns of frame-2 coefficients, one pixel per
64-bit word. Four banks are selected by row and column parity, so the four
corners of every bilinear sample lie in four different banks and each bank
does one read per cycle. Each bank has two macros, chosen by row bit 3, and
the word address is row bits 2:1 followed by column bits 5:1. Rows are kept
modulo 16.

A frame-2 beat writes window columns ``2 b`` and ``2 b + 1`` of one row into
the two banks of that row's parity. Window row ``j`` may be written only
when every pixel that could read the row it replaces, ``j - 16``, has left
the macro read stage: pixel row ``y`` reads window rows ``y`` to ``y + 12``,
so row ``j`` waits until the last pixel of row ``j - 16`` was admitted at
least 9 cycles before. Pixel row ``y`` is admitted only once window rows 0
to ``y + 12`` are complete. A stripe's window is released as a whole 9
cycles after its last pixel was admitted, and the fill of the next stripe
starts then.

These rules hold in clock cycles only because the gather never stalls.

Expansion pass pipeline
~~~~~~~~~~~~~~~~~~~~~~~

In an expansion pass the frame-1 port register is the entry source. Each
luma pixel goes through the vertical window, the vertical sums ``v0``,
``v1`` and ``v2``, a five-column horizontal window and the coefficient
formulas above, and leaves through the same output buffer. The same tags,
drain rows and advance apply.

Output buffer
~~~~~~~~~~~~~

The output buffer holds three beats, the first of which is the output
register on the pins. ``m_axis_out_tready`` is the only stream input without
a pin register: it decides in the same cycle whether the beat on the pins
has left and loads the output register.

Clamp count
~~~~~~~~~~~

The clamp count is a 24-bit counter in the clk domain, kept in
``ofe_gather`` beside the clamp. It increments in each cycle in which G1
holds a beat whose unclamped relative sample (``sample_x`` or ``sample_y``,
17 bits in units of 1/64 pixel) lies outside -384 to 383. The counter only
observes G1 and adds nothing to the pipeline, and the gather latency stays 8
cycles.

The counter is cleared by the pass start, the one-cycle pulse that goes with
the rise of acknowledge, and by nothing else. The core reset does not clear
it, and the count is frozen from the end of a pass until the next accepted
START leads to a pass start. Its clock gate is enabled by the pass start or
by a clamped beat in G1. Unlike every other clk gate, this enable
deliberately leaves out the core reset. A reset term would clock the counter
while the core is in reset and change the count of a finished pass before the
register file loads it.

The register file loads CLAMPED from the count on the hclk edge that sets
DONE, loads 0 on the edge that sets ABORTED, and holds it otherwise. Its
clock gate is enabled on those edges and by ``ahb_hresetn``, which resets
CLAMPED to 0. CLAMPED therefore always belongs to the pass that STATUS
reports.

The count crosses from clk to hclk without a synchronizer. When the register
file sets DONE, the core has been idle for the two hclk cycles of the idle
synchronizer. The core starts no pass before the next START, which the
register file accepts only after that edge, and a core reset in this interval
leaves the count as it is. The count is therefore stable when it is loaded,
and the path is a qualified crossing under the one-clk-period bound that
applies to every path between the two clocks.

Frame budget
------------

While every stream is ready, a flow pass whose stripes have 32 or more input
columns takes ``S (c HEIGHT + 427) + 138`` cycles from its first input beat
to its last result beat. Most of the 427 cycles of each stripe are the window
fill of 13 rows of 32 beats before the stripe's first pixel, plus the 9-cycle
release of the previous stripe. The testbench's workload pass of 96 x 24
pixels (two stripes) takes 3,488 cycles, which it reports as 496 cycles a
stripe beyond the frame-1 beats (``stripe_overhead_cycles``). At the three
levels the stripes are full, with ``c = 52``:

========= =========== ======== ===============
level     image       stripes  cycles a pass
========= =========== ======== ===============
0         1920 x 1080 40       2,263,618
1         960 x 540   20       570,278
2         480 x 270   10       144,808
all                            2,978,704
========= =========== ======== ===============

A 1080p60 frame at 1.125 GHz has 18,750,000 cycles. The expansion passes of
the new frame at the three levels take no more than one flow iteration over
the three levels, since their overhead is the drain alone. That leaves
15.77 million cycles, or five warp-solve iterations at every level with
about 0.88 million cycles to spare.

Physical plan
-------------

Floorplan
~~~~~~~~~

The outline is a 2:1 rectangle with its long edge south. Its core holds the
cells and the ten macros at 47% utilisation, sized from the synthesis with
scan flip-flops and fixed at RTL freeze. With 9,138 um2 of cells after scan
replacement (60,730 cells, run R5) and 5,359 um2 of macros (eight of
8.36 x 33.6 um and two of 33.25 x 46.8 um), the core needs 30,845 um2, which
is 250.56 by 123.12 um on the placement grid. A margin of 2.16 um gives a
die of 254.88 by 127.44 um. The first estimate of 230 by 115 um assumed
52,000 cells at 0.13 um2 each; the floorplan script scales its macro
positions to the real core. The floorplan keeps this die for later
netlists. Revision 1.3 has 9,122.5 um2 of cells after scan replacement,
which fill the core to 46.9% (run R29).

Data enters on the south edge and flows west to east. The frame-1 and
frame-2 pins are packed from the west end of the south edge in the DMA's
order, and the result pins follow at the east end. The eight window macros
sit in a cluster over the frame-2 pins, as four pairs in two rows, each pair
facing its logic across a channel with one macro mirrored. The crossbar and
interpolator lie between the two pair columns, so every read net stays well
under 120 um. The gather's address logic lies west of the cluster and the
queue and build east of it. The two averaging macros stand side by side along
the north edge at the east end, pins facing west. The averaging, expansion
and solve logic fill the south-east below them, next to the result pins. The
register file and the hclk logic sit in the north-west corner by their pins.
Channels between macros get soft placement blockages.

The clock enters on the west edge. The RTL's clock gates are cloned
after placement so that each clone drives at most 16 registers of one
placement cluster, spread over no more than 40 um of half perimeter, which
keeps the clock-pin slew under 60 ps at the typical corner. One tree is built
over the clones and the ungated registers. The ungated registers of each leaf of that tree sit behind a
buffer of their own, which stands in for the gate delay.

The hclk tree is small and would reach its registers about 200 ps before clk
reaches its own. In the shift mode both clocks come from one tester clock in
phase, so a chain of buffers at the hclk root brings the mean hclk arrival to
between 20 ps ahead of the clk mean and 10 ps after it. A later hclk would
cost hold at the hclk registers that start the scan chains, whose inputs are
timed from the clk mean. The flow also drops the functional mode's hold
exceptions between the two clocks, so that hold repair covers the paths
between them.

The macros' clock pins are held out of the tree builder and get a buffer each
after the tree is built. Each buffer is fed from the nearby tree net that
brings the macro's clock nearest to 20 ps ahead of the mean register
arrival. That covers part of the macros' 50 ps hold and helps the read path.

The finished trees must meet the targets below. Arrivals are late rising
arrivals at SS with the block's own extraction and the functional
constraints. The insertion limit keeps the block's share of an SoC path's
clock pessimism small, since 5% of 350 ps is under 18 ps.

===================================== ======================================
quantity                              target
===================================== ======================================
mean ``clk`` arrival at the registers at most 350 ps
``clk`` skew over the registers       at most 100 ps, latest minus earliest
mean ``hclk`` arrival                 20 ps before to 10 ps after the ``clk``
                                      mean
each macro clock pin                  ahead of the ``clk`` register mean
===================================== ======================================

The power grid has M1 and M2 rails, M5 and M6 straps, and M7 straps that are
the block's supply pins and meet the SoC's M8 straps from above. Signals
route on M2 to M7.

The block's M7 straps run north-south, a VDD and a VSS strap in each 21.6 um
of width. The SoC's M8 straps run east-west over the block at the same pitch,
VDD at y = 5.4 + 21.6 k um and VSS at y = 16.2 + 21.6 k um from the block's
lower edge. Static IR drop is computed with the supply fed at every crossing
of an M8 strap with an M7 strap of the same net, and must stay within 3% of
the supply on each rail.

Timing budget
~~~~~~~~~~~~~

Setup closes at the slow corner (SS, 0.63 V, 100 C) with 5% on-chip
variation and 25 ps of uncertainty on ``clk``, leaving about 760 ps of logic
per stage. Hold closes at the fast corner with 8 ps. Stream inputs arrive
355 ps after the clock and outputs are due 400 ps before the next edge, so
every stream data and valid signal has a register at the pin, and
``m_axis_out_tready`` has about 500 ps to load the output register. AHB-Lite
signals have 1.25 ns each way against ``hclk``. The macros have only a
typical timing view, so their 218 ps read is derated by 10%.

Inside the block every hold check keeps at least 10 ps at every corner on the
block's own extraction. Flat timing of the block inside the SoC can read hold
a few picoseconds worse than the block alone, so a path that only just meets
here could fail at the top. The hold stage of the flow therefore puts a
buffer in front of each endpoint under 12 ps and routes the touched nets
again, then extracts and times the block. It repeats this for up to three
rounds while any hold check is under 11 ps, and the flow stops with an error
if one still is.
