# Conch-DEMOD

Conch-DEMOD is the wideband carrier demodulator of the payload processor. It takes one carrier
from the channelizer as eight subchannels of 8-bit I/Q, realigns them in four SRAMs, rebuilds
the carrier at 165 Msps with an inverse DFT and branch filters, recovers symbol timing (Gardner
loop with a cubic Farrow interpolator) and carrier phase (decision-directed loop), and hands one
soft QPSK symbol per cycle to the decoder through two more SRAMs that pad every symbol to a
programmed constant latency. It is one flat block, `conch_demod`, in sky130hd at 82.5 MHz
(12.121 ns) at ss_100C_1v60, with about 65,000 standard cells and six SRAM macros.

![Release 1.2, routed, clock record 1](runs/clock-routed.png)

Release 1.2 as routed in clock record 1. The four deskew SRAMs sit at the west end and the two
symbol SRAMs at the east end. Standard cells fill the centre band and the middle section, and
the supply pins lie on the west and east edges. Its clock nets alone are in
`runs/clock-nets.png`.

## Targets

The figures are release 1.2's, from clock record 1 (`runs/clock-record-1.rst`), a `make signoff`
at 1e70d63 on 1.1's final database. A project check reads sign-off's extracted parasitics, and
every other figure is sign-off's. Older releases' figures are in `runs/releases.rst`.

