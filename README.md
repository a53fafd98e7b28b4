# Conch-DEMOD

Conch-DEMOD is the wideband carrier demodulator of the payload processor.
It takes one carrier from the channelizer as eight subchannels of 8-bit
I/Q, realigns them in four SRAMs, rebuilds the carrier at 165 Msps with an
inverse DFT and branch filters, recovers symbol timing (Gardner loop with a
cubic Farrow interpolator) and carrier phase (decision-directed loop), and
hands one soft QPSK symbol per cycle to the decoder through two more SRAMs
that pad every symbol to a programmed constant latency. It is one flat
block, `conch_demod`, in sky130hd at 82.5 MHz (12.121 ns) at
ss_100C_1v60, with six SRAM macros.

![Placed layout, run place-3](runs/placed.png)

The placed design (run place-3): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges.

## Targets and results

Figures name the run and commit that made them (`runs/README.rst`). The
SRAMs have only a typical timing view, so every timing figure that
involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | bench `+test=workload`, 51dd68f |
| testbench, 12 runs against the model | all pass | 16 of 16 items pass | `signoff --only bench`, 51dd68f |
| mutants caught, all and control | 85% of 30, 70% of 20 | pass (3 survivors listed below) | `signoff --only mutants`, 51dd68f |
| latency between the buffers (P) | at most 40 cycles | 29 | RTL count, `doc/plan.rst`, 0713b10 |
| timing loop, carrier loop | at most 8, 7 cycles | 7, 6 | RTL, 0713b10 |
| die aspect ratio | 1.99 to 2.01 | 2.000 (2208.90 x 1104.45 um) | place-3, 51dd68f |
| utilization at the floorplan | 46% | 46.0% (52.6% after placement) | place-3, 51dd68f |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | place-3, 51dd68f |
| cells | about 37,000 (ceiling 74,000) | 79,630 synthesized, 80,864 placed | place-3, 51dd68f |
| placed setup WNS at ss, before the tree | no worse than -0.6 ns | +2.237 ns, TNS 0 | place-3, 51dd68f |
| placed hold WNS at ff, before the tree | met | +0.011 ns | place-3, 51dd68f |
| region densities at global placement | about 50% (plan) | west 60.4%, middle 59.1%, east 55.7% | CI global placement, 51dd68f |
| slew at placement | 0.5 ns | 284 pins up to 1.16 ns on constant nets | place-3, 51dd68f |
| clock insertion, skew, schedule | 3.5 ns, 0.6 ns, 0.2 ns | not built yet | -- |
| hold buffers | under 8% of cell area | not built yet | -- |
| static IR drop | at most 2.5% per rail | not run yet | -- |
| routing, DRC, LVS, antennas | clean | not run yet | -- |

## Status

The block is not signed off. Closed so far: the function specification
and its review table, the bit-exact reference model, the full RTL at size,
the self-checking testbench (all runs pass against the model, and the
mutant check passes), the constraints for both modes, and the flow through
detailed placement with placed timing at ss met before the clock tree.

Open:

- The cell count is 80,864 placed (79,630 synthesized) against the
  planned 37,000. The timing recovery, with its twelve multiply-adds per
  cycle, two 13-tap filters and the detector, takes about 55,000 cells in
  the flow's delay-driven mapping at ss and about 25,000 in an area
  mapping, against its planned 12,500. `BRANCH_TAPS` is set to 4, the nearest count
  (`runs/synth-branch-taps.rst`). The count is under the sign-off
  ceiling.
- Scan chains are not stitched yet: every flop is a scan flop with its own
  output on its scan input, and `scan_out` is tied low.
- No clock tree, routing, GDS or full sign-off run yet.
- `signoff/pending` lists two items of the early run: the locked limits
  give the sample, symbol and register ports budgets in `func` only, so in
  `shift` the sdc check rejects their delays while the constrained check
  requires them. `shift.sdc` keeps the functional budgets on `clk_scan`.
- The region densities are near 60% against the plan's 50%, and 284 pins
  on constant nets exceed the 0.5 ns slew limit (`runs/place-first.rst`).
- Three mutants survive without failing the bar, each found by reading
  the RTL to change nothing at the ports (not proved by the tool): a
  stuck bit in a branch filter's carry-save row that no carry reaches at
  four taps, a Booth digit term that only turns a zero digit into a
  negative zero, and the deskew frame counter's reset, whose start value
  shifts every write and read address alike.
- A gap or a dropped pair within the first 256 frames after a core reset
  leaves a word that was never written since the reset, and it is read
  later in a valid frame. This is an error condition that sets a status
  bit, and latency is only guaranteed for continuous input.
- The flat design has no hierarchy to time across, so the flat-timing
  script of the specification does not apply.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conch_coeffs_pkg.sv` is generated by `model/coeffs.py` |
| `tb/` | the self-checking top-level testbench and its list of open runs (`tb/pending`) |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | the bench's stimulus and expected symbols, generated by `python3 model/gen_cases.py` |
| `constraints/` | one SDC per mode, `func.sdc` and `shift.sdc` |
| `flow/` | Yosys and OpenROAD scripts, one per stage, driven by `make -C flow` |
| `signoff/` | the sign-off configuration, the locked limits and the open items (`signoff/pending`) |
| `doc/` | the implementation plan, the interface and the design review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Tools

The project needs, on the machine's PATH: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5,
KLayout, Python 3.11 with numpy, GNU make, and the sky130A PDK
(sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT` with the
OpenROAD flow's sky130hd platform files under `$FLOW_HOME` (read in place).

## Test command

```
signoff run signoff/conch_demod.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs it, with the model's self-test, a check that the generated
files match their generators, the flow through global placement with its
own checks, `signoff run --early` on the placed database and the
floorplan check.

## Building

```
make -C flow synth       # build/synth/conch_demod.v
make -C flow floorplan   # build/floorplan/conch_demod.odb
make -C flow place       # build/place/conch_demod.odb, reports and picture
```

`build/` may be a link to a folder elsewhere. A stage reruns when the
content of its inputs changes.
