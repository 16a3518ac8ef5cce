Build of release 1.1
====================

Release 1.1 is signed off on one build: the four 1.0 configurations
rebuilt from an empty build folder on the machine of the 1.1 work, and the
two seed revisions made on its final databases. This machine runs the
flow about 2.4 times slower than the one of the 1.0 clean build (result
route 3,724 s against 1,556 s), and a working session stops every run in
flight, so the build goes on over several sessions from the stage that
was last saved. Every stage is kept by the digest of its inputs
(flow/common/stage.sh), so a stage that was stopped runs again whole and
the ones before it stand.

Partitions
----------

Both partitions were built from the empty folder at their pinned 4
threads, side by side. Their sign-off runs on commit 9820b3e, with
``--record`` (``make signoff-LEVEL SIGNOFF_JOBS=3``) and then with
``--release`` into folders of their own, as ``make release`` runs them,
gave the 1.0 figures to the digit, so runs/signoff.csv did not change:

.. code-block:: text

   SIGNOFF PASS lpm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_result: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_result: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift simulation (``make scan-LEVEL``) passed through every
chain of both final netlists and failed on each broken copy:

.. code-block:: text

   scan lpm_bank: 5 passed, 0 failed
   scan lpm_bank: the check failed on the broken copy, as it must
   scan lpm_result: 6 passed, 0 failed
   scan lpm_result: the check failed on the broken copy, as it must

==============================  ==========  ==========
Stage (s, this machine)         lpm_bank    lpm_result
==============================  ==========  ==========
synth                           135         98
floorplan, pdn                  77          86
gplace, place                   163         464
cts                             116         137
route                           1,623       3,724
finish                          1,653       3,085
routed views                    90          140
fix                             1,580       3,674
GDS, final views                124         161
sign-off run, 3 jobs            1,716       1,573
==============================  ==========  ==========

Top
---

The top's stages through the clock tree match the 1.0 build in every
figure that they report (setup +30.6 ps and hold +5.9 ps after the tree,
-99.7 ps and -32.3 ps at global route, -23.8 ps and +10.0 ps after the
repair). Its detailed route was stopped once by the end of a session and
ran again from the clock-tree database.
The second start ran to the end in 12,064 s at 8 threads (4,562 s on the
clean build's machine) and, like 1.0's, left no router violation:

.. code-block:: text

   global route overflow: 0 congested gcells
   global route overflow after repair: 0 congested gcells
   router violations after detailed route: 0

Its detailed route gave the counts that the 1.0 route record names (95
violations after the sixth round, 55 after the eleventh) and reached zero
in its 33rd round. The first two rounds took about 30 minutes each here
and the stubborn-tile rounds up to 40, while the later rounds took seconds
to a few minutes.

The finish stage ran next, at the head of a session, in 12,034 s at
8 threads (5,185 s on the clean build's machine). Its repair's detailed
route reached zero violations and the stage ended on the 1.0 figures, the
ones that the fix stage of the clean build started from:

.. code-block:: text

   router violations after the repair: 0
   setup wns 9.7 ps, tns 0.0 ps       (after the SLVT mend)
   hold wns -3.2 ps, tns -3.2 ps

The fix stage (6,085 s on the clean build's machine) was started right
after it and stopped by the end of that session; it ran again whole at
the head of the next and took 14,901 s at 8 threads. Its two repair
routes reached zero violations (the first in 9 rounds from 353, the
second from 2,163) and it closed on the 1.0 clean build's figures to the
digit:

.. code-block:: text

   fix: before the edits, setup 9.7 ps, hold -3.2 ps, 17 pins over the slew limit
   fix: closing figures, setup 59.3 ps, hold 2.2 ps, 0 pins over the slew limit

The top's stream took 138 s and its final views 215 s. The ECO revision
and the base seed revision were then started side by side, and the ECO
seed revision after the ECO revision; ``make signoff`` and ``make
release`` follow on the finished stages.

==============================  ==========
Top stage (s, this machine)     lpm_top
==============================  ==========
synth                           60
floorplan, pdn                  315
gplace, place                   1,209
cts                             183
route                           12,064
finish                          12,034
fix                             14,901
GDS                             138
final views                     215
==============================  ==========

ECO revision
------------

The ECO revision's stages ran from the rebuilt final database at their
pinned 4 threads, beside the base seed revision's route at 8. The
detailed route reached zero violations in its 27th round (3,532, 469,
328, 52, 19, 19, 2, then 1 for 19 rounds) with no DRT-1231, and the final
stage ended on the 1.0 figures to the digit:

.. code-block:: text

   eco: before the mends, func: setup 58.2 ps, hold 1.9 ps, 1 pins over the slew limit
   eco: after 1 swaps, func: setup 58.2 ps, hold 1.9 ps, 0 pins over the slew limit
   eco: result ports: 146, worst extracted slew 236.9 ps, 0 over 320 ps

==============================  ==========
ECO stage (s, this machine)     lpm_top_eco
==============================  ==========
global route                    62
detailed route                  9,701
final                           95
GDS                             109
final views                     201
==============================  ==========

Sign-off of the 1.0 revisions on this build
-------------------------------------------

The base revision's sign-off ran with the release bars on this build's
files (``signoff run signoff/lpm_top.toml -j 6 --release --out
build/signoff/lpm_top_release``, started by hand beside the two seed
routes, 16:56 to 17:56 on 27 December):

.. code-block:: text

   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... power_mw=110.51 ... setup_slack_ns=0.056636 hold_slack_ns=0.002228 timed_endpoints=9864 ...

These are the 1.0 release figures (setup 56.6 ps, hold 2.2 ps, 110.5 mW).
Its run with ``--record`` was started twice beside the seed routes and
each time ended by the kernel's out-of-memory killer (the run had been
given the highest ``oom_score_adj``, so that the routes were spared);
the release run compares with the record that 1.0 committed in
runs/signoff.csv. The ECO revision's release run followed once one seed
route had been stopped to free memory (18:22 to 19:23):

.. code-block:: text

   SIGNOFF PASS lpm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   figures: ... power_mw=110.43 ... setup_slack_ns=0.057242 hold_slack_ns=0.001941 ...

again the 1.0 release figures (setup 57.2 ps, hold 1.9 ps, 110.4 mW).
