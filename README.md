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

![Release 1.2, routed, clock record 1](runs/clock-routed.png)

Release 1.2 as routed in clock record 1. The four deskew SRAMs sit at the
west end and the two symbol SRAMs at the east end. Standard cells fill the
centre band and the middle section, and the supply pins lie on the west and
east edges. `runs/clock-nets.png` shows its clock nets alone.

## Targets and results

Each release that is still built has a column, headed by the run that
measured it. Release 1.0.1's figures come from the run release-1.0.1, a
`make signoff` at f8ff63e from an empty build folder
(`runs/release-1.0.1.rst`). Its final DEF and netlist equal closing-9's by
checksum, and every figure it gave equals closing-9's, which the older
records and `doc/integration.rst` quote. Release 1.1's figures come from
lock record 2 (`runs/lock-record-2.rst`), the lock ECO's run of record at
1d59022 on 1.0.1's final database, with the sign-off of
`signoff/conch_demod_lock.toml` and the project checks on the ECO's
database. Release 1.2's figures come from clock record 1
(`runs/clock-record-1.rst`), the clock ECO's run of record, a `make signoff`
at 1e70d63 on 1.1's final database. Figures are sign-off's unless the row names a project check,
which reads sign-off's extracted parasitics. The SRAMs have only a typical
timing view, so every timing figure that involves them is an estimate. The
power and the IR drop rest on the specification's 10 mW a macro and are
estimates too.

| Target | Limit | 1.0.1 (release-1.0.1) | 1.1 (lock record 2) | 1.2 (clock record 1) |
|---|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | 999 | 999 |
| testbench against the model | all pass | 16 of 16 items, with the pause and reset_stale cases | 16 of 16 items on the patched copy, with the lock cases (half_level, open_loop, lock_loss, unlock_set) | 16 of 16 items on 1.1's patched copy |
| line and branch coverage | at least 90% each | 100%, 100% | 100%, 100% (861 lines, 307 branches) | 100%, 100% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 93.3%, 100% | 28 of 30, 20 of 20 | 28 of 30, 20 of 20 |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass | pass | pass, against 1.1's reference synthesis |
| RTL against the final netlist | proved | pass (466 of 4,934 registers by random runs) | pass (460 of 4,979 by random runs) | pass (460 of 4,979 by random runs) |
| latency between the buffers (P) | at most 40 cycles | 29 (RTL count, `doc/plan.rst`) | 29 | 29 |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) | the same | the same |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | 1,331,927 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,066 synthesized, 549,671 um2 of cells after routing | 65,539 in the reference synthesis, 562 added by the ECO, 555,510 um2 | 65,539 in 1.1's reference synthesis; 552,816 um2 |
| ECO goals: cells added, removed, resized, moved, nets rerouted | each release's own (1.1: at most 700, 0, 0, 0, 1,000) | -- | 562, 0, 0, 0, 813 | 42, 115, 193, 1, 477 (goals at most 150, 134, 346, 1, 700) |
| setup at ss, both modes | met | +0.164 ns | +0.163 ns | +0.146 ns |
| hold at ss, tt and ff, both modes | met | +0.080 ns (shift at ff) | +0.082 ns (shift at ff) | +0.092 ns (func and shift at ff) |
| port register skew | 0.5 ns with macros | 0.116 ns (clk_core, func at ss) | 0.119 ns | 0.067 ns (clk_core, func at ss) |
| slew and capacitance | Liberty, SDC 0.5 ns | no pin over at any corner in either mode, worst 0.466 ns at ss (`u_symbuf.ram1.macro/addr0[4]`), no capacitance miss | no pin over, worst 0.4664 ns on the same pin, no capacitance miss | no pin over, worst 0.4662 ns on the same pin, no capacitance miss |
| clock-pin slew at tt | 150 ps | 129.7 ps | 134.0 ps (`u_carrier.u_lock.magnitude_q[8]`) | 134.0 ps (the same pin) |
| clock insertion (project check) | at most 3.5 ns | 3.470 ns ss, 1.934 tt, 1.298 ff | 3.470 ns ss, 1.934 tt, 1.299 ff | 3.111 ns ss (release target 3.3), 1.748 tt, 1.177 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.303 ns ss, 0.166 tt, 0.106 ff | 0.303 ns ss, 0.163 tt, 0.105 ff | 0.243 ns ss, 0.134 tt, 0.088 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12 pins within, at every corner | 12 of 12 | 12 of 12, at most 0.115 ns from plan |
| hold buffers (project check) | under 8% of cell area | 0.08% | 0.08% | 0.08% |
| final region densities (project check) | at most 66% | west 63.6%, middle 61.1%, east 56.9% | west 63.6%, middle 62.2%, east 56.9% | west 63.0%, middle 62.0%, east 56.7% |
| power in the workload | estimate | 161.4 mW, 81.9 mW of it in the SRAMs (estimate) | 162.0 mW, 81.9 mW in the SRAMs (estimate) | 160.6 mW, 81.9 mW in the SRAMs (estimate); clock network 9.63 mW against 11.06 on 1.1 (goals 161.0 and 10.06) |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.47% (8.4 mV), estimate | 0.47% (8.43 mV), estimate | 0.46% (8.31 mV), estimate |
| routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | clean | clean |
| antennas | clean | clean | clean | clean |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes | pass in both modes | pass in both modes |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes | 8 chains, 4,908 flops, shift simulation passes | 8 chains, 4,908 flops, shift simulation passes |
| four-state start-up (project check) | no unknown control output | pass | pass, on the patched copy | pass, on 1.1's patched copy |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners | 0 misses over 121 ports and 3 corners | 0 misses over 121 ports and 3 corners |

