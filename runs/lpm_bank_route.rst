Bank partition to GDS
=====================

The placed bank was taken through the clock tree, timing repair after the
tree with the SDC sourced again, global and detailed routing, fill and a
KLayout stream, and then through ``signoff run signoff/lpm_bank.toml`` with
the function and logic groups left out. The SRAMs' clock pins were taken off
the tree builder's macro tree and hung on the register tree, with clock
wires estimated on M5, as the sign-off command's notes on ASAP7 advise.

Choosing the tree settings, at the slow and fast corners after the tree:

===========================================  ==========  ==========  ==============
Tree buffers and clustering                  Setup WNS   Hold WNS    Clock slew max
===========================================  ==========  ==========  ==============
BUFx8 to x24, sink clustering                -52.2 ps    -39.0 ps    62.2 ps
BUFx4 to x12, 100 um buffer distance         -42.9 ps    -33.4 ps    82.8 ps
BUFx4 to x12, one clustering level           -27.4 ps    -38.0 ps    53.3 ps
BUFx8 to x24, clusters of 25 within 25 um    -35.1 ps    -27.3 ps    98.5 ps
===========================================  ==========  ==========  ==============

These are before repair. The one-level clustering gave the least setup loss,
the tightest spread at the port registers (10.9 ps of the mean at SS) and a
clock slew under the kit's 60 ps, so repair starts from it.

The first routed run missed hold by 2.4 ps at FF on three inputs
(``slot_word[1]`` into the slot register) and the shift-mode port budgets
were missing from the configuration. A later run of the back end, on a
rebuilt placement and with the shift entries in the configuration, reads:

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  figures: cell_area_um2=1311.2 wire_length_um=80849 power_mw=18.786
  setup_slack_ns=0.001164 hold_slack_ns=0.002855

Slack that touches the SRAMs rests on their typical-only views with a 10%
derate and is an estimate. Not yet run on this database: coverage, gate-level
simulation, equivalence, structure and crossings.

Eco stage: the port registers' clock
------------------------------------

The project's clock_tree check read the bank's 176 port registers within
36.1 ps of their mean at SS, against 30 ps (final views of the finish
stage). Ten of them, the ungated control registers ``write_enable[0..3]``,
``chip_enable[0..3]``, ``lookup_valid`` and ``reset_n``, stood 35.2 to
36.1 ps after the mean, on two leaves below the tree builder's chain of
delay buffers; every other port register lay within 15 ps of it.

Probe sessions on the finish stage's database and extraction (not
committed checks), each figure at SS:

=====================================================  ===========  ===========
Edit, cumulative                                       port regs    setup WNS
=====================================================  ===========  ===========
none                                                   36.1 ps      +1.4 ps
five private clock buffers to SLVT                     27.2 ps      -10.4 ps
and the ten registers to the SLVT scan flip-flop       27.2 ps      -7.6 ps
=====================================================  ===========  ===========

Every failing path ran from ``slot_word`` or ``slot_write`` into an enable,
through two to four hold buffers that had been sized for the late clock;
with the clock 9 ps earlier their hold at FF read 13.1 to 16.1 ps. The
fix stage (commit 9495eec, flow/lpm_bank/fix.tcl) makes the two swaps
above and takes out the hold buffer next to ``write_enable[3]``,
``write_enable[1]`` and ``chip_enable[1]``; the three joined nets are
routed again (0 router violations, 6 minutes on 8 threads).

A first run of the stage read the SDC before any parasitics and reported
setup -6.2 ps: the SDC's reference pin for the port delays
(``at_mean_arrival``) had been chosen on unloaded wires, a register 8.3 ps
later at SS than the one chosen on the extraction. The stage now reads the
SDC after its closing extraction, and reads +2.5 ps.

Result, on the final views (``make final-views-lpm_bank gds-lpm_bank``):
the own clock_tree check reads 23.4 ps at SS, 15.4 ps at FF and 18.7 ps
at TT; ``signoff run -j 10 --record signoff/lpm_bank.toml``:
``SIGNOFF PASS lpm_bank: 27 passed``, setup +2.4 ps, hold +1.59 ps at FF
(``chip_enable[1]``, an input path with the 0 ps minimum input delay),
power 18.8 mW (lpm_bank_signoff.txt). SLVT share 13.3%. The scan shift
simulation passes the bank's 5 chains. Picture: lpm_bank_route.png;
excerpt: lpm_bank_route.txt.
