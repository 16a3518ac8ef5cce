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

The top's stages up to the clock tree took 10 minutes, the route 76 and the
finish stage 86 (8 threads). The finish stage's database is the
stage-by-stage build's, byte for byte in its DEF, and its reports read the
same (setup +9.7 ps and hold -3.2 ps after the SLVT mend, which the fix
stage answers). In the fix stage the new scan-input query selected the one
path that the earlier edit had named:

.. code-block:: text

   fix: setup from scan_in[18] 25.4 ps
   fix: 1 scan input paths under 30 ps of setup, 4 repeaters to LVT
   fix: 38 new cells, 36 nets unrouted for the reroute

The fix stage (about 110 minutes) was still running when this record was
written, so the top's sign-off, the scan simulation at the top and the
project's checks across the levels are not in this record yet. They stay
open in the README.
