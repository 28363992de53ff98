# Sealskin-OFE

Sealskin-OFE is the dense optical flow engine of the vision SoC, hardened as
the flat ASAP7 block `sealskin_ofe`. It computes Farneback-style flow by
polynomial expansion in passes over a three-level pyramid: an expansion pass
turns 8-bit luma into five 12-bit coefficients per pixel, and a flow pass
samples frame 2 at the prior flow, builds and averages each pixel's 2x2
system and solves it for a new displacement. It runs at 1.125 GHz with one
input pixel per cycle, takes its data over three AXI4-Stream ports on the
south edge and is programmed over AHB-Lite at 400 MHz.

The design in this repository is revision 1.3 (ID 0x4F46_4534).

![routed design](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

The figures come from run R29, the release run of revision 1.3: `make
signoff THREADS=12 SIGNOFF_ARGS=--release` in a clean clone of commit
9faca9b with an empty build folder, which rebuilt every stage, ran sign-off
and then the project's own checks. It ended with `SIGNOFF PASS` (29 checks
passed, 5 not applicable, none open) and every own check passing, in 1 h 41
min. While its flow ran, the record of figures that sign-off compares with
was renewed from R28's database (f2a2218, `runs/signoff.csv` alone) and
pulled into the clone before sign-off started. R28, the run before it,
found the two faults that 72d58ae and f2a2218 mend. The records are in
[runs/](runs/README.rst), R28 and R29 in
[runs/r28_rev13.rst](runs/r28_rev13.rst).

| target | specification | measured | run |
|---|---|---|---|
| clk | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | setup met in both modes at every corner, +37.9 ps at SS (sign-off, extracted) | R29 |
| hclk | 2.5 ns, 75 ps uncertainty | met | R29 |
| hold | every corner, 8 ps uncertainty, 10 ps kept inside the block | met in both modes at every corner, +11.31 ps worst (FF, `u_window.u_bank00_hi.u_macro/wdata_in[52]`, sign-off); the hold stage's own check read the same 11.31 ps | R29 |
| clock pin slew | at most 60 ps at TT | 36.9 ps worst (sign-off `clocks`) | R29 |
| pin slew | at most 0.32 ns | 0.285 ns worst (sign-off `electrical`) | R29 |
| cells | about 61,000 planned (first estimate 52,000; the multipliers, delay line and queue came out larger, run R1; ceiling 104,000) | 60,474 in the synthesized netlist (sign-off's count) | R29 |
| SLVT share | at most 32% | 3.3% of logic cells (2,305 of 70,069, `scripts/check_layout.tcl`) | R29 |
| throughput | 1,000 pixels per 1,000 cycles | 1,000 (`bench_pixels_per_kcycle`) | R29 bench |
| 1080p flow pass | at most 2,300,000 cycles | the specification's frame budget gives 2,263,618; the sign-off goal's bound `hd_flow_pass_cycles`, 40 x (52 x 1,080 + 496) from the workload's stripe overhead, is 2,266,240 and not a measured pass | R29 bench |
| gather latency | at most 9 cycles | 8 cycles, by construction and RTL assertion; planted faults `gather_late` and `gather_late_retimed` caught | R29 bench |
| window read nets | under 120 um routed | 75.3 um worst of 480 (`scripts/check_layout.tcl`) | R29 |
| outline | 2:1, long edge south, 47% starting utilisation, locked at 32,481 to 32,483 um2 | die 254.88 x 127.44 um (32,482 um2, sign-off `goals`); 46.9% at the floorplan, 50.4% of the core with macros when routed | R29 |
| pins | streams south in the DMA's order, the rest west | 329 south in order on M5, 123 west on M4 | R29 |
| layers | signals M1 to M7, supply pins on M7 | sign-off `routing` passes | R29 |
| clock gating | throughout | 97.1% of flip-flops behind clock gates | R29 |
| clock tree | macros tapped early, port registers near the mean; clk mean insertion at most 350 ps, skew at most 100 ps, hclk mean 20 ps before to 10 ps after the clk mean | every macro 4.7 to 40.5 ps ahead of the clk register mean; clk port registers within 16.5 ps of the mean at SS (sign-off); clk mean 295.9 ps, skew 49.0 ps; hclk mean 12.1 ps before the clk mean (`scripts/check_layout.tcl`) | R29 |
| scan | 16 chains within 10% | 16 chains of 603 or 604, shift simulation through all of them on the routed netlist passes | R29 |
| reset | no control output unknown after reset | four-state Icarus run of the synthesized netlist passes | R29 |
| RTL match | final netlist equal to the RTL | sign-off's `rtl` and `equiv` pass | R29 |
| static IR drop | 3% per rail, fed at the SoC's M8 crossings | 2.27% worst rail at 103.1 mW (an estimate: the SRAMs have only the specification's power figures) | R29 |
| DRC, LVS | no error beyond a stock block's | both pass | R29 |
| timing models | the hand-off Liberty views time the block as it is | within 0.9 ps of the flat block in every port group at SS, TT and FF (`scripts/check_model.tcl`) | R29 |
| function | bench, coverage, mutants, planted faults | 12 bench runs, 99.6% of lines and 99.5% of branches, mutants 100% and 95% (control), faults 14 of 14 | R29 |
| sign-off | `SIGNOFF PASS` | `SIGNOFF PASS` under `--release` in both modes at every corner, planted faults (14 of 14), goals (4 of 4) and record (18 of 18) included, with every own check passing | R29 |

