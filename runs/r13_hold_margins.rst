R13: scan-input hold margin and a second design repair
======================================================

R13 rebuilt every stage from a clean build folder with the flow of commit
64c4dd3 (8 threads, ``make signoff THREADS=8 SIGNOFF_ARGS=--record``). It
answers the two items that R12 left open.

Changes from R12
----------------

- Repair after the clock tree, after global routing and in the ECO sees the
  16 scan inputs 30 ps earlier than the sign-off constraints give them
  (``flow/hold_margins.tcl``). A scan input reaches the first register of
  its chain through its pin buffer alone, and in R12 the routed extraction
  took about 25 ps from such a path.
- The hold margin of global-route repair went from 10 to 15 ps, because
  R12's tightest functional hold path (``u_average.window_g12[1][14]_reg/SI``)
  had only 1.7 ps left at FF after routing.
- Global routing ends with a second, incremental design repair on the final
  routes. In R12 the scan-enable net of ``load_slew1052`` had an estimated
  pin slew of 189 ps at placement and 379 ps on the global routes, which
  detour round the top of the averaging macro ``u_ram_even``. The first
  repair ran before timing repair and rerouting had lengthened it.

Stages
------

========================= ========================================== =====================================
stage                     result                                     log or report
========================= ========================================== =====================================
clock tree                same tree as R12 (638 clones, hclk mean    ``cts.log``, ``cts_timing.rpt``
                          317.9 ps against clk 319.8 ps), 1,339 hold
                          buffers, setup +6.5 ps, hold +7.6 ps
global route              no overflow; 2,129 hold endpoints took     ``groute.log``, ``groute_timing.rpt``
                          2,131 buffers; the second repair found 5
                          slew violations and added 5 buffers;
                          setup -12.6 ps on a flow-only scan input
                          path, hold +8.7 ps
detailed route            0 violations, 21 min, 364,703 um of wire,  ``droute.log``
                          648,974 vias, 23.9 GB peak
ECO                       setup -32.8 -> +36.1 ps, 5,845 swaps for   ``eco_timing.rpt``
                          setup, none needed for slew
========================= ========================================== =====================================

The ECO's hold figure of -17.6 ps is measured against the 30 ps flow margin
on the scan inputs, so the path keeps about 12 ps against the sign-off
constraints. The worst setup path at global route runs from ``scan_in[12]``
through two hold buffers into ``u_regs.height[10]_reg/SI``, a path that
sign-off disables in ``func`` and gives 2.5 ns in ``shift``::

  Startpoint: scan_in[12] (input port clocked by clk)
  Endpoint: u_regs.height[10]_reg
  Path Group: path delay
   26.4  745.3 ^ hold9940/Y (BUFx2_ASAP7_75t_R)
   25.7  771.0 ^ hold7352/Y (BUFx2_ASAP7_75t_R)
   53.3  824.3 ^ scan_in_buffer_12/Y (BUFx2_ASAP7_75t_L)

Sign-off
--------

The first sign-off run on this database (1.6d, 8 cores) passed every check
and failed only because both rows of ``signoff/pending`` had nothing left
under them::

  FAIL  electrical   13 of 14 items passed
        fail pending/slew/*: nothing fails under the pending row sealskin_ofe:electrical:slew/*: remove the row
  FAIL  slack        36 of 37 items passed
        fail pending/hold/shift/*: nothing fails under the pending row sealskin_ofe:slack:hold/shift/*: remove the row

The rows were removed and sign-off was run again on the same database.

The second run took 17 minutes and ended with every check passed or not
applicable (frozen, antenna, rebuilt, levels, faults and record)::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  SIGNOFF PASS sealskin_ofe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

  hold/func/FF    0.000828 ns, u_average.out_luma[27]_reg/QN to u_average.out_luma[10]_reg/SI
  hold/shift/SS   0.007758 ns, u_sequencer.core_error_ref_reg/QN to u_regs.u_error_ref_sync.meta_reg/D
  slew/func/FF    0 pins over; worst _084588_/B 0.3017 ns (at most 0.32)

The scan input paths no longer set the worst hold, and the scan-enable net
that failed slew in R12 is no longer among the worst pins.

============ ============ ============
figure       R12          R13
============ ============ ============
setup (SS)   +34.7 ps     +36.1 ps
hold         -20.8 ps     +0.8 ps
             (shift, SS)
pin slew     15 to 18     none over
             pins over
cell area    10,030 um2   10,175 um2
wire         363,604 um   364,703 um
power        103.2 mW     103.3 mW
============ ============ ============

The project's own checks on the same database all pass:
``check_layout.tcl`` (SLVT 2.7%, clock gating 97.1%, utilization 50.4% with
macros, pins, window read nets 67.1 um worst, clk latency 259.1 to 318.4 ps
with a mean of 299.4 and hclk mean 305.1, skew 59.4 ps, every macro 21 to
43 ps ahead of the register mean), ``check_scan.tcl``, the shift simulation
of the routed netlist (16 chains) and the four-state reset check.

The worst hold path left, +0.8 ps at FF, is a scan path between two
registers of the averaging unit. It passes, but with less margin than any
other path, and a later change to the placement could tip it. No pass with a
larger reg-to-reg hold margin was run.
