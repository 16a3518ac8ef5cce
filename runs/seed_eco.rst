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
Sign-off rtl and gatesim checks           PASS, 7 of 7 and 24 of 24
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
held off (F2). ``--only rtl,gatesim`` on it (commit 5cc3ba8) passed both:
rtl 7 of 7 against the patched RTL (8 of 6,778 compare points, the update
engine's check bits, rest on 20,000 random cycles, as sign-off notes), and
gatesim 24 of 24, the 12 bench runs on the synthesized and the edited
netlists, the seed run's core reset with a lookup in the first cycle after
it among them (F3).

``--only crossings,size`` on the trial passed size and failed crossings on
one item: chain 27 ends on the core reset synchronizer's first stage, which
then feeds ``scan_out[27]``. That chain end is the stitch's own, as the
placed top's chain report shows, and the top's finish stage mends it
(``flow/lpm_top/finish_mend.tcl``), so the clock-stage database that the
trial started from still has it. The seed edit does not touch chain 27, and
never takes a synchronizer's first stage as the flip-flop that the seed
flip-flops follow.

The scan shift simulation (``tests/scan/run.sh lpm_top --revision``, with
the trial's netlist and the chain report that the edit stage writes) passed
through all 35 chains, chain 30 now 238 flip-flops long with the 16 seed
flip-flops in place, and failed on its broken copy (33 passed, 2 failed).

Not done yet
------------

* The seed revisions on the real start databases, their detailed route,
  final stage, sign-off and own checks, the scan simulation through their
  chains and their hand-off sets.
* No route of the edit has converged on the top yet (trials below).

Held route, trial on the bank
-----------------------------

``eco/seed/route.tcl`` routes only the nets that the edit stage touched
(``eco/seed/hold_route.tcl``). A scratch session reads the start's DEF,
turns every other routed net into a special net with its exact shapes,
gives the listed nets their guides from the edit stage's global route, and
runs the detailed router, which then routes nothing else. The listed nets'
wiring is spliced into the start's DEF and read back into the database, and
the stage stops unless the database's DEF equals the spliced one and
``eco/seed/rerouted.py`` finds no net routed again beyond the list.

It was tried on the bank's route-stage database of the rebuild, with 53
nets unrouted (a cluster of 15, five long nets of about 136 um, spread nets
and a clock leaf) and two buffers added, at 4 threads:

==========================  ======================  ===========================
Figure                      Held route              Plain ``detailed_route``
==========================  ======================  ===========================
Time                        737 s (scratch 526 s)   1,424 s
Nets routed again           53, none beyond         85, 32 beyond (24 of them
                                                    clock nets)
Router violations           0                       0
New ``check_drc`` markers   4 corner spacing,       0
                            M2 and M3
Listed nets left open       0 of 53                 not checked
==========================  ======================  ===========================

The four new markers are of the kind that the signed-off bank already has
seven of and that the router does not count. The stage lists them
(``hold_route/new_markers.txt``) and does not stop. Whether the sign-off DRC
deck flags them has not been checked on this trial, since no GDS was
streamed from it. Held clock nets keep only the layer rules in the scratch
session, so a new wire beside one does not see its double-spacing rule.

Each of the held route's own checks was seen to fail once on a broken
input in that trial: a list missing a net ("1 nets have pins and no wire but
are not listed"), a held net moved by one database unit (the DEF comparison
exits 1), a routed net left out of the list (the splice exits 1), a via
taken out of a net (the connectivity check finds two pieces), and the plain
route's result (``rerouted.py`` finds 32 nets beyond the edit).

In the held route, only the listed nets are routed, since every other net
is special in the scratch session, so DRT-1231 can be raised only on a
listed net's pin. If it is, the stage stops before anything else is
unrouted, runs the scratch session again with the router's dump of its
workers over the pin's window (1 um around the cell) in the round that
stopped (``detailed_route_debug -dump_dr -box -iter``), and runs each
dumped worker alone (``detailed_route_run_worker``), whose log and marker
report are the router's own account of that window. The router's
pin-access debug (``-pa -pin``) was tried on the bank first: in batch it
writes nothing, and in the GUI (under Xvfb) it stops for input at the pin,
so it cannot serve a stage. The dump and the replay were tried on the
bank's held-route input, with a window forced round a listed pin of
``u_select/_2344_``: round 0 dumped two workers in 7.8 minutes at
4 threads, and the first, run alone in 6 seconds, reported its seven
markers. No DRT-1231 was raised there, so the branch that reads the
router's message and starts this has not run on a real stop.

Edit trial on the top's route database
--------------------------------------

Once this build's top had routed (route.odb, commit 9820b3e's stages),
the edit stage was tried on it as a stand-in for the final database. The
first try stopped in the held route on a listed-net check:

.. code-block:: text

   hold: 1 nets have pins and no wire but are not listed, first scan_en

The edit had joined the seed flip-flops' test enable to scan_en's port
net, whose only load is the port buffer, and the incremental global route
dropped that net's wire without the stage listing it. On the clock-stage
trial nothing was routed yet, so it did not show. The edit now joins the
seed flip-flops to the test-enable leaf of the flip-flop that they follow
in the chain (net4452 here, 56 loads before and 72 after), never lists a
supply net (VDD and VSS had been listed, without guides, which sent the
scratch session to route every listed net globally), and stops if any
net has lost its wire without being listed. With ``touch $enable_net``
taken out of a copy of the stage, that check stopped it as it must:

.. code-block:: text

   seed: net net4452 has no wire after the global route and is not among the touched nets

The second try on the route database:

.. code-block:: text

   seed: scan: chain 30, 222 flip-flops, takes the seed flip-flops after u_ingress/g_delay\[7\].stage_q\[6\]$_DFF_P_ (0.7 um from them), 238 flip-flops now
   seed: scan: the seed flip-flops' test enable is net4452, 72 loads now
   seed: placement estimate, whole top: worst setup slack 57.4 ps
   seed: placement estimate, whole top: worst hold slack 10.2 ps
   seed: nets routed again: 137 (seed_routed_nets.txt)
   seed: cells added: 86 (16 flip-flops, 70 gates, 0 ties), removed: 17
   COMPARE PASS: every register of build/seed/trial/route/lpm_top/1_edit.v has the patched netlist's next state

The held route then held 10,554 nets as special wires (289,746 shapes)
and removed the 11,862 cells outside the listed nets' window
(17,419 um2). Its scratch route of the 137 nets did not converge: 683
violations half way through the first round, 223 after the fifth, and 143
after about 15 rounds and 55 minutes at 4 threads, when this was written.
The router's report after the fifth round holds 137 shorts, most of them
on M2, and ``check_drc`` on the start database had already found 96 shorts
in the window where the router had counted none. Those start markers name
a held net and a new cell (``net:net3834 inst:u_ingress/member_seed_q\[8\]$_SDFFE_PN0P_``)
or a held net and a listed net (``net:net4331 net:net4452``): a new cell is
placed under an existing M2 wire and its M2 pin bar meets that wire, which
the held route cannot move. On the bank the trial's new buffers met no such
wire. The held route must therefore also route again every held net that
meets a new cell or a listed net's pin in the start check, and count it as
routed beyond the edit, which the disturbance script lists. The held route now
does this (seed_beyond_nets.txt), and the disturbance check counts that
list beside the edit's own.

Route trials on the top's route database (27 December)
------------------------------------------------------

The same edit (86 cells added, 137 nets touched, the figures above) was
run four more times on ``build/lpm_top/route.odb``, each route at
4 threads beside the top's finish or fix stage at 8. Each check of the
start and the result in the held route now runs in a session of its own
(``eco/seed/hold_check.tcl``), since the checker's memory stayed with the
stage's session: that session held 18 GB through the whole scratch route,
beside the scratch session's 7 to 18 GB.

==========================  ==================  ==================  ==================  ==================
Round (violations)          Held, marker nets   Held, marker and    Plain               Plain, moved
                                                M1/M2 nets                              placement
==========================  ==================  ==================  ==================  ==================
Nets listed                 203 (66 beyond)     371 (234 beyond)    137 touched         137 touched
0                           1,533               2,356               2,602               2,112
1                           592                 858                 826                 512
2                           576                 899                 759                 455
3                           457                 637                 340                 57
4                           419                 538                 294                 48
5                           393                 525                 290                 35
6                           359                 491                 274                 35
7                                               489                                     5
8                                               488                                     5
9                                               488                                     5
10                                              373                                     2
11                                                                                      2
12                                                                                      0
Ended                       stopped after       stopped after       stopped after       converged,
                            round 6             round 10            round 6             425 nets beyond
==========================  ==================  ==================  ==================  ==================

* Held, marker nets: the held nets that a start marker names beside a new
  cell or a listed pin are routed again too (66). Its report after round 5
  held 393 markers, 384 of them within 3 um of a new cell, none between
  two held nets; 61 name VDD or VSS. The count fell by about a tenth a
  round.
* Held, marker and M1/M2 nets: every held net with a wire or via on M1 or
  M2 over a new cell is routed again as well (``eco/seed/near_nets.py``,
  168 nets; 5 clock nets stayed held). More nets to route raised the early
  counts. Its report after round 5 held 525 markers, 70 of them shorts on
  M3 between a listed net and the power grid's via stack at x = 63.6 to
  64.0 um, a column that the listed nets crossed for want of other tracks.
  It stood at 488 in rounds 8 and 9 and was stopped; its tenth round, read
  only afterwards, had ended at 373.
* Plain: ``detailed_route`` on the whole edited database, every untouched
  net keeping its wires, which the router may rip up where a conflict
  stays. Its round 0 covers the whole
  die (47 minutes here, 15.7 GB at most), later rounds 10 to 25 minutes.
  Its report after round 5 held 290 markers, every one within 3 um of a new
  cell: 233 in the 10 um square at x 60 to 70 um, y 180 to 190 um, and 50
  in the one west of it. It was stopped after round 6 for the trial below.

Cause
~~~~~

Each new cell starts at the mean of the pins that it joins, so the 25
cells of the seed register's and the hash XOR's cones fell together just
under the result partition's south edge, where the ring and result nets
run. The start's wiring (``eco/seed/tile_usage.py``, signal wire length in
5 um tiles against each layer's tracks) shows those tiles as the fullest
of the whole die: 74% to 80% of the tracks taken on M2, M3 or M4, where
86 of the die's 1,275 wired tiles are over 60%. Cell density there is low
(40% of the rows in the fullest 5 um squares), so the legalizer found
room for the cells but the router found none for their pins. Neither
holding the wires round them nor ripping them up clears a tile that full
quickly, since every track freed is needed by a net that was already
there.

Placement with routing room
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The edit stage now reads the start's tile use before it legalizes. A new
cell whose start lies in a tile over 60% full moves to the nearest tile
within 20 um that is at most 50% full, counting 3% for each new cell
placed there already, or else to the least full tile there if that is
10 points lower than its own. On the same route database:

.. code-block:: text

   seed: 54 new cells moved out of tiles over 60% routing use, to tiles at most 50% full where one lies within 20 um, the farthest 34.3 um
   seed: placement estimate, whole top: worst setup slack 57.4 ps
   COMPARE PASS: every register of build/seed/trial/room/lpm_top/1_edit.v has the patched netlist's next state

Six cells found no such tile and stayed. After legalization 63 of the
86 cells stand in tiles at most 50% full and 18 in tiles over 60%. The
worst new-path setup slack on the placement estimate fell from 174.4 ps to
150.0 ps; the whole top's worst stays 57.4 ps, on a path that does not
end at one of the edit's endpoints. A first version that searched up to 40 um moved cells up
to 75 um and left 63.5 ps on the new paths. The plain route of this
placement (trial ``room``) was stopped once by the end of a session
after round 2 and ran again whole from the same edit database, giving
the same counts. It reached zero violations in its 13th round, in
14,068 s at 4 threads, beside the top's fix stage at 8:

.. code-block:: text

   rounds: 2,112  512  455  57  48  35  35  5  5  5  2  2  0
   plain route: 14068 s, router violations 0
   plain route: nets routed again: 562, of which touched by the edit 137 and beyond the edit 425; nets added 0, removed 0

Against the same route before the move (2,602, 826, 759, 340, 294, 290,
274) the count fell below 60 in round 3 instead of staying near 300. Its
report after round 5 held 35 markers, 13 of them in the tile at x 60 to
65 um, y 180 to 185 um, and four shorts against the bank partition
``u_bank0``'s obstruction on M4 to M6 at its corner (x 57.6 um,
y 179 to 180 um). Rounds 0 and 1 cover the whole die (46 minutes each),
later rounds 9 minutes, and the stubborn-tile rounds up to 50 minutes.
The top's own fix stage, whose detailed route has only 6 nets unrouted,
starts the same way at 353 violations over the whole die: a detailed
route of a routed database reopens conflicts that its rounds then
close.

