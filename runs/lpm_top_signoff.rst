lpm_top: whole sign-off runs, the finish passes and the fix stage
==================================================================

The first two runs are ``signoff run signoff/lpm_top.toml -j 8 --record``
on the database in build/lpm_top; the third, fourth and fifth, on the fix
stage's database, are at the end, and the fifth (on commit 4e26c64) is the
one that the README's figures come from. The first ran on the first route (record
lpm_top_route.rst, commit f802c3c). The second ran on the third finish
pass, made by ``make gds-lpm_top routed-views-lpm_top NUM_CORES=8`` on
commit 6e4debb from the same route database. The figures below are from
the sign-off reports and the stage reports in build/lpm_top/reports.

First run
---------

20 checks passed. These failed: gatesim, power, ir, crossings, lvs, drc,
slack, electrical and levels.

=============  ==========================================================
Check          Cause
=============  ==========================================================
gatesim        Every test failed at the first ring request, which the
(power, ir)    netlist passed on unanswered. The bench wrote ``ring_node``
               and the other inputs only through its virtual interface,
               and Verilator did not evaluate the netlist's bit-select
               assignments behind those ports again. The RTL hides this.
               The bench now copies each step's values to the design's
               pins in the same process (tb/lpm_tb.sv).
crossings      217 unlisted crossings of the ring command handshake, and
               scan chain 27 ending on the first stage of the core reset
               synchronizer, which then fed ``scan_out[27]``.
lvs, drc       The top's stream left the partitions as empty cells.
               backend_gds.py now merges each partition's final GDS. Two
               router vias share a name with a different top via and are
               renamed after their block.
slack          Hold in the shift mode, ``core_rst_n`` and ``ring_rst_n``
               into their first synchronizer stages: -41.3 ps at SS,
               -31.3 ps at FF.
electrical     168 pins over the 320 ps slew limit at SS, all but a few
               of them result-bus ports, worst ``out_adjacency[22]`` at
               1.017 ns.
levels         lpm_result is not signed off.
=============  ==========================================================

The result bus
--------------

The output registers and their port buffers stand in T2 at the inner
corner, 181 um above their pins on the south edge. The global router finds
no room on M7 over the banks, so it takes the bus down the gcell columns at
the banks' edges on M3, and the detailed router into the channels. Its grid
reads every M7 track over a bank as used, although the bank's abstract
blocks only M1 to M6, and it still does with the top's M7 straps taken out
(a probe session on the clock-stage database). Over the result partition,
whose abstract blocks M1 to M5, M7 reads free. The cause, found later, is a rule of the router that copies a block's obstruction of M6 onto the top routing layer (lpm_top_m7.rst). ``out_adjacency[22]`` then measures 8.1 kohm and 56 fF. The
placement and route estimates, on M5's figures, read a third of that, so
no repair buffered the bus, and ``repair_design`` leaves nets that end on
a port in any case.

Finish passes
-------------

The finish stage now mends the chain end (the synchronizer stage trades
places with the flop before it, and both moved SI pins get two SLVT
buffers), puts six buffers after the port buffer of each reset input,
repairs hold at the output register with 15 ps more uncertainty (flat
timing read 12 ps worse there than the result partition's view), moves
SLVT cells with more than 60 ps of setup slack to LVT down to a 30% share,
gives each result port over the slew limit two repeaters in the nearest
bank channel, and runs ``repair_design`` on the rest.

=====================  ==============  ==============  ==============
Figure                 first route     second pass     third pass
=====================  ==============  ==============  ==============
router violations      0               0               0 (after 36
                                                       iterations)
final views, SS setup  +1.8 ps         +24.7 ps        +9.8 ps
final views, FF hold   +1.2 ps         -4.4 ps         -3.2 ps
pins over slew, FF     180             136             18
SLVT share (top)       35.1%           36.5%           29.1%
=====================  ==============  ==============  ==============

The second pass had no repeaters and ran the SLVT recovery after the
reroute, where the buffered nets' stale parasitics read setup 78 ps short,
so every swap was undone. Its hold miss was the moved chain end without a
buffer. The third pass's detailed route took 1 h 40 min; it stalled at 10
to 16 violations (shorts on M3 at the west edge of T2, beside the result
partition) for 15 iterations before it ended clean.

Second run
----------

``SIGNOFF FAIL lpm_top (not signed off): 26 passed; failed: slack,
electrical; open: levels``. gatesim (22 of 22), crossings, lvs, drc (0
judged markers; 383,276 lie in the 20 rules that stock blocks also break),
routing, power and ir pass. The run read the pending rows of the commit
before this record, so slack and electrical show as failed, not open.
levels is open because lpm_result's own run is. The two timing checks
miss by little:

- slack: hold at FF, one endpoint in both modes,
  ``u_output/last_index_q[7]`` to ``u_update/data_q[28]/SI``, -3.2 ps.
  This is a scan path whose hold the repair on the pre-route parasitics
  read as met.
- electrical: 5 pins over at SS and 17 at FF. ``out_tag[15]`` reads
  560 ps at SS, ``out_tag[11]`` 503 ps; the rest at FF are 12 scan-enable
  pins of the ingress delay line up to 332 ps and a repair buffer's input
  at 374 ps.

Project checks on the same database (checks/run.sh): slvt_share and
utilization pass; clock_tree fails at lpm_bank (port registers 36.1 ps
from their own mean at SS) and at the top; flat_timing fails with setup
-16.6 ps from ``scan_in[18]`` into bank 3 and hold -3.2 ps; eco_whatif now
meets setup with the ECO revision's 550 ps in and 500 ps out (+66.4 ps in,
+30.9 ps out at SS) and fails only on the same -3.2 ps hold. The scan
shift simulation passes every chain of the routed top (35 chains).

