Integration notes
=================

Sealskin-OFE is delivered as a hard macro for the vision SoC, one instance per
camera pipeline. The figures below come from the runs recorded in ``runs/``,
and each names its run.

Hand-off views
--------------

The hand-off is revision 1.3 of the block (ID 0x4F46_4534), laid out by a
full run of the flow from its RTL. ``make gds views`` writes the hand-off
set from the routed database into ``build/flow`` and ``build/flow/views``.
Every view is generated from the final database and names the script that
wrote it, in a comment on its first line or, in the Liberty files, in the
library's ``comment`` attribute. The views are not kept in the repository.

======================================== ==================================================
file                                     view
======================================== ==================================================
``final.gds``                            layout, kit cells as instances, SRAMs as empty
                                         black boxes
``views/sealskin_ofe.lef``               abstract
``views/sealskin_ofe_slow.lib``          timing model at SS, with its SPEF beside it
``views/sealskin_ofe_typical.lib``       timing model at TT
``views/sealskin_ofe_fast.lib``          timing model at FF
``views/sealskin_ofe_*_early.lib``       early timing model of each corner, for hold
``views/sealskin_ofe.v``                 final netlist without fill and tap cells
``views/sealskin_ofe_func.sdc``          functional constraints, written on the layout
``views/sealskin_ofe_shift.sdc``         scan shift constraints, written on the layout
``views/sealskin_ofe_pins.txt``          every pin with its side, layer and position
``views/sealskin_ofe_scan.txt``          the 16 scan chains as routed
======================================== ==================================================

The two SDC files are written by the timing engine after it has read the
project's constraints on the extracted layout, so each port budget appears
with its resolved reference and neither file needs a procedure of the
sign-off tool. The timing models are written from the functional
constraints without the input driving cell, so the SoC's own drivers are not
counted twice. Their setup and hold values and clock-to-output delays are
then measured with the driving cell on every input, clock ports included,
less the delay that the same cell adds at the model's lumped clock pin,
because on the block it also drives the wire to the first tree buffer. ``make check-model`` times a one-instance top built from the
models and compares each port group with the block's own timing
(``runs/model_readback.rst``).

The abstract keeps the outline (254.88 by 127.44 um), pins and pin order of
release 1.0, so the SoC floorplan and pin connection do not change. The
netlist, timing models, SPEF, SDC and scan description are new in revision
1.3 (run R29), and replace those of every earlier revision.

Placement in the SoC
--------------------

The block may be placed in orientation R0 only. The three streams must abut
the DMA on the south edge in the DMA's port order, which runs west to east.
Mirroring about the vertical axis (MY) would reverse that order against the
DMA, and any rotation or a flip about the horizontal axis moves the streams
off the south edge. The second engine is therefore placed as a shifted copy
of the first, with its own DMA port along its own south edge. A mirrored
pair of engines would need a second hardened block with the south order
reversed, which is not part of this hand-off.

The pin list gives every pin's side, layer and position. The stream pins are
on M5 along the south edge and the other pins on M4 along the west edge.

Connection
----------

The AHB-Lite slave, both clocks, both resets and the scan ports enter on the
west edge. ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is 0 at all times, so the
bridge may tie its ready input for this slave. ``clk`` and ``hclk`` are
asynchronous. Each clock may run at or below its rated frequency, in any
ratio to the other. The block times its own crossings, so the SoC needs no
constraint between them beyond its own clock groups.

Timing budgets and clock insertion
----------------------------------

============================ ========= =========== ====================
ports                        clock     input delay output delay
============================ ========= =========== ====================
``s_axis_*``, ``m_axis_*``   ``clk``   355 ps      400 ps
``ahb_*``                    ``hclk``  1.25 ns     1.25 ns
============================ ========= =========== ====================

The budgets count from the mean clock arrival at the block's registers. The
SoC's clock tree balances its own flip-flops against the insertion delays
below, the mean early and late arrivals at the block's registers on the
block's own extraction at each corner.

========= ======== ===================== =====================
clock     corner   mean early arrival    mean late arrival
========= ======== ===================== =====================
``clk``   SS       253.7 ps              295.9 ps
``clk``   TT       191.0 ps              221.9 ps
``clk``   FF       157.1 ps              181.8 ps
``hclk``  SS       246.3 ps              283.9 ps
``hclk``  TT       182.4 ps              209.4 ps
``hclk``  FF       144.8 ps              165.5 ps
========= ======== ===================== =====================

The arrivals are those of run R29's database, measured by ``make
check-model`` over 9,483 ``clk`` and 171 ``hclk`` register clock pins. They
count from the input of the ``BUFx4_ASAP7_75t_R`` that the constraints put
on every input port, clock ports included, which adds about 54 ps at SS on
``clk``. The spread of ``clk`` arrivals over the registers at SS is 49.0 ps
(run R29, ``scripts/check_layout.tcl``).