The 425 nets beyond the edit are the ones whose wires the router moved
while it cleared the new nets' conflicts; ``seed_beyond_nets.txt`` lists
them for the disturbance check, which counts instances, not nets, so
the route moves no instance.

The trial's final stage then stopped, as it must on this start: the route
database precedes the top's finish stage, which puts two repeaters on
each of the 138 result-port nets over the slew limit, so the trial's
extraction found 136 result ports over 320 ps (worst 987.8 ps), and its
timing figures (setup 11.9 ps, hold -22.1 ps after 95 swaps) are those of
a database before the top's own repair. The stage's figures on a final
database come from the seed revisions themselves.

The seed stages now run at 8 threads (``SEED_THREADS`` in
eco/seed/seed.mk, part of each stage's digest): at 4 threads the route
alone takes about four hours here, more than a working session leaves
once the start databases are built, and a stopped stage runs again whole.
The base revision's edit gave the same figures at 8 threads as at 4 (86
cells added, 55 moved for room, whole-top setup 43.6 ps and hold 10.2 ps
on the placement estimate of the rebuilt final database).

The route stage runs the plain route unless ``SEED_ROUTE_MODE=held`` is
set, and writes every net that it routed again beyond the edit to
``seed_beyond_nets.txt`` (``eco/seed/rerouted.py`` on the DEFs before and
after), which the disturbance check counts and lists. If the router stops
on DRT-1231, the stage dumps its workers over the pin's window from a
second session on the saved start and runs each alone, as the held route
does.