| Target | Limit | 1.2 (clock record 1) |
|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 |
| testbench against the model | all pass | 16 of 16 items on 1.1's patched copy |
| line and branch coverage | at least 90% each | 100%, 100% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass, against 1.1's reference synthesis |
| RTL against the final netlist | proved | pass (460 of 4,979 registers by 64 random runs of 20,000 cycles) |
| latency between the buffers (P) | at most 40 cycles | 29 |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,539 in 1.1's reference synthesis, 552,816 um2 after routing |
| ECO cells added, removed, resized, moved, nets rerouted | at most 150, 134, 346, 1, 700 (1.2's own goals) | 42, 115, 193, 1, 477 |
| setup at ss, both modes | met | +0.146 ns |
| hold at ss, tt and ff, both modes | met | +0.092 ns (func and shift at ff) |
| port register skew | 0.5 ns with macros | 0.067 ns (clk_core, func at ss) |
| slew and capacitance | Liberty, SDC 0.5 ns | no pin over, worst 0.4662 ns (`u_symbuf.ram1.macro/addr0[4]`), no capacitance miss |
| clock-pin slew at tt | 150 ps | 134.0 ps (`u_carrier.u_lock.magnitude_q[8]`) |
| clock insertion (project check) | at most 3.5 ns, 1.2's own 3.3 ns at ss | 3.111 ns ss, 1.748 tt, 1.177 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.243 ns ss, 0.134 tt, 0.088 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12, at most 0.115 ns from plan |
| hold buffers (project check) | under 8% of cell area | 0.08% |
| final region densities (project check) | at most 66% | west 63.0%, middle 62.0%, east 56.7% |
| power in the workload | estimate (1.2's goals 161.0 mW, clock network 10.06 mW) | 160.6 mW, 81.9 mW in the SRAMs, clock network 9.63 mW against 11.06 on 1.1 (estimate) |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.46% (8.31 mV), estimate |
| routing, DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,908 flops, shift simulation passes |
| four-state start-up (project check) | no unknown control output | pass, on 1.1's patched copy |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners |

- Every timing figure that involves the SRAMs rests on their typical-only view, and power and IR
  drop rest on the specification's 10 mW a macro, so these figures are estimates.
- Mutants 6 and 12 survive and are proved equivalent (`tests/mutants/`).
- 1.2's own insertion target (the plan's 3.3 ns at ss) is checked by `eco/clock/check_targets.py`.

## Releases

| Release | Commit | Run of record | `signoff run --release` | GDS MD5 |
|---|---|---|---|---|
| 1.0 | 63c8504 (flow and sign-off configuration), `--release` on the tree of 6305a90 | closing-9 | SIGNOFF PASS, 30 checks | -- |
| 1.0.1 | 09e2b45 (flow of f8ff63e) | release-1.0.1 | SIGNOFF PASS, 30 checks | 362d526895863a8f7414fbd9419f24f3 |
| 1.1 | 7531c68 (ECO scripts and patches of 1d59022, flow of f8ff63e) | lock record 2 | SIGNOFF PASS, 31 checks | 3a43313b0aef1e62dd6cfd084a81233e |
| 1.2 | 10c16c2 (ECO scripts of 2b1367d, configuration of 1e70d63, 1.1's patches and flow) | clock record 1 | SIGNOFF PASS, 31 checks | 4fe3744daf8e2f01c29eeff04b3bd8b2 |

**Release 1.2 is declared** at commit 10c16c2, where `signoff run signoff/conch_demod_clock.toml
--release` on clock record 1's build gave SIGNOFF PASS with 31 checks, the goals and the record
among them (`runs/excerpts/release-1.2-signoff.txt`). On the same build `make signoff_1.0.1` and
`make signoff_1.1` gave SIGNOFF PASS with every project check passing, so 1.0.1 and 1.1 still
stand, and `signoff/pending` holds no row for 1.0.1, 1.1 or 1.2. Each release's account, figures
and stage times are in `runs/releases.rst`, and the runs that led to it in `runs/history.rst`.

**Release 1.3 is not declared.** It is a data-path power ECO on 1.2's routed database that takes
4,057 cells down in size at their origins (`doc/eco_power.rst`, `eco/power`,
`signoff/conch_demod_power.toml`). Its first run of record, power record 1 at 224ec93
(`runs/power-record-1.rst`), saved 1.90 mW (158.70 mW against 160.61, an estimate) with setup
+0.168 ns, hold +0.092 ns and every clock figure within 8 ps of 1.2, but gave SIGNOFF FAIL. Two
rerouted nets pass sign-off's 0.5 ns slew limit (0.518 and 0.505 ns), `nets_rerouted` is 10,639
against its goal of 10,100, and the release's own 0.475 ns slew target misses on three nets.
These three misses stand in `signoff/pending` with their figures and causes.

## Open items

- An ECO round that stops once on `DRT-1231` (a flop's `RESET_B` without access) routes the
  whole block again. A restart from the database saved before detailed routing is the fix to try.
- In 1.0.1 and 1.1, balance padding holds insertion at 3.470 ns at ss (1.2 takes it out).
- Release 1.3 misses sign-off's slew limit on two rerouted nets, its `nets_rerouted` goal and its
  own slew target on three nets (power record 1). The fix to finish is `make power_fix`, a stage
  on the routed database that sizes the drivers of slow rerouted nets back or up, not yet in the
  chain to the GDS. Its first try stopped in legalization (DPL-0033), since a larger cell does not
  fit at its origin beside locked cells.
- A `make signoff` from an empty build folder does not fit in one working session. Empty build 1
  (`runs/empty-build-1.rst`) took 8,005 s from synthesis to the end of the detailed route, with
  1.0.1's checksums, and 1.0.1's ECO, slew and trim stages took about 4 h more in release-1.0.1.
  It had the machine alone only until 15:10, so its later stage times are not a run alone.
- On 1.3, the ECO's incremental global route lays the clock leaves of resized registers again,
  though the ECO keeps clock wires (review P1). Every clock figure stayed within 8 ps of 1.2.
- On 1.3, `eco/power/check_plan.py` writes held names without the escapes of bus bits, so a
  second plan attempt would not hold them (review P5). The plan of record needed one attempt.
- On 1.2, the split tree is timed only by the project clock check after the route (review
  finding C1), and no second balance round follows.
- On 1.2, the repair stage times the functional mode with the scan enable free, and sign-off
  alone judges shift mode (hold +0.092 ns at ff).
- `net2784` (buf_8 `wire2793`) keeps 24 antenna diodes, because removing them reroutes the net.
- On 1.1, coupling into clk_reg's root delays its mean by 0.069 ns at ss (1.2 reroutes it).
- Review finding L15 stays open. `make -n signoff` is not a dry run, because recipes that call
  make run under `-n` too, and `flow/Makefile` is frozen.
- On 1.1, the lock repair's new nets have no parasitics until the route; sign-off judges them.
- On 1.1, the bench's trace reads tolerate four lines either way. Only `half_level` and
  `unlock_set` are exact to the cycle, and at half level timing settles in only 6 of 10 cases.
- CR_LOCK toggles during acquisition (one threshold, no hysteresis), so CR_UNLOCK can be set
  before the carrier locks. Software should clear it (write 1 to STATUS bit 5) after acquisition.
- The timing integrator's 24-bit saturation can never act and is excluded from coverage.
- A gap or a dropped pair in the first 256 frames after a core reset can leave a stale or unknown
  word in a valid frame. The sticky bits flag it, and the bench case `reset_stale` records it.

## Test command

```
signoff run signoff/conch_demod.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs it, and the same checks of release 1.1's configuration on the patched copy of the
sources, with the model's self-tests, the equivalence proofs of mutants 6 and 12, a check that
the generated files match their generators, the flow through global placement with its own
checks, the scan chain check on that database, a check that the supply feed points match the
floorplan, `signoff run --early` on the placed database, the lock and design checks of release
1.2's configuration, a run of 1.2's clock target check on reports that must fail, the same for
1.3's configuration and its target check, and the four-state start-up on the frozen sources and
on the patched copy.

## Building

```
make signoff          # 1.0.1, 1.1, 1.2 and 1.3 to GDS, then 1.3's sign-off, views and project checks
make signoff_1.0.1    # release 1.0.1's sign-off and project checks on the same build
make signoff_1.1      # release 1.1's sign-off and project checks on the same build
make signoff_1.2      # release 1.2's sign-off and project checks on the same build
make synth            # 1.0.1's stages in order, each made with those before it: synth floorplan
make gds              #   place cts groute droute eco slew trim gds (build/gds/conch_demod.gds)
make views            # build/views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make checks           # the project's own checks on the final database (check_views for the views)
make lock_signoff     # release 1.1 from lock_src to sign-off (lock_views for its views)
make clock_signoff    # release 1.2 from clock_plan to sign-off (clock_views for its views)
make power_measure    # release 1.3: 1.2 measured by cell, after 1.2's sign-off (doc/eco_power_measure.rst)
make power_signoff    # release 1.3 from power_plan to sign-off (power_views for its views)
```

The root `Makefile` pins the thread counts (`THREADS=8`, `ROUTE_THREADS=13`, sign-off on 12
cores), since they are part of each stage's inputs, and runs `flow/Makefile` with `build/` in
this checkout, which may be a link. A stage reruns when the content of its inputs changes. `make
signoff` runs outside CI and records its run in `runs/signoff.csv`.

## Tools

The project needs, on the machine's PATH: the `signoff` command (the project's sign-off), Yosys
0.69 with `read_slang` and its ABC, OpenROAD, Verilator 5, Icarus Verilog 13, KLayout, Python
3.11 with numpy, GNU make, and the sky130A PDK (sky130_fd_sc_hd and sky130_sram_macros) under
`$PDK_ROOT` with the OpenROAD flow's sky130hd platform files under `$FLOW_HOME` (read in place).

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/`, `tb/`, `model/`, `tests/` | the RTL, the testbench, the reference model, the bench cases, the four-state and scan simulations and the mutant proofs |
| `constraints/`, `flow/` | one SDC per mode, and one script per stage with the views and project checks |
| `signoff/`, `eco/` | the sign-off configurations of 1.0.1, 1.1 and 1.2 with the limits and `pending`, and the ECOs of 1.1 (`eco/lock/`) and 1.2 (`eco/clock/`) |
| `doc/` | the plan, interface, integration notes, clock schedule, ECOs and review |
| `runs/` | the table of runs, their records, the release figures and the history |
