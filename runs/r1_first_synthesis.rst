R1: first synthesis
===================

The whole RTL at commit 57e6ad8 was synthesized with the flow's first script
(Yosys, flat, LVT and RVT at the slow corner, stock ABC script with a delay
target of 889 ps). It gave 72,775 cells, against the planned 52,000 and the
ceiling of 104,000.

================= ======== ===========================
unit              cells    area incl. macros (um2)
================= ======== ===========================
``ofe_gather``    22,610   3,040
``ofe_solve``     18,486   2,380
``ofe_build``     17,616   2,290
``ofe_average``   6,922    3,986 (two macros 3,112)
``ofe_polyexp``   3,138    430
stream ports      2,424    363
``ofe_regs``      600      79
``ofe_sequencer`` 576      79
``ofe_window``    238      2,230 (eight macros 2,247)
================= ======== ===========================

The gather, the build and the solve are each well above their planned
7,000 and 10,000 cells. Their multipliers and the gather's delay line and
queue (about 2,900 flip-flops) account for most of it.

Size parameter
--------------

With the delay-driven mapping of R3, the design was synthesized with both
accepted averaging sizes:

============ ========
AVG_TAPS     cells
============ ========
5            74,067
3            71,827
============ ========

Three taps come nearer the planned 52,000, so ``AVG_TAPS`` is 3 from commit
5655288 on. The reference model and the cases follow, and the flow
workload's error away from the image border moved from 0.056 to 0.072 px.
