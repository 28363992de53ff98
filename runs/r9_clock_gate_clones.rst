R9: clock gate clones and one common tree
=========================================

R9 ran ``flow/cts.tcl`` of commit 060c41c (8 threads) on the R6 database,
without scan stitching, to judge the new clock structure before routing.

Cause
-----

The RTL has 41 clock gates. Two of them drive about 2,000 registers each and
the smallest drives 6. The tree builder took the gates as sinks with an
insertion delay, built a separate tree below each one and balanced the 261
ungated registers against its estimate of them, which overshot by about
270 ps (R8).

Fix
---

* Each gate is cloned so that a clone drives at most 24 registers of one
  placement cluster, found by recursive bisection of the registers'
  locations. The 41 gates became 406 ``ICGx4`` cells placed at their
  clusters' centres.
* The tree builder gets only the root nets (``-clk_nets {clk hclk}``) with
  ``-no_insertion_delay``, so the clones and the ungated registers are
  sinks of one tree and the gated nets keep their single driver.
* The ungated registers of each leaf net are moved behind a ``BUFx2`` of
  their own (44 groups), which stands in for the gate delay.
* The macros are tapped from the nets that feed the leaf buffers.

Register clock arrival at the slow corner, placement parasitics (ps)::

  before (R8)    clk gated and ungated        196.0 to 614.4
  R9             clk gated      n=9202  min 289.6  mean 327.7  p95 340.5  max 363.1
  R9             clk ungated    n=261   min 293.9  mean 310.0  p95 316.7  max 320.7
  R9             hclk gated     n=121   min 112.8  mean 117.4             max 121.3
  R9             hclk ungated   n=19    min 115.7  mean 116.6             max 118.3

Timing after the tree (slow corner setup, fast corner hold, placement
parasitics, propagated clocks):

=========================== ============ ============ ===============
step                        setup WNS    hold WNS     buffers added
=========================== ============ ============ ===============
R8 after hold repair        -461.8 ps    -103.6 ps    6,939 (stopped)
R9 before repair            -580.5 ps    -47.4 ps
R9 after setup repair       -3.9 ps
R9 after hold repair        -5.3 ps      +8.8 ps      1,409
=========================== ============ ============ ===============

The worst setup path before repair was a gate enable
(``u_build.u_gate.u_icg_clone_11/ENA``): each enable now reaches up to 86
clones and was not yet buffered. The script now runs ``repair_design`` after
cloning. Hold repair no longer trades setup away.

Not checked in this run: scan stitching (not yet in the database), routing,
and the clock-pin slew limit, which needs extracted parasitics.
