# Conch-DEMOD

Conch-DEMOD is the wideband carrier demodulator of the payload processor.
It takes one carrier from the channelizer as eight subchannels of 8-bit
I/Q, realigns them in four SRAMs, rebuilds the carrier at 165 Msps with an
inverse DFT and branch filters, recovers symbol timing (Gardner loop with a
cubic Farrow interpolator) and carrier phase (decision-directed loop), and
hands one soft QPSK symbol per cycle to the decoder through two more SRAMs
that pad every symbol to a programmed constant latency. It is one flat
block, `conch_demod`, in sky130hd at 82.5 MHz (12.121 ns) at
ss_100C_1v60, with about 65,000 standard cells and six SRAM macros.

![Routed layout, run closing-3](runs/routed.png)

The routed design (run closing-3): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges. `runs/density.png`
shows its placement density.

## Targets and results

Figures name the run that made them (`runs/README.rst`). Closing-3 is
`make signoff` in a clean clone at b056d27 with the ECO-stage commits
c71c3ea, f6812f7 and f736f25 taken in (`runs/closing-3.rst`); its figures
are sign-off's unless marked as the project's own check. The SRAMs have only
a typical timing view, so every timing figure that involves them is an
estimate.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | closing-3 |
| testbench against the model | all pass | 16 of 16 items, with the pause and reset_stale cases | closing-3 |
| line and branch coverage | at least 90% each | 100%, 100% | closing-3 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 93.3%, 100%; survivors 6 and 12 proved equivalent (`tests/mutants/`), 99 caught by reset_stale | closing-3 |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | closing-3 |
| equivalence, synthesized against final netlist | proved | pass | closing-3 |
| RTL against the final netlist | proved | pass; 472 of 15,062 points rest on 20,000 random cycles, not a proof | closing-3 |
| latency between the buffers (P) | at most 40 cycles | 29 | RTL count, `doc/plan.rst` |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) | closing-3 |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | closing-3 |
| cells | about 37,000 estimated, 64,600 planned since (ceiling 74,000 logic) | 65,066 synthesized; 543,605 um2 of cells after routing | closing-3 |
| setup at ss, both modes | met | +0.335 ns | closing-3 |
| hold at ss, tt and ff, both modes | met | +0.079 ns (shift at ff) | closing-3 |
| port register skew | 0.3 or 0.5 ns | 0.071 ns (func, ss) | closing-3 |
| slew and capacitance | Liberty, SDC 0.5 ns | 89 slew pins over at ss and 1 at tt (open); no capacitance miss | closing-3 |
| clock-pin slew at tt | 150 ps | 211.7 ps, 1,309 of 4,863 flops over (open) | closing-3 |
| clock insertion (project check) | at most 3.5 ns | 3.326 ns ss, 1.855 tt, 1.254 ff | closing-3, sign-off's SPEF |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.279 ns ss, 0.148 tt, 0.111 ff | closing-3, sign-off's SPEF |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12 pins within at every corner | closing-3, sign-off's SPEF |
| hold buffers (project check) | under 8% of cell area | 0.08% | closing-3 |
| final region densities (project check) | 66% | west 62.6%, middle 60.6%, east 56.5% | closing-3 |
| power in the workload | estimate | 158.5 mW, of which 81.9 mW in the SRAMs at 10 mW each (an estimate) | closing-3 |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.45% (8.2 mV), an estimate with the SRAMs at 10 mW | closing-3 |
| routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | closing-3 |
| antennas | clean | 1 net, to `u_deskew.ram1` `addr0[0]` on met4 (open) | closing-3 |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes | closing-3 |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes | closing-3 |
| four-state start-up (project check) | no unknown control output | pass | closing-3 |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners | closing-3 |

The design is flat, so flat timing across a hierarchy does not apply; the
whole block is timed at once in every check.

## Status

The block is not signed off, and release 1.0 is not declared. The last
sign-off, closing-3, ends in SIGNOFF FAIL: DRC, LVS, routing, IR, setup and
hold pass, and the clock tree meets insertion, skew and the SRAM schedule at
every corner, but 89 pins miss the slew limit at ss, the flops' clock pins
miss the 150 ps slew limit at tt, and one net breaks an antenna rule. Two
rows of `signoff/pending` had nothing left under them (setup and
capacitance), which sign-off counts as a failure too. RTL freeze is declared
at commit 0713b10, and the die outline is held at 2208.90 x 1104.45 um.

