# Conch-DEMOD

Conch-DEMOD is the wideband carrier demodulator of the payload processor. It takes one carrier
from the channelizer as eight subchannels of 8-bit I/Q, realigns them in four SRAMs, rebuilds
the carrier at 165 Msps with an inverse DFT and branch filters, recovers symbol timing (Gardner
loop with a cubic Farrow interpolator) and carrier phase (decision-directed loop), and hands one
soft QPSK symbol per cycle to the decoder through two more SRAMs that pad every symbol to a
programmed constant latency. It is one flat block, `conch_demod`, in sky130hd at 82.5 MHz
(12.121 ns) at ss_100C_1v60, with about 65,000 standard cells and six SRAM macros.

![Release 1.4, routed, mend record 2](runs/mend-routed.png)

Release 1.4 as routed in mend record 2. The four deskew SRAMs sit at the west end and the two
symbol SRAMs at the east end. Standard cells fill the centre band and the middle section, and
the supply pins lie on the west and east edges.

## Targets

The figures are release 1.4's, from mend record 2 (`runs/mend-record-2.rst`), a `make signoff`
at 49ef5f1 from the build of a new run of the flow. A project check reads sign-off's extracted
parasitics, and every other figure is sign-off's. Older releases' figures are in
`runs/releases.rst`.

