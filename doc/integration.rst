Integration notes
=================

Sealskin-OFE is delivered as a hard macro for the vision SoC, one instance per
camera pipeline. This document lists what the SoC top receives and how the
block is to be connected, clocked, powered and driven.

Hand-off views
--------------

============== ============================================ =======================
view           file (under build/ after ``make views``)      made by
============== ============================================ =======================
layout         ``flow/final.gds``                            ``make gds``
abstract       ``views/sealskin_ofe.lef``                    ``make views``
timing         ``views/sealskin_ofe_{ss,tt,ff}.lib``         ``make views``, one corner a session
netlist        ``flow/final.v``                              ``make views``
parasitics     ``flow/final_{max,min}.spef``                 ``make views``
constraints    ``constraints/sealskin_ofe_func.sdc``,
               ``constraints/sealskin_ofe_shift.sdc``         committed
pin order      ``doc/interface.rst`` (South-edge pin order)   committed
============== ============================================ =======================

The state of each view, and which run made it, is given in the README.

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

Power
-----

The block's supply pins are its M7 straps (VDD and VSS). The SoC's M8 straps
cross them from above. M8 and M9 are not used inside the block.

Throughput and frame budget
---------------------------

The block takes one frame-1 pixel per cycle within a stripe. Each stripe adds
a fixed overhead for the window fill and the pipeline drain, which the
testbench measures. The frame budget in the specification is derived from
that figure.
