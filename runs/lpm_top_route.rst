lpm_top: first route on the partitions' routed views
=====================================================

Made by ``make gds-lpm_top routed-views-lpm_top`` (8 threads) on commit
1327cc0 with the route stage of commit c898999, on the
routed views of lpm_bank (commit 83ecd78's database, unchanged since) and
lpm_result (third pass). The figures are the stage reports in
build/lpm_top/reports.

Floorplan
---------

The banks now stand a 10 um channel below the notch (y 7.47 to 180.0 um),
so the strip under the notch, where the candidates of banks 2 and 3 run
west, is a 10 um channel, and the result partition stands level with the
notch's south edge (y 190.0 to 302.9 um). T2 (output registers, below
y = 200 um) and T3 (update engine) fill the strip between the result
partition and the notch. ``checks/run.sh --placed utilization`` on this
placement passes every channel: 10.0 um between partitions and under the
notch, 7.47 um south of the banks, and the strips beside the notch are
regions T2 and T3.

Clock tree
----------

The register tree is delayed to a 470 ps mean at SS (six buffers after the
port buffer), each partition pin is fed by a chain from the tree net whose
arrival fits, and late leaves of port registers are fed afresh.

============================  ==================================
After the clock stage         figure
============================  ==================================
setup / hold (estimated)      +30.6 / +5.9 ps, 1,218 hold buffers
port registers about mean     14.2 ps at SS, 11.8 ps at FF
register arrivals at SS       478.0 to 547.9 ps, mean 493.2
bank pins against target      -12.7 to +12.3 ps
result pin against target     +11.6 ps
default table against target  -20.9 ps
============================  ==================================

Route
-----

============================  ==================================
Stage                         figure
============================  ==================================
global route                  no overflow; setup -99.7, hold -32.3 ps
after repair on the global-   setup -23.8 ps (one endpoint), hold
route parasitics              +10.0 ps; 948 hold buffers
port registers (global route) 28.5 ps at SS, 22.1 ps at FF
clock slew (global route)     235.7 ps worst
detailed route                0 violations, after 1 h 29 min
                              (8 threads, 26 GB peak)
extracted, before the finish  setup +7.8 ps, hold -13.8 ps
repair                        (TNS -29.3 ps)
port registers (extracted)    30.9 ps at SS, 24.7 ps at FF
finish repair, reroute        setup +1.4 ps, hold +2.1 ps, 0 router
                              violations; 180 pins over the slew limit
SLVT mend after the reroute   setup -42.1 to +2.1 ps, 3 cells
final views, slow corner      setup +1.8 ps, hold +0.9 ps, port
                              registers 30.3 ps from their mean
final views, fast corner      setup +152.3 ps, hold +1.2 ps, port
                              registers 24.2 ps
final views, typical corner   setup +92.8 ps, hold +3.6 ps
============================  ==================================

The one setup miss after repair is ``scan_in[12]`` to bank 2's scan input
in the functional mode, where the locked limits give every port 450 ps: the
wire runs from the north edge round the notch's inner corner. The finish
stage's repair on extracted wiring was not reached.

Three failures were met and mended on the way: ``repair_timing -hold`` and
``repair_design`` both stopped in their own legalization (DPL-0036 on
buffers placed over a partition) while the global router was the source
of parasitics, and the hold repair spent over 20 minutes rerouting its own
nets. The route stage now writes the global route's parasitics out, reads
them back as fixed ones and runs every repair inside one incremental route.

Detailed routing is the main cost: with 8 threads its first iteration took
12 minutes, it fell to 95 violations after 5 iterations and to 55 after 10,
and each stubborn-tiles iteration took about 15 minutes, before it ended
clean. A wider layer adjustment than 0.10 would leave the detailed router
more room.
Picture: lpm_top_route.png (the final DEF, partitions as their abstracts).
