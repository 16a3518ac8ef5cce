Integration notes
=================

These notes are for the chip's top-level owner. They say where the block's
pins are, what each port expects, how the block is clocked, fed and tested,
and what the hand-off views contain. The port functions are in the interface
description.

Outline and pins
----------------

The block is an L about 400 um wide and 380 um tall. The northeast quarter
(x above 200 um, y above 190 um) is left to the packet parser and holds no
cell, wire or grid of the block. The pin-order files list every edge's pins in
order.

=====================================  ======================================  ========================
Edge                                   Pins                                    Layer and span
=====================================  ======================================  ========================
west                                   in_* (key and index bus)                M4, y 2 to 186 um
west, at the arms' boundary            core_clk, core_rst_n                    M4, y about 190 um
south                                  out_* (base revision), in bus order     M7, x 164 to 236 um
north edge of the west arm             ring_*, scan_*, scan_en, test_mode      M5, x 0 to 200 um
notch's east-facing edge (x = 200 um)  out_* (ECO revision, same order)        not built yet
=====================================  ======================================  ========================

The supply pins are the M9 straps of the top's mesh.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Sign-off
holds each port register within 30 ps of that mean at every corner.

=====================  ==============  ==============  =========================
Ports                  Base revision   ECO revision    Reference
=====================  ==============  ==============  =========================
in_* inputs            450 ps          550 ps          core_clk
in_ready, out_*        400 ps          500 ps          core_clk
ring_* (and ring_node)  1.6 ns          1.6 ns          ring_clk
scan ports (shift)     4.0 ns          4.0 ns          the 10 ns shift clocks
=====================  ==============  ==============  =========================

Inputs are driven as by a BUFx4_ASAP7_75t_L cell and outputs see 10 fF. The
ingress registers stand within 20 um of the key pins, and each output
register drives its pin through one buffer beside it.

Clocking, reset and latency
---------------------------

``core_clk`` (1.0 ns) and ``ring_clk`` (4.0 ns) are asynchronous. Both must
run while their resets are held. ``core_rst_n`` must stay low for at least 32
core cycles and ``ring_rst_n`` for at least 8 ring cycles. The result of a
lookup accepted in cycle c is present in cycle c + 18. The block accepts one
lookup per cycle except in the cycle of a table write.

Supply
------

One supply pair, VDD and VSS, on an M8 and M9 mesh. The drop analysis models
the bumps as feed points under 16 um pads, 50 um apart on each rail. The
macros draw 31.3 mW. The static drop is at most 2% in all: 1.2% from the
bumps to the partitions' pins and 0.8% inside each partition.

Scan
----

35 chains of at most 250 flip-flops, each in one clock domain, on
``scan_in[34:0]`` and ``scan_out[34:0]``. Shift mode runs both clocks at
10 ns with ``scan_en`` and ``test_mode`` high. ``test_mode`` bypasses the
reset synchronizers. The chains invert, since the kit's scan flip-flop has
only an inverted output.

=========  ============  ===========
Chains     Domain        Level
=========  ============  ===========
4:0        core_clk      u_bank0
9:5        core_clk      u_bank1
14:10      core_clk      u_bank2
19:15      core_clk      u_bank3
25:20      core_clk      u_result
32:26      core_clk      lpm_top
34:33      ring_clk      lpm_top
=========  ============  ===========

Hand-off views
--------------

Each level's build folder holds its stream (``6_final.gds``, the
partitions merged in at the top), its final database and DEF
(``7_eco.odb`` where the level has an eco stage, lpm_result and lpm_top,
else ``6_final.odb``), and its views, written one corner a session from
an SDC without port drivers: a LEF abstract, a Liberty model for each of
the slow, fast and typical corners, the netlist without fill, the
extracted SPEF and the SDC. The views of the final database are in
``final_views/`` for a level with an eco stage and in ``views/`` for the
others. ``views/`` of a partition always holds the views of its finish
stage, on which the top is built; sign-off and the project's checks read
the final views.
