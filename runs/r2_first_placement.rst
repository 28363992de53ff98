R2 and R3: first placement, and adder mapping
=============================================

R2 placed the R1 netlist on the designed floorplan (timing- and
routability-driven global placement, ``repair_design``, no timing repair).
Setup on ``clk`` failed badly::

  clk   worst setup slack   -400.1 ps  TNS  -233728.4 ps  endpoints 19021
  hclk  worst setup slack    658.7 ps  TNS        0.0 ps  endpoints 312
  unconstrained endpoints 1

The unconstrained endpoint was the first flop of the core reset
synchronizer. ``rst_n`` now has an input delay of 0 with a bound of one
``clk`` period and no hold check.

The worst path ran through the build's right-hand term: a 24-bit sum of two
products, its rounding and an 18-bit add in one stage, mapped as a chain of
``OA31`` and ``AO221`` cells, 1,223 ps long. Every multiplier's first stage
failed by 250 to 390 ps in the same way. The stock ABC script maps wide
adders into near-ripple chains, which ``repair_timing`` cannot restructure.

R3 synthesized the same RTL with a delay-driven ABC script (``&dch -f``,
``&nf`` at a 700 ps target, then buffering and sizing). With ideal wires:

============== ============ =============
script         clk WNS (ps) clk TNS (ns)
============== ============ =============
stock          -346.1       -145.8
delay-driven   -17.8        -0.05
============== ============ =============

The cell count stayed within 2%. The delay-driven script is the flow's
script from commit d553e51 on.