The timing models carry each corner's insertion in their arcs, counted from
the clock pin. Each corner has two models: ``sealskin_ofe_<corner>.lib``
with the latest clock-to-output delays and ``sealskin_ofe_<corner>_early.lib``
with the earliest, which the top reads with ``read_liberty -min`` for hold.
Their setup and hold values already carry the block's 5% on-chip variation. Hold inside
the block is closed with at least 10 ps to spare at every corner, which
leaves room for flat timing at the top to read internal paths a few
picoseconds worse than the block's own analysis.

Reset sequencing
----------------

``rst_n`` resets the core and ``ahb_hresetn`` the register file. Either may
be asserted alone.

================================ ====================================================
reset                            behaviour at the ports
================================ ====================================================
``rst_n`` asserted               from the second or third ``clk`` edge after it falls,
                                 every stream ``tready`` and ``m_axis_out_tvalid`` is
                                 0; a running pass is aborted and BUSY stays 1
``rst_n`` released               the synchronizer releases the core two to three
                                 ``clk`` edges later; BUSY then falls with ABORTED
                                 set if a pass was cut; the streams stay closed until
                                 the next START
``ahb_hresetn`` asserted         the registers return to their reset values;
                                 ``ahb_hreadyout`` stays 1 and a running pass
                                 continues with the configuration it copied
``ahb_hresetn`` released         an address phase in the first ``hclk`` cycle after
                                 release is taken normally
================================ ====================================================

After either reset no stream accepts a beat until a new pass that uses it
is started. In a flow pass the frame-2 stream raises ``tready`` within one
``hclk`` cycle and six ``clk`` cycles of the edge that ends the START write.
The frame-1 stream accepts once the stripe can run, in a flow pass when the
window holds the stripe's first 13 rows. A START whose data phase is the
first ``hclk`` cycle in which STATUS reads BUSY at 0 after a core reset is
accepted. The interface document states the outcome of each reset in every
state of the start handshake.

Scan
----

The block has full scan in 16 chains of equal length within 10%, stitched
after placement. ``scan_en`` at 1 selects shift. The tester drives ``clk``
and ``hclk`` at 100 MHz in phase, and the chains that pass from ``hclk`` to
``clk`` registers do so through a lockup latch. ``scan_in[i]`` feeds chain
``i``, which ends at ``scan_out[i]``. The scan description view lists each
chain's ports, length, inversions, lockup latches and order.

========== =============== ================ ======== ================ ==============
chain      input           output           length   lockup latch     ``scan_out``
========== =============== ================ ======== ================ ==============
0 to 6     ``scan_in[i]``  ``scan_out[i]``  603      none             inverted
7, 15      ``scan_in[i]``  ``scan_out[i]``  604      none             as shifted in
8 to 10    ``scan_in[i]``  ``scan_out[i]``  603      none             inverted
11 to 14   ``scan_in[i]``  ``scan_out[i]``  603      one, on hclk     inverted
========== =============== ================ ======== ================ ==============

Every flip-flop passes the chain on from its inverting output, so a chain of
odd length delivers its data inverted at ``scan_out``. Chains 11 to 14
start with the ``hclk`` register file's flip-flops (26, 128, 1 and 12 of them)
and continue through a lockup latch into ``clk`` flip-flops. The figures are
those of run R29's database.

Power and grid
--------------

At the workload of the testbench (the flow pass of the ``workload`` run) at
the typical corner, the block draws 103.1 mW (run R29, sign-off ``power``).
The ten SRAM macros are counted at the specification's figures, 2 mW for
each 128x64 register file and 4 mW for each 64x256 RAM, so that part is an
estimate.

The block's supply pins are its M7 straps (VDD and VSS), running
north-south, a VDD and a VSS strap in each 21.6 um of width. The block's
drop analysis assumes the SoC's M8 straps run east-west over the block at a
pitch of 21.6 um, VDD at y = 5.4 + 21.6 k um and VSS at y = 16.2 + 21.6 k um
from the block's lower edge, and feeds each rail at every crossing of an M8
strap with an M7 strap of the same net. The specification gives the block a
static drop of 3% of the supply per rail, counted from those crossings, and
leaves the rest of the SoC's budget to its M8 and M9 grid and its bumps. At
that power the worst rail drops 2.27% inside the block (run R29, sign-off
``ir``), 0.73% of the supply below the block's share. M8 and M9 are not
used inside the block.

Throughput and frame budget
---------------------------

The block takes one frame-1 pixel per cycle within a stripe, 1,000 pixels
per 1,000 cycles as the testbench's workload measures it (sign-off run R29).
Each flow stripe adds a fixed overhead of window fill and pipeline drain. The
specification's frame budget gives the cycles of a flow pass at each level of
the 1080p pyramid. A 1080p60 frame at 1.125 GHz holds the expansion passes
and five warp-solve iterations at every level.

What rests on estimates
-----------------------

The SRAM macros have only a typical timing view, which the block's timing
derates by 10% either way at every corner. Their power is the
specification's figure (2 mW for each 128x64 register file and 4 mW for each
64x256 RAM), not a characterized one. Timing through the macros, the power
figure and the IR drop are estimates on that account.
