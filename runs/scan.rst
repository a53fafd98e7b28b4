==============
Scan stitching
==============

``flow/scan_stitch.tcl`` stitches the 4,863 scan flops into eight chains right after global
placement, in the placement stage and in CI's global-placement check. Chain 0 holds the 52
``clk_reg`` flops, and chains 1 to 7 split the 4,811 ``clk_core`` flops into strips of equal
count from west to east, 687 or 688 flops each. Inside a strip the chain runs down and up columns
40 um wide, so it starts and ends near the north edge, where the scan pins are.

The first stitch matched the synchronizer first stages by a glob pattern on their names. The
database escapes the brackets in ``stage[0]``, so the pattern found only the two ``sync_2ff``
stages and missed the three ``reset_sync`` ones. The chain check (``flow/check_scan.tcl``)
caught it on that database, where ``u_reg_reset``'s first stage fed the next flop of chain 0 as
well as its own second stage::

  chain 0 52 flops, clk_reg
  chain 1 688 flops, clk_core
  ...
  MISS synchronizer first stage u_reg_reset.stage\[0\]$_DFF_PN0_ drives 2 instances
  scan check: 4863 scan flops, 1 misses

The names are now matched by regular expressions that allow for the escapes. All five first
stages are found, each is followed in its chain by the stage that it feeds, and the check
passes with the same chain lengths.

The scan shift simulation (``tests/scan/run.sh``) shifted a different pattern through all eight
chains of that global-placement netlist and passed (``SCAN PASS chains=8 flops=4863``, about
three minutes in Icarus). A copy with one scan input moved by one flop in chain 3 failed with the
marker out after 686 cycles against 687 listed.
