=================
Design review
=================

The plan was reviewed against the block implementation specification before
design work started, by working concrete cases through it. A second reading
of the plan added five cases (R1 to R5). The table keeps each finding with
its failing case, its severity, the fix that the design now carries and the
test or run that shows it. Bench runs are named by their plusargs
(``+test=NAME``). Whether each run passes is recorded in the README, not
here.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The pad used only the smallest offset. Offsets (0,0,1,1,1,1,1,1),
       all zeros and (1,1,1,1,1,1,0,0) got the same pad although their last
       samples arrive up to 3 cycles apart, and the one-frame read lag was
       counted nowhere.
     - high
     - ``pad = L - P - F - min(4 d(s) - floor(s/2))`` with the read lag in
       F (plan, section Latency).
     - ``deskew_a``, ``deskew_b``, ``deskew_c``, ``deskew_r``: latency
       measured at the ports against L, every output cycle compared with
       the model
   * - 2
     - The timing NCO's nominal rate sat on its own clamp, so the loop could
       never move its strobes earlier, lost symbols silently on a slightly
       fast carrier and never converged from a late start.
     - high
     - Carriers up to 0.999 symbol per cycle; the clamp at one symbol per
       cycle is only a guard, with anti-windup and a sticky status bit.
     - ``workload`` (0.999 with noise, zero lost symbols), ``late_start``,
       ``ceiling`` (clamp status)
   * - 3
     - After a core reset both buffers were read before being written, and
       unknown SRAM contents reached filters, loops and the symbol bus.
     - high
     - The deskew output stays invalid until every reachable word has been
       written since the release; the symbol buffer blanks its output after
       the reset.
     - four-state Icarus simulation after reset; ``resets`` (core reset in
       mid-traffic)
   * - 4
     - An acknowledge already in the synchronizer reached the master during
       a core reset with cleared read data.
     - high
     - ``rst_core_n`` enters clk_reg through its own synchronizer, which
       clears the acknowledge synchronizer and keeps ``reg_ack`` from rising
       during the reset.
     - ``resets``: core reset swept over every alignment of a read and a
       write
   * - 5
     - The middle section was planned at about 88% density, which would not
       place or route on met1 to met4.
     - high
     - Units shared out by free area into the west band, the middle
       section and the east band, about 50% each.
     - floorplan check in CI (region densities), first placement record
   * - 6
     - The 40-cycle count left out the SRAM access and the spread of a
       frame's reads; the true count was 39 to 42.
     - medium
     - Counted term by term from the first read address to the last
       symbol-buffer write (plan, section Latency budget).
     - ``min_latency``: P measured at the smallest total latency
   * - 7
     - A clock gate at a tree leaf put its flops about 1.25 ns after the
       ungated ones and 4.25 ns after the pin.
     - medium
     - Every gate at a local tree root under its tap, every ungated group
       behind a matching always-enabled gate, taps of similar sink count.
     - insertion and skew script at each corner after clock tree synthesis
   * - 8
     - A stage filled to 10.5 ns of logic ends about 0.85 ns short at ss
       with scan-flop clock-to-output, setup, derate and skew.
     - medium
     - At most 9.7 ns of logic a stage.
     - placed timing at ss, first placement record
   * - 9
     - The synthesis bank estimate contradicted its own cost per tap.
     - low
     - Carried as about 2,000 cells plus 1,800 a tap, and ``BRANCH_TAPS``
       set from the first synthesis count.
     - first synthesis record
   * - R1
     - With the nominal word at 0.997 locked to a 0.999 carrier, software
       corrects the word to 0.999. The sum is 1.001, the clamp acts and the
       integrator holds, and a small proportional swing keeps the sum above
       the clamp, so the loop never unwinds.
     - high
     - While the clamp acts, the integrator refuses only updates that
       would push the word further past it and always takes those that
       bring it back.
     - ``rate_step``: nominal word rewritten in mid-traffic, loop must
       unwind and keep one symbol per cycle
   * - R2
     - A register-port reset during a write clears the captured address and
       data while the request is already in the core's synchronizer, so
       the core writes a cleared or mixed address.
     - high
     - The captured address, data and write flag have no reset and load
       only when a request is accepted.
     - ``resets``: reg reset during a write, every register read back
   * - R3
     - A core reset after an acknowledge, while the master still holds
       ``reg_req``, makes the core run the access again after the reset,
       and its late acknowledge is taken for the next access.
     - high
     - The internal request drops as soon as the acknowledge is seen, and
       ``reg_ack`` stays high until ``reg_req`` falls, through a core reset
       too.
     - ``resets``: master holding ``reg_req`` through a core reset
   * - R4
     - P counted only pipeline stages, so the symbol centred on a frame
       left later than L by the filters' group delay, and the RTL, the
       model and the payload could each pick another end point.
     - medium
     - L is defined to the symbol centred on the frame, and F includes the
       branch and matched filters' group delay K = 2T + 4 pairs.
     - ``deskew_*`` and ``min_latency`` against the model's output timing
   * - R5
     - Offsets programmed after the reset release raise the largest offset
       after the start-up wait has ended, so reads reach words not written
       since the release and the loops train on them.
     - high
     - The count of frames written since the release is compared with the
       largest working offset plus one in every frame, and the output is
       held invalid while it falls short.
     - ``startup``: large offsets written while samples flow

