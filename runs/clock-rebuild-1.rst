===============
Clock rebuild 1
===============

Clock rebuild 1 checked that release 1.2 rebuilds from committed files and measured its stages
with the machine to itself. At 634120e, ``build/clock`` was moved aside and ``make signoff`` ran
alone: every stage of 1.0.1 and 1.1 reported its inputs unchanged, and the five stages of 1.2 ran
again from 1.1's final database, then 1.2's sign-off and project checks.

The rebuilt databases equal clock record 1's bit for bit:

====================================== ================================
File                                   MD5, record and rebuild
====================================== ================================
``build/clock/plan/plan.txt``          41ebe44c86a761a46df432ca16b77a68
``build/clock/eco/conch_demod.def``    b7d371928fef63b021af5c55bb5671f8
``build/clock/repair/conch_demod.def`` e9de141b3ceb213d4b6d3063a580934a
``build/clock/gds/conch_demod.gds``    4fe3744daf8e2f01c29eeff04b3bd8b2
====================================== ================================

Sign-off gave SIGNOFF PASS with 30 checks, and every project check passed, the release's clock
targets among them. ``runs/signoff.csv`` did not change.

================================ =========
Stage (alone)                    Time (s)
================================ =========
``clock_extract``                100
``clock_plan``                   107
``clock_eco``                    897
``clock_repair``                 495
``clock_gds``                    47
sign-off                         about 1,560
project checks and views         about 640
whole ``make signoff``           3,858
================================ =========

The ECO stage takes longer than on clock trial 1 (454 s) because its route needs an antenna round
since the gate move. A ``make signoff`` from an empty build folder adds 1.0.1's and 1.1's stages,
and was not run.
