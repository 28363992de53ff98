# Sealskin-OFE

Sealskin-OFE is the dense optical flow engine of the vision SoC, hardened as
the flat ASAP7 block `sealskin_ofe`. It computes Farneback-style flow by
polynomial expansion in passes over a three-level pyramid: an expansion pass
turns 8-bit luma into five 12-bit coefficients per pixel, and a flow pass
samples frame 2 at the prior flow, builds and averages each pixel's 2x2
system and solves it for a new displacement. It runs at 1.125 GHz with one
input pixel per cycle, takes its data over three AXI4-Stream ports on the
south edge and is programmed over AHB-Lite at 400 MHz.

![routed design](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

Routed figures come from run R21, the release run: `make signoff` from a
clean clone of commit 742abc0 with an empty build folder, signed off by
`signoff run signoff/sealskin_ofe.toml --release` (1.6d). The records are
in [runs/](runs/README.rst).

| target | specification | measured | run |
|---|---|---|---|
| clk | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup met in both modes at every corner, +43.3 ps at SS (sign-off, extracted) | R21 |
| hclk | 2.5 ns, 75 ps uncertainty | met | R21 |
| hold | every corner, 8 ps uncertainty, 10 ps kept inside the block | met in both modes at every corner, +10.6 ps worst (sign-off, extracted) | R21 |
| clock pin slew | at most 60 ps at TT | 38.5 ps worst | R21 |
| pin slew | at most 0.32 ns | 0.282 ns worst (sign-off `electrical`) | R21 |
| cells | about 61,000 planned (first estimate 52,000; the multipliers, delay line and queue came out larger, run R1; ceiling 104,000) | 60,720 in the synthesized netlist (sign-off's count) | R21 |
| SLVT share | at most 32% | 2.7% of logic cells (1,895 of 70,101) after the ECO (`scripts/check_layout.tcl`) | R21 |
| throughput | 1,000 pixels per 1,000 cycles | 1,000 (`bench_pixels_per_kcycle`) | R21 bench |
| 1080p flow pass | at most 2,300,000 cycles | 2,266,240 (`hd_flow_pass_cycles`, the goal's bound 40 x (52 x 1,080 + 496) from the workload's stripe overhead of 496 cycles, not a measured pass) | R21 bench |
| gather latency | at most 9 cycles | 8 cycles, by construction and RTL assertion; planted faults `gather_late` and `gather_late_retimed` caught | R21 bench |
| window read nets | under 120 um routed | 67.1 um worst of 480 (`scripts/check_layout.tcl`) | R21 |
| outline | 2:1, long edge south, 47% starting utilisation, locked at 32,481 to 32,483 um2 | die 254.88 x 127.44 um (32,482 um2, sign-off `goals`); 50.4% of the core with macros when routed | R21 |
| pins | streams south in the DMA's order, the rest west | 329 south in order on M5, 123 west on M4 (also checked by the pin list view) | R21 |
| layers | signals M1 to M7, supply pins on M7 | routed on M2 to M7, supply pins on M7 (sign-off `routing` passes) | R21 |
| clock gating | throughout | 97.1% of flip-flops behind clock gates | R21 |
| clock tree | macros tapped early, port registers near the mean; the specification's tree targets (clk mean insertion at most 350 ps, skew at most 100 ps, hclk mean 20 ps before to 10 ps after the clk mean) | every macro 21 to 42 ps ahead of the clk register mean; clk port registers within 18.7 ps of the mean at SS (sign-off); clk mean insertion 299.9 ps, skew 59.1 ps over the clk registers, hclk mean +5.4 ps from the clk mean (`scripts/check_layout.tcl`) | R21 |
| scan | 16 chains within 10% | 16 chains of 599 or 600, shift simulation through all of them on the routed netlist passes | R21 |
| reset | no control output unknown after reset | four-state Icarus run of the synthesized netlist passes | R21 |
| RTL match | final netlist equal to the RTL | sign-off's `rtl` and `equiv` pass | R21 |
| static IR drop | 3% per rail, fed at the SoC's M8 crossings | 2.28% worst rail at 103.3 mW (an estimate: the SRAMs have only the specification's power figures) | R21 |
| DRC, LVS | no error beyond a stock block's | both pass | R21 |
| timing models | the hand-off Liberty views time the block as it is | within 5 ps of the flat block per port group at SS, TT and FF (`scripts/check_model.tcl`, worst +4.6 ps) | R21 |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` under `--release` in both modes at every corner, planted faults (7 of 7) and goals (4 of 4) included, with the project's own checks passing | R21 |

## Revision 1.1

Revision 1.1 adds the read-only register `CLAMPED` (0x01C), the number of
frame-1 beats of the last pass whose relative sample was clamped, and `ID`
reads 0x4F46_4532. It is a functional ECO on the routed database of release
1.0, which stays as it is with its own sign-off. The RTL, model and bench
changes are patches in `eco/` that make applies to copies, so the frozen
sources still rebuild 1.0. `flow/eco1_cones.py` takes the fan-in cones of the
48 new registers and of `ahb_hrdata` from the resynthesized netlist, and
`flow/eco1.tcl` copies them into 1.0's final database: the new cones drive
the existing port buffers, release gates left without a load are removed,
new cells go to the free sites nearest their neighbours with every release
cell locked, the two new clock gates are split into ICGx5 clones that join
the nearest leaf of their own tree, and the new flops enter the nearest
chains ahead of a flop of their own clock. The touched nets are routed
incrementally, the new logic gets flavour swaps for setup
(`flow/eco1_setup.tcl`), and the release's hold, fill and view stages finish
the database. Its sign-off configuration is `signoff/sealskin_ofe_eco1.toml`,
with the same locked limits, a `[frozen]` table on 1.0's database and the
revision's own goals.

Figures from run R23, the ECO stages of `eco/eco1.mk` run on R21's release
database and signed off with `--release`
([runs/r22_r23_eco1.rst](runs/r22_r23_eco1.rst)):

| target | specification | measured | run |
|---|---|---|---|
| cells added | at most 600, hold buffers included | 458 (449 copied, 2 clock gate clones, 7 hold buffers); 74 release gates removed, no release cell moved or resized (sign-off `frozen`, `cells_added` goal) | R23 |
| frozen | ports, pins, pin order, outline and placement of every unchanged cell kept | sign-off `frozen` passes; the 74 removed gates are the table's exceptions, checked by `make eco1-removed` | R23 |
| setup | not negative at any corner | +43.3 ps at SS (the release's paths); the count's carry chain +133.8 ps in the flow after swaps | R23 |
| hold | 10 ps kept inside the block | +10.25 ps worst (shift, FF), `hold_slack_ns` goal | R23 |
| clock tree | hclk mean 20 ps before to 10 ps after the clk mean, clock pin slew at most 60 ps | hclk mean +8.0 ps (was +5.4), clock pin slew 38.6 ps | R23 |
| gather latency | 8 cycles | 8, RTL assertion in every bench run | R23 bench |
| window read nets | under 120 um, measured again | 67.1 um worst | R23 |
| scan | chains within 10%, new hclk flops ahead of the lockup latch | 599 to 625, shift simulation through all 16 chains passes | R23 |
| abstract | 1.0's LEF apart from comments | equal (`make eco1-lef`) | R23 |
| timing models | within 5 ps of the flat block | within 4.2 ps per port group | R23 |
| every 1.0 target | as in the table above | all met: throughput 1,000, 1080p pass bound 2,266,240 cycles, IR 2.28%, power 103.2 mW, DRC and LVS pass | R23 |

R23's release sign-off passed every check except `record`, which had no
row for `sealskin_ofe_eco1` yet. A separate `signoff run
signoff/sealskin_ofe_eco1.toml --record` on R23's database wrote that row and
ended with `SIGNOFF PASS` (30 passed, 19 min 22 s).

![revision 1.1, the ECO's cells in red](runs/eco1_layout.png)
 Run R24 is `make signoff THREADS=8 SIGNOFF_ARGS=--release` from a clean
clone of commit dbadf74 with an empty build folder (b4aa7b4, documents and
the record row only, pulled in before the ECO's sign-off). In one invocation
of 2 h 56 min it rebuilt 1.0 (`SIGNOFF PASS`, R21's figures), built the ECO
on that database and signed it off with `SIGNOFF PASS` (31 passed, faults 3
of 3, goals 8 of 8, record 18 of 18), with every own check passing on both
databases and R23's ECO figures.

## Status

Closed: the block is signed off and released as 1.0 (below). R21 rebuilt
every stage, the hold ECO included, from a clean clone and an empty build
folder, and the release sign-off ended with `SIGNOFF PASS` with the
project's own layout, scan, shift, reset and model read-back checks
passing on the same database. No item is left in `signoff/pending`, so the
file is gone. The locked outline goal, the throughput goals and the seven
planted faults were judged in that run.

Open: nothing that sign-off or the specification asks for. The SRAM macros
have typical-only timing views and only the specification's power figures,
so timing through them, power and IR drop are estimates. The weaknesses
below are known and left as they are.

Revision 1.1 is signed off: R24 rebuilt 1.0 and the ECO from a clean clone
in one `make signoff` and both sign-offs ended with `SIGNOFF PASS` under
`--release`, with every own check passing.

Known weaknesses:

- revision 1.1's synthesis restructures units that the change does not touch
  (the names that order the logic passes shift), so the ECO keeps 1.0's logic
  for them and sign-off's `equiv` proves it against the new netlist; one bit
  that synthesis had merged in 1.0 (`u_average.sum_g11_q[17]_reg`) is matched
  as a merged register, not copied
- the hclk register mean sits 8.0 ps after the clk mean with the 24 new hclk
  registers, 2 ps inside the limit
- the bench sees a `CLAMPED` read in the first hclk cycle after DONE only
  when a poll happens to fall there (3 passes in the clamped run), since one
  register is read per cycle; the run fails if it never happens
- the counts of the 1.0 cases are 0 except `flow_reach` (593) and
  `flow_sat` (105), so the framing and reset runs check `CLAMPED` only at 0;
  the clamped run covers the resets with non-zero counts, and no run reaches
  the counter's upper bits
- CI judges the ECO's function groups but not its goals, which need the
  ECO's routed database

- one surviving control mutant (an advance held on after the last entry of
  an expansion pass) changes only clock-gate activity and no port. A
  white-box check on the sequencer's advance catches it in RTL simulation,
  but sign-off's mutant runs simulate a flattened netlist that keeps no
  internal names, so the check cannot be placed there; the mutant stays a
  survivor within the mutant bars
- the 10 ps of hold margin kept inside the block allows for flat timing at
  the SoC top reading a few picoseconds worse; no SoC top exists here, so
  that allowance is not measured on this block
- the placement, resize and clock tree stages repeat only through a
  workaround for the mirroring pass's address order, which a different
  OpenROAD build or C library can undo; two runs of the stages from scan
  stitching to the setup ECO gave identical databases on one machine, but
  the hold ECO's incremental route parted in its track assignment (cause
  not traced), so a rebuild is not shown to repeat the routed block byte
  for byte; the full runs R19, R20 and R21 part by at most 1.8 ps of setup
  slack and 0.2 ps of hold slack
- the testbench's pacing check (one frame-1 beat per cycle within a stripe)
  runs only in passes without stalls, lets a flow stripe under 32 columns
  pause at each row start without bounding the pause, and no case has a
  stripe of 28 to 31 columns; a planted gather two cycles longer whose own
  latency assertion was moved along is caught at the ports only by this
  check
- the planted faults `gather_late` and `gather_late_retimed` cannot make a
  pixel read a replaced window row, because the macro read comes three
  cycles after admission and the earliest overwrite ten; they are caught by
  the latency assertion and the pacing check, not by a late read, and no
  planted fault moves the read itself later
- the timing models are rewritten after `write_timing_model` (derated
  setup and hold values, a separate early library for hold); the read-back
  agrees with the flat block within 5 ps per port group, but the scan
  ports, `rst_n` and loads other than 3 fF are not compared, the models
  list VDD and VSS as plain input pins, and the SS `ahb_*` input hold row
  has read +4.6 ps in every run, within 0.4 ps of the tolerance

## Release 1.0

Release 1.0 is commit 742abc0. Run R21 signed it off: `make signoff
THREADS=8 SIGNOFF_ARGS=--release` in a clean clone of that commit with an
empty build folder, with `signoff run signoff/sealskin_ofe.toml --release`
as its sign-off, in one invocation of 1 h 28 min 42 s that ended with
`SIGNOFF PASS` and every own check passing. The record of R21 is
[runs/r20_r21.rst](runs/r20_r21.rst). Commits after 742abc0 change only
documents and `runs/`.

An earlier release run, R19, signed off commit e2787cf in the same way
([runs/r19_release.rst](runs/r19_release.rst)), and R21 passed the record
comparison against R19's figures. `runs/signoff.csv` now holds R21's
figures, written by `signoff run --record` in a run of its own on R21's
database, since the sign-off command takes no record in a release run. A rebuild
of that flow, R20, gave routed figures a few picoseconds apart, which traced
to the mirroring pass of the clock tree stage. Commit 742abc0 runs the
mirroring of the resize and clock tree stages in a process of their own,
and R21 is the release of that flow.

The hand-off set is made by `make gds views` from the routed database:
GDS, abstract LEF, Liberty models at SS, TT and FF with an early model of
each for hold, SPEF per corner, the final netlist, the functional and shift
SDC written on the layout, the pin list and the scan description.
[doc/integration.rst](doc/integration.rst) gives the SoC the measured
throughput, clock insertion delays, reset sequencing, scan, power and grid
figures, the allowed orientation and what rests on estimates.

## RTL freeze

The RTL is frozen at the content of commit 2409dbf, the last commit that
changed `rtl/`, with the passes of R10 to R21 made from it. At 47% utilization
the floorplan gives a die of 254.88 x 127.44 um (core 250.56 x 123.12 um),
2:1 with the long edge south. From here on an RTL change needs a reason from
a report, a review or a failing test. None of these passes called for an RTL
change. Coverage (99.6% of lines, 99.5% of branches) runs in CI.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `sim/` | the project's simulation models of the two SRAM macros |
| `tb/` | the self-checking testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | generated test vectors (do not edit) |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration and locked limits |
| `runs/` | the table of runs, run records and the layout pictures |
| `eco/` | revision 1.1: patches to the RTL, model and bench, the ECO's design file and make rules |

## Tools

The flow needs the installed Yosys (with `read_slang`), OpenROAD, KLayout
(stream-out), Icarus Verilog 13 (scan and reset simulations), Verilator 5,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command; only its `SIGNOFF PASS` signs the design off.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs the reference model's unit tests and
a check that the committed cases equal the generator's output, the flow
through global placement and scan stitching (failing on an unconstrained
endpoint, an unmatched constraint, an illegal macro or an unconnected
supply), `signoff run signoff/sealskin_ofe.toml --only
lock,design,bench,goals,mutants,coverage,placement` with the layout checks
pointed at the scan-stitched database, `signoff run --early` on the placed
database,
`scripts/check_floorplan.tcl`, the chain check `scripts/check_scan.tcl` and
the four-state reset check `scripts/reset_xcheck.sh`. For revision 1.1 it
also runs the patched model's unit tests with a check of every committed
case against the patched generator (`make eco1-model-check`), and `signoff
run signoff/sealskin_ofe_eco1.toml --only lock,design,bench,mutants,coverage`
on the patched sources. The ECO's goals are left out of that run: besides
the throughput goals they bound figures of the ECO's routed database
(cells added, setup, hold, clock slew), which only `make signoff` builds, and
sign-off fails a goal whose figure the run did not measure. The throughput
goals of the same bench are judged in CI by 1.0's function run. A run from a
clean clone of commit 43e991f with an empty HOME took 10 min 12 s on 8
threads and passed. With the ECO's runs added, a run from a clean clone of
commit b4aa7b4 with an empty HOME took 18 min 24 s on 8 threads and passed,
while a full `make signoff` used another 8 threads of the 15-core machine.

The specification's goals are judged in two places. The throughput goals
(`bench_pixels_per_kcycle` and `hd_flow_pass_cycles`) come from the
testbench's workload run and the outline goal (`die_area_um2`) from the
placement check. CI's function run has both, since it places the design
before it runs sign-off, so all three goals are judged at every landing, the
outline on the scan-stitched database. `make signoff` judges all three again
on the final database.

## Full build and sign-off

```
make signoff
```

This rebuilds every stage from the sources (synth, floorplan, pdn, place,
scan, resize, cts, groute, route, eco, eco-hold, final, gds, views), checks that the
committed IR-drop feed points still match the grid, runs `signoff run
signoff/sealskin_ofe.toml` into `build/signoff/full` and then the project's
own checks: `scripts/check_layout.tcl` (SLVT share, clock gating,
utilization, pins, window read nets, clock latency and skew, macro clock
arrival), `scripts/check_scan.tcl`, the scan shift simulation
`scripts/scan_shift.sh` on the routed netlist, `scripts/reset_xcheck.sh`
and the timing model read-back `scripts/check_model.tcl`
([runs/model_readback.rst](runs/model_readback.rst)). Sign-off's `faults`
check plants the seven patches of `tests/faults/`, one or two for each
hazard of the review table, and requires the testbench to fail on each.
Each of the project's own checks was run once on an input with known faults
and failed on it; [runs/own_check_faults.rst](runs/own_check_faults.rst)
lists the inputs, the lines printed and what was not tried.
It then builds revision 1.1 on the release database (`eco/eco1.mk`: patched
sources, synthesis, cones, `flow/eco1.tcl`, extraction, `flow/eco1_setup.tcl`,
hold, fill, GDS and views into `build/eco1`), runs `signoff run
signoff/sealskin_ofe_eco1.toml` into `build/signoff/eco1`, and the same own
checks on the ECO's database, with `make eco1-removed` (the frozen table's
exceptions against the gates the stage removed) and `make eco1-lef` (the
abstract against 1.0's apart from comments). The ECO adds about 55 minutes
at 8 threads.
A full run takes about an hour and a half on 8 threads for 1.0 and needs about
26 GB for detailed routing. Stages rerun only when the content of their
inputs changes. `make picture` redraws `runs/layout.png`.

The detailed placer's mirroring pass visits nets of equal length in the
order of their addresses, which after a multithreaded placement vary from
run to run, so R16 and R17 parted there. The pass now runs in a second
OpenROAD process on the legalized database, which made two runs of the
placement stage identical
([runs/placement_repeat.rst](runs/placement_repeat.rst)). The clock tree
stage parted in the same way after R19, so the resize and clock tree stages
mirror in a second process too; two runs from one database then gave
identical databases through routing and the setup ECO, and parted in the
hold ECO's incremental route ([runs/r20_r21.rst](runs/r20_r21.rst)). The
cause of the mirroring difference is in the tool and the workaround rests
on the heap layout of those short processes.
