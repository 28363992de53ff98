R5 and R6: carry-save multipliers, then timing repair
=====================================================

After R4 the worst paths were the first stage of every multiplier (booth
decode, buffer trees on the select lines, a compressor tree and a
carry-propagate add, about 1,000 ps) and the interpolator's G5 sum with
fraction bits that fanned out to about 180 loads. The RTL at commit 2409dbf
registers each product in carry-save form after the compressor tree and adds
once in the second stage, keeps one registered copy of the fractions per
coefficient, and registers the interpolator's vertical sum as a sum and a
carry. The design fell from 71,827 to 60,730 cells.

R5 is ``make ci`` on that RTL at commit 6f7f61d (8 threads). The die came out at 254.88 by
127.44 um with the core at 46.99% utilisation::

  clk   worst setup slack    -32.0 ps  TNS    -1540.6 ps  endpoints 20185
  hclk  worst setup slack    611.9 ps  TNS        0.0 ps  endpoints 312
  unconstrained endpoints 0
  unmatched constraints 0

R6 is ``make resize`` on the R5 placement: ``repair_timing`` on LVT and RVT
only, then detailed placement. It resized 112 cells (77 of them by a Vt
swap), inserted 10 buffers and left no failing endpoint::

  clk   failing endpoints      0  TNS        0.0 ps
  worst setup slack 8.8 ps
  SLVT share 0.0 % of core cells (cap 32)

The worst remaining path runs from a fraction copy in the gather into G5 of
the interpolator.

======= =========== ============ ========== ========
run     cells       clk WNS (ps) TNS (ns)   SLVT
======= =========== ============ ========== ========
R4      71,696      -148.9       -32.4      0%
R5      60,730      -32.0        -1.54      0%
R6      60,730 + 11 +8.8         0          0%
======= =========== ============ ========== ========

Not run: the clock tree (clocks are ideal), hold at the fast corner,
global routing and the window read-net length. These slacks are placement
estimates; the macros' timing rests on their typical-only views and is an
estimate.
