# Conch-DEMOD

Conch-DEMOD is the wideband carrier demodulator of the payload processor.
It takes one carrier from the channelizer as eight subchannels of 8-bit
I/Q, realigns them in four SRAMs, rebuilds the carrier at 165 Msps with an
inverse DFT and branch filters, recovers symbol timing (Gardner loop with a
cubic Farrow interpolator) and carrier phase (decision-directed loop), and
hands one soft QPSK symbol per cycle to the decoder through two more SRAMs
that pad every symbol to a programmed constant latency. It is one flat
block, `conch_demod`, in sky130hd at 82.5 MHz (12.121 ns) at
ss_100C_1v60, with about 64,600 standard cells and six SRAM macros.

![Routed layout, run closing-2](runs/routed.png)

The routed design (run closing-2): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges. `runs/density.png`
shows its placement density.

## Targets and results

Figures name the run and commit that made them (`runs/README.rst`). The
SRAMs have only a typical timing view, so every timing figure that
involves them is an estimate.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | signoff-2, f71dedb |
| testbench, 12 runs against the model | all pass | 16 of 16 items, with the pause and reset_stale cases | CI, 928079e |
| line and branch coverage | at least 90% each | 100%, 100% | CI, 928079e |
| mutants caught, all and control | 26 of 30, 14 of 20 | pass; survivors 6 and 12 proved equivalent, 99 caught by reset_stale | CI and `tests/mutants/`, 928079e |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | signoff-2, f71dedb |
| equivalence, synthesized against final netlist | proved | pass | signoff-2, f71dedb |
| RTL against the final netlist | proved | pass; 462 of 15,050 points rest on 20,000 random cycles, not a proof | signoff-2, f71dedb |
| latency between the buffers (P) | at most 40 cycles | 29 | RTL count, `doc/plan.rst`, 0713b10 |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) | floorplan, b11f4ac |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | signoff-2, f71dedb |
| cells | about 37,000 estimated, 64,600 planned since (ceiling 74,000 logic) | 64,579 synthesized, 417,800 um2, 40.3% utilization | synthesis, b11f4ac (`runs/synth-area.rst`) |
| setup WNS at ss | met | -0.860 ns (open) | closing-2 before its ECO, own extraction, f115267 |
| hold at ss, tt, ff, both modes | met | +0.094 ns at ff (func); both modes met at signoff-2 | closing-2 as above; signoff-2, f71dedb |
| port register skew | 300 or 500 ps | met | signoff-2, f71dedb |
| slew and capacitance | Liberty, SDC 0.5 ns | 307 slew pins over at ss (open), no capacitance miss | closing-2 as above |
| clock pin slew at tt | 150 ps | 243 ps on 4 pins (open, not measured on the new tree) | signoff-2, f71dedb |
| clock insertion | at most 3.5 ns | 4.043 ns ss (open; best 3.712 on route-2), 1.513 ff | closing-2 as above |
| skew among unscheduled sinks | at most 0.6 ns | 0.729 ns ss (open; best 0.585 on route-2), 0.258 ff | closing-2 as above |
| SRAM clock offsets against the schedule | within 0.2 ns | 3 of 12 pins off at ss (open), none at ff | closing-2 as above |
| hold buffers | under 8% of cell area | 0.11% | closing-2 as above |
| final region densities | 66% | west 64.4%, middle 61.5%, east 56.4% (before the ECO stage) | closing-2 as above |
| power in the workload | estimate | 170 mW (SRAMs at 10 mW each, an estimate) | signoff-2, f71dedb |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.48% (8.7 mV), an estimate with the SRAMs at 10 mW | signoff-2, f71dedb |
| routing, DRC, LVS | clean | routing 0 markers on closing-2; DRC and LVS pass at signoff-2 (SRAMs as the kit's black boxes) | closing-2; signoff-2, f71dedb |
| antennas | clean | 1 net at an SRAM input at signoff-2 (open); 0 nets on route-2 | signoff-2, f71dedb; route-2, d4b78f5 |
| crossings, structure, grid | clean | pass | signoff-2, f71dedb |
| sdc and constrained checks in shift | pass | pass | `runs/excerpts/limits-shift-sdc.txt`, 3f956f5 |
| scan chains | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes | `make checks` on eco-1, f71dedb |
| four-state start-up | no unknown control output | pass | `make checks`, f71dedb |
| hand-off views read back | no mismatch | 0 misses over 121 ports and 3 corners | `make check_views` on eco-1's database, d4b78f5 |

"Closing-2 as above" is the detailed route of closing-2 before its antenna
rounds and ECO stage, extracted by `flow/extract.tcl` with the sign-off
rules and measured by the project's scripts; it is not a sign-off result.

Runs route-1 and signoff-1 (`runs/route.rst`, `runs/signoff-first.rst`) were the
first pass. Eco-1 repaired on its extracted wires and routed the block again,
and signoff-2 (`runs/signoff-second.rst`) is the last full sign-off, the run that
`runs/signoff.csv` records. The design is flat, so flat timing across a hierarchy
does not apply; the whole block is timed at once in every check.

## Status

The block is not signed off, and no release is declared. The last full
sign-off is signoff-2 (SIGNOFF FAIL, f71dedb); `runs/signoff.csv` still
records it. RTL freeze is declared at commit 0713b10, and the die outline is
held at 2208.90 x 1104.45 um.

Since signoff-2 the flow has changed at each cause that signoff-2 showed:

- Only the Gardner detector is mapped for delay: 64,579 cells in place of
  79,624, 13% less cell area, and every region now under the 66% density
  limit (`runs/synth-area.rst`).
- The clock trunk is a chain of `clkinv_16` from the pin with an H to 16
  taps, the SRAM branches are built from the tree's own cells and trimmed to
  a schedule derived from the read path and the macro-input hold, and the
  clk_reg match for shift mode is made in the tree stage
  (`runs/clock-tree-2.rst`, `doc/clock_schedule.rst`).
- Repair runs on global-route parasitics before and after antenna repair,
  and the ECO stage repairs on extracted wires and routes only the nets that
  changed (`runs/repair-order.rst`).
- Every stage before extraction estimates wires with per-layer capacitance
  fitted to the extraction. The LEF values used before were under half the
  extracted ones, which made every earlier repair optimistic; with the fit,
  slew misses on the routed block fell from 10,034 to 307
  (`flow/fit_layer_rc.py`).
- Buffers at the SRAM selects keep their nets short for the antenna rule.

Closing-2, `make signoff` from a clean checkout with all of this, reached a
clean detailed route after four stops in its route stage, each fixed in the
flow, and then stopped on the final placement check (two antenna diodes
against the tie cells' padding), also fixed (`runs/closing-2.rst`). Its ECO stage, GDS and sign-off had not run
when this file was written, so its figures above come from the project's own
extraction of the detailed route, not from sign-off.

Closed since signoff-2: the sdc and constrained checks in `shift` under
the changed limits, the survivors of the mutant check (two proved
equivalent, one caught by a new case), the bench's pause and reset cases,
region densities, the hand-off views with their read-back check
(`make views`, `make check_views`, run on eco-1's database), the interface
and integration notes, and the root `Makefile`.

Open (each stands in `signoff/pending` with its best figure and cause):

- Setup at ss: -0.860 ns, in the matched filter's group adder, which is
  mapped for area and needs the detector's delay mapping or a register,
  and in the core reset's release, which repair builds as a string of slew
  buffers behind a 1.2 ns shift-mode hold buffer. 307 pins over the slew
  limit. The ECO stage that would repair them on extracted wires has not
  run on closing-2.
- The clock tree: 4.04 ns of insertion and 0.73 ns of skew at ss on
  closing-2 (best 3.71 and 0.585 on route-2), taps at 1.7 to 1.9 ns, and
  three SRAM pins off their offset. The tree has too many levels for
  3.5 ns at ss on real wires. Three attempts have missed it (eco-1,
  route-2, closing-2). At ff every clock target holds.
- Clock-pin slew at tt and the SRAM select antenna are not yet measured on
  the new flow.
- Sign-off has not run on any database since signoff-2, so every sign-off
  check stands at signoff-2's result until it does.
- The timing integrator's 24-bit saturation can never act and is excluded
  from coverage with that reason; the RTL is frozen with it.
- A gap or a dropped pair within the first 256 frames after a core reset
  leaves a word from before the reset, or an unknown one, to be read in a
  valid frame. That is an error condition, flagged by the sticky bits; the
  four-state simulation drives continuous input, and the bench case
  `reset_stale` records what the RTL then does.
- `doc/integration.rst` gives eco-1's and signoff-2's figures, which the
  next sign-off replaces.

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
