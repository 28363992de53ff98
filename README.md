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

STATUS_TABLE

The design is **not signed off**. Open items are listed in `signoff/pending`
and below.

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
--only lock,design,bench,goals,mutants`, the reference model's unit tests and
a check that the committed cases equal the generator's output, the flow
through global placement (failing on an unconstrained endpoint, an unmatched
constraint, an illegal macro or an unconnected supply), `signoff run --early`
on the placed database, and `scripts/check_floorplan.tcl`.
