Release notes, Ostracod-LPM 1.0
===============================

Release 1.0 (commit 7fd621e) hands off two revisions of the block. The base revision has
its result bus on the south edge and port budgets of 450 ps in and 400 ps
out. The ECO revision moves the result bus, in the same order, to the
notch's east-facing inner edge and is timed with 550 ps in and 500 ps out.
Both are built by ``make signoff`` from one checkout and packed by
``make handoff``. The figures of both revisions are in the README, and the
runs that made them are recorded under runs/.

Hand-off files
--------------

Each revision has a folder per level (``lpm_top``, ``lpm_bank``,
``lpm_result``) under ``build/handoff/REVISION/``, with a ``manifest.txt``
that gives every file's size, SHA-256 and source. The manifests of this
release are committed as runs/handoff_base_manifest.txt and
runs/handoff_eco_manifest.txt.

=======================  ==================================================
File                     Contents
=======================  ==================================================
``LEVEL.gds``            stream, with the partitions merged in at the top
``LEVEL.v``              netlist without fill and tap cells
``LEVEL.lef``            abstract; at the top the L-shaped abstract with
                         the notch open on every layer
``LEVEL_CORNER.lib``     timing model at slow, typical and fast
``LEVEL_CORNER.spef``    extracted parasitics at the same three corners
``LEVEL_func.sdc``       functional mode on the final layout
``LEVEL_shift.sdc``      scan shift mode on the final layout
``LEVEL.pins``           pin order by edge
=======================  ==================================================

The ECO revision edits only the top, so its partition files are the base
revision's, byte for byte. The integration notes describe the pin-order
format, the abstract and the SDCs.

Sign-off
--------

The release runs (``make release``) apply the release bars to each
configuration after ``make signoff`` has recorded its figures in
runs/signoff.csv.

===============  ===========================  ================================
Configuration    Release run                  Sign-off run with ``--record``
===============  ===========================  ================================
lpm_bank         SIGNOFF PASS, 29 checks      SIGNOFF PASS, 28 checks
lpm_result       SIGNOFF PASS, 29 checks      SIGNOFF PASS, 28 checks
lpm_top          SIGNOFF PASS, 30 checks      SIGNOFF PASS, 29 checks
lpm_top_eco      SIGNOFF PASS, 31 checks      SIGNOFF PASS, 30 checks
===============  ===========================  ================================

The release runs add the record check, which compares each figure with
runs/signoff.csv. The project's own checks (flat timing, SLVT share,
utilization and channels, clock tree, ECO what-if, the ECO's pin order,
disturbance, flat timing and port registers), the scan shift simulation
through every chain, the four-state run and coverage passed on the same
build, and each failed on its broken input.

Known weaknesses
----------------

- **Route workaround in the ECO revision.** Besides the 202 nets of the
  moved bus and its repeaters, the ECO's global route stage takes the
  wires off the 1,400 signal nets that have a pin with an M2 bar in the
  bus's area, so that the detailed router routes them afresh. Without it
  the router stopped with DRT-1231 on pins of nets that no edit touched.
  This departs from routing only the moved nets. The cause, a router
  window that holds the contact on the bar and no access point, is a
  hypothesis that the router's own output has not shown.
- **Repeater selection by estimate.** The ECO's repeaters are chosen on a
  placement estimate taken 1.7 times, a ratio from an earlier route. The
  final stage reads the extracted slew of every result port and stops if
  one is over 320 ps, so the estimate never stands for the figure.
- **M7 over the banks.** OpenROAD's global router copies a block's M6
  obstruction onto M7 and halves a transition layer's capacity over a
  block, so the top routes almost nothing on M7 over the banks. The result
  partition's M5 over its SRAMs is cut by the same rule. Neither is needed
  by the present routes, and the workaround that was tried was not taken.
- **Port clock branch by instance name.** The top's fix stage finds the
  two clock gates and three flags of the port-register branch by their
  RTL instance names. A renamed instance stops the stage.
- **Shift mode in the ECO's final stage.** The ECO's final stage times the
  functional mode only, since a second SDC in one session adds to the
  first. The shift mode of the ECO revision is judged by sign-off alone.
- **Router rip-ups beside the bus.** Sign-off counts 1,714 nets rerouted
  in the ECO revision: the 202 moved, the 1,400 routed afresh and about
  110 that the detailed router took up on its own. One of those,
  ``counts0[24]``, came out over the slew limit and is mended by a faster
  threshold voltage on its driver, which sign-off counts as one resized
  cell.
