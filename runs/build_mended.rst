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
flagged 227 signal nets and one clock net, ``clknet_leaf_2_core_clk_root``,
whose wire meets a pin away from its access points; the query left clock
nets' wires alone, and a session's stop ended that start in round 5.

Commit fdcff22 has the fix stage route such clock nets afresh as well. The
stage then ran again whole (15:29 to 18:08 on 28 December, 9,633 s at 12
threads, the second session's closing report included): the branch route
reached zero violations, the second reroute (227 signal nets and the clock
net afresh) went from 4,385 violations to 3 by round 21 and to zero in
round 49, and its hold trim moved 29 cells a step slower in threshold
voltage:

.. code-block:: text

   router violations after the fix stage: 0
   fix: closing figures, setup 39.2 ps, hold 2.1 ps, 41 pins over the slew limit

Sign-off of the fix database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-lpm_top`` on the fix stage's database (stream, final views,
whole run with ``--record``, 6 jobs) passed every check but one:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed, 567 s
     fail slew/func/SS: 16 pins over; worst load_slew4645/A 0.3295 ns (at most 0.32)
     fail slew/func/FF: 41 pins over; worst load_slew4645/A 0.3484 ns (at most 0.32)

(and the same in TT, 24 pins, and in the shift mode). The 41 pins are the
far loads of two scan-enable nets. ``wire4652`` (BUFx16f) at y 240 um
drives 42 loads down a 57 um wire along x 172 um to the output registers
at y 183 to 200 um, and its slew rises along that wire from 16 ps at the
driver to 348 ps at ``load_slew4645/A``. ``wire4626`` (BUFx24) at
(83.3, 181.2) um drives 62 loads, of which the column of ingress
registers at x 54 um, y 155 to 170 um, reads 307 to 338 ps. The fix stage
had judged slew on the finish stage's extraction, before its reroutes.
A probe that moved both drivers to their SLVT twins (same outline, no
reroute) left 39 pins over, 345.5 ps worst, so the slew is the wire's.

Trim stage
~~~~~~~~~~

Commit 40d8bec adds a trim stage after the fix stage
(flow/lpm_top/trim.tcl, with its closing figures from
flow/common/trim_report.tcl): an ECO on the routed fix database, timed at
all three corners on its extraction. Each net with a pin over the limit
gets a BUFx12f repeater at the centroid of its loads over 272 ps, which
takes those loads; the new cells are legalized with every other cell held,
the edited nets and every net whose wire meets a pin away from its access
points (241 signal nets, one clock net) are routed again (zero violations
in round 9), and the rows are filled. Its database, 8_trim.odb, is the top's final database from this
commit on. The stage ran in 2,503 s at 12 threads:

.. code-block:: text

   trim: net4626 (driver wire4626/Y): 28 of 62 loads over 272 ps (worst 338.4 ps) to trim_repeater8191 at (54.7, 162.4) um
   trim: net4652 (driver wire4652/Y): 33 of 42 loads over 272 ps (worst 348.4 ps) to trim_repeater8192 at (172.4, 190.8) um
   trim: 0 router violations
   trim: closing figures, corners slow typical fast: setup 39.0 ps, hold 0.8 ps, 0 pins over the slew limit

Sign-off of the trimmed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-lpm_top`` on commit 40d8bec (stream from 8_trim.def, final
views of 8_trim.odb one corner a session, whole run with ``--record``, 6
jobs, 2,189 s) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 646 s
   PASS  slack        36 of 36 items passed, 647 s
   PASS  drc          3 of 3 items passed, 2189 s
   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ====================  ====================
Sign-off figure                 1.0                   mended RTL
==============================  ====================  ====================
setup slack (SS)                +56.6 ps              +40.4 ps
hold slack (FF)                 +2.2 ps               +0.8 ps
power                           110.5 mW              110.4 mW
cell area                       1,706.3 um2           1,761.3 um2
routed wire                     293,362 um            277,157 um
synthesized cells               6,543                 6,410
==============================  ====================  ====================

The figures are those of runs/signoff.csv before and after the run. The
worst paths are in runs/lpm_top_paths_mended.txt (flow/common/path_excerpt.py
on this run): setup from ``scan_in[17]`` into ``u_bank3`` at SS, hold at FF.

