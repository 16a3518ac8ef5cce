Runs
====

Every run that decided something has a row here and a short record beside
this file. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and
30 ps of setup uncertainty, hold at the fast corner with 8 ps. Figures that
rest on the SRAMs' typical-only timing views are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - first synthesis
     - all
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
     - first_synthesis.rst
   * - bank placed
     - lpm_bank
     - detailed placement
     - +17.9
     - 0
     - not timed
     - 0
     - 
     - 1,128
     - lpm_bank_place.txt
   * - result placed
     - lpm_result
     - detailed placement
     - +7.8
     - 0
     - not timed
     - 0
     - 
     - 1,139
     - lpm_result_place.txt
   * - top placed
     - lpm_top
     - detailed placement
     - +20.8
     - 0
     - not timed
     - not judged
     - 
     - 1,383
     - lpm_top_place.txt
   * - bank routed
     - lpm_bank
     - GDS, partial sign-off
     - +1.2
     - 0
     - +2.9
     - 0
     - 0 judged
     - 1,311
     - lpm_bank_route.rst

   * - result clock tree and route
     - lpm_result
     - global route, crashed in hold repair
     - -181
     - 
     - -188
     - 0
     - 
     - 
     - lpm_result_route.rst
   * - bank sign-off
     - lpm_bank
     - GDS, whole sign-off run, SIGNOFF PASS
     - +1.8
     - 0
     - +2.3
     - 0
     - 0 judged
     - 1,251
     - lpm_bank_signoff.txt

   * - bank rebuilt by make
     - lpm_bank
     - GDS, whole sign-off
     - +1.2
     - 0
     - +2.4
     - 0
     - 0
     - not taken
     - lpm_bank_route.txt
   * - bank fix
     - lpm_bank
     - GDS and final views, whole sign-off (SIGNOFF PASS, 27 checks), port registers 23.4 ps from their mean
     - +2.4
     - 0
     - +1.6
     - 0
     - 0 (router), drc passes
     - 1,254
     - lpm_bank_route.rst
   * - result second pass
     - lpm_result
     - GDS, whole sign-off (FAIL)
     - +0.2
     - 0
     - -11.9
     - 0
     - 0
     - not taken
     - lpm_result_route.rst
   * - top clock tree
     - lpm_top
     - clock tree (route stage stopped in legalization)
     - +12.6
     - 0
     - +4.7
     - 0 (at global route)
     - 
     - 
     - pending row lpm_top
   * - top first route
     - lpm_top
     - GDS and views; no sign-off run
     - +1.8
     - 0
     - +0.9
     - 0
     - 0 (router)
     - not taken
     - lpm_top_route.rst
   * - result third pass
     - lpm_result
     - GDS, whole sign-off (FAIL on electrical only)
     - +7.9
     - 0
     - +1.9
     - 0
     - 0
     - not taken
     - lpm_result_route.rst
   * - top first sign-off run
     - lpm_top
     - whole sign-off of the first route (FAIL: gatesim, crossings, lvs, drc, slack, electrical, levels)
     - +1.8
     - 0
     - -41.3 (shift, SS)
     - 0
     - not traced (partitions missing from the stream)
     - 1,634 (top's own cells)
     - lpm_top_signoff.rst
   * - top finish, second pass
     - lpm_top
     - GDS and views; no sign-off run
     - +24.7
     - 0
     - -4.4
     - 0
     - 0 (router)
     - not taken
     - lpm_top_signoff.rst
   * - top finish, third pass
     - lpm_top
     - GDS and views, whole sign-off (FAIL: slack, electrical; levels open)
     - +9.8
     - 0
     - -3.2
     - 0
     - 0 judged (383,276 markers in 20 rules that stock blocks break, not judged)
     - 1,697 (top's own cells)
     - lpm_top_signoff.rst
   * - result fix stage
     - lpm_result
     - GDS and final views, whole sign-off (SIGNOFF PASS, 27 checks)
     - +7.6
     - 0
     - +0.8
     - 0
     - 0 (router), drc passes
     - not taken
     - lpm_result_route.rst
   * - top fix, first pass
     - lpm_top
     - GDS and views; sign-off probe of slack and electrical (hold -0.2 ps at SS, 2 slew pins)
     - +13.8
     - 0
     - -0.2 (SS)
     - 0
     - 0 (router)
     - not taken
     - lpm_top_signoff.rst
   * - top fix, second pass
     - lpm_top
     - GDS, no sign-off run (1 router short, 1 slew pin)
     - +9.5
     - 0
     - +1.9
     - 0
     - 1 (router)
     - not taken
     - lpm_top_signoff.rst
   * - top fix, third pass
     - lpm_top
     - GDS and final views, whole sign-off (SIGNOFF PASS, 29 checks)
     - +18.3
     - 0
     - +2.0
     - 0
     - 0 (router), drc passes (258 rules)
     - 1,700 (top's own cells)
     - lpm_top_signoff.rst
   * - top fix, fourth pass, first attempt
     - lpm_top
     - stopped after the port branch was routed (EST-0104 at the first hold buffer)
     - +25.4
     - 0
     - -7.4
     - 0
     - 0 (router, branch route)
     - not taken
     - lpm_top_signoff.rst
   * - top fix, fourth pass, second attempt
     - lpm_top
     - fix stage to its end; sign-off probe of slack, electrical and clocks after a scratch hold trim
     - +60.9
     - 0
     - -0.6
     - 0
     - 0 (router)
     - not taken
     - lpm_top_signoff.rst
   * - top fix, fourth pass
     - lpm_top
     - GDS and final views, whole sign-off: SIGNOFF FAIL on routing, drc and lvs (patches lost at the trim's save); reverted
     - +58.9
     - 0
     - +2.2
     - 0
     - 0 (router); sign-off: 8,115 M2 Min_Area, 7,088 V1.M2.EN.2, 1 wire missing from the stream
     - not taken
     - lpm_top_signoff.rst
   * - top fix, fifth pass
     - lpm_top
     - GDS and final views, whole sign-off (SIGNOFF PASS, 29 checks), port branch (R5) in place
     - +58.9
     - 0
     - +2.2
     - 0
     - 0 (router), drc passes
     - 1,706 (top's own cells)
     - lpm_top_signoff.rst
   * - top sign-off on the bank's fix-stage views
     - lpm_top
     - whole sign-off (SIGNOFF PASS, 29 checks) of the fifth pass with the bank's fix-stage stream and views
     - +56.6
     - 0
     - +2.2
     - 0
     - 0 (router), drc passes
     - 1,706 (top's own cells)
     - lpm_top_signoff.rst
   * - M7 over the banks, global route probes
     - lpm_top
     - global route only, on copies of the clock-tree and route databases of commit 634dad4
     - 
     - 
     - 
     - 0
     - 
     - 
     - lpm_top_m7.rst
   * - clean build, bank
     - lpm_bank
     - make from an empty build folder to GDS and final views, whole sign-off (SIGNOFF PASS, 28 checks), release run (29)
     - +2.4
     - 0
     - +1.6
     - 0
     - 0 (router), drc passes
     - 1,254
     - clean_signoff.rst
   * - clean build, result
     - lpm_result
     - as for the bank (SIGNOFF PASS, 28 checks), release run (29)
     - +7.6
     - 0
     - +0.8
     - 0
     - 0 (router), drc passes
     - 1,527
     - clean_signoff.rst
   * - clean build, top
     - lpm_top
     - as for the bank (SIGNOFF PASS, 29 checks), scan through 35 chains, own checks across the levels
     - +56.6
     - 0
     - +2.2
     - 0
     - 0 (router), drc passes
     - 1,706 (top's own cells)
     - clean_signoff.rst
   * - ECO run B2, previous base
     - lpm_top (ECO)
     - route to zero violations, final stage, whole sign-off: SIGNOFF FAIL on the repeaters' netlist (loops), layout checks pass
     - +56.8 (stage)
     - 0
     - +1.9 (stage)
     - 0
     - 0 (router), drc passes
     - 1,683
     - lpm_top_eco.rst
   * - rebuild, bank (new machine)
     - lpm_bank
     - whole sign-off, not recorded: SIGNOFF PASS, 29 checks, the 1.0 figures
     - +2.4
     - 0
     - +1.6
     - 0
     - 0 (router), drc passes
     - 1,254
     - README (release 1.1)
   * - seed edit trial, top clock stage
     - lpm_top (seed)
     - edit stage only; frozen, equiv, structure, rtl, gatesim, size pass; crossings fails on the start's chain 27 end
     - +178.3 (new paths, est.)
     - 
     - +38.6 (new paths, est.)
     - 
     - 
     - 
     - seed_eco.rst
   * - held route trial, bank
     - lpm_bank
     - 53 nets routed with every other wire held
     - 
     - 
     - 
     - 
     - 0 (router), 4 new check_drc markers
     - 
     - seed_eco.rst
   * - 1.1 build, bank
     - lpm_bank
     - whole sign-off with --record (28 checks) and --release (29): SIGNOFF PASS, the 1.0 figures
     - +2.4
     - 0
     - +1.6
     - 0
     - 0 (router), drc passes
     - 1,254
     - build_1_1.rst
   * - 1.1 build, result
     - lpm_result
     - whole sign-off with --record (28 checks) and --release (29): SIGNOFF PASS, the 1.0 figures
     - +7.6
     - 0
     - +0.8
     - 0
     - 0 (router), drc passes
     - 1,527
     - build_1_1.rst
   * - 1.1 build, top
     - lpm_top
     - route stage (3.35 h); every stage report equals 1.0's
     - -23.8 (route repaired, est.)
     - -23.8
     - +10.0
     - 0
     - 0 (router)
     - 
     - build_1_1.rst
   * - seed edit trial, top route stage
     - lpm_top (seed)
     - edit stage passes the register comparison; held route does not converge (143 violations after 15 rounds)
     - +57.4 (placement est.)
     - 
     - +10.2 (placement est.)
     - 
     - 
     - 
     - seed_eco.rst
   * - 1.1 build, top final and release sign-off
     - lpm_top
     - fix stage, GDS, final views; SIGNOFF PASS with --release (30 checks)
     - +56.6
     - 0
     - +2.2
     - 0
     - 0 (router), drc passes
     - 
     - build_1_1.rst
   * - 1.1 build, ECO revision
     - lpm_top (ECO)
     - route 27 rounds to 0, final stage on 1.0's figures, GDS, final views; SIGNOFF PASS with --release (31 checks)
     - +57.2
     - 0
     - +1.9
     - 0
     - 0 (router)
     - 
     - build_1_1.rst
   * - seed base, first build
     - lpm_top (seed)
     - plain route stopped by DRT-1231 in round 2; with the off-access nets routed afresh, 8 violations after round 10, stopped by hand
     - +43.6 (placement est., ideal clocks)
     - 
     - +10.2 (placement est., ideal clocks)
     - 
     - 8 (router, round 10)
     - 
     - seed_eco.rst
   * - seed ECO, first build
     - lpm_top (ECO, seed)
     - route 22 rounds to 0 (10,663 s), final, GDS, views; sign-off fails frozen, electrical, slack
     - +59.2 (stage)
     - 0
     - -37.8 (stage)
     - 0
     - 0 (router)
     - 
     - seed_eco.rst
   * - mended build, bank
     - lpm_bank
     - whole sign-off with --record (28 checks) and --release (29): SIGNOFF PASS, the 1.0 figures
     - +2.4
     - 0
     - +1.6
     - 0
     - 0 (router), drc passes
     - 1,254
     - build_mended.rst
   * - mended build, result
     - lpm_result
     - whole sign-off with --record (28 checks) and --release (29): SIGNOFF PASS, the 1.0 figures
     - +7.6
     - 0
     - +0.8
     - 0
     - 0 (router), drc passes
     - 1,527
     - build_mended.rst
   * - mended build, top, first
     - lpm_top
     - detailed route stopped by hand in round 18 (206 violations after round 16, 828 after 17); guides round the result partition
     - -990.6 (global route, est.)
     - -33,302.5
     - -280.9 (global route, est.)
     - 0
     - 828 (router, round 17)
     - 
     - build_mended.rst
   * - delay line in T0, trial
     - lpm_top
     - global route (probe), 6 threads through the clock tree
     - -93.7 (global route, est.)
     - -228.2
     - -9.8 (global route, est.)
     - 0
     - 
     - 
     - build_mended.rst
   * - mended build, top, second
     - lpm_top
     - delay line in T0; detailed route clean in round 32; finish and fix stages (off-access nets, clock nets too, routed afresh) clean; trim stage (two scan-enable repeaters) clean; whole sign-off with --record: SIGNOFF PASS, 29 checks; scan passes; checks: slvt_share and flat_timing miss
     - +40.4 (sign-off)
     - 0.0
     - +0.8 (sign-off, FF)
     - 0
     - 0 (router, trim; sign-off DRC)
     - 1,761.3
     - build_mended.rst

The clean-build rows are the build of commit cef6830 from an empty build
folder; the top's fix stage ran again on commit df51971 and its sign-off
on 7cd9725. The ECO run B2 is
described in lpm_top_eco.rst.

The rebuild row is lpm_bank built again from an empty build folder on the
machine of the 1.1 work, signed off on commit cf17450 into a folder of its
own without --record. The seed rows are described in seed_eco.rst; the
bench side of revision 1.1 is in seed_bench.rst.

The 1.1 build rows are the build on which release 1.1 is signed off, on
the machine of the 1.1 work; the partitions' runs are on commit 9820b3e.

The closing stage was called eco in the commits before cef6830. These
records call it the fix stage, its database 7_fix.odb, throughout.

Placement slack is with ideal clocks and estimated wires; the overflow
column of a placed run is the global-route estimate taken at placement. The
DRC figure of the routed bank is the sign-off deck's, which judged no rule
beyond the 14 that stock blocks also break (9,303 markers, not judged).

The bank rebuilt by make and the result's second pass come from commit
74a6f90 with the finish stage of the commit that follows it; their slack is
from the final views, one corner a session (setup at SS, hold at FF for the
bank, hold at SS for the result, its worst corner).

The bank fix row is the fix stage of commit 9495eec on the bank rebuilt by
make; its slack is from sign-off's slack check (setup at SS, hold at FF),
and its port-register figure from checks/run.sh clock_tree on its final
views.

The result's third pass is the finish stage of commit bbc9a8f on the second
pass's route database; its slack is from the final views (setup at SS,
hold at FF, its worst corner now).

The top's placement record (lpm_top_place.txt and .png) was written again
by ``make runs-lpm_top`` for the floorplan of commit 1327cc0 (banks a
channel below the notch, regions T2 and T3); the "top placed" row above is
the earlier floorplan's.

The top's sign-off runs and finish passes are recorded in
lpm_top_signoff.rst: the first run is on the first route (commit f802c3c),
the finish passes are the finish stage of commits 1dfe856 and 6e4debb on
the same route database, and the second run is on the third pass. Their
slack is from sign-off's slack check (setup at SS, hold at FF unless
named).

The fix stages are the partition's and the top's ``fix`` stage on the
finish stage's databases: lpm_result's on commit 76addcf (made again with
the same database on 5b297c2 and 315f828), the top's three passes on
commits 76addcf, 5b297c2 and 315f828. Their slack is from the stage's own
report on a fresh extraction (both corners in one session) and, where a
sign-off run was made, from sign-off's slack check: lpm_result +7.64 ps
setup and +0.78 ps hold, lpm_top +18.3 ps setup and +1.96 ps hold.

The top's fourth pass is the fix stage of commit 5dbf0d8 (reverted by
118db2b), its two attempts included; the fifth is the fix stage of commit
4e26c64, with the port branch and the hold trim written onto the database
saved before extraction, signed off first on the bank's finish views and
then (sixth run) on the bank's fix-stage views of commit 9495eec. Both passes
are on the third finish pass's database;
their slack is from sign-off's slack check, and the first attempt's and
the second attempt's from the stage's own report.