## Revisions

| revision | ID | what it is | commit | signed off by |
|---|---|---|---|---|
| 1.0 | 0x4F46_4531 | release 1.0 | 742abc0 | R21, `make signoff` with `--release` from a clean clone |
| 1.1 | 0x4F46_4532 | the read-only register `CLAMPED` (0x01C), added by a functional ECO on 1.0's routed database | a301670 (ECO scripts and patches) | R24, `make signoff` with `--release` from a clean clone, both 1.0 and the ECO |
| 1.2 | 0x4F46_4533 | 1.1's function in the mainline RTL with two repairs, laid out by the full flow | 3727e6d | R27, sign-off `--release` on a clean clone's database, two own checks missed |
| 1.3 | 0x4F46_4534 | 1.2 with the framing bits of a withdrawn START mended, laid out by the full flow | this tree | R29 (above) |

Revision 1.2 repairs two faults that 1.0 and 1.1 share. The expansion held
`q11` in 15 bits, while `|q11|` reaches 18,360 for legal luma, so `rxy`
came out with the wrong sign at X-shaped high-contrast corners; `q11` now
has 16 bits. The register file ORed the synchronized framing flags into
FRAME1_ERROR and FRAME2_ERROR on every `hclk` edge while the core held
them until its next pass, so a W1C write or `ahb_hresetn` could not clear
the bits; the core now clears its flags two `clk` cycles before it
acknowledges a request, and the register file takes each flag once, after
the acknowledge of its pass. The testbench runs `exp_corners`,
`framing_clear` and `framing_repeat` failed on the RTL before the repairs
and pass now, and the planted faults `rxy_wrap`, `status_flag_or` and
`status_flag_edge` put each fault, and the edge-detect fix that would lose
back-to-back errors, back for sign-off's `faults` check. The hold stage now
extracts and times every round after routing, which a rebuild of 1.1 at
a301670 showed was missing (hold 9.16 ps against the 10 ps goal).

Revision 1.3 mends one more case of the framing bits. When `ahb_hresetn`
withdrew a START that the core had already seen, which happens with `clk`
at about 1.5 ns or slower, the core still ran the pass and acknowledged it
after the reset. The register file took that acknowledge as the start of a
pass of its own, so a framing error in the withdrawn pass set FRAME1_ERROR
or FRAME2_ERROR. Only an acknowledge that arrives while a pass accepted
since the register reset is open now arms the take. The `framing_clear` run
covers the case at `clk` periods of 3.0, 10 and 1.5 ns, failed on revision
1.2's RTL and passes now, and the planted fault `flags_live_any_ack` puts the
old line back. The layout of revision 1.3 also mends three figures that R27
missed or nearly missed: the `hclk` delay chain now aims for the middle of
the specification's window, the timing models take the port driver's share
into account on every pin, and the hold stage times each corner in a
session of its own as sign-off does ([runs/r28_rev13.rst](runs/r28_rev13.rst)).

The ECO scripts and patches of revision 1.1 (`eco/`, `flow/eco1*`,
`scripts/eco1_picture.*`, `tests/faults/eco1_*` and
`signoff/sealskin_ofe_eco1.toml`) stay in the tree for reference. They run
at commit a301670, where `make signoff` builds 1.0 and then the ECO on its
database; the mainline RTL no longer takes their patches, and neither
`make` nor CI runs them at this commit.

