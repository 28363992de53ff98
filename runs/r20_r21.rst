R20 and R21: a rebuild on a new machine, the later stages made to repeat, and the release run
=============================================================================================

R20: the release flow rebuilt
-----------------------------

R20 ran ``make signoff THREADS=8`` in a clean clone of commit c4dade5,
whose flow is that of e2787cf (R19), with an empty build folder on a
machine of the same kind as R19's but set up anew. It took 1 h 39 min and
ended with ``SIGNOFF PASS`` (30 passed, faults 7 of 7, goals 4 of 4,
record 18 of 18 against R19) with every own check passing. Its placement
mirrored 19,272 instances to an HPWL of 266,761.9 um, as R19's did, but its
routed figures differ from R19's by a few picoseconds (table below), so a
later stage had parted.

First difference
----------------

One bounded attempt looked for the first stage that parts. A second build
folder took R20's databases up to ``place.odb`` with their stamps, so that
make ran the stages from scan stitching onward again on the same machine at
8 threads, and each stage's database was compared with R20's by SHA-256:

============== =========== ===========
database       R20         rerun
============== =========== ===========
scan.odb       f8d96d0d    f8d96d0d
resize.odb     acba0226    acba0226
cts_tree.odb   fa60898f    fa60898f
cts.odb        b006ac1a    4019c26e
============== =========== ===========

The clock tree stage writes ``cts_tree.odb`` after the tree and its macro
taps, then repairs setup and hold, legalizes, mirrors and writes
``cts.odb``. Its two logs agree line for line up to the mirroring pass::

  R20    [INFO DPL-0020] Mirrored 22171 instances
         [INFO DPL-0022] HPWL after           303683.6 u
  rerun  [INFO DPL-0020] Mirrored 22171 instances
         [INFO DPL-0022] HPWL after           303683.2 u

This is the cause found for the placement stage
(``placement_repeat.rst``): ``optimize_mirroring`` visits nets of equal
wire length in an order that depends on their addresses, and after the
repairs of the same process that order follows thread timing. The resize
stage also mirrors after its repairs in the same process. It repeated in
this pair, but it rests on the same order.

Fix
---

Commit 742abc0 ends the resize and clock tree stages at legalization,
writing ``resize_legal.odb`` and ``cts_legal.odb``, and runs the mirroring
pass, the placement check and the stage report in a second OpenROAD
process (``flow/resize_mirror.tcl``, ``flow/cts_mirror.tcl``), as
``flow/place_mirror.tcl`` does for placement. Two runs of both stages from
R20's ``scan.odb`` in two build folders, side by side at 8 threads each,
gave identical databases::

  resize_legal.odb  5aa17972...  both runs
  resize.odb        ffbd01b9...  both runs   Mirrored 19650 instances, HPWL after 280774.3 u
  cts_legal.odb     eaf50148...  both runs
  cts.odb           9275c87e...  both runs   Mirrored 22170 instances, HPWL after 303683.2 u

The split changes the result against R20 (19,650 instances mirrored in the
resize stage against 19,649), since the pass now sees the freshly read
order, so the split flow needed a run of its own.

R21: the release run of the split flow
--------------------------------------

R21 ran ``make signoff THREADS=8 SIGNOFF_ARGS=--release`` in a clean clone
of commit 742abc0 with an empty build folder, on the same machine as R20.
It took 1 h 28 min 42 s in one invocation, with a peak of 25.8 GB, and
ended with::

  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       7 of 7 items passed, 78 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS sealskin_ofe: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  check_layout: all passed on build/flow/final.odb
  check_scan: all passed
  ok scan_shift chains 16 lengths 599..600
  XCHECK PASS: control outputs known for 200 cycles after reset
  check_model: all passed within 5.0 ps, slacks in ps

Sign-off's report marks the run as a release. The record check compared
R21 with R19's figures in ``signoff.csv``. A separate ``signoff run
signoff/sealskin_ofe.toml --record`` on R21's database then passed (29
passed, 15 min 25 s) and wrote ``runs/signoff.csv``, which now holds R21's
figures. The margins that the
specification keeps were held: setup is positive at every corner and every
hold check keeps at least 10 ps::

  setup/func/SS  0.043334 ns (at least 0)
  hold/func/FF   0.010637 ns (at least 0), u_gather.g2_c1[6]_reg/QN to u_gather.g2_c1[5]_reg/SI

