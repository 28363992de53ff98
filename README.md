# Sealskin-OFE

Sealskin-OFE is the dense optical flow engine of the vision SoC, hardened as
the flat ASAP7 block `sealskin_ofe`. It computes Farneback-style flow by
polynomial expansion in passes over a three-level pyramid: an expansion pass
turns 8-bit luma into five 12-bit coefficients per pixel, and a flow pass
samples frame 2 at the prior flow, builds and averages each pixel's 2x2
system and solves it for a new displacement. It runs at 1.125 GHz with one
input pixel per cycle, takes its data over three AXI4-Stream ports on the
south edge and is programmed over AHB-Lite at 400 MHz.

![placed design](runs/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the review table is
[doc/design_review.rst](doc/design_review.rst) and the integration notes are
[doc/integration.rst](doc/integration.rst).

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| clk | 889 ps at SS, 0.63 V, 100 C, 5% OCV, 25 ps uncertainty | placed: WNS +8.8 ps after timing repair (-32.0 ps before); ideal clocks | R6, 6f7f61d |
| hclk | 2.5 ns, 75 ps uncertainty | placed: WNS +611.9 ps | R5, 6f7f61d |
| hold | closes at FF, 8 ps | first clock tree: -103.6 ps, with setup then at -461.8 ps; the tree's skew (324 ps) must be fixed first | R8 |
| cells | about 52,000 (ceiling 104,000) | 60,730 after synthesis | R5, 6f7f61d |
| SLVT share | at most 32% | 0% | R6, 6f7f61d |
| throughput | 1,000 pixels per 1,000 cycles | 1,000 (`bench_pixels_per_kcycle`) | bench, 6f7f61d |
| 1080p flow pass | at most 2,300,000 cycles | 2,266,240 (stripe overhead 496 cycles) | bench, 6f7f61d |
| gather latency | at most 9 cycles | 8 cycles, by construction and RTL assertion | bench, 6f7f61d |
| outline | 2:1, long edge south, 47% starting utilisation | die 254.88 x 127.44 um, 46.99% | R5, 6f7f61d |
| pins | streams south in the DMA's order, the rest west | held by `scripts/check_floorplan.tcl` | R5, 6f7f61d |
| layers | signals M1 to M7, supply pins on M7 | supply pins on M7; signals not routed yet | R5, 6f7f61d |
| clock gating | throughout | 97.1% of flip-flops behind clock gates | R5, 6f7f61d |
| scan | 16 chains within 10% | scan flip-flops in place, chains not stitched (open) | R5, 6f7f61d |
| reset | no control output unknown after reset | four-state Icarus run of the synthesized netlist: every control output known for 200 cycles (fails as it should with the resets left out) | `make reset-xcheck`, 13576cf |
| window read nets | under 120 um routed | not measured (not routed) | |
| static IR drop | 3% per rail | not run | |
| sign-off | `SIGNOFF PASS` | `lock`, `design`, `bench`, `goals`, `mutants` (30 of 30, 19 of 20) and `coverage` (99.6% lines, 99.5% branches) pass; the layout checks have not run | CI, 7b464e6 |

The design is **not signed off**. It is placed, and setup is met at
placement with ideal clocks. The first clock trees (R7, R8) have too much
skew between the gated and the ungated branches to close hold, so routing,
GDS and the layout and deck checks of sign-off have not run yet. Open items are listed in
`signoff/pending` and below.

Open items:

- clock tree structure (skew between gated and ungated branches, macro
  taps), hold at the fast corner, routing, antennas, fill, GDS and the
  hand-off views (LEF, Liberty, SPEF)
- scan chain stitching (16 chains) and the scan shift simulation
- static IR drop with the SoC's M8 crossings as sources
- window read-net length and the gather latency on the routed netlist
- one surviving control mutant (an advance held on after the last entry of
  an expansion pass) changes only clock-gate activity and no port; no
  port-level test can catch it, and it stays listed as a weakness
- RTL freeze has not been declared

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
| `signoff/` | sign-off configuration, locked limits and open items |
| `runs/` | the table of runs, run records and the layout picture |

## Tools

The flow needs the installed Yosys (with `read_slang`), OpenROAD, Verilator 5,
Python 3 and the ASAP7 kit in `$FLOW_HOME/platforms/asap7`. Sign-off is the
installed `signoff` command; only its `SIGNOFF PASS` signs the design off.

## Test command

```
make ci
```

This is what `.ci/run` calls. It runs `signoff run signoff/sealskin_ofe.toml
--only lock,design,bench,goals,mutants,coverage`, the reference model's unit tests and
a check that the committed cases equal the generator's output, the flow
through global placement (failing on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), `signoff run --early`
on the placed database, `scripts/check_floorplan.tcl` and the four-state
reset check `scripts/reset_xcheck.sh`. A run from a
clean clone of commit 7b464e6 took 20 min 28 s on 8 threads and passed.

The stages after placement are `make resize` (timing repair), `make cts`,
`make groute` and `make route`. The last two have not run yet.
