R8: clock tree with early macro taps
====================================

R8 ran ``flow/cts.tcl`` as committed after this record (8 threads) on the R6
database. Each macro got a BUFx4 of its own, placed at its clock pin and fed
from the nearest upper-level net of the register tree.

========================= ============= ===============
step                      setup WNS     hold WNS (FF)
========================= ============= ===============
after the tree            -165.6 ps     not measured
after setup repair        +10.0 ps      -339 ps (start)
after hold repair         -461.8 ps     -103.6 ps
========================= ============= ===============

Setup repair reached +10.0 ps on ``clk`` with no failing endpoint, at
placement parasitics with propagated clocks. Hold repair then inserted 6,939
buffers (3.3% of area) under ``-allow_setup_violations`` until the 10%
buffer cap stopped it (RSZ-0060), left the
averaging macros' address pins with -104.5 ps, and brought setup back to
-461.8 ps (TNS -140.1 ns). The database is not usable for routing.

The cause is the clock tree, not the logic::

  Clock clk
    599.6 source latency u_stream_out.occupancy[1]_reg/CLK ^
   -300.6 target latency u_stream_out.u_head_gate.u_icg/CLK ^
  --------------
    323.9 setup skew
   196.0 to 614.4 ps network latency

The tree builder splits ``clk`` into a tree for the clock gates and one for
the 261 ungated registers, which lie all over the die (stream ports,
sequencer, synchronizers, macro taps). That second tree reaches 600 ps,
while the gated registers sit at 200 to 435 ps, and the averaging macros,
tapped from a register-tree net near the sequencer, see the clock at 614 ps.
Hold at their inputs fails by that difference.

What the next run must change, all in the clock structure:

* feed the macro taps from the gate tree's upper nets, which span the die,
  rather than from the register tree;
* balance the ungated registers against the gated branches, or gate them
  too, so that the two trees meet within the 30 ps that port registers are
  allowed;
* run hold repair only once setup skew is under about 50 ps, with a hold
  margin and buffer cap that cannot undo setup.

Not run: global and detailed routing.

Two trials after R8
-------------------

The register tree's latency was traced to a flip-flop of the output buffer
(``u_stream_out.occupancy[1]``, 599 ps): eleven ``delaybuf`` cells
(about 240 ps) that the tree builder put ahead of the register tree to match
its estimate of the gate tree's insertion delay, and one overloaded leaf
buffer of 218 ps. The gated flip-flops sit at about 330 ps, so the padding
overshoots by about 270 ps.

Both trials were stopped after the tree, before timing repair, and neither
change was kept:

=============================== ================================ ============
option                          latency spread                   setup skew
=============================== ================================ ============
R8 (as committed)               196.0 to 614.4 ps                323.9 ps
``-delay_buffer_derate 0.0``    196.0 to 614.4 ps (no change)    323.9 ps
``-no_insertion_delay``         135.6 to 625.3 ps                299.9 ps
=============================== ================================ ============

Without the insertion-delay estimate the gated branches become the late ones
(625 ps at the expansion unit's tag registers, 312 ps at the sequencer's
advance register). The tree builder balances gated against free branches
only coarsely in either setting, so the next run needs its own structure:
clock gates placed by their sinks with the gated trees built first, and the
register tree balanced to their measured latency, or an own trunk with the
gated nets listed for ``-clk_nets``.
