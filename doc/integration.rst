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
cell, wire or grid of the block. The pin-order files (see Hand-off) list every
edge's pins in order.

=====================================  ======================================  ========================
Edge                                   Pins                                    Layer and span
=====================================  ======================================  ========================
west                                   in_* (key and index bus)                M4, y 2 to 186 um
west, at the arms' boundary            core_clk, core_rst_n                    M4, y about 190 um
south                                  out_* (base revision), in bus order     M7, x 164 to 236 um
north edge of the west arm             ring_*, scan_*, scan_en, test_mode      M5, x 0 to 200 um
notch's east-facing edge (x = 200 um)  out_* (ECO revision, same order)        M6, y 193 to 377 um
=====================================  ======================================  ========================

The supply pins are the M9 straps of the top's mesh.

Port budgets
------------

Budgets count from the mean clock arrival at the port registers. Sign-off
holds each port register within 30 ps of that mean at every corner. The
ECO revision tightens the key and index inputs and the result outputs only,
and in_ready stays on the west edge with its base budget.

======================  ==============  ==============  =========================
Ports                   Base revision   ECO revision    Reference
======================  ==============  ==============  =========================
in_* inputs             450 ps          550 ps          core_clk
in_ready                400 ps          400 ps          core_clk
out_*                   400 ps          500 ps          core_clk
ring_* (and ring_node)  1.6 ns          1.6 ns          ring_clk
scan ports (shift)      4.0 ns          4.0 ns          the 10 ns shift clocks
======================  ==============  ==============  =========================

Inputs are driven as by a BUFx4_ASAP7_75t_L cell and outputs see 10 fF. The
ingress registers stand within 20 um of the key pins, and each output
register drives its pin through one buffer beside it.

Clocking, reset and latency
---------------------------

``core_clk`` (1.0 ns) and ``ring_clk`` (4.0 ns) are asynchronous. Both must
run while their resets are held. ``core_rst_n`` must stay low for at least 32
core cycles and ``ring_rst_n`` for at least 8 ring cycles. The result of a
lookup accepted in cycle c is present in cycle c + 18. The block accepts one
lookup per cycle except during a core reset and in the one slot that each
ring command takes (interface description, Lookup handshake).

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

Hand-off
--------

Both revisions are handed off as sets of the same files for each of
``lpm_top``, ``lpm_bank`` and ``lpm_result``. ``make handoff`` writes them to
``build/handoff/base/LEVEL/`` and ``build/handoff/eco/LEVEL/`` from the
signed-off builds, together with a ``manifest.txt`` per revision that gives
every file's size, SHA-256 and source. It builds no flow stage itself, so
``make signoff`` (and for the ECO revision its own stage) must have run
first, and a missing source stops it.

=======================  ================================================  ============================================
File                     Contents                                          Built from
=======================  ================================================  ============================================
``LEVEL.gds``            stream, the partitions merged in at the top       ``6_final.gds``
``LEVEL.v``              netlist without fill and tap cells                ``final_views/LEVEL.v``
``LEVEL.lef``            abstract                                          ``final_views/LEVEL.lef`` for a partition,
                                                                           the final database for the top (see below)
``LEVEL_slow.lib``       timing model at SS, 0.63 V, 100 C                 ``final_views/``
``LEVEL_typical.lib``    timing model at TT                                ``final_views/``
``LEVEL_fast.lib``       timing model at FF, 0.77 V, 25 C                  ``final_views/``
``LEVEL_CORNER.spef``    extracted parasitics, one file per corner         ``final_views/``
``LEVEL_func.sdc``       functional mode as applied to the final layout    ``final_views/LEVEL.sdc``
``LEVEL_shift.sdc``      scan shift mode as applied to the final layout    ``constraints/LEVEL/shift.sdc``
                                                                           on the final database
``LEVEL.pins``           pin order                                         the final database
=======================  ================================================  ============================================

The base revision's sources are each level's build folder, with its final
database: ``7_fix.odb`` of each partition and ``8_trim.odb`` of the top,
whose trim stage follows its fix stage. Every timing model was written without the SDC's
port drivers, in a session that loaded one corner only, because with
several corners loaded the fast model takes the slow corner's delays. ASAP7 has a single set of extraction rules,
so the three SPEF files carry the same RC.

