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

![Routed layout, run closing-9](runs/routed.png)

The routed design (run closing-9): the four deskew SRAMs at the west end, the
two symbol SRAMs at the east end, standard cells in the centre band and the
middle section, supply pins on the west and east edges. `runs/density.png`
shows its placement density.

## Targets and results

Every figure below is from release-1.0.1's run: `make signoff` at f8ff63e
from an empty build folder, which ended in SIGNOFF PASS with every project
check passing (`runs/release-1.0.1.rst`). Its final database equals
closing-9's by checksum (DEF and netlist), and every figure it gave equals
closing-9's, which the earlier records and `doc/integration.rst` and
`doc/clock_schedule.rst` quote. Figures are sign-off's unless marked as the
project's own check, which reads sign-off's extracted parasitics. The SRAMs
have only a typical timing view, so every timing figure that involves them
is an estimate.

| Target | Limit | Measured on release-1.0.1 |
|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 |
| testbench against the model | all pass | 16 of 16 items, with the pause and reset_stale cases |
| line and branch coverage | at least 90% each | 100%, 100% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 93.3%, 100%; survivors 6 and 12 proved equivalent (`tests/mutants/`), 99 caught by reset_stale |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass |
| RTL against the final netlist | proved | pass; 466 of 4,934 registers' next states rest on 64 random runs of 20,000 cycles, not a proof |
| latency between the buffers (P) | at most 40 cycles | 29 (RTL count, `doc/plan.rst`) |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,066 synthesized; 549,671 um2 of cells after routing |
| setup at ss, both modes | met | +0.164 ns |
| hold at ss, tt and ff, both modes | met | +0.080 ns (shift at ff) |
| port register skew | 0.5 ns with macros | 0.116 ns (clk_core, func at ss) |
| slew and capacitance | Liberty, SDC 0.5 ns | no pin over at any corner in either mode; worst 0.466 ns at ss (`u_symbuf.ram1.macro/addr0[4]`); no capacitance miss |
| clock-pin slew at tt | 150 ps | 129.7 ps |
| clock insertion (project check) | at most 3.5 ns | 3.470 ns ss, 1.934 tt, 1.298 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.303 ns ss, 0.166 tt, 0.106 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12 pins within at every corner |
| hold buffers (project check) | under 8% of cell area | 0.08% |
| final region densities (project check) | 66% | west 63.6%, middle 61.1%, east 56.9% |
| power in the workload | estimate | 161.4 mW, of which 81.9 mW in the SRAMs: 21.9 mW from their typical views under the workload, and 60 mW that the configuration adds, the specification's 10 mW a macro (an estimate) |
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

The block passes sign-off. Closing-9 gives the figures above and ends in
SIGNOFF PASS: 29 of sign-off's checks pass, and frozen, rebuilt, levels,
faults and record have nothing to judge in this configuration.
`signoff/pending` is empty. Every project check passes. RTL freeze is
declared at commit 0713b10, and the die outline is held at 2208.90 x
1104.45 um.

