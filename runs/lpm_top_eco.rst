lpm_top: ECO revision, prototype on the previous base
=====================================================

The ECO revision moves the 146 result pins from the south edge to the
notch's east-facing edge and times the top with 550 ps of input delay on
the key and index bus and 500 ps of output delay on the result bus. It is
made by the stages under eco/ (eco/eco.mk) on the base's final database.
This record is the first run of those stages, on the base build of commit
634dad4, whose closing database (then named 7_eco.odb) stood in for
7_fix.odb, with its partitions' final views and streams. The stages ran
one by one at 4 threads, as ``eco-groute-lpm_top``, ``eco-route-lpm_top``,
``eco-final-lpm_top``, ``eco-gds-lpm_top`` and ``eco-views-lpm_top`` do,
in a build root of its own (ROOT below); the detailed route ran from a
scratch copy of its stage, as told below. The banks and the result
partition are not edited, so their ECO views and streams are the base's
files.

Pins and global route
---------------------

The repeaters come out first. Walking back from each result port along
its single-load buffer chain, the stage keeps the buffer that the output
register's inverter drives, beside the register in T2, and removes every
buffer after it. That took out 284 repeaters, two on each of 142 ports;
``out_adjacency[84]``, ``out_length[4]``, ``out_tag[5]`` and ``out_tag[7]``
had none, since the base's closing stage repeated only ports over the
slew limit. All 284 stood in the bank channels, below the
notch, which the stage checks.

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

==================================  ================================
Global route of the moved nets      figure
==================================  ================================
nets                                146
wire length                         20,024 um
guides on M7 / M6                   15,023 / 3,318 um
guides on M4 / M5                   1,288 / 1,132 um, none north of
                                    y = 236 um
longest net's guides                372 um
guides more than 1 um in the notch  0
run time                            25 s
==================================  ================================

Congestion was judged on the base's own wiring, since this router counts
none of it. In the base DEF, M7 carries at most 15 signal wires across
y = 220, 260, 300 and 340 um in any 10 um column between x = 150 and
240 um (156 tracks each), and M6 crosses x = 199 um with 71 wires at
y 180 to 200 um and one or two in every 20 um above. The bus's run north
therefore meets almost empty M6 and M7 over u_result's east side and at
the notch's corner.

Detailed route
--------------

The detailed route keeps every other net's wires, but still sweeps the
whole die in its first two rounds, about 18 minutes each at 4 threads
with 16 GB resident (16.8 GB peak). It did not finish in either attempt:

