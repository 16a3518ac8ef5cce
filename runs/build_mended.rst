Build of the mended RTL
=======================

The top's RTL was mended for three reset faults (runs/reset_mends.rst),
and the machine of the 1.1 work, with its build folder, was replaced. This
build starts from an empty build folder on a new machine. The partitions
and the top's first build ran on commits 6ce8c5d to 9013a5f, which change
the top's RTL and bench, the documents and the top's thread count (8 to
12), and nothing else in the flow. The top's second build runs on 418cb1a
to 3cc3526, which add the floorplan fix below. The partitions' RTL,
scripts and thread counts are those of 1.0.

This machine runs the flow at about the speed of the 1.0 clean build's
(bank route 862 s against 708 s, result route 1,775 s against 1,556 s, with
other jobs beside them).

Partitions
----------

Both partitions were built side by side at their pinned 4 threads
(``make gds-LEVEL final-views-LEVEL``), then signed off one after the other
with ``--record`` and then ``--release``, each with 3 jobs. They gave the
1.0 figures to the digit, so runs/signoff.csv did not change:

.. code-block:: text

   SIGNOFF PASS lpm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_result: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_result: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The scan shift simulation (``make scan-LEVEL``) passed through every chain
of both final netlists and failed on each broken copy:

.. code-block:: text

   scan lpm_bank: 5 passed, 0 failed
   scan lpm_bank: the check failed on the broken copy, as it must
   scan lpm_result: 6 passed, 0 failed
   scan lpm_result: the check failed on the broken copy, as it must

==============================  ============  ============
Stage (s)                       lpm_bank      lpm_result
==============================  ============  ============
synth                           43            33
floorplan, pdn                  42            47
gplace, place                   81            214
cts                             62            72
route                           862           1,775
finish                          747           1,373
fix                             619           1,823
sign-off run, 3 jobs            about 1,100   about 1,800
==============================  ============  ============

Top
---

The top was built from the mended RTL at 12 threads on the partitions'
routed views (``make fix-lpm_top``). Its stages through the clock tree
came out close to 1.0's, but its global route did not:

==============================  ====================  ====================
Figure                          1.0 (8 threads)       mended RTL, 12 threads
==============================  ====================  ====================
placement, setup (estimate)     +134.3 ps             +90.4 ps
clock tree, setup / hold        +30.6 / +5.9 ps       +32.1 / +6.0 ps
global route, setup / hold      -99.7 / -32.3 ps      -990.6 / -280.9 ps
global route, clock slew        235.7 ps              741.8 ps
after the route repair          -23.8 / +10.0 ps      -531.1 / -16.9 ps
hold buffers at the route       948                   3,261
==============================  ====================  ====================

The global router needed 29 extra rounds to remove overflow and ended
with none, at 374,008 um of wire (the 1.0 top's final routed wire is
276,983 um). The detailed router went from 8,833 violations to 206 in 16
rounds and rose to 828 in the 17th. It was stopped by hand in its 18th
round, since its wires follow the guides and the guides were the fault.

Cause
~~~~~

