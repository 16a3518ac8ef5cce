Clean build: make signoff from an empty build folder
=====================================================

Every level was built again from an empty build folder (a fresh folder
under /var/cache, linked as build/) by the committed flow, at the thread
counts that the Makefile pins (bank and result 4, top 8). The run started
on commit cef6830, the first with the pinned counts, the fix stage's new
name and the bank's fix edits found by query. No stage script that the
partitions read changed after it, so their stages stand as built. The
partitions were built side by side (``make routed-views-LEVEL gds-LEVEL
final-views-LEVEL``), each level's sign-off target ran on the result, and
the top was started once both partitions' routed views were written.

Partitions
----------

Both partitions came out identical to the stage-by-stage build whose
figures the README gave: every figure that sign-off wrote to
runs/signoff.csv with ``--record`` is unchanged, and the fix stages made the
same edits.

.. code-block:: text

   SIGNOFF PASS lpm_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS lpm_result: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The 28th check is ``goals``, which now holds the outline at RTL freeze
(die_area_um2: bank 13,518.4 against 13,520 um2, result 19,002.5 against
19,005 um2).

The bank's fix stage selected its own edits from the finish stage's
extraction, and they are the ones that the earlier probe had chosen by
hand:

.. code-block:: text

   fix: 174 port registers, mean 225.0 ps at SS, 10 more than 25.0 ps late, 0 more than 30 ps early
   fix: after the swaps, port registers within 24.3 ps of their mean 224.3 ps at SS
   fix: hold1898 removed before u_slot/chip_enable[1]$_SDFF_PN0_/D: hold 13.1 ps less 10.6 ps
   fix: hold1760 removed before u_slot/write_enable[1]$_SDFF_PN0_/D: hold 14.5 ps less 10.3 ps
   fix: hold2513 removed before u_slot/write_enable[3]$_SDFF_PN0_/D: hold 16.1 ps less 9.1 ps

Five clock buffers and the ten registers went to SLVT. The result
partition's fix stage cloned the driver of its one wide net over the slew
limit (``net1844``, 128 loads).

==============================  ==========  ==========
Figure                          lpm_bank    lpm_result
==============================  ==========  ==========
setup, sign-off (SS)            +2.4 ps     +7.64 ps
hold, sign-off                  +1.59 ps    +0.78 ps
power, sign-off                 18.8 mW     27.6 mW
port registers, own check (SS)  23.6 ps     21.8 ps
SLVT share                      13.3%       26.1%
scan chains (simulation)        5 of 5      6 of 6
build time, all stages          37 min      69 min
==============================  ==========  ==========

The port-register figures are the clock tree check's, which now bounds only
the registers behind the functional ports (174 in the bank, where the scan
ports are left out, against 176 before). Each scan run also failed on its
broken copy, as it must.

Top
---

The top was built on the partitions' routed views at 8 threads. Its fix
stage was stopped at the end of one session and ran again from the start
on commit df51971, with the scan-input query of a7866de. The stages
before it read the same scripts on both commits. Sign-off, the scan run and the checks ran on commit 7cd9725. Its
finish stage's database is the stage-by-stage build's, byte for byte in
its DEF. The fix stage then ran from that database (setup +9.7 ps and
hold -3.2 ps after the SLVT mend) and closed it:

.. code-block:: text

   fix: before the edits, setup 9.7 ps, hold -3.2 ps, 17 pins over the slew limit
   fix: branch routed, setup 25.4 ps, hold -7.4 ps, 18 pins over the slew limit
   fix: 18 pins over the slew limit, 1 nets repeated, 3 mended
   fix: setup from scan_in[18] 25.4 ps
   fix: 1 scan input paths under 30 ps of setup, 4 repeaters to LVT
   fix: 38 new cells, 36 nets unrouted for the reroute
   fix: 0 router violations
   fix: after the reroute, setup 60.9 ps, hold -0.6 ps, 0 pins over the slew limit
   fix: 7 swaps written to 7_fix.odb and its DEF
   fix: closing figures, setup 59.3 ps, hold 2.2 ps, 0 pins over the slew limit

