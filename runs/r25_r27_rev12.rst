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

R27 started as ``make gds views THREADS=12`` in a clean clone of 33f5988
(frozen outline and the slew split) with an empty build folder. The die
came out at 254.88 x 127.44 um with the core 47.16% full at the floorplan.
Setup was +3.3 ps after resize, +8.0 ps after the clock tree, -30.5 ps at
global route (no overflow) and +50.9 ps after the routed design's flavour
swaps. The hold stage's first round inserted 302 buffers and split no net,
but detailed routing stopped after 1 h 3 min::

  [ERROR DRT-1231] Pin u_gather.g3_ex\[1\]_reg/SI does not have access point

The pin's own net had not been touched. Commit 5a1b7ad makes the stage list
such a pin, destroy the wires of its cell's nets as well and run the round
again. It was pulled into the clone, and ``make gds views THREADS=12`` went
on from the hold stage, every earlier stage being up to date. The listed pin
routed at the second attempt, and the stage needed all three rounds::

  hold_check: round 1, worst hold 5.78 ps at u_window.u_bank00_hi.u_macro/wdata_in[9], check 11.0 ps, setup 50.88 ps, 0 pins over 300 ps of slew: under
  hold_check: round 2, worst hold 8.44 ps at u_window.u_bank00_hi.u_macro/wdata_in[14], check 11.0 ps, setup 50.88 ps, 0 pins over 300 ps of slew: under
  hold_check: round 3, worst hold 12.01 ps at u_gather.entry_ey[2]_reg/SI, check 11.0 ps, setup 50.88 ps, 0 pins over 300 ps of slew: ok

with 302, 23 and 11 buffers. Each round again moved the macro data inputs
that the round before had just brought over 12 ps, which is what the
check is there for. Sign-off then ran on that database at commit 5a1b7ad:
``signoff run signoff/sealskin_ofe.toml --release -j 10`` with the feed
point comparison of ``make signoff`` before it (equal) and the project's own
checks beside it.

The first release sign-off of R27 (20 min 8 s at 10 cores) passed 29 checks,
faults 13 of 13 among them, and failed ``record`` alone::

  fail setup_slack_ns: 0.05088, recorded as 0.028172 (within 0.0178)

Setup had moved by more than 2% of the period, the better way, so
``signoff run --only slack --record`` on the same database renewed the
setup and hold figures of ``signoff.csv`` (3727e6d), and the release
sign-off ran again on that commit (15 min 47 s at 14 cores)::

  PASS  faults       13 of 13 items passed, 151 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sealskin_ofe: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The project's own checks on R27's database passed but for two items::

  FAIL clock_latency clk min 271.6 max 325.5 mean 297.8 ps at 9484 registers, hclk min 302.5 max 313.1 mean 308.3 ps at 170 registers, late arrivals at SS, parasitics from build/flow/views/sealskin_ofe_slow.spef, clk mean limit 350 ps, hclk mean +10.5 ps from the clk mean (hclk mean +10.5 ps from the clk mean, outside -20 to +10 ps)
  FAIL slow    ahb_in     setup block   761.8 model   757.5 difference   -4.4   hold block    41.3 model    46.5 difference   +5.2

Both stand in ``signoff/pending``. The first run of ``check_layout`` failed
every clock item because it read the slow SPEF while the view stage was
still writing it; the run after the views had been written is the one
above. Sign-off's worst hold, 10.10 ps at FF from ``s_axis_ref_tdata[86]``,
lies 1.9 ps below what the hold stage's check read (12.01 ps), where R26
had read 0.6 ps the other way. Input-port paths are timed with sign-off's
port driver and budgets, which the flow's check does not use, so its 1 ps
allowance is not enough for them. The block still keeps 10 ps.

============================ ============ ============ ============
figure                       R21 (1.0)    R26          R27
============================ ============ ============ ============
synthesized cells            60,720       61,080       61,080
die                          254.88 x     255.42 x     254.88 x
                             127.44 um    127.71 um    127.44 um
setup (SS, sign-off)         +43.3 ps     +28.2 ps     +50.9 ps
hold (sign-off, worst)       +10.6 ps     +12.17 ps    +10.10 ps
hold stage buffers           51           283          336
pin slew, worst              0.282 ns     0.331 ns     0.283 ns
clock pin slew (TT)          38.5 ps      41.4 ps      39.3 ps
SLVT share                   2.7%         n/a          4.0%
wire                         365,114 um   375,340 um   370,658 um
power (TT)                   103.3 mW     103.3 mW     103.2 mW
IR drop, worst rail          2.28%        2.35%        2.27%
window read net, worst       67.1 um      n/a          80.7 um
scan chains                  599 to 600   n/a          603 to 604
============================ ============ ============ ============

Not done: R27 is not one ``make signoff`` from a clean clone. Its flow
stages up to the setup ECO ran at 33f5988 and the rest at 5a1b7ad, whose
flow inputs differ only in the hold stage, and sign-off and the own checks
were run one by one as ``make signoff`` runs them. The layout picture is
R27's (``make picture``).