The scan shift simulation (``make scan-lpm_top``) passed through all 35
chains of the final netlist and failed on the broken copy:

.. code-block:: text

   scan lpm_top: 35 passed, 0 failed
   scan lpm_top: the check failed on the broken copy, as it must

The project's checks (``make checks``, then ``make checks-fail``) have two
misses on this build; utilization, clock tree and ECO what-if pass, and
each of the five checks fails on its broken input:

.. code-block:: text

   FAIL flat_timing: fast hold wns -1.2 ps tns -1.4 ps, worst path from u_result/res_error_index[8]$_SDFF_PN0_/QN to u_output/last_index_q[8]$_SDFFE_PP0P_/D (1 of 6 items failed)
   FAIL slvt_share: lpm_top      4382 SLVT of  11345 cells, 38.6%, limit 32.0% (build/lpm_top/8_trim.odb) (1 of 4 items failed)
   CHECK PASS chip        11713 SLVT of  56732 cells, 20.6%, limit 32.0%

The SLVT share of the top is the hold buffers': 2,980 of its 4,382 SLVT
cells are BUFx2, most of them the SLVT-only hold buffers of the clock and
route stages (1,721 put at the tree and 842 at the route in this build). The 1.0 top was at
29.1%. The flat timing check times the result partition flat, where the
hold path across its boundary reads 1.2 ps short at FF; sign-off times the
partitions by their Liberty views and passes hold at +0.8 ps. Both are
open.

A probe on a copy of 8_trim.odb (outside the flow, not committed) moved
all 2,980 SLVT BUFx2 that drive no clock pin to their LVT twins, which
keep the outline and pins, and wrote the database; a fresh session on it,
with the trim stage's extraction and the func SDC at SS and FF, read setup
+38.8 ps, hold +0.8 ps and no pin over the slew limit, the trimmed
figures, with the top at 1,402 SLVT of 11,346 cells (12.4%). The session
that made the swaps read setup -1,092.3 ps from the timer's worst slack
after them while a path search under 0 ps found none, so in-session
figures after master swaps are not taken here. A swap stage of this kind,
with sign-off after it, is the planned mend of the SLVT share; it has not
run in the flow.

Not run on the mended RTL yet: the ECO revision (a start on the fix
database was stopped when the trim stage changed the final database), the
seed revisions, the hand-off sets and ``make release``.

That ECO start left, in the checkout's top folder and at the minute its
global route stage ended, a file named by one control character (0x04)
that holds a global-route congestion report (horizontal overflow at
(172.7, 190.4) um on ``u_output/_0303_`` and
``clknet_0_u_output/exception_clk``); its stage folder holds no congestion
report. The ECO's global route stage (``make eco-groute-lpm_top``, 33 s)
ran again on 8_trim.odb and left the same kind of file: every gcell it
lists reads a usage of 200 to 203 against capacities of 6 to 34, while
the stage log's congestion table reads no overflow on any layer. The
stage's second global route (``-end_incremental`` with a congestion report
file in the stage's reports folder, which stays absent) is the likely
writer. Which call wrote it, and whether that overflow stands in the ECO's
global route, is not known yet; the file was deleted each time.

A probe on the flow's own gcd design for this platform (placed by
OpenROAD-flow-scripts in a folder outside the checkout, with a layer
adjustment of 0.93 so that the global router ends with overflow, and
-allow_congestion) showed how the router keeps the report's name, though
not the writer of that file: in one session, a full ``global_route`` with
``-congestion_report_file first.rpt`` wrote first.rpt, and a later
``-start_incremental`` / ``-end_incremental`` pair with congestion wrote
its report to first.rpt again, even after
``grt::set_congestion_report_file`` had named another file in between.
So the incremental route does not write to a name given after the
session's first full route. The ECO's global route stage runs no full
route in its session, so its incremental reports go to a name that the
stage did not give; that such a name can be the stray one is likely but
not shown, since the probe's own incremental route in a fresh session
(on a database saved after a full route) ended without congestion and
wrote no report. Pointing the router at a named file after each call was
tried in the probe and does not redirect the report, so the stage is
unchanged.

Third build
-----------

