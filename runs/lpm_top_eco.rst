lpm_top: ECO revision
=====================

The ECO revision moves the 146 result pins from the south edge to the
notch's east-facing edge and times the top with 550 ps of input delay on
the key and index bus and 500 ps of output delay on the result bus. It is
made by the stages under eco/ (eco/eco.mk) on the base's final database
at 4 threads. The banks and the result partition are not edited, so their
ECO views and streams are the base's files.

The signed-off run is the one on the clean build's base (7_fix.odb of
runs/clean_signoff.rst), made by ``make eco-lpm_top`` on commits 7cd9725
(global route and route) and 5aef651 (final stage onwards). Before it, two
prototypes ran on the base build of commit 634dad4, whose closing database
(then named 7_eco.odb) stood in for 7_fix.odb:

- run A, the first prototype: the bus rerouted with one port buffer a
  bit, its detailed route stopped early by hand.
- run B: repeaters on the long bits, the fill out and the nets on bar
  pins beside the bus routed afresh. Its second attempt, B2, routed to
  the end.

Clean base run
--------------

The global route stage took 29 seconds, the detailed route 64 minutes
(zero violations after its eleventh round, no DRT-1231), the final stage
one minute, the stream and the views three. The stage reports:

.. code-block:: text

   284 repeaters removed from the bank channels, ports by repeaters removed: 2 142 0 4
   1400 nets with an M2 bar pin in x 165.004 to 245.0 um, y above 176.0 um, routed afresh
   56 repeaters (BUFx4, LVT) on 56 ports over 290.0 ps
   nets routed again: 202 moved (the result bus and its repeaters), 1400 routed afresh (eco_afresh_nets.txt)
   router violations after the ECO route: 0
   eco: slew at u_update/_1688_/B, driver u_output/_0925_ from INVx1_ASAP7_75t_R to INVx1_ASAP7_75t_L, hold through it 72.0 ps
   eco: after 1 swaps, func: setup 58.2 ps, hold 1.9 ps, 0 pins over the slew limit
   eco: result ports: 146, worst extracted slew 236.9 ps, 0 over 320 ps

The first final stage found one pin over the slew limit that is not a
result port. ``counts0[24]`` runs 87 um from an INVx1 in u_output up to
u_update and is not one of the moved or afresh nets, but the router moved
it beside the bus, and its wire grew from 16.1 to 18.2 fF (341 ps at
``u_update/_1688_/B``). The final stage now mends such a pin by moving
the net's driver to a faster threshold voltage, which keeps its outline
and wires. Sign-off counts that cell as resized.

.. code-block:: text

   SIGNOFF PASS lpm_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

==============================  ======================  ======================
Figure (sign-off)               base, 450 / 400 ps      ECO, 550 / 500 ps
==============================  ======================  ======================
setup, func, SS / TT / FF       +56.6 / +154.1 /        +57.2 / +154.5 /
                                +216.9 ps               +216.4 ps
hold, func, SS / TT / FF        +3.2 / +5.6 / +2.2 ps   +3.6 / +5.4 / +1.9 ps
setup, shift, SS                +666.0 ps               +666.0 ps
worst result-port slew          under 320 ps            236.9 ps
router violations, DRC          0, 0                    0, 0
power, IR drop                  110.5 mW, 1.105%        110.4 mW, 1.105%
placed cells                    10,689                  10,461
cells added / moved             -                       56 / 0
cells removed / resized         -                       284 / 1
nets rerouted (sign-off)        -                       1,714
SLVT share of the top           29.1%                   29.7%
==============================  ======================  ======================

The 56 added cells are 0.54% of the top's 10,461 instances, against the
2%. The 1,400 nets routed afresh are listed by name in
lpm_top_eco_afresh_nets.txt. Of the 1,714 nets that sign-off counts as rerouted, 202 are the moved
bus and its repeaters, 1,400 the bar-pin nets routed afresh, and the rest
the router's own rip-ups beside them.

The ECO revision's own checks (``make eco-checks eco-checks-fail``) passed,
and each failed on its broken input:

.. code-block:: text

   PASS eco pin_order: pin order: 146 result pins on notch_wall (M6, x = 200.0 um, y 192.592 to 377.36 um) in the base's south-edge order, 414 other pins unchanged
   PASS eco disturbance: lpm_top: 56 added and 0 moved of 10461 instances, 0.54%, limit 2% (284 removed, 1 resized; nets routed again: 202 moved, 1400 unmoved routed afresh)
   PASS eco flat_timing: slow setup wns 7.6 ps; slow hold wns 3.6 ps; fast setup wns 208.4 ps; fast hold wns 1.5 ps; typical setup wns 149.4 ps; typical hold wns 5.4 ps
   PASS eco clock_tree: lpm_top slow core_clk port registers (348) within 14.2 ps of their mean 503.9, limit 30.0

The ring_clk port registers are within 25.7 ps of their mean at SS. The
hand-off set of the ECO revision was made by ``make handoff``, and its
L-shaped abstract passes the abstract check (560 signal pins open, the
notch clear), which fails the stock abstract. The picture of the routed
ECO revision is runs/lpm_top_eco.png.

Pins and global route
---------------------

The repeaters come out first. Walking back from each result port along
its single-load buffer chain, the stage keeps the buffer that the output
register's inverter drives, beside the register in T2, and removes every
buffer after it. That takes out 284 repeaters, two on each of 142 ports;
``out_adjacency[84]``, ``out_length[4]``, ``out_tag[5]`` and ``out_tag[7]``
had none, since the base's closing stage repeated only ports over the
slew limit. All 284 stood in the bank channels, below the notch, which
the stage checks.

The inner edge has 1,292 free M6 tracks between y = 192 and 378 um, once
the tracks that meet the grid's M6 via pads within 5 um of the edge are
left out, so the pins stand one every 8.8 tracks, ``out_valid`` at
y = 192.592 um and ``out_tag[15]`` at 377.360 um, each 0.3 um long and
ending at x = 200 um. The M6 notch obstruction now starts 0.2 um inside
the notch, with 0.2 x 0.3 um pockets at the pins and a strip of
obstruction between them.

The incremental global route reroutes only the nets that the edits touch
and counts no existing wire. Two of its habits needed a setting:

- It ignored the per-net layer range that ``set_routing_layers -signal
  M6-M7`` gives after ``-start_incremental``, and routed most of the bus
  on M5 (7,940 of 11,638 guide boxes). Set before the start, the range
  holds for M6 and M7, but the clock layers (M4 to M7) still let it lay
  some wire on M4 and M5. Narrowing the clock layers to M6 and M7, or
  taking all of M4 and M5's capacity, crashed ``updateDirtyRoutes``
  (signal 11), so M4 and M5 keep a fifth of their capacity.
- It took bits across the notch on M4, since it does not see the notch's
  obstruction in this mode. Each layer now gets no capacity in the notch
  (``set_global_routing_region_adjustment``); only gcells that straddle
  the notch's edges are still touched, where the detailed router keeps to
  the obstruction. The stage fails if a guide lies more than 1 um inside.

After each incremental round the stage sets the base's layers again
(signal M2 to M7, clock M4 to M7), and the database carries them: read
back, 1_groute.odb gives a minimum routing layer of 2 and a maximum of 7.

=====================================  ================  ================
Global route of the moved nets         run A             run B
=====================================  ================  ================
nets                                   146               146 + 56
guides on M7 / M6                      15,023 /          14,989 /
                                       3,318 um          3,996 um
guides on M4 / M5                      1,288 / 1,132 um  567 / 724 um
northmost guide below M6               y = 236 um        y = 280 um
longest net's guides                   372 um            178 um
guides more than 1 um in the notch     0                 0
=====================================  ================  ================

In run B the guides below M6 north of T2 are the short legs down to the
repeaters, which stand at y 244 to 280 um. The long runs stay on M7 and
M6.

Result port slew
----------------