======================  ================  ===============================
Round                   attempt 1         attempt 2 (T2's nets afresh)
======================  ================  ===============================
0                       877 violations    4,555 violations
1                       237               701
2                       stopped at 20%    stopped at 40%
wall time               38 min            38 min
======================  ================  ===============================

Each attempt stopped with DRT-1231::

  [ERROR DRT-1231] Pin u_output/out_adjacency\[103\]$_DFF_P_/SE does not have access point
  [ERROR DRT-1231] Pin u_update/u_encode_narrow/_079_/A does not have access point

Both pins belong to nets that no edit touched: the scan enable of an output
register in T2, where the bus starts, and a gate of the update engine
under the bus's run north. A repair beside a moved net ripped such a net
up, and the router had no access point for its pin. The second attempt
routed every net of T2's cells from scratch first, which did not give the
router access to the pins (it analysed the same 430 cell patterns and
3,047 pins) and left five times as many violations in the first round, so
it was dropped. The route stage now runs the remedy that ``signoff help
closing`` gives for ECOs: it reads the pins that DRT-1231 names from its
log, takes the wires off their nets and routes again, at most three
times. That path has not run yet, since a third attempt would not have
finished in time for this record.

To get the timing, slew and sign-off figures of the moved bus, a scratch
copy of the stage stopped the router after its second round
(``-droute_end_iter 1``, 237 violations, 36 minutes) and the later stages
ran on that database. Sign-off's routing and lvs checks therefore fail on
this run by construction.

Timing, slew and sign-off
-------------------------

The final stage extracts the routed database and times it in the
functional mode with the ECO's budgets, at SS, TT and FF in one session,
the partitions by their final views. Setup and hold need no mend: the
bus's new paths are shorter than the base's, which ran down the bank
channels. The figures below are the stage's reports; the base column is
the same session on the base's final database with the ECO's
constraints.

===================================  ==================  ==================
Figure (stage report)                base, 550/500 ps    ECO revision
===================================  ==================  ==================
setup, SS / TT / FF                  +45.2 / +142.6 /    +57.1 / +154.5 /
                                     +197.9 ps           +216.9 ps
hold, SS / TT / FF                   +3.0 / +6.1 /       +3.2 / +6.3 /
                                     +2.2 ps             +2.2 ps
pins over the 320 ps slew limit      0                   41
worst slew                           under 320 ps        537 ps
                                                         (``out_tag[12]``)
router violations                    0                   237 (two rounds)
repeaters removed / fillers added                        284 / 1,020
===================================  ==================  ==================

The slew misses are all result ports: every one from
``out_adjacency[102]`` north (y above about 320 um) but
``out_adjacency[107]`` and ``out_length[4]``, where the wire from the
port buffer in T2 is longest. The detailed router kept the bus on the top layers (14,864 um
on M7, 2,600 on M6, about 1,000 on M4 and M5, mostly beside the pins and
the buffers), so the layer choice held, but the slew does not follow the
plan's estimate: ``out_tag[12]`` has 238 um of wire, 186 um of it on M7,
from one BUFx4, and reads 537 ps, where the plan (design review E3)
expected about 280 ps for 230 um of M7. Every port north of about
y = 320 um needs a repeater half way (a data buffer, 41 of them, 0.4% of
the top) or a stronger port buffer, and either needs a route of its own.
The final stage reports these misses and goes on, so that the views,
the stream and sign-off follow; sign-off's electrical check fails on
them.

Sign-off
--------

``signoff run signoff/lpm_top_eco.toml -D build=ROOT -j 3 --only
lock,design,bench,gatesim,logic,timing,layout,project,lvs`` on this
database, its stream and its final views (so no sign-off: drc, coverage
and mutants were left out, and the router's violations fail routing and
lvs by construction). Its lines::

  PASS  frozen       3 of 3 items passed, 142 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  gatesim      22 of 22 items passed, 290 s
  PASS  slack        36 of 36 items passed, 458 s
  FAIL  electrical   7 of 13 items passed, 458 s
          fail slew/func/SS: 41 pins over; worst out_tag[12] 0.537 ns (at most 0.32), out_tag[5] 0.5277 ns (at most 0.32)
          fail slew/func/FF: 25 pins over; worst out_tag[5] 0.4794 ns (at most 0.32), out_tag[12] 0.4741 ns (at most 0.32)
  PASS  clocks       16 of 16 items passed, 550 s
  PASS  sdc          21 of 21 items passed, 551 s
  FAIL  lvs          6 of 7 items passed, 401 s
          fail shorts: 3 shorts: VDD to VSS to out_adjacency[118] to out_adjacency[13], net5729 to net7324 to out_adjacency[100] to out_tag[3], net7283 to out_tag[12]
  FAIL  routing      4 of 22 items passed, 1244 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for lpm_top_eco: run once with --record, and commit it
  SIGNOFF FAIL lpm_top_eco (not signed off): 24 passed; failed: routing, lvs, electrical, record; not applicable: antenna, rebuilt, faults; not run: coverage, mutants, drc

levels passed on the partitions' own base runs, and goals, power, ir,
placement, grid, crossings, rtl and structure passed. The sign-off
figures, against the base's whole run on the same database:

=========================  ====================  ====================
Figure (sign-off)          base (450/400 ps)     ECO (550/500 ps)
=========================  ====================  ====================
setup SS / TT / FF         +56.6 / +154.1 /      +56.7 / +154.1 /
                           +216.9 ps             +217.0 ps
hold SS / TT / FF          +3.2 / +5.6 / +2.2    +3.3 / +5.8 / +2.2
                           ps                    ps
port skew                  60.2 ps               60.2 ps
cells added / moved        -                     0 / 0
cells removed / resized    -                     284 / 0
nets rerouted              -                     446
placed cells               10,689                10,405
router violations          0                     164
=========================  ====================  ====================

The sdc check took the two port entries (550 ps on the key and index
bus, 500 ps on the result bus), and slack met them in both modes at SS,
TT and FF. frozen kept the clock tree, the logic and the outline with
nothing under except: the 284 repeaters are data buffers, which logic
allows, and they show in cells_removed.


Own checks
----------

``eco/checks/run.sh`` on this run, and with ``--bad``:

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

The pin-order files of both revisions came from a short query of the
two databases in the prototype's scratch folder, in the hand-off's
format, since the hand-off's own writer was not there yet. The base's
final views with the ECO's constraints read the same flat timing
(+7.6 ps at SS, +1.5 ps hold at FF), so the move costs no slack across
the levels; flat timing judges setup and hold only, not slew.

Not done
--------

- The detailed route has not finished on the committed stage. Its retry
  on DRT-1231 is untested, and each attempt costs about 40 minutes.
- The 41 slew misses need repeaters or stronger port buffers, and a route
  for them. The plan's slew estimate for M7 (design review E3) is about
  half of what sign-off reads.
- drc, coverage and mutants were not run. A whole run without ``--only``
  and a row in runs/signoff.csv (``--record``) are still to come.
- The ECO revision's abstract is still written with
  ``-bloat_occupied_layers``, which blocks the new pins (design review
  E2); the hand-off's own abstract is to replace it.
- The shift mode is timed only by sign-off (it passed here), since one
  session cannot time two modes.