**Release 1.0** is declared with the figures of closing-9, whose flow and
sign-off configuration are those of commit 63c8504. `signoff run
signoff/conch_demod.toml --release` on closing-9's database, with the tree
of commit 6305a90 (63c8504's flow, the records of closing-9), gave SIGNOFF
PASS: 30 checks passed, the record check among them (18 figures within 2%
of `runs/signoff.csv`); frozen, rebuilt, levels and faults have nothing to
judge. Commits after 63c8504 change documents and records only. A `make
signoff` from an empty build folder was not run at 63c8504: end to end it
takes longer than one working session (about 6.5 h to the ECO stage on
closing-7, then 73 minutes of slew ECO, 30 of trim ECO and half an hour of
sign-off). Each stage's result was made by `make` from the committed
inputs whose content it hashes, every stage reported its inputs unchanged
in the runs that followed, and the flow repeats exactly at its pinned
thread counts: closing-7, from an empty build folder, equalled closing-4
bit for bit up to detailed routing.

Two stages after the ECO stage closed the slew at ss. The slew ECO
(`flow/eco_slew.tcl`, `flow/eco_room.tcl`, closing-8) gives every net
within 5% of the limit on its extraction the smallest larger driver that
brings it under on those parasitics, or a buffer beside a driver that
cannot grow, and makes room by pushing the neighbours along their rows,
since beside these drivers the rows are full: 43 misses to 4. The trim ECO
(`flow/eco_trim.tcl`, closing-9) takes the nets still within 1% of the
limit: it sizes a driver together with the driver of an input that the
larger cell would overload (a311oi_1 `u_carrier._934_` with nor4_1
`u_carrier._933_`), and moves a load far beyond the rest to a buffer on the
way to it (`din0[29]` of `u_deskew.ram1` off the net of `wire2793`): 4
misses to 0, with setup at +0.164 ns (`runs/closing-8.rst`,
`runs/closing-9.rst`).

**Release 1.0.1**, a cleanup of the flow's form that changes no result, was
rebuilt by one `make signoff` from an empty build folder at f8ff63e
(`runs/release-1.0.1.rst`): the ECO stages share `flow/eco_common.tcl` and
`flow/eco_round.sh`, the ECO stage's rounds stop at the first one not kept,
the flow's comments leave run history to the run records, and the GDS has
no time stamp. The run ended in SIGNOFF PASS (29 checks) with every project
check passing, and its final DEF (MD5 ae5ed1712d8fad833f53bfcfd729164f),
netlist (4fe3482df815fa78a8d88a0f4230f4ab) and every sign-off figure equal
release 1.0's, so the table above holds for it too; its GDS has MD5
362d526895863a8f7414fbd9419f24f3. The clock schedule now plans the SRAM
pins' offsets from the mean flop arrival, the quantity that the clock
check holds. **Release 1.0.1 is declared** at commit 09e2b45, whose flow is
f8ff63e's: `signoff run signoff/conch_demod.toml --release` on that run's
build gave SIGNOFF PASS with 30 checks passed, the record check among them
(18 figures within 2% of `runs/signoff.csv`). The
run shared the machine with the lock ECO's trials, so its stage times
(slew ECO 5,730 s, trim 2,289 s) are longer than a run alone.

**Release 1.1**, the carrier lock indicator, is being made as an ECO on
1.0.1's routed database (`doc/eco_lock.rst`, `eco/lock`,
`signoff/conch_demod_lock.toml`); it is not signed off. Its specification,
model, bench and RTL are patches applied to a copy (`make lock_src`). The
RTL registers abs(Ec) for one cycle before the lock average (review
finding L1), and the interface gives the carrier level and the lowest
Es/N0 (11 dB) at which LOCK_THR's reset value holds, and how to scale it
(L2, L7). On the patched copy, sign-off's lock, design, bench (16 of 16
items in 12 runs), coverage (100% line and branch) and mutants (28 of 30,
20 of 20 control, no survivor in the new logic) pass, and CI runs them.
A second review of the change found L7 to L17 (`doc/design_review.rst`);
L15 (`make -n signoff` is not a dry run, since `flow/Makefile` is frozen)
stays open. Lock trial 2, on the detailed-route database of this
session's rebuild of 1.0.1, found the first placement beside the error
registers unroutable (global-route estimates -18.4 ns on the new paths);
the patch now goes to the nearest bins under a third full, with buffered
inputs and the leaves of any free clock gate, and its new paths read
+3.419 ns setup and +0.252 ns hold on global-route estimates
(`runs/lock-trial-2.rst`). A repair stage on the routed database's own
extraction followed (`make lock_repair`). The first run of record on
1.0.1's final database (`runs/lock-record-1.rst`) routed clean, and its
sign-off passed setup, hold, routing, antennas, clocks, bench and
coverage, but the input buffers shared their nets' names, which stopped
every check that reads the netlist; one slew pin at 0.5138 ns also
missed. The names are fixed and the rerun had not finished when this was
written. `signoff/pending` lists every open item of 1.1; the project
checks, the views of 1.1 and the release are open.

Closed since signoff-2, the last sign-off before closing-2 to closing-9:

- Setup at ss: -1.782 ns at signoff-2, +0.317 ns on closing-4,
  +0.152 ns on closing-7, +0.164 ns on closing-8 and closing-9. The matched filter is
  mapped for delay as well as the detector (`flow/settings.tcl`).
- The clock tree: insertion 4.571 ns at signoff-2 and 4.043 ns on
  closing-2, 3.465 ns on closing-4; skew 0.872 and 0.729 ns, then 0.300 ns;
  every SRAM pin on its offset at every corner; clock-pin slew at tt 243 ps,
  then 130 ps. Two levels of `clkbuf_16` under every gate, 32 clusters with
  a tap for every four, a gate beside each SRAM clock pin
  (`runs/clock-tree-3.rst`, `doc/clock_schedule.rst`).
- Antennas (one net at signoff-2), capacitance (17 pins), region densities
  (70.6% west), and DRC, LVS and IR as before. The SRAM select pins of
  port 1 have `buf_8` drivers.
- Slew at tt: 3 pins on closing-4, none since closing-6.
- Slew at ss: 2,728 pins at signoff-2, 102 on closing-4, 43 on closing-7
  (at most 0.643 ns), 4 on closing-8 (at most 0.5095 ns) and none on
  closing-9, by the slew and trim ECO stages.
