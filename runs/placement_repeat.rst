Placement repeatability
=======================

R16 and R17 built the same netlist and reached the same global placement
wire length at 8 threads, but their placement databases differ. The two
logs part at the mirroring pass that follows legalization::

  R16  [INFO DPL-0020] Mirrored 19273 instances
       [INFO DPL-0022] HPWL after           266761.9 u
  R17  [INFO DPL-0020] Mirrored 19276 instances
       [INFO DPL-0022] HPWL after           266762.0 u

Their ``place.def`` files differ in the orientation of five instances and
in nothing else. Every cell sits at the same location.

Runs
----

The placement stage of commit 6080624 (OpenROAD 26Q2, ``THREADS=8``) was
run twice, one run after the other, from R17's ``pdn.odb`` in two scratch
flow folders. A copy of ``flow/place.tcl`` kept outside the repository
wrote a DEF and a database after each step. The snapshots compare as
follows.

========================================= ===============================
snapshot after                            runs a and b
========================================= ===============================
``global_placement``                      identical DEF and database
``buffer_ports``                          identical DEF and database
``repair_tie_fanout`` (tie high)          identical DEF and database
``repair_tie_fanout`` (tie low)           identical DEF and database
``repair_design``                         identical DEF and database
``detailed_placement``                    identical DEF and database
``optimize_mirroring``                    six orientations differ
========================================= ===============================

Both runs mirrored 19,274 instances, with the same HPWL of 266,762.0 um.
The logs differ only in step times. The DEF diff after the mirroring pass
is::

  <     - _085252_ INVx1_ASAP7_75t_R + PLACED ( 27594 59400 ) N ;
  >     - _085252_ INVx1_ASAP7_75t_R + PLACED ( 27594 59400 ) FN ;
  <     - _091020_ NAND2x1_ASAP7_75t_R + PLACED ( 174474 18630 ) S ;
  >     - _091020_ NAND2x1_ASAP7_75t_R + PLACED ( 174474 18630 ) FS ;
  <     - u_gather.g4_c1\[32\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 14040 17010 ) S ;
  >     - u_gather.g4_c1\[32\]_reg SDFHx1_ASAP7_75t_L + PLACED ( 14040 17010 ) FS ;

with three more lines for ``_085442_``, ``_085592_`` and
``u_gather.entry_c1[355]_reg``. These six instances are the only ones that
changed orientation in any of the results below, R16 and R17 included.

Cause
-----

The first difference is made by ``optimize_mirroring``, and its input is
the same database byte for byte. The pass was then run on its own, in a
fresh OpenROAD process that reads the legalized database from run a and
runs nothing else.

=================================================== ======== ================
mirroring pass alone, same input                    runs     distinct DEFs
=================================================== ======== ================
8 threads                                           5        1 (19,272)
1 thread                                            5        1 (19,272)
8 threads, address randomization off                5        1 (19,272)
1 thread, address randomization off                 5        1 (19,272)
heap pages from ``mmap``, randomization on          5        5
heap pages from ``mmap``, randomization off         4        1 (19,274)
=================================================== ======== ================

Heap pages were moved to ``mmap`` with
``GLIBC_TUNABLES=glibc.malloc.mmap_threshold=4096``, so their addresses
follow address-space randomization. With the database unchanged, the
result then follows the addresses of the objects, and the thread count
makes no difference. This agrees with the upstream source of the pass,
which keeps its net boxes in a hash map keyed by ``dbNet`` address and
sorts them by wire length alone with an unstable sort. Nets of equal
length are therefore visited in address order, and each greedy mirroring
decision changes the boxes that later candidates see.

Address randomization off is not enough for the whole stage. Two runs of
the unmodified ``flow/place.tcl`` under ``setarch x86_64 -R`` mirrored
19,276 and 19,273 instances and differ in five orientations, because the
heap layout at the end of the stage also depends on the thread timing of
global placement and repair. The stage has no seed or setting that
controls the visiting order, so the cause is in the tool. Upstream
OpenROAD has a change titled "dpl: make optimize_mirroring deterministic"
that breaks the ties by net ID. Whether the installed 26Q2 build predates
that change was judged from its behaviour only.

Fix
---

Until the tool breaks these ties itself, the mirroring pass can be run in
its own OpenROAD process from a database written after legalization. The
heap of that short process is built by reading the database alone, with
no multithreaded steps before it. Two full runs of the stage done this way
gave byte-identical ``place.def`` and ``place.odb`` files, with the same
result as every run of the pass alone (19,272 instances, 266,761.9 um).

===================================== ================= =================
stage runs                            mirrored          ``place.def``
===================================== ================= =================
R16, R17                              19,273 / 19,276   5 orientations
a, b (snapshots after each step)      19,274 / 19,274   6 orientations
randomization off                     19,276 / 19,273   5 orientations
mirroring in a second process         19,272 / 19,272   identical
===================================== ================= =================

The flow now does this. ``flow/place.tcl`` ends by writing the legalized
database, and the placement recipe runs ``flow/place_mirror.tcl`` in a
second OpenROAD process, which mirrors, checks the placement and writes
``place.odb`` and ``place.def``. Dropping ``optimize_mirroring`` would also
have made the stage repeatable, at a cost of 1.6% in HPWL. The cause stays
in the tool, so the README keeps it listed as a weakness.

The release run R19 (commit e2787cf, from an empty build folder) placed
with the committed scripts. Its ``place.def`` and ``place.odb`` are byte
for byte those of the two split runs above, with 19,272 instances
mirrored::

  [INFO DPL-0020] Mirrored 19272 instances
  [INFO DPL-0022] HPWL after           266761.9 u

Not checked
-----------

The whole stage was not run at one thread. Only the mirroring pass was,
because global placement at one thread would take several times as long.
The split was shown repeatable in two runs on one machine. Its result
still depends on the heap layout of the second process, which a different
OpenROAD build or C library can change. At the time of these runs the
later stages were not checked for the same kind of ordering, and sign-off
was not rerun on the split flow's placement; R19 later signed it off. The
layout image was written before mirroring in the split runs.

The later stages were checked afterwards: the clock tree stage parted at
its own mirroring pass in the same way, and the resize and clock tree
stages now mirror in a process of their own too (``r20_r21.rst``).
