R25 to R27: revision 1.2
========================

Revision 1.2 carries the clamp count of revision 1.1 in the mainline RTL,
with ``q11`` of the expansion widened to 16 bits and the framing bits of
STATUS taken once per pass. It is laid out by the full flow from its RTL, not
by an ECO. Every run used ``make gds views`` and then sign-off.

Widths
------

Before the layout, every arithmetic register and net of the RTL was compared
with the range that the specification's formulas reach for legal input
(luma 0 to 255, any value of the 12-bit coefficient, 16-bit flow and 10-bit
offset fields, WIDTH and HEIGHT 1 to 2047, SHIFT 0 to 31, LAMBDA 0 to
2^24 - 1). The ranges were derived exactly where the terms are independent
linear forms and by interval bounds elsewhere, checked by driving the
reference model, and the reciprocal of the solve over all 2^16 mantissas.
Only ``q11`` overflowed. A few signals reach their type's limit exactly and
fit: the gather's sample position (65535), the interpolation's ``a0`` and
``a1`` (-131072) and ``v`` (-8388608), the build's ``a11`` and ``m12``
(-4096), the solve's scaled offset (-32768). The largest determinant is
83,820,559, below the specification's 2^27. A flow case with every field at
its extreme matched the model bit for bit. The script that did this was a
one-off and is not kept in the repository.

R25: first layout
-----------------

R25 ran in the working checkout at commit aab474d (the RTL of the two
repairs and the new hold stage) at 8 threads. Synthesis gave 61,090 cells
against 60,720 for release 1.0. Setup was -32.0 ps at placement, +9.6 ps
after resize, -24.0 ps at global route with no overflow, and +39.2 ps after
the routed design's flavour swaps. The hold stage needed two rounds::

  eco_hold: round 1, 231 endpoints under 12 ps, 0 left for lack of setup slack
  hold_check: round 1, worst hold 6.72 ps at u_window.u_bank01_hi.u_macro/wdata_in[3], check 11.0 ps: under
  eco_hold: round 2, 48 endpoints under 12 ps, 0 left for lack of setup slack
  hold_check: round 2, worst hold 11.33 ps at u_window.u_bank01_hi.u_macro/wdata_in[6], check 11.0 ps: ok

The first round's buffers were timed before their nets were routed again,
as the stage did in every earlier run. Routing them moved the macro input
from above 12 ps to 6.72 ps, which is the fault that left a rebuild of
revision 1.1 at 9.16 ps. The extraction after each round caught it here.

R26: clean clone and a recording sign-off
-----------------------------------------

R26 ran ``make gds views THREADS=8`` in a clean clone of 00ae073 with an
empty build folder (1 h 21 min, 27.1 GB), beside the end of R25. Its
databases equal R25's byte for byte through ``eco.odb`` and part in the hold
stage's incremental route, as R20 and R21 did: the same 231 buffers read
5.38 ps after the first round, and the second round put 52 buffers where R25
put 48 (11.53 ps).

``signoff run --record`` on R26's database (15 min at 14 cores) passed 27
checks, faults 13 of 13 and mutants among them, and failed two::

  fail slew/func/FF: 24 pins over; worst _105429_/B 0.3311 ns (at most 0.32), _105424_/A2 0.331 ns (at most 0.32)
  fail die_area_um2/max: 32620 (at most 32483)

The outline had moved. The floorplan sized the die from the netlist at 47%
utilization, and revision 1.2's larger netlist gave 255.42 x 127.71 um where
the outline was fixed at 254.88 x 127.44 um at RTL freeze. The floorplan now
takes the frozen die height from the configuration and lets the utilization
follow (47.2% with revision 1.2's netlist).

The slew fault is one net: a ``BUFx10`` in the SL flavour driving the
select of 101 AND-OR gates of the output buffer's middle register. The flow
read 316 ps at FF after its routed-design swaps, which could do no more
since the driver was already the fastest flavour, and sign-off read 331 ps.
The hold stage now also splits every net over 290 ps at either corner,
giving the far half of its loads a ``BUFx12f``, and its check fails a round
while any pin is over 300 ps or setup is negative.

The recording run wrote R26's figures to ``signoff.csv`` (setup +28.2 ps,
hold +12.17 ps, 103.29 mW, 61,080 cells, 375,340 um of wire), which the
release run compares against. The die and core areas in that row are the
moved outline's and lie 0.4% above the frozen one.

R27: release
------------

R27 is ``make gds views THREADS=12`` in a clean clone of 33f5988 (frozen
outline and the slew split) with an empty build folder, then, after commit
ef9ba65 (the record row) was pulled into the clone, ``make signoff
THREADS=12 SIGNOFF_ARGS=--release``, whose flow stages were up to date.