Closed since signoff-2 (the last full sign-off before this session's runs):

- Setup: the matched filter is mapped for delay as well as the detector
  (`flow/settings.tcl`); -1.782 ns at signoff-2, +0.335 ns at closing-3.
- The clock tree: two levels of `clkbuf_16` under every gate, no cluster tap
  buffers, a gate beside each SRAM clock pin (`runs/clock-tree-3.rst`).
  Insertion 4.571 ns at signoff-2 and 4.043 ns on closing-2, 3.326 ns at
  closing-3; skew 0.872 and 0.729 ns, then 0.279 ns; every SRAM pin on its
  offset.
- Capacitance, hold buffers, region densities, DRC, LVS and IR hold, and the
  hand-off views build and read back on the closing database.
- The ECO stage keeps its result only where a second extraction shows it
  better than the routed database (`runs/closing-2.rst`): closing-2's ECO
  had made setup and slew worse through long reroutes.

Open (each stands in `signoff/pending` with its best figure and cause):

- Slew at ss: 89 pins on closing-3, most of them the select nets of the
  SRAMs' port 1, whose `buf_2` stands 400 um from the pin on the core's
  edge, their antenna diodes, and about 50 logic pins between 0.5 and
  0.8 ns. Closing-4 has `buf_8` at those selects.
- Clock-pin slew at tt: leaves of 37 flops on closing-3. Closing-4's tree
  has 32 clusters and leaves of at most 20 flops (0.13 ns at tt on
  placement estimates).
- One antenna net into an SRAM address pin.
- Closing-4 (`make signoff` at a commit of this repository with those fixes)
  has not finished at the time of writing; the figures above are closing-3's.
- The timing integrator's 24-bit saturation can never act and is excluded
  from coverage with that reason; the RTL is frozen with it.
- A gap or a dropped pair within the first 256 frames after a core reset
  leaves a word from before the reset, or an unknown one, to be read in a
  valid frame. That is an error condition, flagged by the sticky bits; the
  four-state simulation drives continuous input, and the bench case
  `reset_stale` records what the RTL then does.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conch_coeffs_pkg.sv` is generated by `model/coeffs.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | the bench's stimulus and expected symbols, generated by `python3 model/gen_cases.py` |
| `tests/fourstate/` | the four-state start-up simulation in Icarus |
| `tests/scan/` | the scan shift simulation through every chain |
| `tests/mutants/` | equivalence proofs of surviving mutants against the original modules |
| `constraints/` | one SDC per mode, `func.sdc` and `shift.sdc` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, the hand-off views and the project's checks, driven by `flow/Makefile` |
| `signoff/` | the sign-off configuration, the locked limits, the supply feed points (generated by `flow/power_sources.tcl`) and the open items (`signoff/pending`) |
| `doc/` | the implementation plan, the interface, the integration notes, the clock schedule and the design review table |
| `runs/` | the table of runs, a record of each run that decided something, pictures, report excerpts and `signoff.csv` |

## Tools

The project needs, on the machine's PATH: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang` and its ABC, OpenROAD,
Verilator 5, Icarus Verilog 13, KLayout, Python 3.11 with numpy, GNU make,
and the sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under
`$PDK_ROOT` with the OpenROAD flow's sky130hd platform files under
`$FLOW_HOME` (read in place).

## Test command

```
signoff run signoff/conch_demod.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs it, with the model's self-test, the equivalence proofs of
mutants 6 and 12, a check that the generated files match their
generators, the flow through global placement with its own checks, the
scan chain check on that database, a check that the supply feed points
match the floorplan, and `signoff run --early` on the placed database.

## Building

```
make signoff             # every stage from this checkout to GDS, sign-off, views and every project check
make synth               # build/synth/conch_demod.v
make floorplan           # build/floorplan/conch_demod.odb
make place               # scan stitched, ports buffered, repaired
make cts                 # clock trees, balance, setup and hold repair in both modes
make groute              # global route, repair, antennas, repair again
make droute              # detailed route, fill: build/final/conch_demod.odb
make eco                 # repair on extracted wires, kept only if a second extraction shows it better: build/eco/conch_demod.odb
make gds                 # build/gds/conch_demod.gds
make views               # build/views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make check_views         # every view read back against the netlist, the DEF and the kit's SRAMs
make checks              # the project's own checks on the final database
make integration_report  # the figures that doc/integration.rst quotes, after sign-off
```

The root `Makefile` pins the thread counts (`THREADS=8`,
`ROUTE_THREADS=13`, sign-off on 12 cores), since they are part of each
stage's inputs, and runs `flow/Makefile` with `build/` in this checkout.
`build/` may be a link to a folder elsewhere. A stage reruns when the
content of its inputs changes. `make signoff` takes about three hours and
runs outside CI; it records its run in `runs/signoff.csv`.