The machine was replaced again, and its build folder with it. The build
ran again from an empty build folder on commit fcc2339, whose flow differs
from 40d8bec's only in the top's trim stage, at the pinned thread counts,
the partitions side by side and the top once their routed views were
written (23:00 on 29 December to 02:33 on 30 December for the stages
through the top's finish).

Both partitions gave the 1.0 figures to the digit again, so
runs/signoff.csv did not change (``make signoff-LEVEL SIGNOFF_JOBS=3``,
then ``signoff run signoff/LEVEL.toml -j 3 --release``, then
``make scan-LEVEL``):

.. code-block:: text

   SIGNOFF PASS lpm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan lpm_bank: 5 passed, 0 failed
   scan lpm_bank: the check failed on the broken copy, as it must
   SIGNOFF PASS lpm_result: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_result: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   scan lpm_result: 6 passed, 0 failed
   scan lpm_result: the check failed on the broken copy, as it must

==============================  ============  ============  ============
Stage (s)                       lpm_bank      lpm_result    lpm_top
==============================  ============  ============  ============
synth                           46            37            32
floorplan, pdn                  46            50            184
gplace, place                   83            208           548
cts                             51            67            143
route                           828           1,832         3,422
finish                          779           1,186         4,821
fix                             635           1,497         see below
sign-off, --record, 3 jobs      737           774
sign-off, --release, 3 jobs     674           837
==============================  ============  ============  ============

The top's stages repeated the second build's figures: the detailed route
gave the same violation counts round for round and reached zero in round
32; the finish stage routed the same 223 nets afresh, its repair route
reached zero in round 35, and its SLVT mend read setup -36.6 to +15.8 ps
and hold -2.2 ps on its extraction, as before. The finish stage ran
beside the probe below for its last hour, at a lower priority for 50
minutes of it.

Where the top's time goes
~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions' finish stage keeps the route stage's wires: on lpm_bank,
9,215 of its 9,392 routed nets have the same wires in 6_final.def as in
the route database (the router reads the database's wires as initial
routing and routes only the nets without wires in its first three
rounds). The top's reroutes are long for another reason. Its finish route
starts with 7,259 violations (the full route: 6,330), from the 223 nets
routed afresh and the new cells, and its later rounds on a few dozen
violations take 4 to 7 minutes each with the processor time close to the
wall time, where the full route's took 10 to 15 seconds:

==============================  ====================  ====================
Round                           route stage           finish stage
==============================  ====================  ====================
0                               6,330 (8:35)          7,259 (10:07)
1                               1,194 (9:54)          1,325 (8:18)
5                               74 (1:32)             72 (1:51)
6, 7 (guides)                   71, 71 (1:20, 0:55)   70, 69 (6:48, 4:55)
9 (stubborn)                    53 (0:13, guides)     24 (11:32)
last                            0 in round 32         0 in round 35
detailed route in all           54:50                 1:16:49
==============================  ====================  ====================

(violations after the round, and its wall time in minutes; from round 6
on, the finish route ran beside the probe below, so its wall times there
are long, but its processor times, 5 to 7 minutes for a guides round
against half a minute at the route stage, are its own.)

The off-access query itself is cheap: on the top's route database it
flags 266 nets in 21 s.

A probe (outside the flow, in a build root of its own on the route
database, 12 threads) ran the finish stage's repair and then routed every
signal net afresh on its guides (7,877 nets; the 463 clock nets kept
their wires) in place of the 223, to see whether a full reroute of the
ECO is faster than the incremental one. It is not: its rounds 0 to 2 gave
7,636, 1,322 and 1,065 violations in about the incremental route's time,
it was still at 84 violations after round 10, 50 minutes in, and its
guides round took 10:52 with 11:30 of processor time. It was stopped
there; the incremental route with the off-access nets afresh stays.

The fix stage started at 02:33 and repeated the second build's figures
again: the branch routed with 255 nets afresh and reached zero violations
in round 30 (1,869 after round 0; 66 minutes of detailed route), setup
read +12.8 ps and hold -19.1 ps on the branch's extraction, the stage put
its hold buffers, the scan-enable clone and the six LVT scan-input
repeaters, and its second reroute (227 signal nets and
``clknet_leaf_2_core_clk_root`` afresh) started at 03:45 with 4,385
violations after round 0, as before. The session ended before that
reroute did, so this build made no fix or trim database; the trim stage of
commit fcc2339 has still not run on a database.
