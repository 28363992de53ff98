Integration notes
=================

Sealskin-OFE is delivered as a hard macro for the vision SoC, one instance per
camera pipeline. This document lists what the SoC top receives and how the
block is to be connected, clocked, powered and driven.

Hand-off views
--------------

The SoC top receives the layout (GDS), the abstract (LEF), Liberty timing
views at the slow, typical and fast corners (each written in a session of
its own), the final netlist, parasitics (SPEF) and the constraints of both
modes, with the pin order of the interface document. The constraints are
committed in ``constraints/``. ``make gds views`` writes the others from the
routed database into ``build/flow`` and ``build/flow/views``:

==================================== ==============================================
file                                 view
==================================== ==============================================
``final.gds``                        layout, kit cells as instances, SRAMs as empty
                                     black boxes
``views/sealskin_ofe.lef``           abstract
``views/sealskin_ofe_slow.lib``      timing model at SS, with its SPEF beside it
``views/sealskin_ofe_typical.lib``    timing model at TT
``views/sealskin_ofe_fast.lib``      timing model at FF
``views/sealskin_ofe.v``             final netlist without fill and tap cells
``views/sealskin_ofe.sdc``           functional constraints as read on the layout
==================================== ==============================================

The timing models are written from the functional constraints without the
input driving cell, so the SoC's own drivers are not counted twice. The
README states which run made the views.

Connection
----------

The three streams abut the DMA on the south edge in the DMA's port order. The
AHB-Lite slave, both clocks, both resets and the scan ports enter on the west
edge. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 at all times, so the
bridge may tie its ready mux input for this slave.

``clk`` and ``hclk`` are asynchronous. The block times its own crossings,
so the SoC needs no constraint between them beyond its own clock groups.

Timing budgets at the boundary
------------------------------

============================ ========= =========== ====================
ports                        clock     input delay output delay
============================ ========= =========== ====================
``s_axis_*``, ``m_axis_*``   ``clk``   355 ps      400 ps
``ahb_*``                    ``hclk``  1.25 ns     1.25 ns
============================ ========= =========== ====================

The budgets count from the mean clock arrival at the port registers.

The block's clock trees add the insertion delays below (late arrivals at SS
on the block's own extraction, run R17). The timing models carry each
corner's delays in their arcs, so the SoC's tree can be balanced against the
block through them.

========= ================================ ===========================
clock     mean arrival at the registers    spread over the registers
========= ================================ ===========================
``clk``   299.9 ps                         59.0 ps
``hclk``  305.3 ps                         11.9 ps
========= ================================ ===========================

Hold inside the block is closed with at least 10 ps to spare at the slow,
typical and fast corners, which leaves room for flat timing at the top to
read internal paths a few picoseconds worse than the block's own analysis.

Power
-----

The block's supply pins are its M7 straps (VDD and VSS). The SoC's M8 straps
cross them from above at the pitch that the specification states, and the
block's static IR drop is computed with the supply fed at those crossings.
M8 and M9 are not used inside the block.

Throughput and frame budget
---------------------------

The block takes one frame-1 pixel per cycle within a stripe. Each stripe adds
a fixed overhead for the window fill and the pipeline drain, which the
testbench measures. The frame budget in the specification is derived from
that figure.
