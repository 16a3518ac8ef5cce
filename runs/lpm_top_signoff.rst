lpm_top: first whole sign-off runs and the finish passes between them
======================================================================

Both runs are ``signoff run signoff/lpm_top.toml -j 8 --record`` on the
database in build/lpm_top. The first ran on the first route (record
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
whose abstract blocks M1 to M5, M7 reads free. The cause was not found. ``out_adjacency[22]`` then measures 8.1 kohm and 56 fF. The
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

Not done: an ECO stage on the routed database for the last hold endpoint
and the remaining slew pins, and a second detailed route with a wider
layer adjustment at T2's west edge.

Picture: lpm_top_route.png (third pass).
