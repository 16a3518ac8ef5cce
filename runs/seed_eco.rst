Revision 1.1 ECO record
=======================

The member seed is made as an ECO on each 1.0 revision's final database.
This record gives the cone plan, which both revisions share, and a trial
of the edit stage. The seed revisions themselves have not been built yet:
their start databases (the base's ``7_fix`` and the ECO revision's
``3_final``) were being rebuilt on a new machine when this record was
written, and the top's stages run about 2.4 times slower there than in the
clean build of 1.0 (the result partition's detailed route took 3,724 s
against 1,556 s).

Cone plan
---------

``make seed-plan`` flattens the released top netlist (``build/lpm_top/synth.v``)
and the patched one (``make seed-synth``, the top's own settings and 8
threads on the patched copy) and runs ``eco/seed/cone_plan.py``. The two
netlists differ in every module, not only the two patched ones, since the
yosys cell names carry the source path and the patched copy lives elsewhere.
So registers are matched by name and their next states are compared by
z3, with random patterns only proposing what to try.

.. code-block:: text

   registers: 1845 in both, 50 with a new next state, 16 new
     z3 proved 1795 unchanged of 1829 that the random patterns did not tell apart,
     and gave 34 counterexamples
     rectification point u_ring._1057_ (driver u_ring._1267_) driven by u_ring._1037_,
     for 34 changed registers
   changed registers given their new next state by a rectification point: 34, by their D pin: 16
   gates copied from the new netlist: 70
   nets of the copied cones taken from the old netlist: 50

=============================  =====  ===========================================
Registers                      Count  How they get the new function
=============================  =====  ===========================================
``u_ingress.member_seed_q``    16     new scan flip-flops, D cone copied
``u_ingress.band_hash_q``      16     D pin moved to a copied XOR
``u_ring.command``             32     through one rectification point
``u_ring.request``             1      through the same point
``u_ring.ring_out_data[53]``   1      through the same point (status bit 1)
=============================  =====  ===========================================

The random patterns alone saw the ring node's 34 registers as unchanged,
since a target-22 command is accepted in about one pattern in 2^25. z3's
counterexamples joined the patterns, and the search then found one old net,
``u_ring._1057_``, whose every load is in those 34 registers' cones and
which, driven by the new command-check term, gives all 34 their new next
state. Two gates are copied for it, and its old driver goes.

The 70 copied gates are the 16 XORs, two gates of the command check, and the
seed's write enable and data (three gates a bit and a shared decode of the
update engine's state and target). Buffers of the new netlist are not
copied: their nets take the buffer's input.

Trial of the edit stage
-----------------------

The edit stage (``eco/seed/edit.tcl``) ran on the top's clock-stage database
of the rebuild (commit 7142fb4, ``build/lpm_top/cts.odb``), with a global
route made first, since that database has none. This trial is a stand-in for
the final databases and says nothing of routing.

.. code-block:: text

   seed: 16 seed flip-flops created
   seed: 70 gates copied from the patched netlist
   seed: rectification point u_ring/_1057_ now driven by seed_eco_1, its old driver u_ring/_1267_ left without a load
   seed: 17 gates swept that drove nothing after the change
   seed: 58 new cells moved off a partition or the notch before legalization
   seed: core_clk: 21 ungated leaves with flip-flops, 15 clock gates passed by;
         leaf clkbuf_3_0__f_core_clk_root_regs_split4_net (2 flip-flops) taken, its driver 11.1 um from the seed flip-flops
   seed: scan: chain 30, 222 flip-flops, takes the seed flip-flops after u_ingress/bank_key\[102\]$_DFF_P_, 238 flip-flops now
   seed: 0 hold buffers on the new paths, margin 8.0 ps on the placement estimate
   seed: nets routed again: 138 (seed_routed_nets.txt)
   seed: cells added: 86 (16 flip-flops, 70 gates, 0 ties), removed: 17

========================================  ==========================
Figure                                    Trial on the clock stage
========================================  ==========================
Cells added / moved / resized             86 / 0 / 0 (0.8% of 10.7k)
Cells removed                             17
New-path setup, worst (placement est.)    178.3 ps
New-path hold, worst (placement est.)     38.6 ps
Registers against the patched netlist     1,861 of 1,861 equal (z3)
Sign-off frozen check                     PASS, 16 sinks excepted
Sign-off equiv and structure checks       PASS, 6 of 6 each
========================================  ==========================

The first trial stopped in legalization (DPL-0036 on 17 cells): the mean of
a seed gate's neighbours, which sit in the update engine's strip, the ingress
and the reset synchronizer, fell on the result partition, and the legalizer
searches only 27 um around. The stage now starts such a cell beside the
partition it falls on.

The register comparison (``eco/seed/compare.sh``, which the edit stage runs
on its own netlist) fails as it must on the 1.0 netlist
(``make seed-compare-fail``), where the 16 seed registers are missing.
``signoff run signoff/lpm_top_seed.toml --only frozen`` on this trial (its
start and final databases linked under a trial build root) first failed
with the except names written without the register cell suffix; with the
names as the check prints them, it passes with exactly the 16 seed
flip-flops excepted (F1 of the design review). ``--only equiv,structure``
on the same trial (commit 7cc647e) passed both, 6 of 6 items each in 44 s:
the edited netlist is equivalent to the patched RTL's netlist with scan
held off (F2).

Not done yet
------------

* The seed revisions on the real start databases, their detailed route,
  final stage, sign-off and own checks, the scan simulation through their
  chains and their hand-off sets.
* A route that holds every other wire (the method of the closing notes'
  ECO section) is being built and tested on the bank; until it is in,
  ``eco/seed/route.tcl`` is a plain incremental detailed route, which may
  rip up neighbours. Any net routed again beyond the edit is listed by
  ``eco/seed/rerouted.py`` from the start and final DEF.
