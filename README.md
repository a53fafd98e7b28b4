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

![Routed layout, run closing-7](runs/routed.png)

The routed design (run closing-7): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges. `runs/density.png`
shows its placement density.

## Targets and results

Every figure below is from closing-7, `make signoff` at commit de7212e with
an empty build folder: every stage ran, and the stages up to detailed
routing equal closing-4's bit for bit (`runs/closing-7.rst`). The project's
own checks (`make checks`) stopped in that run on a fault of the clock
check, which read the measured table of `doc/clock_schedule.rst` as its
plan; they were run again on the same database at 14fa415, whose
only change to the flow is that check. Commits after 14fa415 change
documents and records only, so no stage input differs from de7212e's; a
second `make signoff` at a later commit was not run. Figures are sign-off's
unless marked as the project's own check, which reads sign-off's extracted
parasitics. The SRAMs have only a typical timing view, so every timing
figure that involves them is an estimate.

| Target | Limit | Measured on closing-7 |
|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 |
| testbench against the model | all pass | 16 of 16 items, with the pause and reset_stale cases |
| line and branch coverage | at least 90% each | 100%, 100% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 93.3%, 100%; survivors 6 and 12 proved equivalent (`tests/mutants/`), 99 caught by reset_stale |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass |
| RTL against the final netlist | proved | pass; 468 of 15,062 points rest on 20,000 random cycles, not a proof |
| latency between the buffers (P) | at most 40 cycles | 29 (RTL count, `doc/plan.rst`) |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,066 synthesized; 549,160 um2 of cells after routing |
| setup at ss, both modes | met | +0.152 ns |
| hold at ss, tt and ff, both modes | met | +0.079 ns (shift at ff) |
| port register skew | 0.5 ns with macros | 0.118 ns (clk_core, func at ss) |
| slew and capacitance | Liberty, SDC 0.5 ns | 43 slew pins over at ss (at most 0.643 ns) and none at tt (open); no capacitance miss |
| clock-pin slew at tt | 150 ps | 131.3 ps |
| clock insertion (project check) | at most 3.5 ns | 3.473 ns ss, 1.936 tt, 1.299 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.307 ns ss, 0.165 tt, 0.106 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12 pins within at every corner |
| hold buffers (project check) | under 8% of cell area | 0.08% |
| final region densities (project check) | 66% | west 63.5%, middle 61.0%, east 56.8% |
| power in the workload | estimate | 161.4 mW, of which 81.9 mW in the SRAMs at 10 mW each (an estimate) |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.47% (8.4 mV), an estimate with the SRAMs at 10 mW |
| routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes) |
| antennas | clean | clean |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes |
| four-state start-up (project check) | no unknown control output | pass |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners |

The design is flat, so flat timing across a hierarchy does not apply; the
whole block is timed at once in every check.

## Status

The block is not signed off, and release 1.0 is not declared. Closing-7
gives the figures above and ends in SIGNOFF OPEN: 28 of sign-off's checks
pass, and the one open check is electrical slew at ss, which stands in
`signoff/pending`. `signoff run --release` was not run, since it needs
every check closed. RTL freeze is declared at commit 0713b10, and the die
outline is held at 2208.90 x 1104.45 um.

Closing-7 is the first run of the ECO stage as it stands (de7212e): three
rounds, each with one buffer on every net left near the slew limit. Round 1
took the ECO's own count of electrical misses from 102 to 43 and was kept;
rounds 2 and 3 read 47 and were not kept, and round 3, which starts from the
same database as round 2, repeated it exactly. Sign-off counts 43 slew pins
at ss, as on closing-6, but its worst pin is a new one, 0.643 ns at the
scan-out gates behind `wire3744`, a wire buffer that round 1's repair put
in (`runs/closing-7.rst`).

Closed since signoff-2, the last sign-off before closing-2 to closing-7:

- Setup at ss: -1.782 ns at signoff-2, +0.317 ns on closing-4,
  +0.163 ns on closing-6 and +0.152 ns on closing-7, where the ECO's
  buffers took some of it. The
  matched filter is mapped for delay as well as the detector
  (`flow/settings.tcl`).
- The clock tree: insertion 4.571 ns at signoff-2 and 4.043 ns on
  closing-2, 3.465 ns on closing-4; skew 0.872 and 0.729 ns, then 0.300 ns;
  every SRAM pin on its offset at every corner; clock-pin slew at tt 243 ps,
  then 130 ps. Two levels of `clkbuf_16` under every gate, 32 clusters with
  a tap for every four, a gate beside each SRAM clock pin
  (`runs/clock-tree-3.rst`, `doc/clock_schedule.rst`).
- Antennas (one net at signoff-2), capacitance (17 pins), region densities
  (70.6% west), and DRC, LVS and IR as before. The SRAM select pins of
  port 1 have `buf_8` drivers.
- Slew at tt: 3 pins on closing-4, none on closing-6 and closing-7.
- The ECO stage keeps its repair only where a second extraction shows it
  better than the database it started from (`runs/closing-2.rst`,
  `runs/closing-5.rst`).
- The hand-off views build and read back on the closing database.
- The clock check (`flow/check_clocks.tcl`) read every row named after an
  SRAM clock pin in `doc/clock_schedule.rst` as its plan, the measured
  table too, and failed closing-7's first run of the checks; since 14fa415
  it reads only the plan table and stops on a malformed one.

Open:

- Slew at ss: 43 pins over 0.5 ns on closing-7, at most 0.643 ns (43 at
  most 0.559 ns on closing-6; 2,728 pins at signoff-2, 302 on closing-2, 89
  on closing-3, 102 on closing-4). They are wire slews on nets whose
  drivers could not be sized up or buffered within 10 um of their place,
  where the rows are full, and on nets that the ECO's own buffers drive,
  whose routes it did not see (`runs/closing-5.rst`, `runs/closing-7.rst`).
  The row in `signoff/pending` gives the cause. A fix at the cause, room
  beside these drivers before routing, was not tried; nor was placing the
  ECO's slew buffers up to 30 um away through a full route (a trial was
  stopped before its route ended).
- The ECO stage's second and third rounds cost over an hour each on
  closing-7 and changed nothing, since a round that is not kept leaves the
  next one the same database; the stage does not yet stop at such a round.
- Clock insertion is within 27 ps of the 3.5 ns limit at ss on closing-7, and the plan's
  3.3 ns is not met.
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
make eco                 # three rounds of repair on extracted wires, with one buffer on each net left near the slew limit, each round kept only if a second extraction shows it better: build/eco/conch_demod.odb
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
content of its inputs changes. `make signoff` took about six and a half hours on closing-7 from an empty
build folder (detailed route 61 minutes, the ECO stage's three rounds
about 3 h 50 min, sign-off 31 minutes) and runs outside CI; it records its run in `runs/signoff.csv`.
