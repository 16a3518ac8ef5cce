Result partition back end
=========================

The first pass did not reach detailed routing. The edge-8 input registers
had been drawn up the spines between the macros, up to 108 um from their
south pins, and each macro clock pin (at the macro's north end, about 90 um
from the logic) was hung on the nearest leaf net whatever its arrival, so
u_member1 was clocked 422 ps late at the slow corner. Hold repair then
crashed at global route.

Three changes went into the second pass. A placement region keeps every
edge-8 register and its clock gates within 10 um of the south edge. A macro
clock pin beyond reach of the tree is now fed by a chain of repeaters from
the tree net whose arrival plus the chain's delay fits the target. The
candidate and slot inputs get 300 ps inside the partition instead of 200,
because the copies of the edge-8 clock gates at the leaves need 41 ps of
setup and are clocked about 50 ps ahead of their registers (the
specification's timing budgets give the reasoning).

==========================  ===============  ===============
Stage (setup / hold, ps)    first pass       second pass
==========================  ===============  ===============
clock tree                  -66 / -5         +7.0 / +4.3
global route, repaired      -181 / -188      +0.7 / +1.5
extracted, before repair    not reached      -37.1 / -25.2
extracted, after repair     not reached      +7.6 / -12.1
final views, slow corner    not reached      +0.2 / -11.9
final views, fast corner    not reached      +59.6 / -6.5
==========================  ===============  ===============

The global route had no overflow and detailed routing ended with no
violation. The worst setup path after extraction ran from ``stage10_select``
through a 128-load select buffer and a BUFx2 driving 33 fF across the macro
row; setup repair on the extracted wiring mended it (+7.6 ps).

Hold is still open. The misses are the ``scan_in`` ports to the scan inputs
of edge-8 registers in the functional mode (``scan_in[3]`` to
``stage8_offset[14]``, -11.9 ps at the slow corner). The pins stand beside
those registers, and repair could not add delay without breaking the same
paths' 200 ps setup budget. The next pass should give ``scan_in`` the
candidates' budget or place the chain heads away from the scan pins.

Excerpts: lpm_result_route.txt. Picture: lpm_result_route.png.

Third pass (finish stage only)
------------------------------

Made by ``make gds-lpm_result routed-views-lpm_result`` on commit 3ae15c0
with the finish settings of the commit that records this pass; the route
database is the second pass's. The finish stage now mends what repair left
on the extracted wiring: drivers of pins over the slew limit are sized up
(bound 290 ps in this stage), each hold endpoint that ``repair_timing``
leaves gets a buffer at the cheapest input pin of its path, and after the
reroute a second session moves the cells of setup paths under 2 ps to their
SLVT twins, which needs no new wire.

==========================  ===============
Stage (setup / hold, ps)    third pass
==========================  ===============
extracted, after repair     +7.6 / +0.6
rerouted, extracted         -3.7 / +1.4
after the SLVT swaps (84)   +7.9 / +1.4
final views, slow corner    +7.9 / +4.3
final views, fast corner    +60.0 / +1.9
==========================  ===============

A whole ``signoff run --record`` on it fails on one check only,
``electrical``: 18 pins over the 320 ps slew limit at the fast corner, in
both modes, worst ``_5239_/B1`` at 325 ps. They are loads of the 128-load
select net of stage 10; its driver is at the largest drive the mend may
take, and the slews grew past the limit in the reroute after the mend,
although the stage's own bound was 290 ps. Setup, hold, IR drop, DRC, LVS
and the 23 other checks pass. The remedy is to split that net's loads
between two drivers in the finish stage; it was not made, since the top was
already being built on these views.

Eco stage (routed database)
---------------------------

Made by ``make final-views-lpm_result gds-lpm_result`` (6 threads) on
commit 76addcf, and made again with the same result on the commit that
follows it, whose fix code changed only for the top. The fix stage
(flow/lpm_result/fix.tcl) takes the finish stage's final database and its
extraction, clones the driver of the 128-load select net of stage 10
(``place1844``, BUFx8 in SLVT) for the far 64 of its loads, with the clone
at their centroid, so no stage is added. Only the two edited nets lose
their wires; the router's first pass then found 124 violations over the
block (spacing of clock nets to the rails, away from the edit) and ended
with 0 after 7 iterations, 16 minutes in all.

======================================  ===============
Figure                                  fix stage
======================================  ===============
before the edit (finish extraction)     +7.9 / +1.4 ps, 18 pins over
after the reroute, new extraction       +7.6 / +0.8 ps, 0 pins over
router violations                       0
whole sign-off run                      ``SIGNOFF PASS``, 27 checks
======================================  ===============

The first whole run on it failed only on a stale pending row (its
electrical items all passed, worst ``wire2051/A`` at 317 ps at FF); with
the row removed, ``signoff run -j 6 --record`` gave ``SIGNOFF PASS``:
setup +7.64 ps, hold +0.78 ps. The partition's Liberty views changed by
about 0.5 ps through the reroute, so they are written apart
(final_views/) for sign-off and the checks, while the top stays built on
the finish stage's views (views/).
