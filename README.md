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

![Routed layout, run eco-1](runs/routed.png)

The routed design (run eco-1): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges.

## Targets and results

Figures name the run and commit that made them (`runs/README.rst`). The
SRAMs have only a typical timing view, so every timing figure that
involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | signoff-2, f71dedb |
| testbench, 12 runs against the model | all pass | 16 of 16 items; 12 runs with the pause and reset_stale cases added pass in CI | signoff-2, f71dedb; CI, 928079e |
| line and branch coverage | at least 90% each | 100%, 100% | signoff-2, f71dedb |
| mutants caught, all and control | 26 of 30, 14 of 20 | pass; of the 3 survivors, 6 and 12 are proved equivalent and 99 is caught by the new reset_stale case | signoff-2, f71dedb; `tests/mutants/`, 928079e |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | signoff-2, f71dedb |
| equivalence, synthesized against final netlist | proved | pass | signoff-2, f71dedb |
| RTL against the final netlist | proved | pass; 462 of 15,050 points rest on 20,000 random cycles, not a proof | signoff-2, f71dedb |
| latency between the buffers (P) | at most 40 cycles | 29 | RTL count, `doc/plan.rst`, 0713b10 |
| die outline, held since RTL freeze | 2208.90 x 1104.45 um, 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2), 40.3% utilization of the synthesized cells | floorplan, b11f4ac |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | signoff-2, f71dedb |
| cells | about 37,000 (ceiling 74,000 logic); measured 64,600 planned from here | 64,579 synthesized, 417,800 um2 | synthesis, b11f4ac (`runs/synth-area.rst`) |
| setup WNS at ss, extracted | met | -1.782 ns, 9 endpoints (open) | signoff-2, f71dedb |
| hold at ss, tt, ff, both modes | met | met | signoff-2, f71dedb |
| port register skew | 300 or 500 ps (func), 1.5 ns (shift) | met | signoff-2, f71dedb |
| slew and capacitance | Liberty, SDC 0.5 ns | 2,728 pins over at ss (open) | signoff-2, f71dedb |
| clock pin slew at tt | 150 ps | 243 ps on 4 pins (open) | signoff-2, f71dedb |
| clock insertion | at most 3.5 ns | 4.57 ns ss (open), 2.50 tt, 1.62 ff | `make checks` on eco-1, f71dedb |
| skew among unscheduled sinks | at most 0.6 ns | 0.87 ns ss (open), 0.47 tt, 0.29 ff | `make checks` on eco-1, f71dedb |
| SRAM clock arrivals against the schedule | within 0.2 ns | 0.21 to 1.57 ns late (open) | `make checks` on eco-1, f71dedb |
| hold buffers | under 8% of cell area | 0.30% | `make checks` on eco-1, f71dedb |
| final region densities | 66% | west 70.6%, middle 66.8% (open), east 63.7% | `make checks` on eco-1, f71dedb |
| power in the workload | estimate | 170 mW (SRAMs at 10 mW each, an estimate) | signoff-2, f71dedb |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.48% (8.7 mV), an estimate with the SRAMs at 10 mW | signoff-2, f71dedb |
| routing, DRC, LVS | clean | pass (SRAMs as the kit's black boxes) | signoff-2, f71dedb |
| antennas | clean | 1 net at an SRAM input (open) | signoff-2, f71dedb |
| crossings, structure, grid | clean | pass | signoff-2, f71dedb |
| scan chains | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes | `make checks` on eco-1, f71dedb |
| four-state start-up | no unknown control output | pass | `make checks`, f71dedb |

Runs route-1 and signoff-1 (`runs/route.rst`, `runs/signoff-first.rst`) were the
first pass. Eco-1 repaired on its extracted wires and routed the block again,
and signoff-2 (`runs/signoff-second.rst`) is the last full sign-off, the run that
`runs/signoff.csv` records. The design is flat, so flat timing across a hierarchy
does not apply; the whole block is timed at once in every check.

## Status

The block is not signed off. Signoff-2 gave SIGNOFF FAIL, with 24 checks
passed and antenna, slack, clocks and electrical failed; each miss stands in
`signoff/pending`. RTL freeze is declared at commit 0713b10 (the last change
under `rtl/`), and the die outline is held at 2208.90 x 1104.45 um.

Since signoff-2 the flow has changed at each cause that signoff-2 showed,
and a run of `make signoff` from a clean checkout (closing-2) is building the
block with all of it:

- Only the Gardner detector is mapped for delay: 64,579 cells in place of
  79,624, 13% less cell area (`runs/synth-area.rst`).
- The clock trunk is a chain of `clkinv_16` from the pin with an H to 16
  taps, the SRAM branches are built from the tree's own cells and trimmed to
  a schedule derived from the read path and the macro-input hold, and the
  clk_reg match for shift mode is made in the tree stage
  (`runs/clock-tree-2.rst`, `doc/clock_schedule.rst`).
- Repair runs on global-route parasitics before and after antenna repair,
  and the ECO stage repairs on extracted wires and routes only the nets that
  changed (`runs/repair-order.rst`).
- Every stage before extraction now estimates wires with per-layer
  capacitance fitted to the extraction: the LEF values it used before were
  under half the extracted ones, which is why every earlier repair was
  optimistic (`flow/fit_layer_rc.py`).
- Buffers at the SRAM selects keep their nets short for the antenna rule.

Run route-2, the first with the new tree and repair order but the old wire
estimates, routed clean (0 DRC, 0 antenna nets, 2,042 diodes against 4,869)
and met setup at global route, but its extraction showed -1.153 ns and
10,034 pins over the slew limit, and a clock insertion of 3.71 ns at ss
with 0.585 ns of skew. That gap between estimate and extraction is what the
calibration closes.

Closed since signoff-2: the sdc and constrained checks in `shift` under
the changed limits (`runs/excerpts/limits-shift-sdc.txt`), the survivors of
the mutant check (two proved equivalent, one caught by a new case), the
bench's pause and reset cases, the hand-off views with their read-back
check (`make views`, `make check_views`), the interface and integration
notes, and the root `Makefile`.

Open (each stands in `signoff/pending` with its figure):

- Setup, slew and capacitance at ss, and the clock targets (insertion,
  skew, taps, SRAM schedule, clock-pin slew), with signoff-2's figures until
  closing-2 measures them.
- One net into an SRAM chip select broke the met3 antenna ratio in
  signoff-2; select buffers now sit at those pins.
- The final densities of the west and middle regions exceeded 66% in
  signoff-2.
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
make eco                 # repair on extracted wires, changed nets routed again: build/eco/conch_demod.odb
make gds                 # build/gds/conch_demod.gds
make views               # build/views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make check_views         # every view read back against the netlist, the DEF and the kit's SRAMs
make checks              # the project's own checks on the final database
```

The root `Makefile` pins the thread counts (`THREADS=8`,
`ROUTE_THREADS=13`, sign-off on 12 cores), since they are part of each
stage's inputs, and runs `flow/Makefile` with `build/` in this checkout.
`build/` may be a link to a folder elsewhere. A stage reruns when the
content of its inputs changes. `make signoff` takes about three hours and
runs outside CI; it records its run in `runs/signoff.csv`.
