R10: first full pass to GDS
===========================

R10 took the full design from placement through scan stitching, timing
repair, the clock tree, global and detailed routing, the ECO stage, fill,
GDS and the hand-off views, and ran the whole sign-off on the result. The
flow scripts are those of commit 486dc52 with the ECO stage of the commit
that adds this record (8 threads, ``make signoff``).

Stages
------

========================= ========================================== =====================================
stage                     result                                     log or report
========================= ========================================== =====================================
placement                 tie cells split, ``scan_en`` buffered      ``place.log``
scan                      16 chains of 600 or 601, 4 lockup latches  ``scan.log``, ``check_scan.log``
timing repair             setup +1.6 ps, 0% SLVT                     ``resize_timing.rpt``
clock tree                365 gate clones, 51 ungated groups,        ``cts.log``, ``cts_timing.rpt``
                          setup +8.8 ps, hold +7.6 ps, 2,160 hold
                          buffers
global route              no overflow, 14.6% of the tracks,          ``groute.log``, ``groute_timing.rpt``
                          setup -31.6 ps, hold +5.8 ps
detailed route            0 violations after 4 passes, 46 min,       ``droute.log``
                          360,235 um of wire, 634,980 vias, 23.7 GB
ECO                       see below                                  ``eco_timing.rpt``
fill                      every row full, 4,914 taps kept            ``final.log``
========================= ========================================== =====================================

Global-route and placement figures come from OpenROAD's estimates with the
functional constraints and ``scan_en`` left free. The routed figures come
from the platform's extraction rules.

What the routed design showed
-----------------------------

Before the ECO, the routed design read -37.5 ps of setup at the slow corner
(TNS -413.5 ps) on the averaging macros' write paths, in the flow and in
sign-off alike::

  Startpoint: u_average.a1_tag[3]_reg
  Endpoint:   u_average.u_ram_odd.u_macro/wd_in[191]
  -0.037548 ns, 30 of 20,769 endpoints

Extraction inside the ECO session read +41.9 ps on the same database, and
it drops the router's patches from the database that the session then
writes. Sign-off found nine of those patches missing from the GDS
(``gds/wires``). The ECO now reads the SPEF of a separate extraction
session instead, and its figures agree with sign-off's.

An ECO that inserted hold buffers and rerouted the touched nets was tried
first. Its detailed route on the routed database reached 1,036,961
violations in the first pass and was stopped. The ECO stage therefore only
swaps threshold-voltage flavours, which keeps every pin and wire in place.
A first version that also moved hold-path cells to RVT cost setup that the
in-session extraction had not shown, and was dropped.

=========================== ============ ============ =============
ECO                         setup WNS    hold WNS     swaps
=========================== ============ ============ =============
before                      -37.5 ps     +2.0 ps
after                       +45.8 ps     +2.0 ps      5,658 to a
                                                      faster flavour
=========================== ============ ============ =============

The ECO takes every path within 80 ps of failing and moves its data cells
to LVT and then SLVT, wherever the cell's hold slack is at least 20 ps. The
hold figures are the flow's, with ``scan_en`` free, at the fast corner.

Sign-off
--------

``signoff run signoff/sealskin_ofe.toml`` (1.6d, 8 cores, 25 minutes) ended
with ``SIGNOFF FAIL``: 23 checks passed and six failed. Its figures::

  setup_slack_ns=0.045761 hold_slack_ns=-0.13901 power_mw=101.82
  cell_area_um2=9924.9 wire_length_um=3.6024e+05 synth_cells=60720

============ ===========================================================
check        result
============ ===========================================================
passed       lock, size, design, structure, bench, equiv, parasitics,
             placement, corners, grid, coverage, lvs, macros, power,
             constrained, exceptions, sdc, gatesim, routing, ir (VDD
             2.27%, VSS 2.26%), drc, mutants, goals
slack        setup met in both modes at every corner; hold met in
             ``func``; ``shift`` -139 ps at SS on 53 hclk-to-clk paths
clocks       clock-pin slew 85 ps at TT on 133 of 9,607 pins (60 allowed)
electrical   58 to 76 pins over the 0.32 ns slew limit, mostly on the
             scan-enable tree; four scan inputs without an input buffer
crossings    the reset-flag synchronizer's first stage also feeds a
             lockup latch
rtl          683 registers and 32 macro inputs not matched to the RTL or
             undecided; cause not traced
record       no recorded run in ``runs/signoff.csv``; a second run on the
             same database with ``--record`` wrote it, with the same figures
             and the same failures
============ ===========================================================

The project's own checks on the same database: ``check_layout.tcl`` passes
SLVT share (4.2%), clock gating (97.1%), utilization (49.6% with macros),
pins, window read nets (74.3 um worst), clock latency (clk 243.6 to
318.6 ps, mean 284.5) and skew (75.0 ps over the clk registers), and fails
the macro clock arrival of the eight window macros (303 to 312 ps);
``check_scan.tcl``, the shift simulation of the routed netlist (16 chains,
122 to 137 s) and the four-state reset check pass. Every miss has a row in
``signoff/pending``.

Not run: a second pass with the fixes that these results call for (clock
pin slew, the hclk tree's latency in the shift mode, input buffers on the
scan inputs, slew margin on the scan enable tree).