A probe (flow/lpm_top/route_probe.tcl, on a saved copy of the first
build's clock-stage database) ran the route stage's global route again,
with the same figures, and wrote its guides, and
flow/common/guide_detours.py set each net's guide length against the
half-perimeter of its pins. The guides were 122,899 um longer
than the pins' half-perimeters in all, and the longest detours share one
pattern: nets whose pins all lie in the west end of the channel between
the banks and the result partition (x 40 to 90 um, y 180 to 190 um) get
guides that reach x 0 and y 304 um, up the result partition's west side
and over its top, 390 to 500 um more than their pins need.

.. code-block:: text

   extra    guide    pins   net                 pins (um)            guides (um)
   499.0    523.3    24.2   side_bucket[4]      (49, 184, 68, 190)   (0, 180, 111, 304)
   497.3    568.3    71.0   clknet_0_u_ingress/g_delay[7].stage_clk
                                                (38, 156, 79, 187)   (2, 156, 79, 303)
   474.3    519.8    45.6   side_write          (54, 158, 68, 190)   (1, 158, 100, 306)
   459.5    493.6    34.2   u_ingress/g_delay[5].stage_q[69]
                                                (39, 181, 65, 189)   (3, 181, 115, 306)

These are the ingress delay line (``g_delay`` stages 4 to 7, 86 flip-flops
each, and their clock trees) and the side band that it carries to the
result partition. No region holds the delay line, and the global placer
put much of it in the channel's west end, where every key and slot bus
from the ingress to the banks already runs. The 1.0 placement of the same
floorplan had routed; the mended RTL and the thread count gave a different
placement, and this one crowds the channel's mouth.

Fix
~~~

The delay line now joins region T0 with the rest of the ingress side band
(commit 418cb1a). Judged at global route in a build folder of its own, at 6
threads through the clock tree and with the route stage's global route
(flow/lpm_top/route_probe.tcl, guides listed by
flow/common/guide_detours.py):

==============================  ====================  ====================
Figure                          delay line free       delay line in T0
==============================  ====================  ====================
placement, setup (estimate)     +90.4 ps              +134.4 ps
clock tree, setup / hold        +32.1 / +6.0 ps       +28.2 / +6.0 ps
hold buffers at the tree        1,230                 1,721
global route, extra rounds      29                    6
global route, wire              374,008 um            292,339 um
guides beyond the pin spans     122,899 um            61,124 um
global route, setup / hold      -990.6 / -280.9 ps    -93.7 / -9.8 ps
global route, clock slew        741.8 ps              108.0 ps
==============================  ====================  ====================

With the delay line in T0, no net's guides leave its pins' box by more
than a local detour (the longest excess, 180 um, is within the box). A
soft placement blockage over the whole channel was tried beside it, and
the global placer diverged on it (GPL-0305), as the floorplan's note on
the notch warns of blockages.

Second build
~~~~~~~~~~~~

The top was built again in the build folder with the fix, at its pinned
12 threads. Placement and the clock tree gave the trial's figures to the
digit at 12 threads as at 6 (setup +134.4 ps placed, +28.2 and +6.0 ps
after the tree, 1,721 hold buffers there), so the global placer repeats
across thread counts here, and the first build's placement came from the
mended RTL, not from the thread count.

==============================  ====================  ====================
Route stage                     1.0                   second build
==============================  ====================  ====================
global route, setup / hold      -99.7 / -32.3 ps      -93.7 / -9.8 ps
global route, clock slew        235.7 ps              108.0 ps
after the route repair          -23.8 / +10.0 ps      -6.9 / +9.4 ps
hold buffers at the route       948                   842
==============================  ====================  ====================

The detailed route started at 07:33 on 28 December. Its first rounds gave
6,330, 1,194, 1,110, 242, 128, 74, 71 and 71 violations (rounds 0 to 7;
the first build had 8,833, 2,442, 2,354, 864, 705, 634, 628 and 570), and
it was at 50 after round 21 when the session's stop ended it. It ran again
whole from the clock-tree database (09:00, same inputs, 12 threads), gave
the same counts round for round, fell to 1 violation by round 30 and
reached zero in round 32, 3,635 s in all:

.. code-block:: text

   global route overflow: 0 congested gcells
   global route overflow after repair: 0 congested gcells
   router violations after detailed route: 0

Finish stage
~~~~~~~~~~~~

The finish stage's first start repaired on the extracted wiring and then
stopped in its repair route's round 0 with DRT-1231 (a pin without an
access point) at ``u_output/exception_q[76]`` SE. The scan-enable net on
that pin is one of 266 nets whose route-stage wire meets one of its pins
only in gcells that hold none of the pin's access points, which the
off-access query of the seed route (now flow/common/off_access.tcl) finds
on the route database; the router stops so where it rips such a net up,
as the base seed route did on the 1.0 layout. Commit aeb84bc has the
finish stage route every such signal net afresh on its guides before its
detailed route, and the fix stage before each of its reroutes. The second
start routed 223 nets afresh (no clock net among them), its repair route
reached zero violations, and the stage took 6,332 s at 12 threads:

==============================  ====================  ====================
Finish stage                    1.0                   second build
==============================  ====================  ====================
router violations after repair  0                     0
after the SLVT mend, setup      +9.7 ps               +15.8 ps
after the SLVT mend, hold       -3.2 ps               -2.2 ps (TNS -3.9)
clock slew, worst               (not recorded)        123.2 ps
register arrivals, SS           (not recorded)        465.9 to 530.8 ps
port registers about the mean   (not recorded)        36.4 ps (SS),
                                                      28.3 ps (FF)
==============================  ====================  ====================

The 1.0 column is the 1.0 build's finish stage as the 1.1 build record
gives it; the 1.0 records give no clock figures at this stage. The second
build's figures are from reports/finish_vt.txt of the stage.

Fix stage
~~~~~~~~~

The fix stage started at 12:06 on the finish database (setup +16.7 ps,
hold -2.2 ps, 31 pins over the slew limit before its edits). Its port
branch (23 cells) routed with zero violations after 255 nets were routed
afresh; on that extraction setup read +12.8 ps and hold -19.1 ps, the
misses at ingress scan and data inputs, and the stage put 107 hold
buffers (every endpoint under 3 ps), cloned one scan-enable driver for
slew margin and moved six scan-input repeaters to LVT. Its second reroute
(227 nets routed afresh; one clock net, ``clknet_leaf_2_core_clk_root``,
keeps its wires as the query leaves clock nets alone) was at 70
violations after round 4 when this record was written, and the session
stopped it; its closing figures are not part of this record.

Not run on the mended RTL yet: the end of the top's fix stage, its
stream, final views, sign-off, scan simulation and the project's checks,
the ECO revision, the seed revisions and the hand-off sets.