- **The clean build was run in parts.** The partitions were built side by
  side, then the top, then the ECO revision, each by the committed make
  targets from an empty build folder. One ``make signoff`` runs the same
  parts one after another, and its length (about 9.3 hours) is the sum of
  the parts' times, not a measured run.
- **SRAM models.** The SRAMs have typical-only timing views and no power
  model beyond their Liberty, so paths through them, the power and the IR
  drop are estimates, as sign-off notes.
- **Resets and the command crossing.** The 1.0 RTL carries three faults
  that appear only across a core or ring reset, and the 1.0 layouts and
  hand-off sets hold them. The output data registers load the results of
  dropped lookups while ``out_valid`` is held low in a core reset. A core
  reset that begins within about 6 ns after a counter read's acknowledge
  leaves COUNTS0 and COUNTS1 holding bits 63:0 of the staged word. A
  command that waits out a core reset and then meets a ring reset can be
  executed as a write of target 0, index 0 with the staged word, so bank
  0, macro word 0, bucket 0 is overwritten with valid check bits and
  lookups that use it return wrong routes. The RTL in the tree is mended
  (the top's output gate, the update engine's capture and the ring node's
  command register), and every top revision is laid out again from it for
  release 1.1. Table software for the 1.0 hand-off can avoid the third
  fault by letting no ring reset follow a command accepted while the core
  is in reset, and by rewriting bank 0 bucket 0 after a ring reset that
  may have done so.
- **Hierarchical timing.** Sign-off times the top on the partitions'
  Liberty views. The views are written from the partitions' func SDC with
  its derates, so every arc carries the partition's late derate (1.05),
  and the top derates the arcs again (early 0.95): a path from a
  partition's output reads hold about a tenth of the partition's
  clock-to-output better at the top than in flat timing, and setup about
  5% of it worse. The project's flat timing check times every level's
  cells and wires together and is the reference for paths that cross a
  partition's edge. Writing the views without the derates would change
  every stage of the top, and has not been done.

Open items
----------

signoff/pending holds no row at this release.

Release 1.1 (in progress)
-------------------------

Release 1.1 carries the mended RTL of the top (see Known weaknesses,
Resets and the command crossing) in both revisions, laid out again from
the RTL with the ingress delay line held in region T0 (on the mended RTL
the global placer put it in the mouth of the bank-result channel, and the
global route then ran round the result partition), and adds the member seed to both, as two seed revisions made by
an ECO on their final databases (the specification's Member seed
section). It is not made yet. What stands is the patched RTL,
model and bench with their checks (runs/seed_bench.rst), the cone plan and
a trial of the edit stage on a stand-in database (runs/seed_eco.rst), the
seed revisions' sign-off configurations, and the make rules of their
stages, checks, hand-off sets and release runs. A first build of the ECO
seed revision, on the 1.0 layout, reached its final views and failed
sign-off (see below). The edit stage was changed, and both seed revisions
are to be made again on the mended base and ECO revisions, so none of
their sign-off figures exist yet, and no row stands for them in
signoff/pending yet.

Weaknesses found so far:

- The seed run reaches ECMP groups through VRF defaults only, and no run
  leaves a seed write in flight across a reset.
- A seed that reached the hash one cycle late would not be seen at the
  ports, since the write's own slot carries no lookup.
- The held route converged on the bank, where it added four
  corner-spacing markers that the router does not count, which the sign-off
  deck has not judged yet, and held clock nets lose their double-spacing
  rule toward the new wires. On the top's route database neither it nor a
  plain detailed route converged in 7 to 10 rounds: the new cells had been
  placed in the die's fullest routing tiles, under the result partition.
  The edit now moves new cells out of tiles over 60% full, which cost the
  new paths 24 ps of setup slack on the placement estimate (174.4 to
  150.0 ps), and the route stage runs a plain detailed route by default,
  which may rip up untouched nets (on the bank's trial 32, most of them
  clock nets); each such net is listed and counted by the disturbance
  check. The plain route of the moved placement on the top's route
  database reached zero violations in 13 rounds and 14,068 s at 4 threads,
  routing 425 nets beyond the edit again; the wires of that many untouched
  nets moved, though no instance did. That trial ran on a database before
  the top's finish stage, so its final stage stopped on the result ports'
  slew, which that stage's repeaters mend; the route of the seed revisions
  themselves has not run yet.