Between its two routes the stage put 27 hold buffers on the port
registers that the new branch had moved, cloned the drivers of two wide
nets and repeated one long net. The scan-input query selected the one
path that the earlier hand edit had named. After the reroute, seven
threshold-voltage swaps took hold from -0.6 ps to +2.2 ps.

.. code-block:: text

   SIGNOFF PASS lpm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every figure that ``--record`` wrote for the top equals the stage-by-stage
build's, so runs/signoff.csv did not change. The worst paths are in
runs/lpm_top_paths.txt (``make paths-lpm_top``), and the picture of the
routed top is runs/lpm_top_final.png (``make pictures-lpm_top``).

===================================  ==========================================
Figure (sign-off, lpm_top)           Clean build
===================================  ==========================================
setup, func, SS / TT / FF            +56.6 / +154.1 / +216.9 ps
hold, func, SS / TT / FF             +3.2 / +5.6 / +2.2 ps
setup, shift, SS                     +666.0 ps
power (TT, workload)                 110.5 mW, of which macros 106.2 mW
static IR drop                       1.105% against 1.2%
DRC violations, router violations    0, 0
placed cells, utilization            10,689, 49.8%
wire length                          293,362 um
===================================  ==========================================

The project's own checks then ran on the rebuilt views of every level, and
each failed on its broken input, as it must:

.. code-block:: text

   PASS flat_timing: slow setup wns 7.6 ps tns 0.0 ps, worst path from u_result/stage11_hash[8]$_DFF_P_/QN to u_result/stage12_scaled[8]$_DFF_P_/D; fast hold wns 1.5 ps tns 0.0 ps
   PASS slvt_share: lpm_bank 13.3%, lpm_result 26.1%, lpm_top 29.1%, chip 10439 SLVT of 56075 cells, 18.6%, limit 32.0%
   PASS utilization: lpm_bank start utilization 52.0%, lpm_result 51.9%, target 52.0% within 1.0 point
   PASS clock_tree: lpm_top slow core_clk port registers (348) within 14.3 ps of their mean 503.9, limit 30.0
   PASS eco_whatif: slow setup inputs wns 78.6 ps, slow setup outputs wns 44.8 ps, fast hold all wns 2.2 ps

At the top the clock_tree check reads 14.3, 14.9 and 14.8 ps for core_clk
(SS, FF, TT) and 25.8, 20.4 and 22.5 ps for ring_clk, so its pending row
was removed. The scan simulation shifted through all 35 chains of the
top's final netlist (7,679 flops, 592 shift cycles) and failed on its
broken copy (chains 26 and 27). The four-state run and coverage passed.

Release runs
------------

With the record written, ``signoff run --release`` ran on each
configuration in a folder of its own, as ``make release`` runs it:

.. code-block:: text

   SIGNOFF PASS lpm_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_result: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lpm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS lpm_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

The partitions' release runs were made on commit df51971, the top's on
6c631c9 and the ECO revision's on 5aef651, on the build that the sections
above describe.

Wall time
---------

Stage times are those that ``flow/common/stage.sh`` printed. The bank and
the result partition were built side by side at 4 threads each, and the
top after them at 8. Sign-off ran with 6 jobs.

==============================  =========  ===========  =========
Stage                           lpm_bank   lpm_result   lpm_top
==============================  =========  ===========  =========
synth                           38 s       30 s         31 s
floorplan, pdn                  40 s       42 s         159 s
gplace, place                   73 s       173 s        323 s
cts                             53 s       57 s         106 s
route                           708 s      1,556 s      4,562 s
finish                          737 s      1,051 s      5,185 s
routed views                    49 s       64 s         -
fix                             495 s      1,122 s      6,085 s
GDS, final views                50 s       57 s         191 s
**build**                       **37 min** **69 min**   **278 min**
sign-off run                    10 min     8 min        25 min
scan, own checks                2 min      2 min        14 min
==============================  =========  ===========  =========

The partitions overlap, so the base takes about 70 minutes for them and
about 5.3 hours for the top with its sign-off and checks, 6.5 hours in
all. Route, finish and fix of the top are 4.4 hours of that. The router
runs over the whole top four times (once in route and finish, twice in
fix), and the reroutes in finish and fix spend most of their time on a
die where few nets changed. An incremental route that sweeps only the edited
windows, or one finish-and-fix session in place of two, would shorten it
most.
