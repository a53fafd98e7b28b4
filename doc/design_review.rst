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
     - Partly open. abs(Ec) and its update flag are registered for one cycle,
       and the plan's equations, the model and the bench say so. Keeping
       the patch's cells closer to the error registers, and a timing report
       and a repair limited to the new cells before routing, are open.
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
     - Open until the ECO's route and sign-off pass: ``make lock_signoff``
       then joins ``make signoff``.
     - ``make -n signoff`` lists the lock stages
   * - L4
     - The 1.1 configuration had no goals of its own on the ECO's size.
     - medium
     - Goals on cells added and nets routed again, from the trial's 580
       cells and 135 nets (``doc/eco_lock.rst``); removed and moved cells
       are held at 0 by ``[frozen]``.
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