In run A, 41 result ports missed the 320 ps slew limit at SS, the worst
``out_tag[12]`` at 537 ps in sign-off. Each port is driven by one BUFx4
beside its output register in T2, at x 171 to 240 um and y 181 to
200 um, through up to 240 um of M7 and M6 to its pin on the notch wall.
Extracted, ``out_tag[12]`` has 238 um of wire at 3.9 kohm and 55 fF. The
plan (design review E3) took the kit's M7 figures, 2.9 kohm and 34 fF,
and expected about 280 ps.

The global route stage now mends this with data buffers only. It times
the bus with the ECO's constraints on a placement estimate, whose
two-pin net follows the bus's own path (west under the notch's corner,
then north), with the wire RC of run A's extraction (16.5 ohm and
0.231 fF per um). That estimate still reads low. On run A's routes the
extracted slew was up to 1.67 times the estimate (``out_adjacency[104]``,
361 ps against 216 ps), so the stage takes the estimate 1.7 times and
repeats every port that then reads over 290 ps, 30 ps under the limit.
This selects all 41 ports over 290 ps in run A's extraction, and 15 more.
The incremental global route's own estimate was dropped: after
``-end_incremental`` it missed the wires of part of the bus
(``out_tag[12]`` read 31 ps, its pins alone).

Each selected port gets a BUFx4 LVT repeater half way up, in the rows
between u_result's east edge and the notch wall. The legalizer places the
repeaters with every other cell locked, and they moved at most 0.3 um, to
x 198.3 to 198.5 um and y 244 to 280 um. The stage stops if a port is over the bound and no
port buffer can be repeated. In run B:

=========================================  ==============================
Result ports, stage report                 run B
=========================================  ==============================
over 290 ps, before the repeaters          56, worst ``out_tag[15]``
                                           607.7 ps
repeaters added                            56 (BUFx4, LVT)
worst after the repeaters                  289.5 ps, ``out_adjacency[88]``,
                                           not repeated
over 290 ps after the repeaters            0
=========================================  ==============================

These figures are estimates. Extracted, B2's worst result port read
228.4 ps and the clean base run's 236.9 ps (below).

Detailed route and DRT-1231
---------------------------

