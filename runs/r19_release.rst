R18 and R19: closure against the locked outline, and the release run
======================================================================

The locked limits now hold the outline as a goal on ``die_area_um2``
(32,481 to 32,483 um2). R18 and R19 each rebuilt every stage from an empty
build folder at 8 threads and signed the block off against those limits.

R18 ran ``make signoff`` at commit 6080624, which reads each Liberty file
once and hashes only the pin order in the floorplan stage. Synthesis gave
the netlist of R17 (same SHA-256 of ``synth.v``) and the floorplan and grid
databases were byte for byte those of R17. It ended with ``SIGNOFF PASS``
(29 passed) and every own check passing. It had no planted faults yet.

R19 is the release run. It was made from a clean clone of commit e2787cf,
which adds the planted faults, the frame-1 pacing check of the testbench,
the placement stage with its mirroring pass in a second process, the new
hand-off views and the timing model read-back. The first ``make signoff
SIGNOFF_ARGS="--release --record"`` rebuilt every stage and then stopped at
the sign-off command, which takes no record in a release::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

That invocation's own checks and read-back passed on the new database. A
second ``make signoff SIGNOFF_ARGS=--release`` in the same clone found
every stage up to date and ran the release sign-off and the own checks::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 94 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sealskin_ofe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_layout: all passed on build/flow/final.odb
  check_scan: all passed
  ok scan_shift chains 16 lengths 599..600
  XCHECK PASS: control outputs known for 200 cycles after reset
  check_model: all passed within 5.0 ps, slacks in ps

The build took 82 min 25 s and the release sign-off with the own checks
20 min 49 s. The record check compared R19 with R17's figures. A separate
``signoff run signoff/sealskin_ofe.toml --record`` on the same database and
commit then passed (29 passed) and wrote ``runs/signoff.csv``, which now
holds R19's figures.

The goals were judged on the final database::

  die_area_um2/min 32482 (at least 32481)
  die_area_um2/max 32482 (at most 32483)
  hd_flow_pass_cycles 2.2662e+06 (at most 2.3e+06)

Each planted fault failed the bench run named in its entry::

  gather_late caught by bench:run/test=flow_reach,seed=3: %Error: ofe_gather.sv:586: ... gather latency is not 8 cycles
  gather_late_retimed caught by bench:run/test=workload: BENCH FAIL at 2920.365 ns: flow_work pass without stalls: frame-1 stripe 0 row 0 column 12 taken 2 cycles late
  fill_early caught by bench:run/test=flow_reach,seed=3: %Error: ofe_gather.sv:574: ... fill write to a window row that a pixel can still read
  raw_prior_flow caught by bench:run/test=flow_reach,seed=3: BENCH FAIL at 771.652 ns: flow_reach result 0 (stripe 0 row 0 column 0): ...
  tready_idle caught by bench:run/test=exp_narrow,seed=1: BENCH FAIL at 75.565 ns: frame-2 tready is 1 with no beat due ...
  busy_no_idle caught by bench:run/test=ahb_reset,seed=8: BENCH FAIL at 899.050 ns: STATUS after ahb_hresetn during a pass: ...
  regs_reset_sync caught by bench:run/test=ahb_reset,seed=8: BENCH FAIL at 31.550 ns: ID read in the first cycle after reset gives 00000000

The placement of R19 is byte for byte that of the two split runs in
``placement_repeat.rst`` (19,272 instances mirrored). The margins that the
specification keeps were held: setup is positive at every corner and every
hold check keeps at least 10 ps::

  setup/func/SS  0.043332 ns (at least 0), u_gather.g5_fraction_x[15]_reg/QN to u_gather.u_interp.g_coefficient[2].a1[16]_reg/D
  hold/func/FF   0.010636 ns (at least 0), u_gather.g2_c1[6]_reg/QN to u_gather.g2_c1[5]_reg/SI
  hold/func/TT   0.019342 ns (at least 0), u_gather.g3_ey[4]_reg/QN to u_gather.g4_ey[4]_reg/D
  hold/shift/TT  0.01661 ns (at least 0), scan_in[11] to u_regs.error_ref_sync_reg/SI

===================== ============ ============ ============
figure                R17          R18          R19
===================== ============ ============ ============
setup (SS)            +44.8 ps     +42.8 ps     +43.3 ps
hold (FF)             +10.6 ps     +10.3 ps     +10.6 ps
hold (TT)             +16.9 ps     +17.2 ps     +16.6 ps
hold (SS)             +25.1 ps     +25.3 ps     +25.3 ps
hold ECO buffers      53           52           51
pin slew, worst       0.282 ns     0.282 ns     0.282 ns
clock pin slew (TT)   39.2 ps      38.7 ps      38.5 ps
clk port skew (SS)    18.6 ps      18.5 ps      18.7 ps
logic cells placed    70,103       70,102       70,101
SLVT share            2.7%         2.8%         2.7%
cell area             10,179 um2   10,179 um2   10,179 um2
wire                  365,072 um   365,131 um   365,109 um
power (TT)            103.3 mW     103.3 mW     103.3 mW
IR drop, worst rail   2.29%        2.28%        2.28%
clk mean insertion    299.9 ps     299.7 ps     299.8 ps
clk skew, registers   59.0 ps      58.8 ps      59.1 ps
die area              32,482 um2   32,482 um2   32,482 um2
===================== ============ ============ ============

The hold figures at TT and SS are the lower of the two modes. Global
routing ended with no overflow and detailed routing with no violation in
both runs. The chains came out as before, 16 of 599 or 600 flip-flops with
four lockup latches.

Not done in these runs: a second release run to show that the later stages
repeat as the placement stage now does.