The SDCs stand alone. Each mode's constraints were read on the final
database with the slow parasitics and written back out, so a port budget is
stated against the clock pin of one register (``-reference_pin``), the one
whose arrival at the slow corner is nearest the clock's mean. The functional SDC is
the one that the final views were written with. The shift SDC is written
the same way, and the two writers give identical functional files.

The ECO revision edits ``lpm_top`` only. Its ``lpm_bank`` and ``lpm_result``
files are copies of the base revision's, and the manifest says so for each
file. The top's files come from the ECO stage's build folder
``build/eco/lpm_top``, which must hold ``3_final.odb`` (the final database),
``final.gds``, ``final_views/`` with the same file names as the base's
(netlist, the three Liberty models and SPEF files, and ``lpm_top.sdc``
written from the ECO's functional SDC). The shift SDC is written from
``eco/constraints/shift.sdc``.

Pin order
~~~~~~~~~

A pin-order file has one line per signal pin::

    EDGE POSITION PIN LAYER X_UM Y_UM

Edges follow the outline counterclockwise from the lower-left corner, and
the pins of each edge are listed in the same direction, with POSITION
counting from 1 on every edge. X_UM and Y_UM give the middle of the pin's
side on the edge. A partition has the edges ``south``, ``east``, ``north``
and ``west``. The top has six:

===============  =============================  =================
Edge             Line                           Direction
===============  =============================  =================
``south``        y = 0                          west to east
``east``         x = 400 um, y 0 to 190 um      south to north
``notch_floor``  y = 190 um, x 400 to 200 um    east to west
``notch_wall``   x = 200 um, y 190 to 380 um    south to north
``north``        y = 380 um, x 200 to 0 um      east to west
``west``         x = 0                          north to south
===============  =============================  =================

For example, the base revision's top starts with
``south 1 out_valid M7 164.24 0`` and its west edge ends with
``west 204 in_bucket[0] M4 0 2.46``. The result bus of the ECO revision must
read the same pin names in the same order on ``notch_wall`` as the base
revision reads on ``south``. A pin shape lies inside the outline with one
side on an edge. A pin that is on no edge, or on two, stops the writer, and
the supply pins (the M9 straps) are not listed.

The top's abstract
~~~~~~~~~~~~~~~~~~

The top's LEF abstract shows the L. On every layer that the block uses
(the implant layers and M1 to M9), its obstructions cover the two arms
(0 to 400 um by 0 to 190 um, and 0 to 200 um by 190 to 380 um) and nothing
in the notch, so the packet parser can be placed and routed there on any
layer. Each signal pin is cut out of its layer's obstruction with one
minimum spacing of that layer around it, so a wire can land on the pin's
outer face. For the ECO revision's result pins on M6 at x = 200 um that
face looks into the notch. The OBS section ends with an OVERLAP outline of
the same L, given as a polygon. The ASAP7 technology LEF defines no OVERLAP
layer, so OpenROAD warns (ODB-0176) and skips that layer, and the outline is
put last because the reader drops whatever follows it in OBS. The partitions'
abstracts are rectangles and come from the kit's writer unchanged.

``make handoff`` checks the top's abstract in both revisions. The check
fails where an obstruction enters the notch or leaves the die, where an
obstruction on a pin's layer covers a signal pin, where a pin is on no edge
of the L, where a metal layer (M1 to M9) is left open inside the L more
than 1 um from a pin, or where the OVERLAP outline is missing or is not the
L. It also reads the file back in OpenROAD to confirm that the same
obstructions load. It is then run on the kit writer's abstract, which
blocks the whole 400 x 380 um rectangle on every layer, and on four broken
copies of the abstract, and it must fail on each.

======================  =================================================
Target                  Work
======================  =================================================
``handoff``             both revisions
``handoff-base``        the base revision's files, manifest and LEF check
``handoff-eco``         the same for the ECO revision
``handoff-check-REV``   the LEF check of one revision alone
``handoff-pins-REV``    the pin-order files of one revision alone
======================  =================================================

Within the build folders, ``final_views/`` holds the views of the final
database (``7_fix.odb``, the top's ``8_trim.odb``) and ``views/`` those of the finish stage, on which
the top is built. Sign-off and the project's checks read the final views.
