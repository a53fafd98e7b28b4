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
| testbench, 12 runs against the model | all pass | 16 of 16 items | signoff-2, f71dedb |
| line and branch coverage | at least 90% each | 100%, 100% | signoff-2, f71dedb |
| mutants caught, all and control | 26 of 30, 14 of 20 | pass (3 survivors listed below) | signoff-2, f71dedb |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | signoff-2, f71dedb |
| equivalence, synthesized against final netlist | proved | pass | signoff-2, f71dedb |
| RTL against the final netlist | proved | pass; 462 of 15,050 points rest on 20,000 random cycles, not a proof | signoff-2, f71dedb |
| latency between the buffers (P) | at most 40 cycles | 29 | RTL count, `doc/plan.rst`, 0713b10 |
| die outline at RTL freeze | 2:1, 46% utilization | 2208.90 x 1104.45 um, 46.0% | floorplan, f71dedb |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | signoff-2, f71dedb |
| cells | about 37,000 (ceiling 74,000 logic) | 79,624 synthesized | synthesis, f71dedb |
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
and signoff-2 (`runs/signoff-second.rst`) is the run that `runs/signoff.csv`
records. The design is flat, so flat timing across a hierarchy does not apply;
the whole block is timed at once in every check.

## Status

The block is not signed off: signoff-2 gave SIGNOFF FAIL, with 24 checks
passed and antenna, slack, clocks and electrical failed (sdc open); each miss
now stands in `signoff/pending`. RTL freeze is declared at commit 0713b10
(the last change under `rtl/`); the die outline that the floorplan gives
at 46% utilization, 2208.90 x 1104.45 um, is held from here on
(`doc/plan.rst`, section RTL freeze).

Closed: the function specification and its review table, the bit-exact
reference model, the full RTL at size, the self-checking testbench with
coverage and mutants, the constraints for both modes, and scan stitching
with its checks. Built but missing some of their targets (listed below):
the multi-tap clock tree and the routed GDS.

Open (each stands in `signoff/pending` with its figure):

- Setup misses by 1.78 ns at ss on 9 endpoints in the deskew address logic,
  2,728 pins exceed the 0.5 ns slew limit at ss and 17 their capacitance
  limit. The repair stage sized for the first route's wires and then routed
  the block again, and 1,353 antenna diodes went in after it. The next round
  must repair on the final wires and route only what changed.
- The clock tree is slower on extracted wires than on the estimates it was
  built with: 4.57 ns of insertion and 0.87 ns of skew at ss (limits 3.5 and
  0.6; tt and ff pass), the taps at 2.7 ns against a 1.5 ns budget, and the
  SRAM clock pins later than the schedule at every corner. Four flops of one
  detector leaf see 243 ps of clock slew at tt.
- One net into an SRAM chip select breaks the met3 antenna ratio.
- The final densities of the west and middle regions exceed 66%.
- The locked limits give the sample, symbol and register port budgets in
  `func` only, so in `shift` the sdc check rejects their delays while the
  constrained check requires them. This misstates the specification;
  `shift.sdc` keeps the functional budgets on `clk_scan`.
- The cell count is twice the planned 37,000: the timing recovery takes
  about 55,000 cells in the delay-driven mapping at ss against a planned
  12,500 (`runs/synth-branch-taps.rst`). It is under the sign-off ceiling.
- Three mutants survive without failing the bar, each found by reading the
  RTL to change nothing at the ports (not proved by the tool): a stuck bit in
  a branch filter's carry-save row that no carry reaches at four taps, a
  Booth digit term that only turns a zero digit into a negative zero, and the
  deskew frame counter's reset, whose start value shifts every write and read
  address alike.
- A gap or a dropped pair within the first 256 frames after a core reset
  leaves a word that was never written since the reset, and it is read later
  in a valid frame (X in four-state simulation). This is an error condition
  that sets a status bit, and latency is only guaranteed for continuous
  input; the four-state simulation drives continuous input.
- The timing integrator's 24-bit saturation can never act and is excluded
  from coverage with that reason; the RTL is frozen with it.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `conch_coeffs_pkg.sv` is generated by `model/coeffs.py` |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | the bench's stimulus and expected symbols, generated by `python3 model/gen_cases.py` |
| `tests/fourstate/` | the four-state start-up simulation in Icarus |
| `tests/scan/` | the scan shift simulation through every chain |
| `constraints/` | one SDC per mode, `func.sdc` and `shift.sdc` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, and the project's checks, driven by `make -C flow` |
| `signoff/` | the sign-off configuration, the locked limits, the supply feed points (generated by `flow/power_sources.tcl`) and the open items (`signoff/pending`) |
| `doc/` | the implementation plan, the interface, the clock schedule and the design review table |
| `runs/` | the table of runs, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs, on the machine's PATH: the `signoff` command (the
project's sign-off), Yosys 0.69 with `read_slang`, OpenROAD, Verilator 5,
Icarus Verilog 13, KLayout, Python 3.11 with numpy, GNU make, and the
sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under `$PDK_ROOT`
with the OpenROAD flow's sky130hd platform files under `$FLOW_HOME` (read
in place).

## Test command

```
signoff run signoff/conch_demod.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs it, with the model's self-test, a check that the generated
files match their generators, the flow through global placement with its
own checks, the scan chain check on that database, a check that the supply
feed points match the floorplan, and `signoff run --early` on the placed
database.

## Building

```
make -C flow synth       # build/synth/conch_demod.v
make -C flow floorplan   # build/floorplan/conch_demod.odb
make -C flow place       # scan stitched, ports buffered, repaired
make -C flow cts         # clock trees, setup and hold repair in both modes
make -C flow groute      # global route, repair, antennas
make -C flow droute      # detailed route, fill: build/final/conch_demod.odb
make -C flow gds         # build/gds/conch_demod.gds
make -C flow checks      # the project's own checks on the final database
make -C flow signoff     # all of the above, then the full sign-off run and the checks
```

The figures in this file come from `THREADS=8 ROUTE_THREADS=13`; the
thread counts are part of each stage's inputs. `build/` may be a link to a
folder elsewhere. A stage reruns when the content of its inputs changes.
`make signoff` takes a few hours and runs outside CI. It has not yet been run as one
command from a clean checkout: the figures above come from its stages run one by one
(`runs/signoff-second.rst`).