Notes on the table:

- Mutants 6 and 12 survive in every release and are proved equivalent
  (`tests/mutants/`). On 1.0.1, mutant 99 is caught by reset_stale. On 1.1
  the two survivors are in frozen units, and none survives in the new
  logic. 1.2's function, sources and bench are 1.1's.
- Equivalence on 1.1 and 1.2 is against the patched RTL's synthesis with
  the released settings.
- In the RTL check, the next states of the registers counted in the table
  rest on 64 random runs of 20,000 cycles, not on a proof.
- The SRAM share of power is 21.9 mW from their typical views under the
  workload and 60 mW that the configuration adds at the specification's
  10 mW a macro. The IR drop takes the same 10 mW a macro.
- Each ECO has its own goals and frozen layout. 1.1 holds pins, order,
  outline, placement and clock tree; 1.2 holds pins, order, outline and the
  place of every released cell but the balance, trim and delay buffers it
  takes out and the one gate it moves.
- 1.2's clock insertion target is the plan's 3.3 ns at ss, checked by
  `eco/clock/check_targets.py` on `flow/check_clocks.tcl`'s reports. The
  specification's 3.5 ns holds for every release.
- The design is flat, so flat timing across a hierarchy does not apply.

## Releases

| Release | Commit | Run of record | `signoff run --release` | GDS MD5 |
|---|---|---|---|---|
| 1.0 | 63c8504 (flow and sign-off configuration), `--release` on the tree of 6305a90 | closing-9 | SIGNOFF PASS, 30 checks | -- |
| 1.0.1 | 09e2b45 (flow of f8ff63e) | release-1.0.1 | SIGNOFF PASS, 30 checks | 362d526895863a8f7414fbd9419f24f3 |
| 1.1 | 7531c68 (ECO scripts and patches of 1d59022, flow of f8ff63e) | lock record 2 | SIGNOFF PASS, 31 checks | 3a43313b0aef1e62dd6cfd084a81233e |
| 1.2 | 10c16c2 (ECO scripts of 2b1367d, configuration of 1e70d63, 1.1's patches and flow) | clock record 1 | SIGNOFF PASS, 31 checks | 4fe3744daf8e2f01c29eeff04b3bd8b2 |

Each `--release` run included the record check, with 18 figures within 2%
of `runs/signoff.csv`. **Release 1.2 is declared** at commit 10c16c2:
`signoff run signoff/conch_demod_clock.toml --release` on clock record 1's
build gave SIGNOFF PASS with 31 checks passed, the goals and the record
among them (`runs/excerpts/release-1.2-signoff.txt`). On the same build
`make signoff_1.0.1` and `make signoff_1.1` gave SIGNOFF PASS with every
project check passing, so 1.0.1 and 1.1 still stand. Release 1.0's GDS carried a time stamp, and 1.0.1's
is the first GDS with a checksum on record. A `make signoff` at d048598
then gave SIGNOFF PASS on both configurations (29 and 30 checks) with
every project check passing. `signoff/pending` is empty for every
configuration. RTL
freeze is declared at 0713b10, and the die outline has been held at
2208.90 x 1104.45 um since. Release 1.0.1 changes only the form of 1.0's
flow, and it rebuilt the same design from an empty build folder. How the
releases were reached, run by run, is told in `runs/history.rst`.

Release 1.2 is a clock power and insertion ECO on 1.1's routed database
(`doc/eco_clock.rst`, `eco/clock`, `signoff/conch_demod_clock.toml`). Its
function is 1.1's. It takes the clock trees' balance padding out, shrinks
leaves and roots where the clock-pin slew allows, splits the slowest
tree's root and moves its gate to the roots, keeps the SRAM clocks on their
schedule and clk_reg on clk_core's mean, and repairs hold with one buffer.
The clock network costs 9.63 mW in place of 11.06 mW and insertion at ss is
3.111 ns in place of 3.470 ns. The hand-off views of 1.2 are made in
`build/clock/views` by `make clock_views`.

Release 1.1 adds the carrier lock indicator (CR_LOCK, CR_UNLOCK and
LOCK_THR, ID 0xCD02) as an ECO on 1.0.1's routed database
(`doc/eco_lock.rst`, `eco/lock`, `signoff/conch_demod_lock.toml`). The
frozen RTL, scripts and settings are unchanged, and `make` still rebuilds
1.0.1 from them. The changes to the specification, model, bench and RTL are
patches that `make lock_src` applies to a copy, and the patched
`doc/interface.rst` is 1.1's interface. The hand-off views of 1.1 are made
in `build/lock/views` by `make lock_views`, and its scan chains for the
pattern generator are in `build/lock/eco/scan_chains.txt`.

## Open items

- An ECO round that stops once on `DRT-1231` routes the whole block again,
  which takes most of an hour and moves slews on nets that the round did
  not change. The `RESET_B` bars of
  `u_synth.g_branch[3].u_branch.upper_history[78]` and `[45]` lie under
  other nets' met2 wires on every track, with the flop's own scan data on
  met1 beside them, and an incremental route finds no access point there.
  The retry in the same session then counts the whole block's wiring as
  violations (981, then 29,884 on closing-8). The fix to try is a restart
  from the database saved before the detailed route, as the lock ECO's
  route does (`runs/release-1.0.1.rst`).
- In the frozen releases 1.0.1 and 1.1, clock insertion is within 30 ps
  of the 3.5 ns limit at ss (3.470 ns), over the plan's 3.3 ns, because
  of balance padding. Release 1.2 takes the padding out and reaches
  3.111 ns (`doc/eco_clock.rst`).
- A `make signoff` from an empty build folder does not fit in one working
  session: release 1.0.1's frozen stages alone took about 7 h 40 min on
  shared cores in release-1.0.1, most of it in its ECO, slew and trim
  stages, and it was not measured alone. With 1.0.1's and 1.1's stages
  kept in the build folder, `make signoff` rebuilt 1.2 bit for bit and
  signed it off in 64 minutes alone (`runs/clock-rebuild-1.rst`).
- The data path is the larger share of power: 48.1 mW of combinational
  logic against 9.6 mW of clock network on 1.2. Data-path cells were not
  resized for power, and they are the next recovery.
- On 1.2, the plan does not time the split tree before routing. It takes
  that tree at the target, and only the project clock check after the
  route measures it (review finding C1). There is no second balance round.
- On 1.2, the repair stage times the functional mode with the scan enable
  free, and sign-off alone judges shift mode, where hold is +0.092 ns at ff.
- `net2784` (buf_8 `wire2793`) carries 24 antenna diodes from repairs made
  while it still ran to `ram1`. They were left, because removing them
  reroutes the net.
- On 1.1, clk_reg's mean arrival is 0.069 ns later at ss than on 1.0.1,
  though the ECO changed no cell or wire of its tree. New wires beside the
  wire into its root buffer add about 10 fF of coupling. Every check passes
  with it, and the scan clock's balance window at ff is now 0.123 ns one
  way and 0.213 ns the other (`runs/lock-record-2.rst`). Release 1.2
  routes that wire again with the trunk's double spacing and brings
  clk_reg's mean to 0.038 ns before clk_core's at ss.
- Review finding L15 stays open. `make -n signoff` is not a dry run,
  since recipes that call make run under `-n` too, and `flow/Makefile`
  is frozen.
- On 1.1, the lock repair acts on its own extraction of the database
  before it, and its new buffers' nets have no parasitics until the route.
  Only the closing sign-off judges the result.
- On 1.1, the bench's trace reads tolerate four lines either way. Only the
  `half_level` and `unlock_set` checks are exact to the cycle, and at half
  level timing settles in only 6 of 10 cases.
- On 1.1 and 1.2, CR_LOCK toggles while the loops acquire, because one threshold
  with no hysteresis decides it. CR_UNLOCK can therefore be set before the
  carrier has ever locked. Software should clear CR_UNLOCK (write 1 to
  STATUS bit 5) once acquisition is over, before it relies on the bit.
- The timing integrator's 24-bit saturation can never act and is excluded
  from coverage with that reason. The RTL is frozen with it.
- A gap or a dropped pair within the first 256 frames after a core reset
  leaves a word from before the reset, or an unknown one, to be read in a
  valid frame. That is an error condition, flagged by the sticky bits. The
  four-state simulation drives continuous input, and the bench case
  `reset_stale` records what the RTL then does.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (`conch_coeffs_pkg.sv` is generated by `model/coeffs.py`) |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model, its self-test and the case generator |
| `tests/cases/` | the bench's stimulus and expected symbols, generated by `python3 model/gen_cases.py` |
| `tests/fourstate/` | the four-state start-up simulation in Icarus |
| `tests/scan/` | the scan shift simulation through every chain |
| `tests/mutants/` | equivalence proofs of surviving mutants against the original modules |
| `constraints/` | one SDC per mode, `func.sdc` and `shift.sdc` |
| `flow/` | Yosys, OpenROAD and KLayout scripts, one per stage, the hand-off views and the project's checks, driven by `flow/Makefile` |
| `signoff/` | the sign-off configurations of 1.0.1 (`conch_demod.toml`), 1.1 (`conch_demod_lock.toml`) and 1.2 (`conch_demod_clock.toml`), the locked limits, the supply feed points and the open items (`signoff/pending`) |
| `eco/lock/` | release 1.1: the patches to the specification, model, bench and RTL, the netlist patch, the ECO and route scripts and their make rules |
| `eco/clock/` | release 1.2: the clock measurement, plan, ECO and repair scripts, the release's clock target check, the tables and pictures, and their make rules |
| `doc/` | the implementation plan, the interface, the integration notes, the clock schedule, the lock and clock ECOs (`eco_clock_tables.rst` is generated by `eco/clock/tables.py`) and the design review table |
| `runs/` | the table of runs, a record of each run that decided something, the run history, pictures, report excerpts and `signoff.csv` |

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
the patched copy of the sources, with the model's self-tests, the
equivalence proofs of mutants 6 and 12, a check that the generated files
match their generators, the flow through global placement with its own
checks, the scan chain check on that database, a check that the supply
feed points match the floorplan, `signoff run --early` on the placed
database, the lock and design checks of release 1.2's configuration, a run
of 1.2's clock target check on reports that must fail, and the four-state
start-up on the frozen sources and on the patched copy.

## Building

```
make signoff             # 1.0.1, then 1.1, then 1.2 from this checkout to GDS, and 1.2's sign-off, views and project checks
make signoff_1.0.1       # release 1.0.1's sign-off and project checks on the same build
make signoff_1.1         # release 1.1's sign-off and project checks on the same build
make synth               # build/synth/conch_demod.v
make floorplan           # build/floorplan/conch_demod.odb
make place               # scan stitched, ports buffered, repaired
make cts                 # clock trees, balance, setup and hold repair in both modes
make groute              # global route, repair, antennas, repair again
make droute              # detailed route and fill: build/final/conch_demod.odb
make eco                 # repair rounds on extracted wires, each kept only if better: build/eco/conch_demod.odb
make slew                # larger drivers or buffers on nets near the slew limit: build/slew/conch_demod.odb
make trim                # one round on nets within 1% of the slew limit: build/trim/conch_demod.odb
make gds                 # build/gds/conch_demod.gds
make views               # build/views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make check_views         # every view read back against the netlist, the DEF and the kit's SRAMs
make checks              # the project's own checks on the final database
make integration_report  # the figures that doc/integration.rst quotes, after sign-off
make lock_src            # release 1.1: the patched sources in build/lock/src
make lock_signoff        # release 1.1: reference synthesis, netlist patch, ECO, repair, GDS, sign-off and project checks
make lock_views          # release 1.1: the hand-off views in build/lock/views
make lock_integration_report  # release 1.1: the figures that doc/integration.rst quotes, after its sign-off
make clock_plan          # release 1.2: 1.1's trees measured with smaller sizes in place, and the plan
make clock_eco           # release 1.2: the plan carried out on 1.1's database, clock nets routed
make clock_repair        # release 1.2: hold and setup repair by new buffers, routed
make clock_signoff       # release 1.2: GDS, sign-off and project checks with the release's clock targets
make clock_views         # release 1.2: the hand-off views in build/clock/views
make clock_tables        # release 1.2: doc/eco_clock_tables.rst, after both sign-offs
make clock_integration_report  # release 1.2: the figures that doc/integration.rst quotes, after its sign-off
```

The root `Makefile` pins the thread counts (`THREADS=8`,
`ROUTE_THREADS=13`, sign-off on 12 cores), since they are part of each
stage's inputs, and runs `flow/Makefile` with `build/` in this checkout.
`build/` may be a link to a folder elsewhere. A stage reruns when the
content of its inputs changes. `make signoff` runs outside CI and records
its run in `runs/signoff.csv`.

The run release-1.0.1 is the reference for a `make signoff` from an empty
build folder. It took about 7 h 40 min, and its stage times were taken on
cores shared with other runs, so a run with the machine to itself should
be shorter:

| Stage | Time (s) |
|---|---|
| synthesis | 123 |
| floorplan | 8 |
| placement | 1,560 |
| clock tree | 421 |
| global route | 2,184 |
| detailed route | 4,607 |
| ECO stage | 7,910 |
| slew ECO | 5,730 |
| trim ECO | 2,289 |
| GDS | 54 |

Sign-off, the project checks and the views took the rest. Release 1.1's
stages on lock record 2 took 996 s (`lock_eco`), 1,118 s (`lock_repair`)
and 46 s (`lock_gds`), its sign-off about 26 minutes and its project checks
with the views about 20. Release 1.2's stages, rebuilt alone in clock
rebuild 1, took 100 s (`clock_extract`), 107 s (`clock_plan`), 897 s
(`clock_eco`), 495 s (`clock_repair`) and 47 s (`clock_gds`), its sign-off
about 26 minutes and its project checks with the views about 11, 3,858 s
in all.