Release 1.1
-----------

The 1.1 specification (``eco/lock/01-spec.patch``) and change plan (``doc/eco_lock.rst``, the
netlist patch and the ECO scripts) were reviewed by working cases through them on the patched
copy and on a trial ECO database, before the ECO's run of record. L1 to L6 are its findings. The
fixes marked open are not in the design yet.

L7 to L17 come from a second reading, after the fixes of L1 and L2 and before the ECO script ran
in its new form. Their cases were worked on the patched copy, its model and testbench, and on the
databases of the 1.0.1 rebuild at clock tree and global route, read without change. No routed
lock database existed, so nothing here was timed after routing.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - On the trial ECO database (placement estimates, func, ss) the path from
       ``u_carrier.error[3]`` through abs(Ec) and the 18-bit update to
       ``u_carrier.u_lock.average[15]`` has 29 stages, 10 of them repair
       buffers, and misses setup by 1.920 ns (``average[11]`` -0.758 ns,
       ``average[12]`` -0.422 ns). The plan repairs only slew and
       capacitance before routing and judges no timing.
     - high
     - Partly open. abs(Ec) and its update flag are registered for one cycle
       in ``carrier_lock`` (``04-rtl.patch``), and the plan's equations, the
       model and the bench say so. ``lock_eco.tcl`` now repairs setup and
       hold on the changed nets and reports the paths through the new cells
       before routing. Keeping the patch beside the error registers proved
       wrong on lock trial 2: the rows there had no routing left, and the
       global route detoured the new nets (-18.398 ns on its estimates). The
       combinational cells now go to the nearest bins under a third full,
       and the new paths meet setup by 3.419 ns and hold by 0.252 ns on
       global-route estimates (``runs/lock-trial-2.rst``). Closed on lock
       record 2: sign-off's slack on the routed lock database is +0.163 ns
       setup and +0.082 ns hold over both modes and three corners
       (``runs/lock-record-2.rst``).
     - sign-off's slack on the ECO database; STA of the pre-route database
       in both modes at ss and ff; the bench's ``half_level`` places a write
       of 1 to CR_UNLOCK on the edge of a fall, which the model without the
       extra cycle misses by one edge
   * - L2
     - A >> 6 scales with the carrier's amplitude. At the model's carrier
       level 30 (``deskew_b`` set-up, CR_FREQ 1,024 LSB off the carrier)
       decisions never settle, yet CR_LOCK reads 1 in 88% of the second
       half with 148 falls; ``guards`` never acquires and ends with CR_LOCK
       at 1. The interface states neither.
     - medium
     - The interface gives the level at which 0x0A8 holds (I and Q parts of
       ``smp_data`` at 23.5 LSB RMS, Es/N0 15 dB), LOCK_THR as
       168 x R / 23.5 for R LSB RMS, and that CR_LOCK means carrier lock
       only once symbol timing has settled. The plan derives the figures at
       both levels (``model/lock_threshold.py``).
     - the model self-test ``lock_levels``; the bench case ``half_level``
       (``+test=deskew_a +also=half_level``) at 11.7 LSB RMS with LOCK_THR
       0x054, with lock after acquisition and none after a carrier step of
       1,024 LSB
   * - L3
     - ``make signoff`` runs only 1.0.1's configuration, while the
       specification has it rebuild every level, ECOs included.
     - medium
     - The root ``make signoff`` now runs 1.0.1's sign-off and project
       checks and then ``lock_signoff``, and fails when either fails (read
       in the ``Makefile``). Closed by the ``make signoff`` run recorded in
       ``runs/lock-record-2.rst``, which ran both configurations and their
       project checks.
     - the record of a ``make signoff`` run (``make -n signoff`` is not a
       dry run, see L15)
   * - L4
     - The 1.1 configuration had no goals of its own on the ECO's size.
     - medium
     - Goals on cells added, removed, resized and moved and on nets routed
       again, derived in ``doc/eco_lock.rst`` (700, 0, 0, 0 and 1,000) and
       set before lock record 2, which measured 562, 0, 0, 0 and 813. The
       first goal on nets (300) counted released nets alone and failed on
       rerun 2 at 809 (``runs/lock-rerun-2.rst``).
     - ``signoff run signoff/conch_demod_lock.toml --only frozen,goals``
   * - L5
     - ``doc/eco_lock.rst`` said that only pins, pin order and outline are
       kept, while the configuration also keeps placement and the clock
       tree.
     - low
     - The document now gives the configuration's list.
     - reading
   * - L6
     - The DRT-1231 restart cited a cause in a record that was not yet
       committed.
     - low
     - ``runs/release-1.0.1.rst`` gives the cause read in the routed
       database.
     - reading
   * - L7
     - The interface ties LOCK_THR's 0x0A8 to Es/N0 15 dB and scales it with
       the carrier level alone. In the model at Es/N0 10 dB (``deskew_b``
       set-up, 25.0 LSB RMS, carrier locked from symbol 83) A >> 6 runs from
       109 to 179, and CR_LOCK falls 13 times in the second half of the case,
       so CR_UNLOCK reports a loss of lock on a locked carrier. The level
       rule gives 179, which still leaves 2 falls there. 200 leaves none,
       and the carrier 1,024 LSB away still reads at least 238. At 11 and
       12 dB none of seven cases falls in its second half.
     - medium
     - Fixed in the specification, with 0x0A8 kept as the reset value.
       The plan's Lock indicator table gives the locked and unlocked
       A >> 6 at 12, 11 and 10 dB and the falls of the locked cases at each
       threshold. The plan and the interface give 11 dB as the lowest
       Es/N0 at which 0x0A8 holds (largest locked A >> 6 164, 2% under it)
       and LOCK_THR 8 x R below it, 0x0C8 at 25 LSB RMS, at which no locked
       case falls at 10 dB and the smallest unlocked A >> 6 is 228. The
       script reproduces the case above except in two figures: the carrier
       1,024 LSB away reads at least 235 in ``deskew_b`` (228 over the
       seven cases), and 12 dB has eight locked cases, because
       ``workload`` clips only from 11 dB down.
     - ``model/lock_threshold.py`` rows at 12, 11 and 10 dB and at 10 dB
       at half the level; the self-test ``lock_noise``, which holds the
       10 dB ``deskew_b`` figures (13, 2 and 0 falls at 168, 179 and 200)
       and the 11 and 12 dB rows, and fails with 0x0C8 or the model's
       0x0A8 changed to 0x0B3. The testbench runs at 15 dB only.
   * - L8
     - Each new register takes the clock leaf of the nearest released
       register of its group, with no limit per leaf. The 32 registers of
       ``carrier_lock`` land around the error registers. On the 1.0.1
       rebuild's clock tree database, half of the places within 30 um of
       the error registers' centre take ``clk_core_free_29_net_leaf_1``
       (19 sinks) and a third take ``leaf_6``. With 16 more sinks on
       ``leaf_1`` its worst clock-pin slew at tt on placement estimates
       rises from 90 to 131 ps, against the 150 ps limit and sign-off's
       129.7 ps on 1.0.1, and every released flop on that leaf is clocked
       later.
     - medium
     - Fixed in ``lock_eco.tcl``: a leaf takes at most three new sinks,
       the next register out lends its leaf to the rest, the lock registers
       may take the leaves of any free gate, and the log lists each touched
       leaf with its count. On lock trial 2, 16 leaves took 1 to 3 sinks each.
       On lock record 2 the worst clock-pin slew at tt is 134.0 ps
       (``u_carrier.u_lock.magnitude_q[8]``), against 150 ps.
     - the pre-route report; sign-off's ``clocks`` and
       ``flow/check_clocks.tcl`` at tt on the lock database
   * - L9
     - ``lock_eco.tcl`` reads 1.0.1's extracted SPEF and then runs
       ``estimate_parasitics -placement``, which replaces the parasitics of
       every net, released ones too. On the 1.0.1 rebuild's global-route
       database the worst setup slack at ss reads +0.132 ns with a SPEF
       loaded and +0.776 ns once that command has run. The setup repair
       (margin 0.05 ns) and the pre-route report of the new paths rest on
       the optimistic figure, as trial 1's -1.920 ns did.
     - medium
     - Partly fixed in ``lock_eco.tcl``, run on lock trial 2: only paths through the
       new cells are reported, on placement estimates after repair and again
       on global-route estimates after the incremental global route. Since
       the repair on placement estimates left 32 patch nets over the slew
       limit on lock trial 2's routed extraction, ``lock_repair.tcl`` now
       repairs the ECO's nets again on that extraction and routes them
       again (``runs/lock-trial-2.rst``), with a third pass that buffers the
       nets that ``repair_design`` leaves over its margin (rerun 2). Lock
       record 2's sign-off found no slew, capacitance or timing miss.
     - the next trial's pre-route report against sign-off's slack on the
       routed lock database
   * - L10
     - The ECO script keeps ``dlygate*`` and ``dlymetal*`` out of slew and
       setup repair, but not ``clkdlybuf4s*``. On 1.0.1 the worst setup
       path at ss (closing-9, ``runs/excerpts/closing-9-worst-setup-ss.txt``)
       already carries a repair repeater of that family, ``wire3758``
       (clkdlybuf4s18_1, 0.625 ns), so repair can put one on the paths
       that L1 is about.
     - medium
     - Fixed in ``lock_eco.tcl``, which ran on lock records 1 and 2 and
       rerun 2.
     - the ECO log's count of repair cells by master; the pre-route report
   * - L11
     - The goals rest on trial 1 before routing: 580 cells from a 459-cell
       patch, and 135 released nets. The patch is now 486 cells with 45
       registers, which leaves 214 cells for slew, setup and hold repair and
       for antenna diodes, where slew repair alone took 121 in trial 1.
       Hold repair is capped at 1% of the block's instances, about 800
       cells, more than the whole goal. ``nets_rerouted`` has never been
       measured after a detailed route, which also moves neighbouring wires
       and clock trunks, nor after the route's clearing (L12, L13) or a
       DRT-1231 restart.
     - medium
     - Partly fixed: ``lock_eco.tcl`` reads the goal from the
       configuration and stops before routing when the cells added exceed
       it less 40 for diodes. The goals are still trial 1's until the next
       trial measures both figures on a routed database. Measured on rerun
       2 (560 cells, 809 nets) and derived again before lock record 2, as in
       L4.
     - ``signoff run signoff/conch_demod_lock.toml --only frozen,goals`` on
       the next trial's routed database
   * - L12
     - ``lock_route.tcl`` reads each ``srcs:`` line of the router's report
       as a Tcl list, which drops the backslashes that the database keeps
       in bus-bit names. A marker on ``u_carrier.error\[3\]`` becomes
       ``u_carrier.error[3]``, which ``findNet`` does not find (5,806 of
       69,589 nets of the 1.0.1 rebuild have such names), so those nets
       keep their wires. A route whose markers name only such nets stops
       with "violations left after clearing their nets twice" having
       cleared none. Sources written as ``obstruction:`` are not read.
     - medium
     - Fixed in ``lock_route.tcl``: the sources are the line's
       words, and ``obstruction:`` is read. Its routes on lock records 1
       and 2 and rerun 2 left no violation after the router's iterations,
       so the clearing has not yet acted on a routed lock database. A name that is neither a net
       nor a cell is passed over, and a route whose markers name no
       clearable net stops with an error.
     - the route log's list of cleared nets on the next trial
   * - L13
     - The same clearing takes the wires off every net that a marker names
       and off every signal net of a named cell, leaving out only special
       nets. A marker on a clock buffer or gate, on a trunk net such as
       ``clk_core_trunk_1_net`` or on an SRAM such as
       ``u_deskew.ram0.macro`` reroutes trunk and leaf nets, or every net of
       the macro with its scheduled ``clk0``, while clock insertion has
       30 ps to spare at ss and each SRAM pin must stay within 0.2 ns of
       its plan. Every such net also counts in ``nets_rerouted``.
     - medium
     - Fixed in ``lock_route.tcl`` (not yet acted, as L12): clock, supply and special
       nets and every net on an SRAM pin keep their wires, and a named SRAM
       gives no nets. Released signal nets under a marker may still be
       cleared, and count in ``nets_rerouted``.
     - the route log's list of cleared nets; sign-off's ``clocks`` and the
       project's clock check on the routed lock database
   * - L14
     - The bench pins the fall of CR_LOCK to its edge but not the set of
       CR_UNLOCK. A copy of the RTL whose ``cfg_regs`` registers
       ``cr_lock_fall`` once before CR_UNLOCK, so that the bit is set one
       edge late, passes all 12 bench runs: the write on the fall's edge
       still answers 0x0300, and the next read shows the bit set. A STATUS
       access on the edge after the fall would read CR_UNLOCK 0, where the
       specification gives 1.
     - low
     - Fixed in the testbench. The run ``+test=min_latency
       +also=unlock_set`` plays ``half_level`` again with the write of 1 to
       CR_UNLOCK on edge E0 + ``lock_fall`` + 1. It must answer CR_LOCK 0
       and CR_UNLOCK 1, and the next read must find the bit cleared. The
       edge rests on the same planning as ``half_level``, whose answer on
       the fall's own edge shows that it lands exactly.
     - the copy with the late set, built outside the repository, fails
       that run (answer 0x0300 where 0x0320 is due, then the bit stays
       set) and passes the other eleven; the patched RTL passes all twelve
       in ``signoff run signoff/conch_demod_lock.toml --only
       lock,design,bench,coverage,mutants``
   * - L15
     - ``make -n signoff`` is not a dry run. The recipes of ``signoff`` in
       ``flow/Makefile`` and of ``lock_signoff`` call ``$(MAKE)`` on the
       same line as ``signoff run ... --record``, so make runs them. On an
       empty build folder it started 1.0.1's sign-off at ``-j 12``, which
       stopped at once for lack of a database. On a built folder it would
       run both sign-offs and record their figures.
     - low
     - Open. ``flow/Makefile`` is release 1.0.1's frozen script, and its
       ``signoff`` and ``checks`` recipes run ``$(MAKE)`` on the line of the
       work, so the root ``make -n signoff`` cannot be a dry run without
       changing it. L3 is covered by reading the ``Makefile``.
     - ``make -n signoff`` prints the sign-off commands without running
       them
   * - L16
     - When a build stage of 1.0.1 fails, the root ``make signoff`` runs
       it a second time, because ``lock_signoff`` needs ``lock_extract``
       and so ``trim``. A detailed route that fails after an hour costs
       two.
     - low
     - Fixed: the root ``make signoff`` builds 1.0.1 to its GDS first and
       stops there on a failure.
     - a ``make signoff`` run with a failing stage
   * - L17
     - ``doc/eco_lock.rst`` still gives 32 new registers, four or five to a
       scan chain, and repair of slew alone before routing, and the
       ``[frozen]`` reason in ``signoff/conch_demod_lock.toml`` gives 32.
       The patch has 45 registers (24 ``dfrtp``, 21 ``dfstp``), so each core
       chain takes six or seven. The plan's Lock indicator section uses M
       for the magnitude register and again for 2^18 - 1 in the bound on A.
     - low
     - Fixed in ``doc/eco_lock.rst``, the configuration's reason and the
       plan, whose bound now reads 2^18 - 1.
     - reading