| Target | Limit | 1.4 (mend record 2) |
|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 |
| testbench against the model | all pass | 16 of 16 items on 1.4's mended copy |
| line and branch coverage | at least 90% each | 100%, 100% |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass |
| RTL against the final netlist | proved | pass (468 of 15,203 points by random runs of 20,000 cycles) |
| latency between the buffers (P) | at most 40 cycles | 29 |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,623 synthesized, 548,441 um2 after routing |
| setup at ss, both modes | met | +0.422 ns |
| hold at ss, tt and ff, both modes | met | +0.083 ns (func at ff) |
| port register skew | 0.5 ns with macros | 0.174 ns |
| slew and capacitance | Liberty, SDC 0.5 ns | no pin over, no capacitance miss |
| clock-pin slew at tt | 150 ps | 133.1 ps |
| clock insertion (project check) | at most 3.5 ns, 1.2's own 3.3 ns at ss | 3.289 ns ss, 1.853 tt, 1.238 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.300 ns ss, 0.161 tt, 0.103 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12, at most 0.102 ns from plan |
| hold buffers (project check) | under 8% of cell area | 0.09% |
| final region densities (project check) | at most 66% | west 62.4%, middle 61.6%, east 56.5% |
| power in the workload | estimate | 159.6 mW, 81.9 mW in the SRAMs, clock network 9.79 mW (estimate) |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.45% (8.18 mV), estimate |
| routing, DRC, LVS, antennas | clean | clean (SRAMs as the kit's black boxes) |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,910 flops, shift simulation passes |
| four-state start-up (project check) | no unknown control output | pass, on 1.4's mended copy |
| loop and bridge tests of the mends (project check) | all pass | 28 loop cases, 298 gate-level bridge trials |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners |

- Every timing figure that involves the SRAMs rests on their typical-only view, and power and IR
  drop rest on the specification's 10 mW a macro, so these figures are estimates.
- Mutants 5 and 12 of 1.4's draw survive. They are mutants 6 and 12 of the frozen draw, in
  modules that 1.4 does not change, and are proved equivalent (`tests/mutants/`).
- This synthesis names the matched filter's pre-add registers as two arrays of 180 bits, where
  the RTL has four of 90, so the RTL check leaves them to random runs (`[[retimed]]`).

## Releases

| Release | Commit | Run of record | `signoff run --release` | GDS MD5 |
|---|---|---|---|---|
| 1.0 | 63c8504 (flow and sign-off configuration), `--release` on the tree of 6305a90 | closing-9 | SIGNOFF PASS, 30 checks | -- |
| 1.0.1 | 09e2b45 (flow of f8ff63e) | release-1.0.1 | SIGNOFF PASS, 30 checks | 362d526895863a8f7414fbd9419f24f3 |
| 1.1 | 7531c68 (ECO scripts and patches of 1d59022, flow of f8ff63e) | lock record 2 | SIGNOFF PASS, 31 checks | 3a43313b0aef1e62dd6cfd084a81233e |
| 1.2 | 10c16c2 (ECO scripts of 2b1367d, configuration of 1e70d63, 1.1's patches and flow) | clock record 1 | SIGNOFF PASS, 31 checks | 4fe3744daf8e2f01c29eeff04b3bd8b2 |
| 1.3 | not declared; its scripts run at 1a6f534 | power record 1 | -- | -- |
| 1.4 | 72c81db (patches and make rules of 49ef5f1, flow of f8ff63e, 1.2's clock scripts) | mend record 2 | SIGNOFF PASS, 30 checks | b0d3d2fab564d26ee703061e35084004 |

**Release 1.4 is declared** at commit 72c81db, where `signoff run signoff/conch_demod_mend.toml
--release` on mend record 2's build gave SIGNOFF PASS with 30 checks, the record among them
(`runs/excerpts/release-1.4-signoff.txt`). Each release's account, figures and stage times are in
`runs/releases.rst`, and the runs that led to it in `runs/history.rst` and `runs/README.rst`.

Release 1.4 mends four faults of 1.2's function: the timing loop's guards and anti-windup took
the proportional swing, so a carrier at 0.999 set TR_CLAMP again and could slip, the timing
integrator's increment rounded toward minus infinity and could walk away from lock, a core reset
at the answer edge could make the bridge both answer a transfer and repeat it, and `reg_ack` was
held for a new request after an early drop. The changes to the specification, model, bench and
RTL are patches in `eco/mend` that `make mend_src` applies to a copy after 1.1's (`eco/lock`), and
the mended `doc/plan.rst` and `doc/interface.rst` in `build/mend/src/doc` are 1.4's. Their tests
fail on 1.2's sources and pass on 1.4's (`runs/mend-tests-1.rst`). The layout is a new run of the
flow on the mended copy, then release 1.2's clock stages with `eco/clock`'s scripts as they
stand, then the flow's slew stage again (`eco/mend/mend.mk`, `signoff/conch_demod_mend.toml`).
From an empty build folder it took about two hours to the GDS (`runs/mend-record-1.rst`).

1.4's plan and interface, as `eco/mend` leaves them from be5dbbc on, take their eight-tap lock
figures and their acquisition figures from random draws of the reference model
(`runs/mend-figures-1.rst`). In `eco/mend` only those documents and the model scripts differ
from 72c81db: the RTL, the layout, the tests and the sign-off figures above are the release's.

The ECO scripts of 1.1 and 1.3 (`eco/lock`'s ECO stages and `eco/power`) stay in the tree outside
the build and CI, since 1.4's layout does not build on them. They run at 1a6f534, where `make
signoff_1.1`, `make signoff_1.2` and `make signoff` (1.3) are defined. 1.4 uses 1.1's patches and
1.2's clock scripts.

## Open items

- ID still reads 0xCD02 in 1.4, so software cannot tell it from 1.1 or 1.2 by ID (review M4).
- 1.4 rounds the loop integrators' halves up. That leaves a bias of half a unit of the error where
  the dropped bits are exactly one half, and at `cr_ki` 13 the carrier integrator's bias is as
  large as before with the other sign (CR_INTEG settles about one step high in the loop test).
  Rounding halves to even would remove it.
- In 1.4's loop test the first fault shows at 23.5 LSB RMS only as TR_CLAMP set again. The loss
  of symbols at 0.999 is seen only at 11.7 LSB RMS on the model's carrier.
- 1.4's lock and acquisition figures are the reference model's, from random draws
  (`runs/mend-figures-1.rst`). With eight taps 0x0A8 holds down to Es/N0 14 dB and 0x0C8 to
  12 dB; with four, 0x0A8 holds to 13 dB. Every model run was acquired within 2,975 cycles of
  frame 0 with CR_FREQ within 128 LSB at four taps and 256 LSB at eight. Beyond those errors a
  carrier whose first strobe lies near halfway between two symbols may settle on a false lock,
  with CR_LOCK at 0 until a core reset. The times bound the model's runs, not every carrier.
- RTL runs with a carrier generator outside the repository, at the carrier that the documents
  state, gave locked lock averages that agree with the model's draw (largest locked A >> 6 within
  10 of the draw's at every row, at 15 to 12 dB with eight taps and 15 to 10 dB with four), and no
  fall of CR_LOCK at the thresholds that the documents give. In those runs every carrier with a
  CR_FREQ error within 128 LSB (four taps) or 256 LSB (eight taps) was acquired, the latest 3,330
  cycles after frame 0, later than the model draw's longest (2,975) but within the advised clear
  at frame 0 + 4,500 (`runs/mend-figures-1.rst`, RTL runs with the stated carrier). The generator
  is not in the repository, so these runs do not rebuild from it.
- The gate-level bridge test uses functional cell models with one flop delay, skews seven flops
  and has no timing checks or metastability.
- Release 1.3 is not declared. Its misses (slew over 0.5 ns on two rerouted nets, its
  `nets_rerouted` goal and its own slew target) stand in `signoff/pending` (power record 1).
- An ECO round that stops once on `DRT-1231` (a flop's `RESET_B` without access) routes the
  whole block again. A restart from the database saved before detailed routing is the fix to try.
- Review finding L15 stays open. `make -n signoff` is not a dry run, because recipes that call
  make run under `-n` too, and `flow/Makefile` is frozen.
- The bench's trace reads tolerate four lines either way. Only `half_level` and `unlock_set` are
  exact to the cycle, and at half level timing settles in only 6 of 10 cases.
- CR_LOCK toggles during acquisition (one threshold, no hysteresis), so CR_UNLOCK can be set
  before the carrier locks. Software should clear it (write 1 to STATUS bit 5) after acquisition.
- The timing integrator's 24-bit saturation can never act and is excluded from coverage.
- A gap or a dropped pair in the first 256 frames after a core reset can leave a stale or unknown
  word in a valid frame. The sticky bits flag it, and the bench case `reset_stale` records it.
- The loop covers about 0.03% of rate error above 0.999 symbol per cycle before TR_CLAMP is set
  again (review M3, the review's runs only). The plan states it.
- The RTL check leaves the matched filter's `fold` registers to random runs (`[[retimed]]`),
  since this synthesis names them as two arrays of 180 bits. equiv and gatesim pass on them.
- `make mend_integration_report` was not run, so the integration notes' port budget table has no
  1.4 column. 1.4's port register skew is 0.174 ns against 1.2's 0.067 ns.
- The ECO stage's third round stopped in detailed placement (DPL-0036) in mend record 1 and was
  not kept. The slew stage then took the misses left.
- The ECO stages of 1.1 and 1.3 are outside CI, and `make signoff_1.1` and `make signoff_1.2`
  are defined only at 1a6f534.
- The open items of 1.1 to 1.3's layouts are listed in `runs/releases.rst`.

## Test command

```
signoff run signoff/conch_demod.toml --only lock,design,bench,coverage,mutants
```

`.ci/run` runs it on the frozen sources, and the same checks of release 1.4's configuration on
the mended copy, with the model's self-tests, the equivalence proofs of mutants 6 and 12, a check
that the generated files match their generators, the flow through global placement with its own
checks, the scan chain check on that database, a check that the supply feed points match the
floorplan, `signoff run --early` on the placed database, 1.4's loop and bridge tests, the bridge
test's failure on 1.2's bridge, and the four-state start-up on the frozen sources and on the
mended copy.

## Building

```
make signoff          # 1.4 from its mended copy to GDS, then its sign-off and project checks
make signoff_1.0.1    # release 1.0.1's sign-off and project checks, on the frozen sources
make mend_src         # 1.4's sources: the frozen tree with 1.1's and 1.4's patches (build/mend/src)
make mend_gds         # 1.4's flow stages, 1.2's clock stages, the slew stage again (mend_fix), GDS
make mend_tests       # 1.4's loop and bridge tests on the mended copy
make mend_views       # 1.4's hand-off views (mend_check_views reads them back)
make synth            # 1.0.1's stages in order, each made with those before it: synth floorplan
make gds              #   place cts groute droute eco slew trim gds (build/gds/conch_demod.gds)
make views            # 1.0.1's views: GDS, netlists, LEF, Liberty and SPEF per corner, SDC per mode
make checks           # 1.0.1's project checks on its final database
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
| `signoff/`, `eco/` | the sign-off configurations with the limits and `pending`, 1.4's patches and make rules (`eco/mend/`), 1.1's patches and ECO (`eco/lock/`), and the ECOs of 1.2 and 1.3 (`eco/clock/`, `eco/power/`) |
| `doc/` | the plan, interface, integration notes, clock schedule, ECOs and review |
| `runs/` | the table of runs, their records, the release figures and the history |