## Status

Revision 1.3 is laid out and signed off. R29, one `make signoff` with
`--release` from a clean clone of 9faca9b, ended with `SIGNOFF PASS`, and
every one of the project's own checks passed in the same run:
`scripts/check_layout.tcl`, `scripts/check_scan.tcl`, the scan shift
simulation through all 16 chains, the four-state reset check, the feed
point comparison and the timing model read-back. `signoff/pending` is
empty. The one departure from a plain run is the record file: R29's clone
took f2a2218, which changes only `runs/signoff.csv`, before its sign-off
started, because R28's release sign-off had failed `record` on two figures
still recorded from R26 (wire length and excepted endpoints). The sign-off
tool found no locked limits folder beside the clone and marked `lock` not
applicable; the same check passes in this checkout. The SRAM macros have
typical-only timing views and only the specification's power figures, so
timing through them, power and IR drop are estimates.

Known weaknesses:

- the hold stage's incremental route does not repeat: R25 and R26 built
  identical databases through the setup ECO and then parted (the same 231
  first-round buffers read 6.72 and 5.38 ps, and the second rounds placed 48
  and 52 buffers), and R28 and R29 parted the same way (hold 11.47 and
  11.31 ps), so two rebuilds of one commit give different routed databases
  and figures
- the hold stage's check now times each corner alone with the parasitics
  read before the constraints, and it read sign-off's worst hold exactly on
  R27's, R28's and R29's databases (10.10, 11.47 and 11.31 ps); it still
  reads the flow's extraction of the unfilled database and the flow's
  constraints, in which `scan_en` is free and the hold exceptions between
  `clk` and `hclk` are left out, so it can only read lower than sign-off
  there, and the 1 ps that it adds to the 10 ps rests on those three
  comparisons
- the global-route stage no longer uses OpenROAD's incremental reroute,
  which underflowed a routing edge's usage (GRT-0228, GRT-0229) on
  revision 1.3's netlist; nets changed by a repair are timed on placement
  estimates until the next full global route, and the clock-tree, resize
  and placement stages still read their constraints before any parasitics,
  so their port budgets use reference registers picked without wires
- the timing models' clock drive correction assumes that the SoC drives
  each clock pin like the constraints' `BUFx4_ASAP7_75t_R`; a top whose
  clock driver differs sees the model's insertion change with it only
  through the lumped pin load
- the `framing_clear` run covers the withdrawn START at `clk` periods of
  3.0, 10 and 1.5 ns with one reset length each; at 1.5 and 2.0 ns the case
  needs a reset of four or five `hclk` cycles, and shorter `clk` periods
  were not tried
- `framing_repeat` catches the rejected edge-detect fix only as long as the
  bench's `clk` and `hclk` phases make the synchronizer miss the core's
  short low; in this bench it missed all four chances
- while BUSY is 1 a framing bit that the pass is due to set may read either
  value, and the bench does not check that it stays set once it has appeared
- the bench sees a `CLAMPED` read in the first hclk cycle after DONE only
  when a poll happens to fall there, since one register is read per cycle;
  the run fails if it never happens
- one surviving control mutant (`~entries_done` stuck at 1 in the
  sequencer's `stripe_wait`, which keeps an expansion pass's pipeline
  moving after its last entry) changes only clock-gate activity and no
  port. Sign-off's mutant runs simulate a flattened netlist that keeps no
  internal names, so no white-box check can be placed there; the mutant
  stays a survivor within the mutant bars
- the 10 ps of hold margin kept inside the block allows for flat timing at
  the SoC top reading a few picoseconds worse; no SoC top exists here, so
  that allowance is not measured on this block
- the placement, resize and clock tree stages repeat only through a
  workaround for the mirroring pass's address order, which a different
  OpenROAD build or C library can undo
- the testbench's pacing check (one frame-1 beat per cycle within a stripe)
  runs only in passes without stalls, lets a flow stripe under 32 columns
  pause at each row start without bounding the pause, and no case has a
  stripe of 28 to 31 columns
- the planted faults `gather_late` and `gather_late_retimed` cannot make a
  pixel read a replaced window row, because the macro read comes three
  cycles after admission and the earliest overwrite ten; they are caught by
  the latency assertion and the pacing check, not by a late read