Release 1.2
-----------

The 1.2 change plan (``doc/eco_clock.rst``, ``eco/clock/plan.py`` and the ECO scripts) was
reviewed against the specification by working cases through it on the plan's measurements and on
1.1's database with the plan's edits made in memory and timed on placement estimates, before the
run of record. C1 to C5 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan does not time the split of ``u_synth.u_stage1_gate.u_cell``'s root and takes the
       tree at the target (3.093 ns at ss). Timed, the gate drives two roots through its 270 um
       wire (0.658 ns) and each root still takes about 0.48 ns, so the tree lands at about
       3.17 ns, above every other tree, and skew at ss is 0.318 ns against the planned 0.3 ns.
       Its predicted row also counted the leaf shrink twice.
     - medium
     - The gate moves to the centre of its two roots, so that it drives them through short wires
       (``move`` in the plan, ``doc/eco_clock.rst``). The split row of ``predicted.tsv`` is taken
       from the released tree. The project clock check measures every tree after the route.
     - ``runs/clock-trial-2.rst``; ``make clock_checks`` (clocks_ss and the release targets)
   * - C2
     - The ``clock_trunk`` rule set on ``clk_reg``'s root net was never routed, since no cell of
       the net changed and its wire was kept, so the 10 fF of coupling stays and later wires can
       still move it.
     - low
     - ``clock_eco.tcl`` takes the wire off every net that it gives a rule, so that the net is
       routed again with the rule. ``clk_reg``'s delay cells are still chosen on the coupled
       arrival, which leaves it at most 0.1 ns under ``clk_core``'s mean.
     - extraction of the ECO's database; ``make clock_checks`` (clk_reg mean at each corner)
   * - C3
     - The configuration had no goal on the ECO's size or its power, so a run that saved nothing
       would pass, and the document announced goals, the ECO stage and tables that it did not
       have. It also gave 1.0.1's register counts as 1.1's.
     - low
     - Goals on cells added, removed, resized and moved, nets rerouted, ``power_mw`` and
       ``clock_power_mw``, derived in ``doc/eco_clock.rst``, and the missing sections.
     - sign-off's goals check on the run of record
   * - C4
     - The plan's recorded measurements had fewer fields than the committed
       ``measure_clock.tcl`` writes, so ``plan.py`` could not read them again.
     - low
     - ``make clock_plan`` runs again whenever a script that it uses changes, and the stage's
       plan is quoted only from such a run.
     - ``make clock_plan`` in the run of record
   * - C5
     - 1.1's patch ``eco/lock/01-spec.patch`` changed, though the change plan said that 1.1's
       patches stay as they are.
     - low
     - The change is the CR_LOCK note that this release asks for in 1.1's interface, a document
       alone. It has its own commit, and ``doc/eco_clock.rst`` says so. 1.1's layout stages hash no
       document, so its database does not change.
     - ``make lock_gds`` reports every stage unchanged

