R17: a second rebuild from an empty build folder
================================================

R17 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit ff314c9
from an empty build folder, with the flow files unchanged since R16. It
took 1 h 29 min, with a CI run of 12 minutes beside it for part of that
time, and ended with ``SIGNOFF PASS`` (signoff 1.6d) and every own check
passing, the new clock-latency limits included.

Synthesis gave the same netlist as R16 (same SHA-256 of ``synth.v``), and
global placement gave the same wire length. The two runs part at the
detailed placer's mirroring step, which is not repeatable at a fixed thread
count::

  R16  [INFO DPL-0020] Mirrored 19273 instances
       [INFO DPL-0022] HPWL after           266761.9 u
  R17  [INFO DPL-0020] Mirrored 19276 instances
       [INFO DPL-0022] HPWL after           266762.0 u

Every later stage then worked on a slightly different placement. The
results stayed within a few picoseconds of R16, so the sign-off margins do
not depend on one lucky placement::

  setup/func/SS   0.044776 ns (at least 0), u_gather.g5_fraction_x[15]_reg/QN to u_gather.u_interp.g_coefficient[2].a1[16]_reg/D
  hold/func/FF    0.010584 ns (at least 0), u_gather.g2_c1[6]_reg/QN to u_gather.g2_c1[5]_reg/SI
  hold/func/TT    0.019383 ns (at least 0), u_gather.g3_ey[4]_reg/QN to u_gather.g4_ey[4]_reg/D
  hold/shift/SS   0.025128 ns (at least 0), scan_in[11] to u_regs.error_ref_sync_reg/SI
  SIGNOFF PASS sealskin_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

===================== ============ ============
figure                R16          R17
===================== ============ ============
setup (SS)            +36.1 ps     +44.8 ps
hold (FF)             +10.9 ps     +10.6 ps
hold (TT)             +16.2 ps     +16.9 ps
hold (SS)             +24.7 ps     +25.1 ps
hold ECO buffers      49           53
pin slew, worst       0.302 ns     0.282 ns
clock pin slew (TT)   39.2 ps      39.2 ps
clk port skew (SS)    18.3 ps      18.6 ps
logic cells placed    70,099       70,103
SLVT share            2.7%         2.7%
cell area             10,179 um2   10,179 um2
wire                  365,248 um   365,072 um
power (TT)            103.3 mW     103.3 mW
IR drop, worst rail   2.28%        2.29%
clk mean insertion    299.6 ps     299.9 ps
clk skew, registers   59.7 ps      59.0 ps
===================== ============ ============

The hold figure at TT is the lower of the two modes. Global routing ended
with no overflow on any layer and detailed routing with 0 violations after
the hold ECO. The chains came out as in R16, 16 of 599 or 600 flip-flops
with four lockup latches.

``runs/signoff.csv`` now holds R17's figures, and the README's figures name
this run.