- the timing models are rewritten after `write_timing_model` (derated
  setup and hold values, a separate early library for hold); the read-back
  compares the flat block and the models per port group, but the scan
  ports, `rst_n` and loads other than 3 fF are not compared, and the models
  list VDD and VSS as plain input pins
- the locked goals of the sign-off configurations still take a flow pass as
  `52 * 1080 + bench_stripe_overhead_cycles` a stripe, which is the bound
  that the specification's frame budget gives with the 138 cycles of a
  pass's end spread over its stripes, not a measured 1080p pass; no
  configuration exists yet for the locked speed grade `sealskin_ofe_1280`

## RTL freeze

The outline was fixed at RTL freeze: 254.88 x 127.44 um, the 2:1 die that
47% utilization gave release 1.0's netlist (core 250.56 x 123.12 um). The
floorplan takes that die from its configuration, so revision 1.3's netlist
fills the core to 46.9% at the floorplan (R29).

The RTL changed after freeze in three revisions, and in no other way:

| revision | RTL change | files |
|---|---|---|
| 1.1 | the clamp count and `CLAMPED`, first an ECO patch, now in the mainline RTL | `ofe_gather`, `ofe_regs`, `sealskin_ofe` |
| 1.2 | `q11` in 16 bits; the core clears its framing flags two `clk` cycles before the acknowledge, and the register file takes each flag once, after the acknowledge of its pass; ID 0x4F46_4533 | `ofe_polyexp`, `ofe_sequencer`, `ofe_stream_in`, `ofe_regs`, `sealskin_ofe` |
| 1.3 | only the acknowledge of a START accepted since the register reset arms the framing-flag take; ID 0x4F46_4534 | `ofe_regs` |

Coverage runs in CI.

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
| `eco/` | revision 1.1: the ECO's patches, design file and make rules, which run at commit a301670 |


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
database, `scripts/check_floorplan.tcl`, the chain check
`scripts/check_scan.tcl` and the four-state reset check
`scripts/reset_xcheck.sh`. A run of `.ci/run` from a clean clone of commit
76a3015 with an empty HOME took 16 min 26 s on 3 threads, beside R28's flow
on 12, and passed; one from a clean clone of b05e903 took 11 min 33 s on 8
threads and passed. The commits after it change only documents.

The throughput goals (`bench_pixels_per_kcycle` and `hd_flow_pass_cycles`)
come from the testbench's workload run and the outline goal
(`die_area_um2`) from the placement check, so CI judges all three at every
landing, the outline on the scan-stitched database. `make signoff` judges
them again on the final database.

## Full build and sign-off

```
make signoff
```

This rebuilds every stage from the sources (synth, floorplan, pdn, place,
scan, resize, cts, groute, route, eco, eco-hold, final, gds, views), checks
that the committed IR-drop feed points still match the grid, runs `signoff
run signoff/sealskin_ofe.toml` into `build/signoff/full` and then the
project's own checks: `scripts/check_layout.tcl` (SLVT share, clock gating,
utilization, pins, window read nets, clock latency and skew, macro clock
arrival), `scripts/check_scan.tcl`, the scan shift simulation
`scripts/scan_shift.sh` on the routed netlist, `scripts/reset_xcheck.sh`
and the timing model read-back `scripts/check_model.tcl`
([runs/model_readback.rst](runs/model_readback.rst)). Sign-off's `faults`
check plants the fourteen patches of `tests/faults/` that the configuration
lists and requires a testbench run to fail on each. Each of the project's
own checks was run once on an input with known faults and failed on it;
[runs/own_check_faults.rst](runs/own_check_faults.rst) lists the inputs,
the lines printed and what was not tried.

The hold stage (`flow/eco_hold.tcl`) buffers every endpoint under 12 ps of
hold and splits every net over 290 ps of slew, routes the touched nets
again, extracts, and times the result with `flow/hold_check.tcl` at SS and
at FF, each corner in a session of its own with the parasitics read before
the constraints, as sign-off times them. A round
that leaves hold under 11 ps or a pin over 300 ps is followed by another,
and the stage fails after three, or at once on negative setup. When the
router stops on a pin without an access point (DRT-1231), the pin's cell
has its nets routed again and the round is repeated, up to four times.

A full run takes about an hour and a half on 8 threads and needs about
27 GB for detailed routing. Stages rerun only when the content of their
inputs changes. `make picture` redraws `runs/layout.png`.