Seed revisions on the rebuilt final databases
---------------------------------------------

The edit stage ran on the base's rebuilt final database (7_fix) and on
the ECO revision's (3_final), each in 60 to 101 s at 8 threads, with the
same figures on both: 86 cells added (16 flip-flops, 70 gates), 17
removed, 58 new cells moved off a partition or the notch and 55 out of
tiles over 60% routing use, no hold buffer, whole-top setup 43.6 ps and
hold 10.2 ps on the placement estimate, and the seed flip-flops in scan
chain 29, which grows from 222 to 238 flip-flops.

The base revision's plain route stopped in its third round (round 2;
2,261 and 470 violations after rounds 0 and 1) on a pin that the edit
does not touch, the one that stopped the ECO revision's first attempts:

.. code-block:: text

   [ERROR DRT-1231] Pin u_output/out_adjacency\[103\]$_DFF_P_/SE does not have access point

Its net, ``fix_clone_net4432``, is not among the 137 touched nets. The
stage's DRT-1231 branch did not start: the router's Tcl error carries only
the code, and the branch looked for the pin's name in it. The branch now
reads the pin and the round from the stage's log (``LOG``), dumps that
round's workers over the pin's window, runs each alone and stops naming
the pin, its net, whether the edit touched it and the round. A stub test
(``eco/seed/route_1231_test.tcl``, the router replaced by a stub that fails
as the real one did, on this stop's log) gave::

   seed: DRT-1231 on u_output/out_adjacency\[103\]$_DFF_P_/SE (net fix_clone_net4432, touched by the edit 0) in round 2; the router's workers over {207386 180980 210736 183250} are dumped in ...

and, on a copy of the log without the router's line, stopped with "no pin
name was found", as it must. The dump for this stop was run by hand
from the stage's saved start with the script that the branch writes
(``detailed_route_debug -dump_dr -iter 2`` over the pin's window, 6
threads, 4,058 s, 17.4 GB), so that the router's own account of the
window was read before any other net was unrouted. The router stopped
on the same pin in round 2 and dumped one worker over the window,
``workerx204630_y180690``. Run alone (``detailed_route_run_worker``, one
thread, 6.6 s), that worker stops at once on the same DRT-1231, before it
routes anything, so the stop is the worker's own and does not depend on
the other workers of the round.

The worker's name gives its origin, x = 204.630 um; at the router's
seven gcells a worker and 0.57 um gcells, its route box ends at the gcell
edge x = 208.620 um (the worker's extent is computed so, not printed by
the replay). The base's wire of the SE net
meets the pin's M2 bar at its west end, x = 208.620 to 208.629 um (the
ECO revision's record of the same pin), while the pin's access points lie
east of that edge, on the fingers. So the worker holds the net's contact
on the bar and none of the pin's access points, which is the cause that
the ECO revision's record had inferred without the router's output. The
seed edit's cells and nets are not near: the pin and its net are
untouched, and the stop comes from the 1.0 wire, not from the edit. The
remedy that the issue allows is to route that wire again: the nets whose
wires meet a pin away from every access point of it, found by query, lose
their wires before the route and are listed beyond the edit. The ECO
seed revision's route was started after the ECO revision's final
database was rebuilt and was stopped by hand before the remedy, since it
starts from the same 1.0 wiring.

Nets routed afresh before the seed route
----------------------------------------

The decoded wire of ``fix_clone_net4432`` (``odb::dbWireDecoder`` on the
base seed's edit database) shows how it meets the pin: an M2 path runs
from x = 208.413 um along the pin's M2 bar (y = 182.205 um) to 208.620
um, a second from 208.620 to 208.629 um, and a V2 via stands at 208.629
um. The stretch of the first path that lies on the bar, 208.588 to
208.620 um, is in gcell (365, 319), west of the edge at 208.620 um; the
via, in the next gcell east, and the preferred access point (209.601,
182.061 um, on the east finger) are not. The worker whose box ends at
that edge holds the stretch without either.

``eco/seed/off_access.tcl`` finds such nets by query. For every signal
net with a wire, and every pin of it with a stored preferred access
point, it takes the stretch of each path piece's centre line whose wire
(half its layer's width either side) meets a pin shape on the same layer,
and flags the pin when a gcell that the stretch touches (closed, so a
stretch that ends on a gcell edge touches both gcells) holds neither a
preferred access point nor a via of the net on the pin. A via on the
pin counts as an access point because that is where the router reached
the pin; the full set of access points comes from the database as a map
by pin shape, which Tcl cannot read. The route stage (plain mode) runs
the query after writing its start DEF, destroys the flagged nets' wires
(a clock net would keep its wires and be named in the stage's summary;
a net without route guides stops the stage), writes them to
``seed_afresh_nets.txt`` and adds them to ``seed_beyond_nets.txt`` even
where the router gives them their old wiring back.

Two earlier forms of the rule were tried on the same database and
dropped, with what they gave:

- Shapes against preferred access points only: 3,782 of 11,247 nets
  flagged, since most scan-enable pins are reached by a V2 on the west
  end of the bar, which is an access point that is not the preferred one.
- Path points and vias instead of stretches: 223 nets, without
  ``fix_clone_net4432``'s pin [103], whose path point lies on the gcell
  edge at 208.620 um and so counted as in the via's gcell.

The query checks that every access point lies on a shape of its pin. The
first version placed the points by the cell's orientation from its
origin and the check stopped it (an access point of ``u_update/_1385_/B``
at y = 264.285 um, above its pin); the router stores the points for the
placed orientation, from the cell's lower left corner.

Query on the two edit databases, as the route stages ran it (``seed_off_access.txt``):

=========================================  ==========  ===========
Figure                                     Base seed   ECO seed
=========================================  ==========  ===========
Signal nets with wires                     11,247      11,019
Pins judged                                31,580      31,124
Pins without a stored preferred point      1,318       1,318
Nets flagged, routed afresh                279         288
Of them clock nets / touched by the edit   0 / 0       0 / 0
=========================================  ==========  ===========

On the base database the flagged contacts are 655 stretches, all on M2,
on scan-enable (247), scan-in (192) and other M2-bar pins. The test
``eco/seed/off_access_test.tcl`` runs the gcell index on a small grid in
CI, and fails there on a broken copy of it (three of eight cases); in its
database mode, run on a copy of the base seed's edit database, it
flagged ``fix_clone_net4432`` at ``u_output/out_adjacency[103]``/SE and
no longer flagged it once that net's wire was destroyed.

First builds of the seed revisions
----------------------------------

Both seed revisions then ran from their edit databases with the query in
the route stage, side by side at 8 threads each (16 threads on the 15
cores), from 14:05 on 27 December.

The ECO seed revision's plain route passed the round in which the base's
had stopped and reached zero violations in its 22nd round, in 10,663 s:

.. code-block:: text

   rounds: 4,235  672  576  97  59  52  50  50  8  8  8  4  4  2  2  2  1  1  1  1  1  0
   off access: 288 nets routed afresh
   plain route: nets routed again: 832, of which touched by the edit 137 and beyond the edit 695; nets added 0, removed 0
   plain route: nets routed afresh whose wiring came out as the start's 50 (listed beyond the edit too)

The last markers (round 15) were a short between a new net and the bank
partition ``u_bank0``'s obstruction on M6 at its corner (x 57.58 um,
y 179.8 um) and a short with VSS on M3 at (61.2, 182.2) um, in the tile
that the room trial had found hardest. The final stage (120 s), stream
(128 s) and final views (241 s) followed, and the final stage's figures
were not those of a signed-off revision:

.. code-block:: text

   before the mends, func: setup -52.2 ps, hold -43.6 ps, 108 pins over the slew limit
   fix: hold at u_ingress/member_seed_q[11]$_SDFFE_PN0P_/SI left at -37.8 ps
   final, func: setup 59.2 ps, hold -37.8 ps, 77 pins over the slew limit
   result ports: 146, worst extracted slew 236.9 ps, 0 over 320 ps

A sign-off run of that build (without ``--record``, ``--out`` of its own;
started before the stage rerun below replaced the route database, so
checks that read it late may have read the new stage's files) failed
three checks and passed the others that had ended:

.. code-block:: text

   FAIL  frozen       2 of 3 items passed
           fail clock_tree: 1 changes: u_ingress.u_address_gate.u_icg (was ICGx5_ASAP7_75t_L ..., is ICGx5_ASAP7_75t_SL ...)
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 76 pins over; worst u_result/scan_en 0.4263 ns (at most 0.32), ...
           fail slew/func/FF: 46 pins over; worst u_result/scan_en 0.4566 ns (at most 0.32), ...
   FAIL  slack        32 of 36 items passed
           fail hold/func/FF: -0.037786 ns (at least 0), u_ingress/bank_key[26]$_DFF_P_/QN to u_ingress/member_seed_q[11]$_SDFFE_PN0P_/SI; 1 of 4681 endpoints miss

The causes, read from the final stage's reports and a timing session on
the routed database:

- Slew. The edit put the sixteen seed flip-flops' test-enable pins on the
  net of the flip-flop that they follow in the chain, which then had 62
  loads; routed, its pins reached 453 ps. New gates of the seed write's
  decode (INVx1 and OR3x1, several moved up to 34 um for routing room)
  drove their nets at up to 387 ps, and gates of the start that took new
  loads up to 414 ps. The edit stage had checked no slew at all.
- Hold. The edit stage timed the new paths with ideal clocks: it read the
  constraints without marking the clock tree built, so the seed's scan
  input from ``bank_key[26]`` (launched from the gated fanout clock,
  captured on the late port-register leaf) showed 35.8 ps of hold on the
  placement estimate and missed by 49.9 ps once routed. Its Vt mend
  reached -37.8 ps.
- Setup and the clock gate. The setup miss before the mends ended at a
  clock gate's enable; ``mend_setup_vt`` swaps every cell of the failing
  path whose pin on it is not a clock pin, and so swapped the gate
  ``u_ingress/u_address_gate/u_icg`` to SLVT, a clock cell that the
  revision may not change.

The base seed revision's route, on the same edit as the ECO seed's, was
stopped by hand after its 11th round (4,276, 764, 616, 108, 82, 77, 77,
13, 13, 8, 8 violations, about 3.3 hours), since its final stage would
have met the same three faults.

Changes, each in the edit or final stage (commits after 5402186):

- The seed flip-flops take their test enable from a buffer of their own
  (``seed_scan_enable``, BUFx4f, at their mean), so the shared net takes
  one load instead of sixteen (47 loads).
- The edit stage marks the clock tree built before it reads the
  constraints, so new paths are timed on propagated clocks.
- The touched nets are repaired by the resizer before the hold mend:
  every other net is dont_touch and every gate dont_use, so it can only
  buffer the touched nets (a first try with the cells of the start
  dont_touch stopped, since the resizer will not buffer before a
  dont_touch cell's pin; a second with ``-match_cell_footprint`` sized an
  INVx1 of the start to INVx2, which the stage refuses). The slew margin
  is 20% below the limit (40% put 102 buffers on 29 nets, some of which
  the legalizer could not place); buffers that fall on a partition or
  the notch move beside it first, as the new cells do.
- Hold buffers on the new paths are HB4xp67 (RVT), up to six, with a
  20 ps margin (six BUFx2 left the seed's scan input at -5.5 ps).
- The final stage's setup mend leaves clock cells on their masters.

The edit stage with these changes, on both revisions (110 s each):

=========================================  ==========  ===========
Figure                                     Base seed   ECO seed
=========================================  ==========  ===========
Cells added                                150         150
  seed flip-flops, copied gates            16, 70      16, 70
  test-enable, repair, hold buffers        1, 60, 3    1, 60, 3
Pins over the slew limit, before / after   57 / 20     53 / 16
Nets routed again (touched)                201         201
Registers equal to the patched netlist     1,861 of 1,861 (z3)
=========================================  ==========  ===========

The pins left over the limit on the placement estimate are on nets of
the start that the edit does not touch (the ECO seed's 16: a scan-out
port buffer, result-partition pins and output buffers among them),
which the 1.0 revisions' extracted figures have under the limit; the
estimate is no judge of them, and the extracted figures of the final
stage are. The whole-top figures on the placement estimate (setup 13.1
ps, hold -42.6 ps at ``u_ingress/slot_valid_q``) are likewise on paths
of the start and are not compared with the extracted 1.0 figures. The
stage's closing line counts flip-flops, gates and ties only
("150 (16 flip-flops, 70 gates, 0 ties)"); the 64 buffers are the rest.
With 150 cells added to the top's 10,461 (ECO revision) the disturbance
check's 2% allows about 59 resized cells more.

Both routes started again from these edits, at 8 threads each, at 17:37
and 17:41 on 27 December; their results are not in this record yet.