The detailed route keeps every other net's wires, but still sweeps the
whole die in its first two rounds, about 16 to 18 minutes each at
4 threads with 15 to 16 GB resident. Each attempt before B2 stopped in
its third round (round 2) with DRT-1231, a pin without an access point,
on a net that no edit touched::

  [ERROR DRT-1231] Pin u_output/out_adjacency\[103\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_update/u_encode_narrow/_079_/A does not have access point

====================  ==========  ==========  ==========  ==================
Attempt               A1          A2          B1          B2
====================  ==========  ==========  ==========  ==================
fill                  in          in          out         out
nets routed afresh    0           2,038 (T2)  0           1,400 (bar pins)
violations, round 0   877         4,555       509         3,353
violations, round 1   237         701         132         476
round 2               stopped,    stopped,    stopped,    353 violations,
                      SE pin      XNOR2 A     SE pin      no stop
====================  ==========  ==========  ==========  ==================

B1 stopped 17 seconds into round 2. B2 finished that round without a
DRT-1231 and was in round 3 when this record was written.

Two suspected causes were ruled out:

- The layer range. ``set_routing_layers -signal M6-M7`` was thought to
  stay in force into the detailed route, so that the router could not
  reach the M1 pins of the nets that it ripped up. It did not: the stage
  set M2 to M7 again after the incremental route, 1_groute.odb carries
  M2 to M7, the route stage sets them again, and the router's pin access
  found access points for every pin (``#stdCellPinNoAp = 0``).
- The fill. The base's fix stage routed this top with the fill out, on
  20,881 instances and cleanly; run A's route had 1,236,536 with the
  fill in. Attempt B1, with the fill out, stopped on the same pin in the
  same round.

Both pins are of a kind whose M1 fingers are joined by an M2 bar: SE of
SDFHx1 (bar 1 um long) and A of XNOR2x1. The base's wire of the SE net
(``eco_clone_net4432``) meets the pin on the bar at its west end, x 208.620
to 208.629 um, which is a gcell edge (366 x 0.57 um), while the pin's
preferred access point in the database is on the east finger, at
x = 209.601 um. The
router throws DRT-1231 when a net in its window has a pin but no access
point of that pin lies inside the window. We take this to be the cause:
a window whose edge passes between the contact on the bar and the
fingers holds the contact and no access point. This has not been seen in
the router's own debug output. A2 agrees with it: with every net of
T2's cells routed afresh, T2's SE pin passed and the route stopped at the
next such pin, in the strip west of the notch wall (x = 172 um).

The route stage therefore no longer retries with the failing pins' nets
unrouted, which cost about 35 minutes an attempt. Instead, the global
route stage takes the wires off every signal net that has a pin with an
M2 bar in the bus's area (x 165 to 245 um, y above 176 um), 1,400 nets,
and the detailed router routes them afresh on their base guides, so
that their wires end on access points. Clock nets keep their wires.
Attempt B2 runs this, and passed round 2. Its later rounds had not run,
so the fix is not yet proven on a whole route.

Run B2 to the end
-----------------

B2 was started again from its global route database and ran to the end
at 4 threads, in 54 minutes and 18.7 GB at most. The router reached zero
violations in its twelfth round, with no DRT-1231:

=====  ===========  =====  ===========  =====  ===========
Round  Violations   Round  Violations   Round  Violations
=====  ===========  =====  ===========  =====  ===========
0      3,353        4      9            8      1
1      476          5      8            9      1
2      353          6      8            10     1
3      97           7      1            11     0
=====  ===========  =====  ===========  =====  ===========

So routing the 1,400 bar-pin nets afresh lets the route converge, and the
hypothesis about the router's windows stands unrefuted, though still
unshown. The final stage then timed the routed top on its own extraction
with the ECO's budgets (``func: setup 56.8 ps, hold 1.9 ps, 0 pins over
the slew limit``, worst over the three corners) and wrote every result
port's extracted slew. The worst was 228.4 ps (``out_adjacency[85]``),
against the 320 ps limit and the estimate's bound of 290 ps, so the
scaled estimate erred on the safe side here.

Sign-off on B2 (``-D build=ROOT -j 6``, whole run, 25 minutes) passed
routing, drc, lvs, slack, electrical, clocks, macros, grid, placement,
mutants and 13 more. It failed on a fault in the stage, not in the
layout::

  FAIL  structure    4 of 6 items passed, 38 s
          fail loop: 56 combinational loops not listed under [[allow]] what = "loop": (eco_repeater_0), ...
  FAIL  equiv        5 of 7 items passed, 51 s
          fail outputs: 56 of 212 outputs differ from the synthesised netlist: ...
  ERROR gatesim      11 of 12 items passed, 114 s
          error final/build: ... Wire inputs its own output, creating circular logic (wire x=x)

The stage had moved each repeated port onto a new net and left the old
net, which carries the port's name, on the port buffer. OpenROAD's
``write_verilog`` names a port's net by the port, so in the written
netlist the old net became the port, the repeater's input was tied to its
own output and the port had two drivers. The database itself was right,
which is why the final stage's timing saw nothing. The project's flat
timing check also caught it, as an infinite delay through
``eco_repeater_4``. The stage now keeps the port on its net and gives the
new net to the driver side. frozen (logic), power and ir failed on the
same loops, and record had no row yet.

Run A: timing, slew and sign-off
--------------------------------

Run A's final stage ran on a database whose router was stopped after its
second round (``-droute_end_iter 1``, 237 violations), so sign-off's
routing and lvs checks failed there by construction. The base column is
the base's final database timed with the ECO's constraints.

===================================  ==================  ==================
Figure (final stage)                 base, 550/500 ps    run A
===================================  ==================  ==================
setup, SS / TT / FF                  +45.2 / +142.6 /    +57.1 / +154.5 /
                                     +197.9 ps           +216.9 ps
hold, SS / TT / FF                   +3.0 / +6.1 /       +3.2 / +6.3 /
                                     +2.2 ps             +2.2 ps
pins over the 320 ps slew limit      0                   41
worst slew                           under 320 ps        537 ps
                                                         (``out_tag[12]``)
===================================  ==================  ==================

``signoff run signoff/lpm_top_eco.toml -D build=ROOT -j 3 --only
lock,design,bench,gatesim,logic,timing,layout,project,lvs`` on run A::

  PASS  frozen       3 of 3 items passed, 142 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  gatesim      22 of 22 items passed, 290 s
  PASS  slack        36 of 36 items passed, 458 s
  FAIL  electrical   7 of 13 items passed, 458 s
          fail slew/func/SS: 41 pins over; worst out_tag[12] 0.537 ns (at most 0.32), out_tag[5] 0.5277 ns (at most 0.32)
  FAIL  lvs          6 of 7 items passed, 401 s
  FAIL  routing      4 of 22 items passed, 1244 s
  SIGNOFF FAIL lpm_top_eco (not signed off): 24 passed; failed: routing, lvs, electrical, record; not applicable: antenna, rebuilt, faults; not run: coverage, mutants, drc

=========================  ==================  ==================  ==================
Figure                     base (450/400 ps)   run A (550/500 ps)  run B2 (550/500 ps)
=========================  ==================  ==================  ==================
setup SS / TT / FF         +56.6 / +154.1 /    +56.7 / +154.1 /    +56.8 ps (final
                           +216.9 ps           +217.0 ps           stage, worst)
hold SS / TT / FF          +3.2 / +5.6 /       +3.3 / +5.8 /       +1.9 ps (final
                           +2.2 ps             +2.2 ps             stage, worst)
result ports over slew     0                   41                  0 (worst 228.4 ps)
instances added / moved    -                   0 / 0               56 / 0 (stage)
instances removed          -                   284                 284 (stage)
router violations          0                   164 (stopped)       0
sign-off verdict           -                   FAIL                FAIL (netlist loops)
=========================  ==================  ==================  ==================

Run A's setup and hold are sign-off's, at 550 and 500 ps. In run B the
56 repeaters and no moved cell are 0.54% of the top's instances,
against the 2%. They are data buffers, so no kept [frozen] item reports
them and frozen.except stays empty (design review E1). They add no SLVT
cell.

Run A: own checks
-----------------

``eco/checks/run.sh`` and its ``--bad`` mode on run A:

===========  ========================================  ======================================
Check        result                                    with --bad
===========  ========================================  ======================================
pin_order    pass: 146 result pins on notch_wall, M6,  fails: out_adjacency[0] and [1]
             y 192.592 to 377.360 um, in the base's    swapped on the new edge
             south-edge order; 416 other pins
             unchanged
disturbance  pass: lpm_top 0 added and 0 moved of      fails: an edited lpm_result database
             10,405 (284 removed); lpm_bank and        in the ECO folder with no ECO run
             lpm_result not edited, 9 files each
             equal to the base's
flat_timing  pass: setup +7.6 / +146.8 / +206.2 ps,    fails: 180 ps of setup uncertainty
             hold +3.4 / +5.6 / +1.5 ps (SS / TT /     (-142.4 ps)
             FF)
clock_tree   pass: 348 core_clk port registers within  fails: a 5 ps port bound and a 20 ps
             13.9 ps of their mean at SS (14.7 FF,     clock slew limit
             14.5 TT), 222 ring_clk ones within 25.8
             ps; every partition within 70 ps
===========  ========================================  ======================================

Open points
-----------

- The route workaround routes 1,400 unmoved nets afresh, which departs
  from the plan's "moved nets only". The DRT-1231 cause behind it is a
  hypothesis that the router's output has not shown.
- The repeater selection rests on an estimate scaled by a ratio from run
  A. The final stage's check of the extracted slew is what holds the
  limit.
- The final stage times the func mode only. The shift mode of the ECO
  revision is judged by sign-off alone.
