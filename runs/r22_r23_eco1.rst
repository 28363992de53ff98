R22 and R23: the revision 1.1 ECO on the release database
=========================================================

Both runs start from R21's ``final.odb`` (release 1.0, commit 742abc0),
copied with its stamps into a fresh build folder, so that make ran only the
ECO stages of ``eco/eco1.mk`` at 8 threads. The 1.0 stages were not run
again.

R22: the cones copied, placed and routed
-----------------------------------------

The patched RTL was synthesized with ``flow/synth.tcl`` (1 min). Against the
release netlist it has 49 registers that 1.0 lacks: the 48 of the change and
``u_average.sum_g11_q[17]_reg``. Synthesis merged that bit with
``sum_g11_q[16]`` in 1.0 and kept it apart this time, since the new RTL
shifts the names that order the logic passes, and the unchanged units come
out restructured (``ofe_average`` 15,524 to 15,143 cells, ``ofe_build``
17,801 to 18,041). ``flow/eco1_cones.py`` therefore takes the new registers
from the change's name patterns and leaves the split bit out. Sign-off's
``equiv`` matched it as a merged register and proved the restructured units,
in 55 s on a trial of the release database against the new netlist.

::

  eco1_cones: 48 new registers, 29 outputs, 449 cells to copy (clock gate 2, logic 399, register 48), 121 boundary nets (register 119, port 2, constant 0)
  eco1: clock gates 2, clones added 2
  eco1: u_gather.u_count_gate.u_icg joins clknet_leaf_95_clk of clk, 2.9 um from u_gather.u_g2_gate.u_icg_clone_6
  eco1: u_regs.u_clamped_gate.u_icg joins clknet_2_2__leaf_hclk of hclk, 9.8 um from u_regs.u_config_gate.u_icg
  eco1: 451 cells added, 74 release gates left without a load removed
  eco1: 277 nets touched, 200 of them had wires

The constant outputs ``ahb_hrdata[28]``, ``[29]`` and ``[31]`` are tie-driven
in both netlists and were left alone. The detailed route of the touched nets
took 13 min at 24.3 GB and ended with 0 violations. The first version of the
stage crashed in the gate sweep, because a net reached the work list twice
and was destroyed twice; the list now holds names.

Sign-off of the layout groups failed setup::

  fail setup/func/SS: -0.041902 ns (at least 0), u_gather.clamp_count[0]_reg/QN to u_gather.clamp_count[23]_reg/D; 3 of 21132 endpoints miss

Synthesis mapped the count's incrementer on QN outputs as a chain of 13
OR gates (877 ps from the clock pin to D) and the launching and capturing
clones sit on two different leaves, 42 ps apart. The frozen check also
failed on an exception that matched nothing (``FILLER_*``): fillers put
back by the fill stage are not counted as changes, so the entry went.

R23: flavour swaps on the new logic, then hold repair
-----------------------------------------------------

``flow/eco1_setup.tcl`` now runs on the extracted routes before the release's
hold stage. It moves only the ECO's own cells on paths under 60 ps to the L
and then the SL flavour, which keeps every footprint and needs no routing.
The release's setup stage was not repeated, since its swaps are in the
database already.

============================= ============ ============
figure                        R22          R23
============================= ============ ============
worst setup, SS (flow)        -41.9 ps     +43.4 ps
count carry chain (flow)      -41.9 ps     +133.8 ps
new cells swapped             0            33
hold buffers                  7            7
cells added (sign-off)        458          458
release gates removed         74           74
release cells moved, resized  0, 0         0, 0
============================= ============ ============

R23's sign-off (``make signoff-eco1 SIGNOFF_ARGS=--release``, 24 min) passed
every check but ``record``, which had no row for ``sealskin_ofe_eco1`` in
``runs/signoff.csv``. Faults (3 of 3), goals (8 of 8), equiv, rtl, frozen and
crossings passed, as did every own check::

  PASS  frozen       6 of 6 items passed
  PASS  slack        36 of 36 items passed
  PASS  goals        8 of 8 items passed
  ok clock_latency ... hclk min 298.5 max 315.1 mean 308.1 ps at 168 registers ... hclk mean +8.0 ps from the clk mean
  ok window_read_nets worst 67.1 um ... over 480 read pins
  ok    chain lengths 599 to 625 within 10% (599 600 600 600 600 600 600 600 599 603 620 625 600 600 600 600)
  ok eco1-lef: the abstract equals the release's apart from comments
  check_model: all passed within 5.0 ps, slacks in ps

Setup is +43.3 ps at SS (the release's paths), hold +10.25 ps at FF in the
shift mode and +10.5 ps in the functional mode, clock pin slew 38.6 ps,
power 103.2 mW and IR drop 2.28%. The hclk register mean moved from +5.4 to
+8.0 ps after the clk mean with the 24 new hclk registers, inside the +10 ps
limit. A separate ``signoff run --record`` on R23's database wrote the ECO's
row of ``runs/signoff.csv``.

Not done here: the 1.0 stages were not rebuilt for R22 and R23, and the hold
stage's known difference in its incremental route means that a rebuild of
1.0 can give a release database whose hold buffers lie on other tracks;
the ECO then runs on that database.

R24: make signoff from a clean clone
------------------------------------

R24 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of commit dbadf74 with an empty build folder; commit b4aa7b4, which adds
only documents and the ECO's row of ``runs/signoff.csv``, was pulled into
the clone before its ECO sign-off began. Its 1.0 part ended with ``SIGNOFF
PASS`` (30 passed, faults 7 of 7, goals 4 of 4, record 18 of 18) and every own
check passing, with R21's figures: setup +43.3 ps, hold +10.64 ps, 70,101
cells, 103.3 mW, IR drop 2.28%. Its databases equal R21's byte for byte
through ``eco.odb`` and part at ``eco_hold.odb``, the known difference of
the hold stage's incremental route. The ECO stages then ran on R24's own
release database and gave the same counts as R23::

  eco1: 451 cells added, 74 release gates left without a load removed
  eco1_setup: 33 new cells moved to a faster flavour
  eco_hold: 7 buffers inserted

The ECO's release sign-off ended with ``SIGNOFF PASS sealskin_ofe_eco1: 31
passed`` (faults 3 of 3, goals 8 of 8, record 18 of 18 against R23's row),
and every own check on both databases passed. The whole invocation took
2 h 56 min 22 s and peaked at 26.0 GB. R24's ECO figures equal R23's: 458
cells added, 74 removed, none moved or resized, setup +43.3 ps, hold
+10.25 ps, clock pin slew 38.6 ps, hclk mean +8.0 ps, window read nets
67.1 um, chains 599 to 625, power 103.2 mW, IR drop 2.28%.
