R14 to R16: clean rebuild and a hold ECO
========================================

R14 rebuilt every stage from an empty build folder on a new machine with the
flow of commit 6912656 (8 threads, ``make signoff THREADS=8
SIGNOFF_ARGS=--record``). Every stage gave the same figures as R13: setup
-12.6 ps and hold +8.7 ps at global route, 0 violations after detailed
routing, 364,704 um of wire, and sign-off ended with ``SIGNOFF PASS`` and
the same worst paths. The stages took 58 minutes, sign-off 14 and the own
checks 2, so about 1 h 15 min in all on this machine.

Cause
-----

R13 and R14 both signed off with a worst hold slack of +0.8 ps::

  hold/func/FF    0.000828 ns (at least 0), u_average.out_luma[27]_reg/QN to u_average.out_luma[10]_reg/SI
  hold/func/TT    0.005991 ns (at least 0), u_average.out_luma[27]_reg/QN to u_average.out_luma[10]_reg/SI
  hold/shift/SS   0.007758 ns (at least 0), u_sequencer.core_error_ref_reg/QN to u_regs.u_error_ref_sync.meta_reg/D

The block is timed flat at the SoC top, where the sign-off tool's notes on
closing report internal hold paths reading 4 to 6 ps worse than in the block
alone. Global-route repair left every hold path at +8.7 ps or more on its
own estimate (R14's ``groute_timing.rpt``), and the extracted routes then
took the worst one, a Q pin that drives the next SI pin over a short wire,
to +0.8 ps.

Fix
---

A new stage, ``flow/eco_hold.tcl``, runs after the threshold-voltage ECO on
its database with the extracted routes. It finds every endpoint with less
than 10 ps of hold slack, puts a ``BUFx2_ASAP7_75t_R`` in front of each one
whose setup slack is at least 60 ps, legalizes the new cells with all other
cells locked, removes the wires of the nets it touched and routes them
again (incremental global route, then detailed route). On R14's database::

  worst slack min -0.7        (flow constraints, scan_en free, before the buffers)
  eco_hold: 49 endpoints under 10 ps, 0 left for lack of setup slack
  eco_hold: 49 buffers inserted
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 01:39:38, elapsed time = 00:14:03, memory = 23431.88 (MB), peak = 25519.14 (MB)

The first pass of detailed routing left 147 markers, and the later passes
cleared them. A separate extraction of the result read
+10.1 ps worst hold and +36.1 ps setup with the flow constraints.

R15 reran the flow from this stage on (eco_hold, final, GDS, views), then
sign-off and the own checks, with the flow of commit 1578f9a. Sign-off
(1.6d, 8 cores, 17 minutes) ended with ``SIGNOFF PASS``::

  hold/func/SS    0.03255 ns (at least 0), u_gather.g4_bank[2][51]_reg/QN to u_gather.u_interp.g_coefficient[4].sum_q[12]_reg/SI
  hold/func/TT    0.019462 ns (at least 0), u_gather.g3_ey[4]_reg/QN to u_gather.g4_ey[4]_reg/D
  hold/func/FF    0.010874 ns (at least 0), u_average.entry_tag_q[10]_reg/QN to u_solve.nx_cross[10]_reg/SI
  hold/shift/SS   0.024727 ns (at least 0), scan_in[11] to u_regs.error_ref_sync_reg/SI
  SIGNOFF PASS sealskin_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============== ============ ============
figure          R14          R15
=============== ============ ============
setup (SS)      +36.1 ps     +36.1 ps
hold (FF)       +0.8 ps      +10.9 ps
hold (TT)       +4.8 ps      +16.2 ps
hold (SS)       +7.8 ps      +24.7 ps
pin slew (FF)   0.302 ns     0.302 ns
placed cells    70,050       70,099
cell area       10,175 um2   10,179 um2
wire            364,704 um   365,247 um
power           103.3 mW     103.3 mW
IR drop         2.28%        2.28%
=============== ============ ============

The own checks pass on R15's database: SLVT 2.7%, clock gating 97.1%,
utilization 50.37% with macros, pins, window read nets 67.1 um worst, clk
skew 59.7 ps over the registers, every macro 21 to 43 ps ahead of the
register mean, 16 chains of 599 or 600, the shift simulation of the routed
netlist and the four-state reset check.

R16 then ran ``make signoff`` at commit e7c3940 from an empty build folder,
so that every stage, this one included, came from the committed files. It
took 1 h 27 min on 8 threads, inserted the same 49 buffers, and sign-off and
the own checks gave R15's figures (wire 365,248 um) with ``SIGNOFF PASS``.

Not checked: flat timing of the block inside an SoC top, for which no top
exists here, so the 10 ps margin rests on the tool notes' figure rather than
on a measurement of this block.