The fix stage below answers the hold endpoint and the slew pins. Not
done: a second detailed route with a wider layer adjustment at T2's west
edge.

Picture of the finish stage's third pass: not kept; lpm_top_route.png
is now the fix stage's (fifth pass).

Eco stage
---------

The fix stage (flow/lpm_top/fix.tcl, code in flow/common/backend_fix.tcl)
edits the finish stage's final database on that stage's extraction, routes
the edited nets again with every other cell held in place, fills, and
writes 7_fix.odb and its DEF. The top is timed there, as in every top
stage, on the partitions' finish-stage views (views/); sign-off reads
lpm_result's final views (final_views/), written from its own fix stage.
Each pass is ``make final-views-lpm_top gds-lpm_top NUM_CORES=8``; every
detailed route of the stage first reroutes the whole top (455 to 1,058
violations in its first iteration, away from the edits), then converges.

==========================  ===============  ===============  ===============
Figure                      first pass       second pass      third pass
                            (76addcf)        (5b297c2)        (315f828)
==========================  ===============  ===============  ===============
hold buffers                2 (under 1 ps)   10 (under 3 ps)  10 (under 3 ps)
slew edits                  8 port           8 port           8 port
                            repeaters, 1     repeaters, 1     repeaters, 1
                            corner           corner           corner
                            repeater, 1      repeater, 4      repeater, 2
                            clone at its     clones half      clones beside
                            loads            way, 3 buffers   the driver,
                                             beside weak      1 inverter to
                                             drivers, 1       SLVT
                                             corner repeater
setup path repeater         1                1                none
router violations           0                1 (M6 short at   0
                                             bank 0)
setup, SS (fix report)      +13.8 ps         +9.5 ps          +18.3 ps
hold (fix report)           -0.0 ps          +1.9 ps          +2.0 ps
pins over the slew limit    2                1                0
==========================  ===============  ===============  ===============

First pass: a sign-off probe (``signoff run --only slack,electrical`` on a
copy of its database, with a scratch configuration naming the copy) read
hold -0.2 ps at SS on ``scan_in[29]`` into
``u_ingress/g_delay[7].stage_q[60]/SI``, which the pass had left at
+1.4 ps, over its 1 ps margin; and two slew pins: the clone's input,
325 ps at FF (the clone stood at its loads, 40 um from its input's
driver), and ``u_bank0/slot_index[6]``, 323 ps at SS, driven by one INVx1
and at 319.6 ps before the reroute. Setup +13.8 ps.

Second pass: while it was written, ``remove_buffers`` on a trial hold
buffer was seen to take out the path's own hold buffers as well (-28.6 ps
in the session); a trial buffer now comes out by reconnecting its loads,
and the cut net keeps its name and parasitics. The pass mended every net
with a load over 305 ps. Its route ended with one short, the new buffer's
wire into bank 0's M6 obstruction, and one clone input at 322.9 ps; the
repeater on the worst setup path's wire round the notch gained 2.6 ps.

