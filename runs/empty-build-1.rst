=============
Empty build 1
=============

``make signoff`` from an empty build folder, started at the opening of a working session so that
its stage times could replace the estimate from release-1.0.1, whose stages shared the cores with
other runs. It ran at a193f55 (releases 1.0.1 to 1.2; 1.3's stages were added later), from a
clean clone in its own folder with ``build/`` linked to an empty folder, at the pinned thread
counts (8, 13 for routing, 12 for sign-off). It started at 14:51 UTC.

It did not have the machine to itself for long. From 15:10 the release 1.3 measurement, plan and
ECO ran beside it, mostly at one thread a session, but the 1.3 ECO's route at 13 threads overlapped
its ECO stage from 17:45 to 18:50, when the load average reached 28 on 15 cores. A sampler logged
the load and every tool process once a minute. Placement, the clock tree, global route and most
of the detailed route ran with at most a few one-thread sessions beside them; the ECO stage did
not.

Stage times
===========

========================== ========== ========================================================
Stage                      Time (s)   Beside it
========================== ========== ========================================================
lib                        0
synthesis                  100
floorplan                  8
placement                  1,458      1.3 measurement sessions (one thread each), from 15:10
clock tree                 339        one-thread plan trials
global route               2,781      one-thread plan trials and measurements
detailed route             3,319      1.3 plan (one thread, with four timing sessions)
ECO stage                  running    1.3 ECO route at 13 threads, then 1.3 sign-off at 12
========================== ========== ========================================================

Release-1.0.1's run took 116 to 123 s for synthesis, 1,266 to 1,560 s for placement, 309 to
421 s for the clock tree, 2,158 to 2,184 s for global route and 3,257 to 4,607 s for detailed
route in its two runs. This run's global route took longer than both, with the plan trials
beside it.

Checksums
=========

========================================= ==================================== =========
File                                      MD5                                  Same
========================================= ==================================== =========
``build/synth/conch_demod.v``             e0291c6359ba2622f76218eb61045c6c     yes
``build/final/conch_demod.odb``           691693256856671520775db80179830b     yes
========================================= ==================================== =========

Both equal release-1.0.1's records.

Where it stands
===============

The session ended its work with the run in 1.0.1's ECO stage, which took 7,668 to 7,910 s in
release-1.0.1, followed by the slew and trim ECOs (about 2 h together), 1.1's and 1.2's stages
(about 1 h 10 min) and 1.3's (about 1 h 30 min, most of it the ECO's route), then sign-off and the
project checks (about 50 minutes). The stages it finished stay in its build folder and the run
continues from them. So a ``make signoff`` from empty takes about 7 h of stages before sign-off
on this machine, and does not fit in one working session with the other work of a session beside
it. It was not measured to the end alone.
