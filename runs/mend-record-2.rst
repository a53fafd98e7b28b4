==========================================
Mend record 2: release 1.4's run of record
==========================================

``make signoff`` at 49ef5f1 on mend record 1's build, after the fix stage
(``mend_fix``) and with the matched filter's pre-add registers under
``[[retimed]]``. Every stage up to the clock stages came out of the build
unchanged, and the fix stage ran the flow's slew stage once on the clock
stages' database (335 s):

.. code-block:: none

   routed: setup_wns_ss 0.423 setup_tns_ss 0.000 hold_wns_ff 0.083 electrical_misses 3
   repaired: setup_wns_ss 0.422 setup_tns_ss 0.000 hold_wns_ff 0.083 electrical_misses 0
   eco rounds: round 1 left no electrical miss

Sign-off gave SIGNOFF PASS with 29 checks, and every project check passed,
the loop and bridge tests among them:

.. code-block:: none

   PASS  electrical   19 of 19 items passed, 131 s
   PASS  rtl          7 of 7 items passed, 569 s
         note: not a full proof: 468 of 15203 compare points rest on 20000 random cycles
   SIGNOFF PASS conch_demod-mend: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   mend project checks: 0 failed

``signoff run signoff/conch_demod_mend.toml --release`` at 72c81db on the
same build then gave SIGNOFF PASS with 30 checks, the record among them
(``runs/excerpts/release-1.4-signoff.txt``).

========================================= ============== ==============
Figure                                    Record 1       Record 2
========================================= ============== ==============
setup at ss / hold at ff (ns)             +0.423/+0.083  +0.422/+0.083
pins over the slew limit                  3              0
RTL check                                 135 registers  pass
                                          differ
power in the workload (mW, estimate)      159.59         159.59
clock network (mW, estimate)              --             9.79
cell area (um2)                           548,433        548,441
GDS MD5                                   903c68c4...    b0d3d2fa...
========================================= ============== ==============

The full GDS MD5 is b0d3d2fab564d26ee703061e35084004. Against 1.2 (clock
record 1) the block gains 0.276 ns of setup slack at ss, spends 1.0 mW less
in the workload, and its clock insertion at ss is 3.289 ns against 3.111,
within 1.2's own 3.3 ns target by 11 ps. Port register skew rose from
0.067 to 0.174 ns, within the 0.5 ns limit.

Not run: ``make mend_integration_report``, so the port budget table of the
integration notes has no 1.4 column.