Third pass: only nets over 315 ps were mended, since nets under it had
kept their slew through the first pass's reroute. Two scan-enable drivers
were cloned with the clone beside the driver, and the INVx1 into bank 0
was swapped to its SLVT twin, which needs no new wire. Its route ended
clean after 25 minutes of iterations.

Third run
---------

``signoff run -j 14 --record signoff/lpm_top.toml`` on the third pass,
with the top's pending rows removed: ``SIGNOFF PASS lpm_top: 29 passed``.
Setup +18.3 ps at SS (``scan_in[18]`` into ``u_bank3/scan_in[3]``), hold
+1.96 ps (``scan_in[31]`` into ``u_update/flip_bit_q[2]/SI``), worst slew
317 ps at SS, 0 router violations, drc (258 rules) and lvs pass on the
merged stream, ``levels`` passes on lpm_bank's and lpm_result's own
``SIGNOFF PASS``. Power 110.3 mW.

Project checks on the final databases (checks/run.sh, same commit):
slvt_share (top 29.1%, chip 18.5%), utilization and eco_whatif pass; the
ECO revision's port delays meet setup on the routed base (+66.4 ps in,
+30.8 ps out at SS) and hold +2.0 ps. flat_timing fails: setup -8.0 ps
from ``scan_in[18]`` into bank 3's scan input in the functional mode, and
hold -2.1 ps at FF from ``u_result/res_adjacency[110]`` into
``u_output/out_adjacency[110]/D``, a path that sign-off, on the result's
timing view, meets. clock_tree fails as before (lpm_bank 36.1 ps; the top
74.5 ps when partition scan registers count as port registers; u_result
71.4 ps from the top's mean against 70). The flat session's 502 drivers
without parasitics were traced in a probe session at SS (not a committed
check): every one drives no load; they are the clock trees' dummy loads
and unused outputs, so every loaded net is annotated. The scan shift
simulation passes
all 35 chains of the final top netlist and fails on a broken copy, and
passes the result's 6 chains.

``checks/run.sh --bad`` with the final views apart: each of the five
checks fails on its broken input, as it must. ``make final-views-lpm_top
gds-lpm_top`` and the same for lpm_bank then report every stage up to
date on the committed flow.

Fourth pass: port branch
------------------------

Design review item R5 asks for the ingress and output registers on a
balanced clock branch of their own. The tree builder had hung the ingress
gate (200 registers), the output gate (145) and the plain ``in_ready``,
ingress valid and ``out_valid`` registers on leaves of the top's register
tree, which put the ingress registers at 507.1 ps and the output registers
at 533.2 ps at SS, against a register mean of 518.6 ps (finish stage's
extraction). The pass, on commit 5dbf0d8 (reverted since), moved them to
a branch of their own on the routed database (flow/lpm_top/port_branch.tcl
of that commit), in three steps inside the fix stage:

- build: the branch leaves the tree at the end of the root delay that all
  top registers share, with one buffer of its own, then chains of 5 and 7
  buffers to the output and ingress gates, and chains of 6 and 5 from each
  gate's feed to its plain registers (24 buffers). One leaf buffer left
  without loads was removed. Every chain was sized on the clock stage's
  wire estimate to within 5 ps of its target.
- route and extract: 0 router violations. On the extraction the output
  gate's registers came out 28.0 ps late and its plain register 18.9 ps
  late; the estimate had put the old tree's two gates 3 ps apart where
  the extraction read 26.
- trim: stages swapped to SLVT from the last one back, which keeps every
  footprint and wire: output 28.0 to 4.3 ps off the mean (5 stages),
  ingress 5.0 to -0.8 ps (2), output plain register 18.9 to 0.9 ps (6),
  ingress plain registers -0.8 ps (none).

The other edits of the stage were judged on the branch's extraction.
The branch cost hold in u_ingress: the paths from the ingress registers to
the slot and delay registers lost the common clock path below the root
delay, and 27 hold buffers went in (10 in the third pass), the worst at
-7.4 ps. The repeaters on ``scan_in[18]``'s net round the notch went from
RVT to LVT (flat timing read -8.0 ps there; a trial on the third pass's
database gained 47 ps).

The first attempt stopped after the branch was routed, on the first
buffer insertion: ``[ERROR EST-0104] inconsistent parasitics state``. The
wire estimate that had built the branch had seen the trim's swaps since;
it was then made once more, and the extraction read again, before the
next edit. The second attempt ran through with 0 router violations and read
hold -0.6 ps at FF at its end (``u_ingress/ingress_vrf_q[4]`` to
``u_ingress/default_address[4]/D``, through two cells, after the buffer
pass had judged it on the branch's extraction). The stage then ended with
a hold trim by threshold voltage on its final extraction
(flow/lpm_top/fix_vt.tcl of that commit), to 2 ps with 50 ps of setup through each
swapped cell: two steps of the AO21 on that path, two hold buffers to RVT
and three launching registers to RVT.

Fourth run
----------

``signoff run -j 12 --record signoff/lpm_top.toml`` on the fourth pass,
made by ``make fix-lpm_top NUM_CORES=8`` and then ``make final-views-lpm_top
gds-lpm_top NUM_CORES=8`` on commit 5dbf0d8: ``SIGNOFF FAIL lpm_top: 26
passed; failed: routing, drc, lvs``. Timing, clocks and power passed:

==============================  ======================  ======================
Figure                          third pass (315f828)    fourth pass (5dbf0d8)
==============================  ======================  ======================
setup, SS (sign-off)            +18.3 ps                +58.9 ps
hold (sign-off)                 +1.96 ps                +2.2 ps
port registers about the mean   29.8 ps SS, 23.8 FF     20.6 ps SS, 15.5 FF
new cells in the fix stage      21                      38 + 24 branch buffers
hold buffers                    10                      27
flat timing, setup / hold       -8.0 / -2.1 ps          +7.6 / +1.5 ps
ECO what-if, in / out           +66.4 / +30.8 ps        +78.6 / +44.8 ps
own clock_tree check, top       74.5 ps                 62.2 ps
u_result from the top's mean    71.4 ps (fails 70)      58.4 ps (passes)
==============================  ======================  ======================

The failures::

  fail rules/Min_Area/M2: 8115 in .../routing/violations.txt
  note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
  fail rule/V1.M2.EN.2: 7088 of 'enclosure of V1 by M2 on one side : 5nm'
  fail gds/wires: 1 wires, vias or pins of the database are missing from the GDS: on M2 at 80.934 188.613 um

Cause: the hold trim ran after the stage's extraction and wrote 7_fix.odb
and its DEF again, and extraction had dropped the router's patches from
the database in memory. The Vt swaps themselves change no wire. Fix for the
next pass: write the trim's swaps onto the database and DEF that the stage
saved before extraction, not the one in memory.

The register mean of the top fell from 518.5 to 505.6 ps at SS over the
pass, and the branch followed it, since the trim aims at the mean on the
branch's own extraction. Project checks on that pass's final databases
(checks/run.sh): flat_timing passed (setup +7.6 ps inside u_result, hold
+1.5 ps at FF); slvt_share (top 29.1%), utilization and eco_whatif passed;
clock_tree failed on lpm_bank (36.1 ps) and on the top's 414 port
registers with the partitions' scan registers (62.2 ps). The scan shift
simulation passed all 35 chains of that top netlist.

The pass was reverted (commit 118db2b), and build/lpm_top held the third
pass's fix-stage database, final views and stream again, copied back from a
copy taken before the pass, until the fifth pass below.

Fifth pass: the trim on the saved database
------------------------------------------

Commit 4e26c64 applies the fourth pass's stage again with one change:
``fix_hold_vt`` returns its swaps, and ``fix_write_swaps``
(flow/lpm_top/fix_vt.tcl) reads the database that ``fix_close`` saved
before the extraction into a database of its own, swaps the masters
there, and writes it and its DEF back. The stage's session is never saved
after its extraction. A trial on a copy changed only the swapped
components' lines of the DEF, and a swap that names a missing instance
stopped it with an error.

Before the stage ran, the fourth pass's seven swaps were written the same
way onto a copy of its second attempt's database, which still held the
router's patches, and that copy was streamed and judged by sign-off's
routing, drc and lvs checks alone (``--only``, no sign-off): all three
passed.

``make fix-lpm_top NUM_CORES=8`` then took 107 minutes. Every decision
that the stage logs matched the fourth pass: the branch's chains and
trims, 27 hold buffers, 38 new cells, the router's violation counts
iteration by iteration in both routes, down to 0, and the same seven
swaps. The DEF that it wrote is the preview's, byte for byte; it holds
18,763 patch rectangles, where the fourth pass's held 9. The stage's own
report: setup +60.9 ps, hold -0.6 ps at FF before the trim and +2.2 ps
after it, 0 pins over the slew limit. Picture: lpm_top_route.png (this
pass); excerpt: lpm_top_route.txt.

Fifth run
---------

``make final-views-lpm_top gds-lpm_top NUM_CORES=8`` on commit 4e26c64,
then ``signoff run -j 11 --record signoff/lpm_top.toml``: ``SIGNOFF PASS
lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults,
record``, in 21 minutes. Setup +58.9 ps at SS and hold +2.23 ps at FF
(slack check), routing, drc (3 of 3 items, 304 windows) and lvs pass,
power 110.5 mW.

==============================  ======================  ======================
Figure                          third pass (315f828)    fifth pass (4e26c64)
==============================  ======================  ======================
setup, SS (sign-off)            +18.3 ps                +58.9 ps
hold (sign-off)                 +1.96 ps                +2.23 ps
port registers about the mean   29.8 ps SS, 23.8 FF     20.6 ps SS, 15.5 FF
new cells in the fix stage      21                      38 + 24 branch buffers
hold buffers                    10                      27
flat timing, setup / hold       -8.0 / -2.1 ps          +7.6 / +1.5 ps
ECO what-if, in / out           +66.4 / +30.8 ps        +78.6 / +44.8 ps
own clock_tree check, top       74.5 ps                 62.2 ps
u_result from the top's mean    71.4 ps (fails 70)      58.4 ps (passes)
==============================  ======================  ======================

Project checks on the fifth pass's final databases (checks/run.sh, all
five): flat_timing passes (setup +7.6 ps at SS inside u_result, from
``u_result/stage11_hash[8]`` to ``u_result/stage12_scaled[8]/D``; hold
+1.5 ps at FF); slvt_share passes (top 29.1%, chip 18.5%); utilization
passes; eco_whatif passes (+78.6 ps in, worst from ``in_valid`` to the
ingress clock gate's enable; +44.8 ps out; hold +2.2 ps). clock_tree
fails on lpm_bank (36.1 ps, unchanged) and on the top's 414 port
registers, the partitions' scan registers among them, at every corner
(62.2 ps SS, 51.9 ps FF, 52.5 ps TT); the top's own 1,555 registers span
481.6 to 565.8 ps at SS, mean 505.6 ps, and every partition's mean stands
within the 70 ps level budget of it (u_bank0 55.2 ps, u_bank1 31.3,
u_bank2 40.6, u_bank3 10.2, u_result 58.4). The scan shift simulation
passes all 35 chains of the final top netlist.

Sixth run: on the bank's fix-stage views
----------------------------------

The bank's fix stage (commit 9495eec, lpm_bank_route.rst) changed the
bank's stream, netlist and timing views; the top's configuration now reads
the bank's final views. ``make gds-lpm_top`` merged the new bank stream
(every other top stage was up to date), then ``signoff run -j 12 --record
signoff/lpm_top.toml``: ``SIGNOFF PASS lpm_top: 29 passed; not applicable:
frozen, antenna, rebuilt, faults, record``. Setup +56.6 ps at SS (+58.9 on
the bank's finish views), hold +2.23 ps, power 110.5 mW, routing, drc and
lvs pass, ``levels`` passes on the bank's and the result's own ``SIGNOFF
PASS``.

Project checks on these databases (checks/run.sh, all five): flat_timing
passes (setup +7.6 ps, hold +1.5 ps), slvt_share (chip 18.6%),
utilization and eco_whatif (+78.6 ps in, +44.8 ps out, hold +2.2 ps) pass.
clock_tree passes every partition at every corner (lpm_bank 23.4 ps at SS)
and fails only the top's 414 port registers with the partitions' scan
registers (62.1 ps SS, 48.7 FF, 46.3 TT; signoff/pending). The check's
report, which now lists the port registers by the level that holds them,
shows where the miss lies at SS:

==========  ==========  ======================
Level       registers   from the mean of 414
==========  ==========  ======================
lpm_top     362         -14.7 to +22.8 ps
u_bank0     10          -57.6 to -30.1 ps
u_bank1     10          -33.7 to -6.2 ps
u_bank2     10          -43.1 to -15.5 ps
u_bank3     10          +7.8 to +35.3 ps
u_result    12          -62.1 to -40.3 ps
==========  ==========  ======================

The partition registers are those that the top's scan ports reach without a
top register between, clocked at their partition's insertion delay. The scan shift
simulation passes all 35 chains of the top. ``checks/run.sh --bad`` on
these databases: each of the five checks fails on its broken input, as it
must.