Databases of R21 against R20 and the two stage runs above:

============== ===================== ===================================
database       R21                   same as
============== ===================== ===================================
place.odb      0d4eca60              R20
scan.odb       f8d96d0d              R20
resize.odb     ffbd01b9              both split stage runs
cts.odb        9275c87e              both split stage runs
groute.odb     4004494c              the stage rerun below
route.odb      4b83e7b8              the stage rerun below
eco.odb        3d9f5030              the stage rerun below
============== ===================== ===================================

Later stages
------------

One of the two split stage runs went on from its ``cts.odb`` through global
routing, detailed routing and the ECO stages at 8 threads, while and after
R21 ran. Its detailed routing was stopped once and started again later,
because two detailed routers of about 25 GB each do not fit the machine
side by side. Its databases are those of R21 byte for byte up to
``eco.odb``, the setup ECO on the extracted routed design included.

The hold ECO parted. Both runs inserted the same 51 hold buffers, and their
logs agree line for line except one line of the detailed router's track
assignment, inside the incremental route of the nets that the buffers
touched::

  R21    [INFO DRT-0186] Done with 30257 vertical wires in 9 frboxes and 51439 horizontal wires in 5 frboxes.
  rerun  [INFO DRT-0186] Done with 30288 vertical wires in 9 frboxes and 51431 horizontal wires in 5 frboxes.

Both runs then cleared the router's markers in the same iterations (173,
41, 35, 2, 2, 0), but ``eco_hold.odb`` differs (a79a81f4 against
bedaa79b). The full detailed routing stage, whose track assignment runs on
the same machine at the same thread count, repeated. The cause was not
traced further in this attempt: the hold ECO reads ``eco.odb`` fresh, so
it lies in what the process does before the router (timing, buffer
insertion, legalization, incremental global route) leaving the router's
inputs in a different order, or in the router itself. The rerun was not
taken through the final stages and sign-off, so how far its routed figures
part is not measured here; the three full runs R19, R20 and R21 part by at
most 1.8 ps in setup slack and 0.2 ps in hold slack.

Figures
-------

===================== ============ ============ ============
figure                R19          R20          R21
===================== ============ ============ ============
commit                e2787cf      c4dade5      742abc0
setup (SS)            +43.3 ps     +45.1 ps     +43.3 ps
hold (FF)             +10.6 ps     +10.5 ps     +10.6 ps
hold (TT)             +16.6 ps     +17.1 ps     +16.7 ps
hold (SS)             +25.3 ps     +25.7 ps     +25.4 ps
hold ECO buffers      51           51           51
pin slew, worst       0.282 ns     0.288 ns     0.282 ns
clock pin slew (TT)   38.5 ps      39.0 ps      38.5 ps
clk port skew (SS)    18.7 ps      18.2 ps      18.7 ps
logic cells placed    70,101       70,101       70,101
SLVT share            2.7%         2.8%         2.7%
wire                  365,109 um   365,124 um   365,114 um
power (TT)            103.3 mW     103.3 mW     103.3 mW
IR drop, worst rail   2.28%        2.28%        2.28%
clk mean insertion    299.8 ps     299.8 ps     299.9 ps
clk skew, registers   59.1 ps      59.6 ps      59.1 ps
die area              32,482 um2   32,482 um2   32,482 um2
===================== ============ ============ ============

The hold figures at TT and SS are the lower of the two modes. The model
read-back of R21 passed all 18 rows; its largest difference is again the
SS ``ahb_*`` input hold, +4.6 ps. The chains came out as in R19, 16 of 599
or 600 flip-flops with four lockup latches, chains 0 and 8 delivering
``scan_out`` inverted.

Not checked
-----------

Only one machine ran the split flow, and the split stages rest on the heap
layout of a short OpenROAD process, which another OpenROAD build or C
library can change. The stages up to scan stitching were compared only
between R20 and R21, which give the same ``place.odb`` and ``scan.odb``.
The hold ECO does not repeat (above). The final, GDS and view stages were
not run twice from one database.
