R12: bounded gate clones and a trimmed hclk chain
=================================================

R12 reran the flow from the clock tree with the clock-stage fixes that R11
called for, on the scan and timing-repair databases of R11. The flow scripts
are those of commit 85e7064 (8 threads, ``make gds views``, then ``make
signoff`` with ``SIGNOFF_ARGS=--record``).

Changes from R11
----------------

- A gate-clone cluster whose registers spread over more than 40 um of half
  perimeter is halved again. That gave 638 clones in place of 559.
- The hclk chain is sized from its first buffer (21.6 ps) and trimmed a
  buffer at a time. Nine buffers put hclk 23.6 ps after the clk mean, so
  one came out again, which left it 1.9 ps ahead (8 buffers).

Stages
------

========================= ========================================== =====================================
stage                     result                                     log or report
========================= ========================================== =====================================
clock tree                638 clones, hclk mean 317.9 ps against clk ``cts.log``, ``cts_timing.rpt``
                          319.8 ps, macros 12 to 39 ps ahead,
                          1,309 hold buffers
global route              no overflow, setup -77.6 ps on the flow's  ``groute.log``, ``groute_timing.rpt``
                          ``scan_en`` paths, hold +5.8 ps
detailed route            0 violations, 55 min, 363,604 um of        ``droute.log``
                          wire, 639,575 vias, 23.6 GB
ECO                       setup -72.1 -> +34.7 ps, 5,780 swaps for   ``eco_timing.rpt``
                          setup, 5 for slew
========================= ========================================== =====================================

The worst flow paths at global route start at ``scan_en``, which the flow
leaves free with no input delay. Sign-off holds it at 0 in ``func`` and
gives it 2.5 ns in ``shift``, so these paths do not count there.

Sign-off
--------

``signoff run signoff/sealskin_ofe.toml --record`` (1.6d, 8 cores, 32
minutes) ended with ``SIGNOFF FAIL``: clock-pin slew now passes (38.3 ps
worst at TT), and two items fail::

  hold/shift/SS  -0.020801 ns, scan_in[14] to u_regs.data_word[2]_reg/SI; 3 of 31308 endpoints miss
  slew/func/FF   18 pins over; worst u_average.column_zero_q[227]_reg/SE 0.3603 ns (at most 0.32)

============ ============ ============
figure       R11          R12
============ ============ ============
setup (SS)   +42.1 ps     +34.7 ps
hold, func   +4.4 ps      +1.7 ps (FF)
hold, shift  -19.6 ps     -20.8 ps
clock slew   80.9 ps, 45  38.3 ps
             pins over
clock skew   82.3 ps      53.5 ps
pin slew     none over    15 to 18
                          pins over
power        102.9 mW     103.2 mW
IR drop      2.29%        2.28%
============ ============ ============

The shift-mode miss did not move with the hclk chain. The scan input of
chain 14 goes through its input buffer alone into the hclk register that
starts the chain. Global-route repair left the path with hold to spare, and
the routed extraction took about 25 ps from it, so repair needs a larger
hold margin on the scan inputs. The slow pins all hang on one scan-enable
net, which load_slew1052 (BUFx24, already SLVT) drives to 33 SE pins. That
net is wire-bound, so the ECO's flavour swap cannot help, and design repair
must split it.

With both items in ``signoff/pending``, a run of sign-off's electrical,
slack and clocks groups alone (``--only``) marks them as open.

The project's own checks on the same database all pass:
``check_layout.tcl`` (SLVT 2.7%, clock gating 97.1%, utilization 49.9%
with macros, pins, window read nets 67.1 um worst, clk latency 260.6 to
318.1 ps with a mean of 299.0 and hclk mean 305.2, skew 57.6 ps, every macro
20 to 42 ps ahead of the register mean), ``check_scan.tcl``, the shift
simulation of the routed netlist (16 chains, 133 s) and the four-state
reset check.

Not run: a pass with more hold margin on the scan inputs and with the
scan-enable tree split further.