Release 1.3
-----------

The 1.3 plan (``doc/eco_power.rst``, ``eco/power`` and ``signoff/conch_demod_power.toml``) was
reviewed against the specification by a reviewer who had no part in it, while the first trial's
route ran. The review worked the cases through the plan's timing tables on the released wires,
repeated the power prediction and read the pre-route database of the first trial. It did not see
the routed result. P1 to P12 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The ECO's document says that clock nets keep their wires, and ``eco/power/power_eco.tcl``
       skips CLOCK nets when it takes wires off. Yet in the first trial's pre-route database the
       69 clock leaf nets of the 154 resized registers (1,220 loads) have no wire and carry new
       guides, so the detailed route lays them again (9,626 nets lose their wires, not the 9,557
       that the log gives). The incremental global route, which marks every net of a swapped
       cell, is the likely cause; it was not traced.
     - high
     - None in 1.3: the run of record routes those leaves again, and the clock figures judge
       them. A later ECO that resizes registers must hold their clock wires or leave registers
       out.
     - ``make power_checks`` (clocks at ss, tt and ff against 1.2 within 10 ps,
       ``eco/power/check_targets.py``); the ``clock_power_mw`` goal
   * - P2
     - The clock nets have 13.48 pF of wire at tt, 0.70 pF of it coupled to nets that the ECO
       routes again, and the leaves of P1 hold another 2.05 pF. The ``clock_power_mw`` goal
       leaves 12 uW (about 45 fF switched), and nothing predicts the arrivals before the route.
     - medium
     - None before the run; the goal stands as set.
     - the ``clock_power_mw`` goal; the release clock targets
   * - P3
     - With the plan on 1.2's wires, three resized cells already have an input net over 0.475 ns
       in both modes (``u_synth.g_branch[3].u_branch._702_`` 0.4869 ns, ``wire1411`` 0.4783 ns,
       ``u_timing.u_filter._6500_`` 0.4758 ns). Each slow net is driven by a cell that the plan
       leaves alone and was over 0.475 ns in 1.2 on the project's extraction, and the plan
       accepts a net that is not slower than before.
     - medium
     - None before the run. The release target reads sign-off's parasitics, on which 1.2's worst
       pin is 0.466 ns.
     - ``eco/power/check_targets.py`` on the slews of every resized cell's nets
   * - P4
     - ``cells_added`` at most 60 leaves no room for antenna diodes: the first trial's route had
       put in 65 in three rounds before any repair.
     - high
     - The goal is set again at 150 from the trial's count, before the run of record
       (``doc/eco_power.rst``, goals).
     - the ``cells_added`` goal
   * - P5
     - ``eco/power/check_plan.py`` writes held names without the backslashes that the database's
       names of bus bits keep, so ``eco/power/plan.tcl`` never matches a held bracketed name on a
       second attempt. The plan of record needed no second attempt.
     - low
     - Not fixed in 1.3, since a change to a plan script reruns the plan of record. A second
       attempt that met it would resize the cell again and end on the three-attempt failure,
       not pass.
     - ``build/power/plan/plan.log`` (one attempt, 0 misses)
   * - P6
     - On 1.2's wires no cell of the block newly falls under 0.12 ns of hold at ff in either mode,
       and the worst stays +0.0916 ns. But the check of the cells that feed a resized cell runs
       in the functional mode only.
     - note
     - None.
     - sign-off hold in both modes; the release hold target
   * - P7
     - Shrinking the ``rst_core_n`` distribution buffers costs shift mode's reset paths setup at
       ss, from +3.956 to +2.622 ns, above the plan's floor.
     - note
     - None.
     - sign-off setup in shift mode
   * - P8
     - 88 of the resized long-wire and slew buffers end above 0.38 ns, and of the rerouted nets
       139 have a pin over 0.40 ns, 15 over 0.45 ns and 3 over 0.475 ns (those of P3). The 0.40
       ns ceiling stands clear of 0.475 ns only for nets that started under it.
     - low
     - None.
     - ``eco/power/check_targets.py``
   * - P9
     - SRAM and port neighbours: the 25 resized capture registers keep at least +4.82 ns of
       setup, the SRAM pins' slews are unchanged and their setup moves by 0.11 ns at most
       (typical-only view, an estimate), no port register is resized and the cells next to port
       cells keep at least +0.1246 ns of hold.
     - note
     - None.
     - sign-off timing and port skew; the release targets
   * - P10
     - The power prediction, run again in a session of the reviewer's own, gives -1.851,
       -0.088, 0 and -1.939 mW exactly. A 14% rise in the rerouted nets' wire capacitance would
       use the whole 0.5 mW allowance.
     - note
     - None.
     - the ``power_mw`` and ``combinational_power_mw`` goals
   * - P11
     - The registers' clock pins stand at the same place in every size and their capacitance
       changes by -0.03 fF over all 154, every one of the 4,057 swaps is in the database, and the
       bracketed names reached the right cells in the timing sessions.
     - note
     - None.
     - ``build/power/eco/eco.log``
   * - P12
     - Smaller points: ``eco/power/plan.tcl`` frees ``test_mode`` as well as the scan enable,
       which its comment does not say; ``eco/power/plan.sh``'s header says at most twice where it
       makes three attempts; a failure in the slews step of ``power_checks`` ends the recipe
       before the later checks; the plan document called 0.466 ns the worst slew in the block
       where it is the worst in sign-off's report, and counted all buffers where it meant the
       repair buffers.
     - note
     - The document is corrected. The script comments stand, since a change to a plan script
       reruns the plan of record.
     - --

