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

The 1.0.1 column is from release-1.0.1's run: `make signoff` at f8ff63e
from an empty build folder, which ended in SIGNOFF PASS with every project
check passing (`runs/release-1.0.1.rst`). Its final database equals
closing-9's by checksum (DEF and netlist), and every figure it gave equals
closing-9's, which the earlier records quote. The 1.1 column is from lock
record 2 (`runs/lock-record-2.rst`): the lock ECO's run of record on
1.0.1's final database at 1d59022, its sign-off of
`signoff/conch_demod_lock.toml` and the project checks on the ECO's
database. `doc/integration.rst` and `doc/clock_schedule.rst` give both.
Figures are sign-off's unless marked as the project's own check, which
reads sign-off's extracted parasitics. The SRAMs have only a typical
timing view, so every timing figure that involves them is an estimate.

| Target | Limit | 1.0.1 | 1.1 (lock ECO) |
|---|---|---|---|
| throughput, symbols per 1,000 cycles | at least 995 | 999 | 999 |
| testbench against the model | all pass | 16 of 16 items, with the pause and reset_stale cases | 16 of 16 items on the patched copy, with the lock cases (half_level, open_loop, lock_loss, unlock_set) |
| line and branch coverage | at least 90% each | 100%, 100% | 100%, 100% (861 lines, 307 branches) |
| mutants caught, all and control | 26 of 30, 14 of 20 | 93.3%, 100%; survivors 6 and 12 proved equivalent (`tests/mutants/`), 99 caught by reset_stale | 28 of 30, 20 of 20; the same survivors 6 and 12 as 1.0.1, in frozen units and proved equivalent there; none in the new logic |
| gate-level runs, synthesized and final netlists | all pass | 24 of 24 | 24 of 24 |
| equivalence, synthesized against final netlist | proved | pass | pass, against the patched RTL's synthesis with the released settings |
| RTL against the final netlist | proved | pass; 466 of 4,934 registers' next states rest on 64 random runs of 20,000 cycles, not a proof | pass; 460 of 4,979 rest on 64 random runs of 20,000 cycles, not a proof |
| latency between the buffers (P) | at most 40 cycles | 29 (RTL count, `doc/plan.rst`) | 29 |
| die outline, held since RTL freeze | 2,439,000 to 2,440,300 um2 | 2208.90 x 1104.45 um (2,439,620 um2) | the same; pins, order, outline, placement and clock tree frozen |
| macro area | 1,331,000 to 1,333,000 um2 | 1,331,927 um2 | 1,331,927 um2 |
| cells | about 37,000 estimated, 65,000 planned since (ceiling 74,000 logic) | 65,066 synthesized; 549,671 um2 of cells after routing | 65,539 in the reference synthesis; 562 cells added by the ECO, 555,510 um2 |
| ECO goals | cells added at most 700, none removed, resized or moved, nets rerouted at most 1,000 | -- | 562; 0, 0, 0; 813 |
| setup at ss, both modes | met | +0.164 ns | +0.163 ns |
| hold at ss, tt and ff, both modes | met | +0.080 ns (shift at ff) | +0.082 ns (shift at ff) |
| port register skew | 0.5 ns with macros | 0.116 ns (clk_core, func at ss) | 0.119 ns |
| slew and capacitance | Liberty, SDC 0.5 ns | no pin over at any corner in either mode; worst 0.466 ns at ss (`u_symbuf.ram1.macro/addr0[4]`); no capacitance miss | no pin over; worst 0.4664 ns on the same pin; no capacitance miss |
| clock-pin slew at tt | 150 ps | 129.7 ps | 134.0 ps (`u_carrier.u_lock.magnitude_q[8]`) |
| clock insertion (project check) | at most 3.5 ns | 3.470 ns ss, 1.934 tt, 1.298 ff | 3.470 ns ss, 1.934 tt, 1.299 ff |
| skew among unscheduled sinks (project check) | at most 0.6 ns | 0.303 ns ss, 0.166 tt, 0.106 ff | 0.303 ns ss, 0.163 tt, 0.105 ff |
| SRAM clock offsets against the schedule (project check) | within 0.2 ns | 12 of 12 pins within at every corner | 12 of 12 |
| hold buffers (project check) | under 8% of cell area | 0.08% | 0.08% |
| final region densities (project check) | 66% | west 63.6%, middle 61.1%, east 56.9% | west 63.6%, middle 62.2%, east 56.9% |
| power in the workload | estimate | 161.4 mW, of which 81.9 mW in the SRAMs: 21.9 mW from their typical views under the workload, and 60 mW that the configuration adds, the specification's 10 mW a macro (an estimate) | 162.0 mW, 81.9 mW in the SRAMs (an estimate) |
| static IR drop, fed at the west and east met5 pins | at most 2.5% per rail | 0.47% (8.4 mV), an estimate with the SRAMs at 10 mW | 0.47% (8.43 mV), an estimate |
| routing, DRC, LVS | clean | clean (SRAMs as the kit's black boxes) | clean |
| antennas | clean | clean | clean |
| crossings, structure, grid, sdc, constrained | clean | pass in both modes | pass in both modes |
| scan chains (project check) | 8 chains, domains apart | 8 chains, 4,863 flops, shift simulation passes | 8 chains, 4,908 flops, shift simulation passes |
| four-state start-up (project check) | no unknown control output | pass | pass, on the patched copy |
| hand-off views read back (project check) | no mismatch | 0 misses over 121 ports and 3 corners | 0 misses over 121 ports and 3 corners |

The design is flat, so flat timing across a hierarchy does not apply; the
whole block is timed at once in every check.

## Status

The block passes sign-off in both releases. Closing-9 gives 1.0.1's
figures above and ends in SIGNOFF PASS: 29 of sign-off's checks pass, and
frozen, rebuilt, levels, faults and record have nothing to judge in this
configuration. Release 1.1 (the lock ECO) passes all 30 checks of its own
configuration, frozen and its goals among them, on lock record 2, and a
`make signoff` at d048598 gave SIGNOFF PASS on both configurations with
every project check passing (`runs/lock-record-2.rst`). `signoff/pending`
is empty. Every project check passes. RTL freeze is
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

**Release 1.1**, the carrier lock indicator (CR_LOCK, CR_UNLOCK and
LOCK_THR, ID 0xCD02; `doc/interface.rst`, Releases), is an ECO on 1.0.1's
routed database (`doc/eco_lock.rst`, `eco/lock`,
`signoff/conch_demod_lock.toml`). The frozen RTL, scripts and settings
are unchanged, and `make` still rebuilds 1.0.1 from them. The
specification, model, bench and RTL changes are patches that `make
lock_src` applies to a copy; the reference netlist is the patched RTL
synthesized with the released settings; `make lock_eco` adds the patch's
cells beside their fan-in, stitches its 45 registers into chains 1 to 7,
hangs them on existing clk_core leaves and routes only the changed nets;
`make lock_repair` repairs the patch's nets on the routed database's own
extraction and routes them again. A second review of the change found
L1 to L17 (`doc/design_review.rst`). Lock record 2, the run of record at
1d59022 (`runs/lock-record-2.rst`), passed every check of its sign-off
except two stale pending rows, which were then taken out, and every lock
project check: the scan chains and shift simulation, the four-state
start-up on the patched copy, the clock checks at three corners, the
area check and the hand-off views of 1.1 read back. The two runs before
it each stopped on faults that are now fixed: record 1 on a netlist that
named a buffer and its net alike (`runs/lock-record-1.rst`), rerun 2 on one slew pin
at 0.5138 ns that `repair_design` left, a goal on rerouted nets that had
counted released nets only, and a four-state bench that expected 1.0's ID
(`runs/lock-rerun-2.rst`). `make signoff` at d048598 ran both
configurations on this build and gave SIGNOFF PASS on each with every
project check passing. **Release 1.1 is declared** at commit 7531c68,
whose ECO scripts and patches are 1d59022's and whose flow is
f8ff63e's: `signoff run signoff/conch_demod_lock.toml --release` on lock
record 2's build gave SIGNOFF PASS with 31 checks passed, the record
check among them (18 figures within 2% of `runs/signoff.csv`); rebuilt,
levels and faults have nothing to judge. Its GDS has MD5
3a43313b0aef1e62dd6cfd084a81233e. `signoff/pending` is empty for both
configurations. The hand-off views of 1.1 are made by `make lock_views`
in `build/lock/views` and read back by `make lock_signoff`; its scan
chains for the pattern generator are `build/lock/eco/scan_chains.txt`.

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
- Release 1.1: clk_reg's mean arrival is 0.069 ns later at ss than on
  1.0.1, though the ECO changed no cell or wire of its tree; new wires
  beside the wire into its root buffer add about 10 fF of coupling. Every
  check passes with it, and the scan clock's balance window at ff is now
  0.123 ns one way and 0.213 ns the other (`runs/lock-record-2.rst`).
- Release 1.1: review finding L15 stays open: `make -n signoff` is not a
  dry run, since `flow/Makefile` is frozen.
- Release 1.1: the lock repair acts on its own extraction of the
  database before it, and its new buffers' nets have no parasitics until
  the route; only the closing sign-off judges the result.
- Release 1.1: the bench's trace reads tolerate four lines either way;
  only the `half_level` and `unlock_set` checks are exact to the cycle,
  and at half level timing settles in only 6 of 10 cases.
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
match the floorplan, `signoff run --early` on the placed database, and
the four-state start-up on the frozen sources and on the patched copy.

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
make lock_views          # release 1.1: the hand-off views in build/lock/views (lock_signoff makes and reads them back)
make lock_integration_report  # release 1.1: the figures that doc/integration.rst quotes, after its sign-off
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
sign-off about half an hour on closing-9; it runs outside CI and records its run in `runs/signoff.csv`. After 1.0.1, `make
signoff` runs release 1.1's stages; on lock record 2 they took 996 s
(`lock_eco`), 1,118 s (`lock_repair`) and 46 s (`lock_gds`), its sign-off
about 26 minutes and its project checks with the views about 20.
