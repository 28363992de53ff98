R4: placement with delay-driven mapping
=======================================

R4 ran the committed flow (commit d553e51, ``make ci-flow``, 8 threads) with
the delay-driven ABC script and ``AVG_TAPS`` 3. Synthesis gave 71,696 cells,
9,277 flip-flops were replaced by their scan twins, and the core came out at
259.20 by 127.44 um (die 263.52 by 131.76 um) at 47.08% utilisation.

========= ========= ========== ==========
clock     WNS (ps)  TNS (ps)   endpoints
========= ========= ========== ==========
``clk``   -148.9    -32,417.6  19,533
``hclk``  +615.1    0          312
========= ========= ========== ==========

There were no unconstrained endpoints and no unmatched constraints, and
``signoff run --early`` on the placed database passed. The three worst paths
run from the averaging unit's output register into the first stage of the
solve's numerator multiplier, across four placement buffers and 17 to 19
multiplier cells. ABC mapped mostly RVT cells, and no timing repair had run
yet.

The whole CI flow took 19 min 08 s, of which global placement took 731 s
(about 7 minutes of it in the placer's timing-driven repair).

Not run: global routing (the congestion figure is the placer's estimate of
0.47% overflowed tiles), the window read-net length, IR drop.