- After DRT-1231 the route stage dumps the router's workers over the pin's
  window and runs each alone. On the base's rebuilt final database the
  plain route stopped in round 2 on DRT-1231 at the SE pin of
  u_output/out_adjacency[103], a pin that the edit does not touch and the
  one that stopped the ECO revision's first attempts; the branch did not
  start then, since it looked for the pin in the router's Tcl error,
  which names only the code. It now reads the log, and a stub test shows
  it on that stop. The router's dump of that window, run alone, stops on
  the same pin: the worker ends at the gcell edge where the 1.0 wire meets
  the pin's M2 bar, west of every access point of the pin. The route
  stage now finds such wires by query before the router starts (a stretch
  of wire on a pin in a gcell that holds neither a preferred access point
  nor a via of the net on the pin) and routes their nets afresh on their
  guides, listed beyond the edit: 279 nets on the base seed revision, 288
  on the ECO seed revision. The query cannot read a pin's full set of
  access points from Tcl, so a via on the pin stands in for the ones that
  are not preferred; a stretch that meets a pin only at a non-preferred
  access point without a via there would be flagged, and one that the
  router would judge otherwise is not known to it.
- The first build of the ECO seed revision routed to zero violations but
  failed sign-off on three checks: frozen (the final stage's setup mend
  swapped the clock gate ``u_ingress/u_address_gate/u_icg`` to SLVT, since
  the failing path ended at its enable), electrical (46 to 76 pins over
  the 320 ps slew limit; the seeds' sixteen test-enable loads took the
  shared net to 453 ps) and slack (hold -37.8 ps at the FF corner on a
  seed's scan input). The edit stage had timed the new paths on ideal
  clocks, where that input showed +35.8 ps, and had checked no slew. The
  stages now time on propagated clocks, buffer the touched nets and the
  seeds' test enable, and leave clock cells alone; whether that is enough
  is known only from the rebuilt revisions' final stages.
- The edit's design repair works on the placement estimate with a margin
  of 20% under the slew limit, which the routed wires may still exceed:
  on the first build the estimate saw no slew over the limit where the
  routed revision had 108 pins over it. The estimate also puts 16 to 20
  pins of untouched 1.0 nets over the limit, which the extracted 1.0
  figures do not.
- 150 cells added leave room for about 59 resized cells under the
  disturbance check's 2% of the top's instances; the first build's final
  stage made 75 threshold-voltage swaps.
- The edit stage's closing line counts flip-flops, gates and ties only
  ("150 (16 flip-flops, 70 gates, 0 ties)"); its 64 buffers are listed
  in its report but not in that line.
- CI took 22 to 39 minutes on the machine of the 1.1 work (dry runs of
  21 and then 23 steps, all passing; on commits 3f16559 and 697eb85, 23
  and 22 minutes beside two 4- and 8-thread routes; on f36a12b, with the
  off-access test's two steps, 39 minutes beside two 8-thread routes and
  a sign-off run), over its 20-minute aim: the machine is slower, and the
  seed configuration's mutant run adds about five minutes.
- The cone plan's names for reused old gates rest on the database keeping
  the synthesized netlist's instance names. A gate that the flow removed or
  renamed stops the edit stage, which names it.
- The mended base revision's last build (SIGNOFF PASS with --record,
  runs/build_mended.rst) missed two of the project's own checks: the
  top's SLVT share was 38.6% against the 32% per level, nearly all of the
  excess being the SLVT-only hold buffers of its clock and route stages,
  and the flat timing check read hold -1.2 ps at FF on
  u_result/res_error_index[8] to u_output/last_index_q[8], a path that
  sign-off, on the partitions' views, passes (see Hierarchical timing).
  The trim stage now swaps those buffers to LVT and puts delay buffers on
  the partitions' outputs whose hold is short at a corrected derate; a
  trim stage of that form has run to its end once, on that build, with
  hold +0.8 ps and one pin over the slew limit, which its wider net
  selection now takes; in its present form it has not run to its end.
- The fix stage judges slew on the finish stage's extraction, before its
  reroutes; on the mended build its reroute left 41 scan-enable pins over
  the limit, which the trim stage mends after it. The trim stage's
  repeaters stand at their loads' centroid, with no check that the old
  net's remaining wire to the repeater is short.
- The off-access query (flow/common/off_access.tcl) flags 220 to 260
  nets on every routed top database here, each then routed afresh, which
  sets the length of each reroute more than its edits do.