Release 1.4
-----------

Release 1.4's mends (``eco/mend``) were reviewed against the specification and the faults that
they mend (the timing loop's guards, its integrators' rounding and the bridge's handshake at a core
reset) by a reviewer who had no part in them, on the mended sources before the layout. The
review ran its own RTL and gate-level simulations of the loops and the bridge and read the
documents. It did not see the layout, sign-off or the project's make rules. M1 to M6 are its
findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The plan said that from 2,728 cycles after frame 0 every decision agrees and CR_LOCK reads
       1 at Es/N0 12 dB and above. In 46 RTL runs at 12 dB, 42 made 1 to 7 wrong decisions after
       that cycle (156 in 1.69 million symbols, the noise's own error rate), and the plan's lock
       tables show CR_LOCK falling at 12 dB with the reset threshold.
     - medium
     - The plan now says that the decisions agreed apart from isolated errors that the noise
       causes, and that below 13 dB a locked carrier can still make CR_LOCK fall.
     - ``model/acquisition.py``, ``model/lock_threshold.py``
   * - M2
     - Sign-off's testbench had no run whose own outcome check fails on 1.2's timing loop or
       bridge race. Its carrier runs failed there only through the comparison with the model,
       and ``reset_answer`` and ``reset_window`` pass on 1.2 in zero-delay RTL. The outcome
       checks were in ``tests/loop`` and ``tests/bridge`` alone.
     - medium
     - Sign-off's bench gains ``guard_clear`` (carrier A at four taps: TR_CLAMP clear after a
       clear, every symbol out) and ``integrator_walk`` (carrier B at half level: the count and
       the decisions), which fail on 1.2's loop by their own checks. The race needs clock skew,
       which zero-delay RTL cannot give, so it stays with ``tests/bridge``, which runs in CI and
       in ``make mend_checks`` with a CI step that it fails on 1.2's bridge.
     - the bench's ``ceiling`` and ``resets`` runs; ``.ci/run``; ``runs/mend-tests-1.rst``
   * - M3
     - The plan said that the 0.1% below one symbol per cycle covers oscillator and Doppler
       error, with no figure. With TR_PERIOD set for 0.999, carriers at 0.9995 and 0.9996 set
       TR_CLAMP again at TR_GAIN 0x0084 (7 of 7 runs), and from 0.9997 symbols are lost (8 of 8),
       while 0.9993 kept every symbol in 14 runs. 1.2 set TR_CLAMP in 54 of 58 runs from 0.9993
       to 0.9997.
     - low
     - The plan now gives these figures: about 0.03% of the margin covers rate error.
     - the review's runs only
   * - M4
     - The interface's table of releases called 1.0 to 1.1 identical to the document apart from
       the lock indicator, had no row for 1.2 or 1.4, and ID still reads 0xCD02, so software
       cannot tell 1.4 from 1.1 although TR_CLAMP means something else.
     - low
     - The table now has rows for 1.1 and 1.2 and for 1.4 with their differences. ID is left at
       0xCD02, since a new ID changes the RTL after the layout started, and this stays open.
     - none
   * - M5
     - The lock figures at 13 dB and at eight taps could not be rerun from the repository.
     - low
     - ``model/lock_threshold.py`` prints the 13 dB rows and, with ``--taps 8``, the eight-tap
       table.
     - ``model/lock_threshold.py``
   * - M6
     - The specification asks that no port accepts a transfer while the logic behind it is in
       reset. The bridge takes a request raised during a core reset and holds it for the core
       (1.1's behaviour). No data is at risk, since the access is made after the reset.
     - low
     - None. The interface's Core reset table states the behaviour.
     - the bench's ``resets`` run
