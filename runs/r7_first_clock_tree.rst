R7: first clock tree (stopped)
==============================

R7 ran ``flow/cts.tcl`` on the R6 database (6 threads): the macros' 18 clock
pins were taken off the ``clk`` net, ``clock_tree_synthesis`` built the trees
with BUFx4 to BUFx12f buffers, and each macro pin was to join the nearest
leaf net of the ungated tree.

Two faults showed before timing repair, and the run was stopped there.

The leaf nets of the ungated tree are named ``clknet_leaf_N_clk_regs``, since
the tree builder splits ``clk`` into a tree for the clock gates and one for
the registers. The script looked for ``clknet_leaf_N_clk`` only, so every
macro pin fell back to the root net at the clock port, about 300 ps ahead of
the flip-flops around it. The script now accepts the register tree's leaf
nets.

The clock latency spread far beyond any usable skew::

  Clock clk
   2470.2 source latency u_sequencer.stripes[5]_reg/CLK ^
   -706.0 target latency u_gather.stripe_final[5]_reg/CLK ^
  --------------
   1789.1 setup skew
      385.8 to 2498.8 ps network latency, 2113.0 ps skew

and ``repair_timing`` started from a WNS of -1,713 ps. Before the tree, the
gather's G5 clock gate drives 345 flip-flops straight from ``clk``, which is
an ordinary load, so the long latencies come from the trees below the 41
gated nets, which the builder did not balance against the register tree.
The next run must look at the buffer chain to ``u_gather.g5_c1`` and at the
balance of gated branches before anything else is changed.

Not run: global routing (``flow/groute.tcl``) and detailed routing
(``flow/droute.tcl``), which wait for a usable tree.
