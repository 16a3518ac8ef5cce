lpm_top: M7 over the banks in the global router
================================================

In the base build the top's global router gave M7 no room over the four
banks, so the result bus ran down the bank channels on M3 and the finish
stage put two repeaters on each late bit there. The cause lies in two rules
of the router, not in the bank's abstract or the top's grid, so it is not
the project's to fix. Giving the router M8 as well, at no capacity, works
round the first rule and opens a part of M7 over the banks. We tried that at
global route and did not take it into the base: it moved 15 of the 146
result bits onto M7, the ECO revision's bus and the key fan-out make no use
of M7 over a bank, and the detailed router was never tried on it. Every
figure below comes from global routes only (OpenROAD 26Q2, 3 threads) on
copies of the base build's clock-tree and route databases (commit 634dad4).

The inputs
----------

Nothing in the inputs blocks M7 over a bank. The bank's abstract (the same
file in views and final_views) has one obstruction on each layer from M1 to
M6, the rectangle 1.08 to 77.274 um by 1.057 to 172.53 um that
``write_abstract_lef -bloat_occupied_layers`` writes, with 32 VDD and 32 VSS
pins on M6 and its signal pins on M5. It has no M7 shape. The top's M7
straps come in VDD and VSS pairs at a 5.4 um pitch, so a 0.544 um strap
stands every 2.7 um (20% of the layer), over the banks and the channels
alike. The top sets no region adjustment, and its layer adjustment is 0.10
on M2 to M7.

A gcell is 0.57 um wide and holds 8.9 M7 tracks at the 0.064 um pitch. In a
global route of a single net, where the usage that the router writes is its
blockage and adjustment alone, M7 keeps 6.07 free tracks per gcell in a
bank channel and 6.02 over the result partition, and none over a bank.

Cause
-----

Two rules of the global router act on the obstructions of a block.

1. When a macro obstructs the layer just under the top routing layer, the
   router copies that layer's obstructions onto the top layer
   (``GlobalRouter::extendObstructions``). The top routes up to M7 and the
   bank obstructs M6, so every bank is blocked on M7 too. The result
   partition obstructs only up to M5, which is why M7 reads free over it,
   and the top's straps play no part, as the earlier probe without them
   found.
2. M7 counts as a transition layer, because the M7 shape of the default
   VIA67 is 0.054 um long against the 0.064 um pitch, over the router's 0.8
   threshold. The router keeps half the capacity of such a layer over the
   macro obstructions of the layer below
   (``GlobalRouter::adjustTransitionLayers``). Over a bank that leaves 4 of
   9 tracks before the straps and the adjustment take their share.

The first rule shows in the router's resource table, where M7 loses every
gcell over a bank. With M2 to M7:

.. code-block:: text

   M7         Vertical      1304341       1131900          13.22%

With M8 added at no capacity:

.. code-block:: text

   M7         Vertical      1736276       1452766          16.33%
   M8         Horizontal    1680492             0          100.00%

The second rule shows per gcell. With M8 added and the supply wires taken
out, every M7 gcell over a bank reads 5 of 9 or 4 of 8 tracks used, half
rounded down kept, and every gcell in the channel beside it reads none.
To confirm that both come from the bank being a macro, we also routed with
the bank's M6 obstruction turned into a routing blockage of the top (the
banks swapped, for this probe only, to a copy of the abstract without M6).
M7 over a bank then keeps 6.01 free tracks per gcell, as in a channel.

The result partition meets the first rule on its own route. It routes up
to M5 and its SRAMs obstruct M1 to M4, so M5 keeps no free track over
``u_member0/u_macro``, and 3.44 per gcell once M6 is added at no capacity.

Workaround, tried and not adopted
---------------------------------

The trial procedure set the signal layers to M2 to M8, gave M8 a layer
adjustment of 1.0, ran ``global_route`` and set the range back to M2 to M7,
which the resizer, the detailed router and the saved database keep. In the
flow it would wrap the route stage's global route and the incremental route
that the finish and fix stages start on a routed database, since that sets
the router up again. It is not in the committed flow.

We ran the sequence on copies. A global route of the clock-tree database
was followed by an incremental route after a result port buffer
(``output336``) had moved 2 um, and the route database got an incremental
start through the new procedure and the same move. Both ended with the
block's layers at M2 to M7, no guide on M8 or M9 and no overflow, and on the
route database the router rerouted only the moved buffer's nets:

.. code-block:: text

   [INFO GRT-0021] Max routing layer: M8
   [INFO GRT-0009] rerouting 2 nets.

Before and after
----------------

The probe column is the routing blockage run above, which ran without the
bank's timing model, so the router weighted no critical net there. Free
tracks are per gcell after blockage and adjustment. Bits over a bank count
result-bus nets with at least 20 um of M7 guide inside a bank's
obstruction.

=====================================  ==========  ==========  ==========
M7 figure                              Base        Trial, M8   Probe, M6
                                                   added       blockage
=====================================  ==========  ==========  ==========
tracks per gcell                       8.9         8.9         8.9
free over a bank, before routing       0.00        1.95        6.01
gcells over a bank with none free      100%        26 to 27%   2 to 4%
free over u_bank1, after routing       0.00        1.84        5.20
free in a bank channel                 6.07        6.07        6.07
free over u_result                     6.02        6.02        6.02
resources, derated (GRT-0053)          1,131,900   1,452,766   2,101,722
demand (GRT-0096)                      14,246      27,258      45,152
overflow, every layer                  0           0           0
result-bus bits over a bank            0           15          108
result-bus guides on M3                11.8 mm     14.8 mm     4.9 mm
total wirelength                       309,879 um  313,120 um  302,719 um
=====================================  ==========  ==========  ==========

With the trial, a bank offers about 260 free M7 tracks across its width, and
the router takes 15 of the 146 result bits over the banks (2.6 mm of M7).
The rest still go down the channels, since the second rule leaves M7 over
a bank at a third of a channel's room and the router's congestion cost
steers away from it. Only without both rules would most of the bus (108
bits) drop its M3 detour.

The key fan-out runs east along the channel above the banks on M2, M4 and
M6. M7 is vertical, so over a bank it only serves nets that cross the bank
from north to south, and none of the 429 fan-out nets used it in any of
the three runs. The horizontal room in that channel moved by less than 0.3
tracks per gcell between them (on M4, 3.45 free per gcell with 14% of the
gcells full in the base). The fan-out does not depend on this change.

The ECO revision takes the result bus north from T2 on M6 and M7 beside the
notch, not over a bank. M7 in region T3 keeps 5.96 free tracks per gcell
after the base's global route, about 280 across its 27 um for the 146 bits,
with or without the change. Removing the base's channel repeaters does not
depend on it either.

Not checked
-----------

- No detailed route ran with the trial, so M7 wires over the banks (between
  the straps, above the banks' M6 pins and the VIA67 arrays on them) are
  untested in the detailed router, and so are the slew and slack of the
  bits that move to M7.
- The finish and fix stages were not run through, only their incremental
  start.
- The second rule stays. Avoiding it needs the bank's M6 obstruction out of
  the macro, as in the probe, for instance a copy of the abstract without
  M6 for the top and an M6 routing blockage over each bank made after the
  grid. We do not propose that yet, since pdngen's vias to the banks' M6
  pins, the detailed router and sign-off were not checked with it.
- The result partition's M5 over its SRAMs is left blocked, because the
  partition is frozen for the ECO revision.
- Lengths are guide lengths, which count each gcell a guide spans.
