R11: second full pass
=====================

R11 rebuilt the design from synthesis with the fixes that R10 called for
and ran the whole sign-off again. The flow scripts are those of commit
d8b45f4 (8 threads, ``make gds views``, then ``make signoff`` with
``SIGNOFF_ARGS=--record``).

Changes from R10
----------------

- Synthesis maps the delay lines' inferred memories to registers right
  after ``proc``. Yosys had merged their write ports first, so words such as
  ``u_solve.tag_q[0]`` held bits of several RTL words and sign-off's RTL
  comparison failed on 683 registers. On the synthesized netlist alone the
  comparison went from 681 unmatched registers and one differing register to
  none, with 164 undecided points left to the random runs.
- The scan stage puts a buffer behind every scan input, and keeps each
  synchronizer's first stage off the end of an hclk run, where the lockup
  latch would load it.
- The clock stage clones gates to at most 16 registers on ICGx5 (559 clones,
  600 gates in all), adds a buffer chain at the hclk root, and picks each
  macro's tap by its measured arrival.
- The flow's constraints drop the functional mode's two hold exceptions
  between clk and hclk, so that hold repair also serves the shift mode.
- Design repair keeps a 20% slew margin, and the ECO moves the drivers of
  pins over 290 ps to a faster flavour.

Stages
------

========================= ========================================== =====================================
stage                     result                                     log or report
========================= ========================================== =====================================
synthesis                 60,730 cells, 9,598 registers              ``synth_stat.txt``
scan                      16 chains of 599 or 600, 4 lockup latches, ``scan.log``, ``check_scan.log``
                          16 scan input buffers
timing repair             setup +4.2 ps, 0% SLVT                     ``resize_timing.rpt``
clock tree                hclk mean 117.6 -> 343.4 ps against clk    ``cts.log``, ``cts_timing.rpt``
                          320.5 ps (9 buffers), setup -0.7 ps,
                          hold -0.3 ps, 1,723 hold buffers
global route              no overflow, 14.7% of the tracks,          ``groute.log``, ``groute_timing.rpt``
                          setup -33.1 ps, hold +6.4 ps
detailed route            0 violations, 50 min, 363,630 um of        ``droute.log``
                          wire, 638,914 vias, 23.6 GB
ECO                       setup -47.4 -> +42.1 ps, 5,890 swaps for   ``eco_timing.rpt``
                          setup, 1 for slew
========================= ========================================== =====================================

The ten macros were tapped 13 to 35 ps ahead of the register mean at the
clock stage. Their earlier clock costs the averaging macros' write paths
setup, which is where the routed design's worst path lies before the ECO::

  Startpoint: u_average.a1_tag[5]_reg
  Endpoint:   u_average.u_ram_even.u_macro (wd_in[89])
  -33.1 ps at global route

Sign-off
--------

``signoff run signoff/sealskin_ofe.toml --record`` (1.6d, 8 cores, 33
minutes) ended with ``SIGNOFF FAIL``. Every check that R10 failed on rtl,
crossings, port buffers and pin slew now passes; those checks failed only
because their rows in ``signoff/pending`` had nothing left to cover, and the
rows are gone. Two items stay open::

  hold/shift/SS  -0.019555 ns, scan_in[14] to u_regs.data_word[2]_reg/SI; 1 of 31150 endpoints miss
  slew/func/TT   80.884 ps (at most 60), u_average.window_f1[0][5]_reg/CLK; 45 of 9602 pins over

============ ============ ============
figure       R10          R11
============ ============ ============
setup (SS)   +45.8 ps     +42.1 ps
hold, func   met          +4.4 ps (FF)
hold, shift  -139 ps      -19.6 ps
clock slew   85 ps, 133   80.9 ps, 45
pin slew     58 to 76     none
             pins over
rtl          683 fail     pass
power        101.8 mW     102.9 mW
IR drop      2.27%        2.29%
============ ============ ============

The shift-mode miss comes from the hclk chain. Its last buffer took the
hclk registers past the clk mean (sign-off reads 311 ps against 278 ps at
SS), and the scan inputs are timed from the clk mean, so the input of chain
14 reaches the hclk register that starts it too early. The 45 slow clock
pins sit behind six gate clones whose 14 to 16 registers spread over 78 to
109 um.

The project's own checks on the same database all pass:
``check_layout.tcl`` (SLVT 2.9%, clock gating 97.1%, utilization 49.8%
with macros, pins, window read nets 67.1 um worst, clk latency 251.6 to
339.9 ps with a mean of 299.1, skew 88.3 ps, every macro 13 to 39 ps ahead
of the register mean), ``check_scan.tcl``, the shift simulation of the
routed netlist (16 chains, 156 s) and the four-state reset check.

Not run here: a pass with one hclk delay buffer less and with gate clones
bounded in extent. That is R12.