- The ECO stages keep a repair only where a second extraction shows it
  better than the database it started from (`runs/closing-2.rst`,
  `runs/closing-5.rst`); the slew ECO's rounds end at one that keeps
  nothing or leaves no miss (`flow/eco_rounds.sh`).
- The hand-off views build and read back on the closing database.
- The clock check (`flow/check_clocks.tcl`) reads only the plan table of
  `doc/clock_schedule.rst` and stops on a malformed one (14fa415).

Open:

- Every ECO round that stops once on `DRT-1231` routes the whole block
  again, which takes most of an hour and moves slews on nets it did not
  change. The cause, read in the routed database: the `RESET_B` bars of
  `u_synth.g_branch[3].u_branch.upper_history[78]` and `[45]` lie under
  other nets' met2 wires on every track, with the flop's own scan data on
  met1 beside them, so an incremental route finds no access point; the
  retry in the same session then counts the whole block's wiring as
  violations (981, then 29,884 on closing-8). Next: restart from the
  database saved before the detailed route, as the lock ECO's route does
  (`runs/release-1.0.1.rst`).
- Clock insertion is within 30 ps of the 3.5 ns limit at ss on closing-9,
  and the plan's 3.3 ns is not met. About 0.5 ns of the mean insertion at
  ss is balance padding, and the latest register
  (`u_timing.u_filter.fold[2][63]`) has 0.706 ns of it in three clkbuf_4
  (`flow/report_clock_padding.tcl`, `runs/release-1.0.1.rst`).
- `net2784` (buf_8 `wire2793`) carries 24 antenna diodes from repairs
  made while it still ran to `ram1`; they were left, since removing them
  reroutes the net.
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
| `signoff/` | the sign-off configurations of 1.0.1 (`conch_demod.toml`) and 1.1 (`conch_demod_lock.toml`), the locked limits, the supply feed points (generated by `flow/power_sources.tcl`) and the open items (`signoff/pending`) |
| `eco/lock/` | release 1.1: the patches to the specification, model, bench and RTL, the netlist patch, the ECO and route scripts and their make rules |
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

`.ci/run` runs it, and the same checks of release 1.1's configuration on
the patched copy of the sources, with the model's self-tests, the equivalence proofs of
mutants 6 and 12, a check that the generated files match their
generators, the flow through global placement with its own checks, the
scan chain check on that database, a check that the supply feed points
match the floorplan, and `signoff run --early` on the placed database.

## Building

```
make signoff             # every stage of 1.0.1 from this checkout to GDS, its sign-off, views and project checks, then the same for 1.1's ECO
make synth               # build/synth/conch_demod.v
make floorplan           # build/floorplan/conch_demod.odb
make place               # scan stitched, ports buffered, repaired
make cts                 # clock trees, balance, setup and hold repair in both modes
make groute              # global route, repair, antennas, repair again
make droute              # detailed route, fill: build/final/conch_demod.odb
make eco                 # up to three rounds of repair on extracted wires, with one buffer on each net left near the slew limit, each round kept only if a second extraction shows it better, stopping at the first round not kept: build/eco/conch_demod.odb
make slew                # up to two rounds of larger drivers or buffers on the nets still near the slew limit, neighbours pushed along their rows to make room, each kept only if a second extraction shows it better: build/slew/conch_demod.odb
make trim                # one round on the nets still within 1% of the slew limit: a driver sized with the drivers of the inputs it would overload, or the far loads moved to a buffer; kept only if a second extraction shows it better: build/trim/conch_demod.odb
make gds                 # build/gds/conch_demod.gds
make views               # build/views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make check_views         # every view read back against the netlist, the DEF and the kit's SRAMs
make checks              # the project's own checks on the final database
make integration_report  # the figures that doc/integration.rst quotes, after sign-off
make lock_src            # release 1.1: the patched sources in build/lock/src
make lock_signoff        # release 1.1: reference synthesis, netlist patch, ECO on 1.0.1's database, route, repair on its extraction and route again, GDS, sign-off and project checks
```

The root `Makefile` pins the thread counts (`THREADS=8`,
`ROUTE_THREADS=13`, sign-off on 12 cores), since they are part of each
stage's inputs, and runs `flow/Makefile` with `build/` in this checkout.
`build/` may be a link to a folder elsewhere. A stage reruns when the
content of its inputs changes. `make signoff` took about six and a half hours on closing-7 from an empty
build folder (detailed route 61 minutes, the ECO stage's three rounds
about 3 h 50 min, sign-off 31 minutes), and the slew ECO stage took 73
minutes on closing-8 (its first round routed the whole block again after
a `DRT-1231` stop, its second did not), the trim ECO stage 30 minutes and
sign-off about half an hour on closing-9; it runs outside CI and records its run in `runs/signoff.csv`.
