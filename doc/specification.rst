Ostracod-LPM specification
==========================

Ostracod-LPM resolves the longest-prefix match for one forwarding pipeline of
the router ASIC. Every core cycle it takes one lookup on its west edge: a
128-bit destination, an 8-bit VRF, a 16-bit flow hash, a 16-bit tag and one
8-bit bucket index for each of its four banks, chosen by the upstream pivot
stage. Exactly 18 cycles later it drives a 120-bit adjacency record, the
matched length, a default flag and the tag on its south edge. Table writes
arrive over a 250 MHz register ring and take one lookup slot each.

The block is built in ASAP7 at 1.0 GHz as two hardened partitions and a top.
Port and register details are in the interface description; this page gives
the function, the formats, the pipeline, the clocking and the physical plan.
Revision 1.1 adds a 16-bit member seed to the choice of an ECMP member
(Member seed) and is otherwise the same design. Where the two revisions
differ, the text says so.

Levels
------

=============  ====================  ==========================================  ==============  ========================
Level          Instances             Contents                                    Cells           Macros
=============  ====================  ==========================================  ==============  ========================
lpm_bank       u_bank0 to u_bank3    bucket table, SEC-DED correction, key       7,048 (20,000)  4 x fakeram_256x128
                                     alignment, entry compare, longest match
lpm_result     u_result              longest of four, default fallback, result   6,097 (18,000)  6 x fakeram_256x128
                                     and member tables, ECMP member index
lpm_top                              ingress and slot choice, key fan-out,       6,543 (10,000)  1 x fakeram7_256x34
                                     default table, update engine, ring node,
                                     output register
=============  ====================  ==========================================  ==============  ========================

Cell counts are from the first synthesis, with the plan's estimates in
parentheses. The plan's 48,000 unique and 108,000 placed cells are therefore corrected to
about 19,700 unique and 40,700 placed before the flow's buffers; nothing is
padded to reach the estimate. The bank's parameter ``SLOTS`` (entry slots
per bucket, which the plan allows from 10 to 12) is 12. It is set in the
bank's RTL and never overridden, so the capacity is 1,024 x 12 = 12,288
prefixes.

Lookup function
---------------

Key and bit order
~~~~~~~~~~~~~~~~~

The key is ``in_dest``. Key bit 0 is ``in_dest[127]``, the first bit of the
address, and key bit 127 is ``in_dest[0]``. An IPv4 address a.b.c.d is
presented IPv4-mapped (``::ffff:a.b.c.d``), so an IPv4 prefix of length n is a
key prefix of length 96 + n.

Bucket format
~~~~~~~~~~~~~

Each bank holds 256 buckets of 480 bits. Bucket bit b is stored in macro
b / 120 (word k = 0 to 3), bit b mod 120 of that word. Entries therefore
straddle macros.

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
7:0        prefix      common-prefix length L (0 to 128)
17:8       base        result base, a result-table index
35:18      reserved    written as zero, ignored
36+37i ..  entry i     entry slot i, for i = 0 to ``SLOTS`` - 1
72+37i
rest       reserved    bits past the last slot (only when ``SLOTS`` < 12)
=========  ==========  ======================================================

Each 37-bit entry, counted from its lowest bit:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
23:0       suffix      the 24 key bits that follow the common prefix,
                       first key bit in bit 23
28:24      length      entry length n (0 to 24; 25 to 31 compare as 24)
30:29      type        0 empty, 1 record, 2 group, 3 empty
36:31      offset      added to the bucket's base
=========  ==========  ======================================================

Matching rule
~~~~~~~~~~~~~

The bank reads the bucket that its index names and aligns the key past the
common prefix: aligned bit j (j = 0 to 23, aligned bit 0 in position 23) is
key bit L + j, and reads as zero where L + j > 127. Entry i matches when its
type is 1 or 2 and the first min(n, 24) bits of its suffix (bits 23 down to
24 - min(n, 24)) equal the same bits of the aligned key. An entry of length 0
and valid type matches every key.

The bank's candidate is the matching entry with the largest n as stored
(0 to 31), so an entry of length 25 to 31 beats one of length 24 with the
same suffix. Among entries of equal n the lowest slot wins. The candidate's
matched length is (L + n) mod 256 and its result index is
(base + offset) mod 1,024.

The hardware never compares the first L key bits. The table software must
therefore set L to the number of leading bits that are shared by every key
that the pivot stage can send to that bucket, not only by the bucket's
entries. A key that the pivot stage sends to a bank holding no route for it
must be given a bucket whose entries cannot match it (an empty bucket serves
every such key). Under this rule the result equals a full longest-prefix
search over all routes. A table that breaks the rule can return a longer,
wrong route, and no hardware check can see it.

Choice of result
~~~~~~~~~~~~~~~~

The result partition takes the four candidates. The one with the largest
matched length wins, and the lower bank wins a tie. If no bank has a match,
the lookup uses the default word of its VRF, with matched length 0. The
chosen result index then reads the result table.

* For an entry of type 1 (or a default marked as a record), the result word's
  120 data bits are the adjacency record.
* For an entry of type 2 (or a default marked as a group), the result word is
  a group descriptor. Its member index is
  (member base + ((hash x count) >> 16)) mod 512, and the member word's 120
  data bits are the adjacency record. In revision 1.1 the hash is first
  XORed with the member seed (Member seed).

Group descriptor (result word data bits):

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
8:0        member base     first member-table index of the group
18:9       count           number of members (1 to 512). The member index
                           is formed in the same way for every value, so 0
                           always selects the base and 513 to 1,023 wrap
                           modulo 512
119:19     reserved        ignored
=========  ==============  ===============================================

Default word (27 data bits, one per VRF):

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
0          valid           the VRF has a default route
1          group           the result word is a group descriptor
11:2       index           result-table index
26:12      reserved        ignored
=========  ==============  ===============================================

Exceptions
~~~~~~~~~~

A lookup is an exception when any word that it uses holds an uncorrectable
error, or when no bank matched and its VRF's default is not valid. The words
used are the four bucket words of all four banks, the default word (only when
no bank matched), the result word and, for a group, the member word. A lookup
with neither a match nor a valid default reads no result or member word.
An exception returns the exception adjacency (a core register written over
the ring) with ``out_length`` 0 and ``out_default`` 0.

The core counts, saturating at 65,535:

* ``UNCORRECTABLE``: exceptions caused by an uncorrectable error;
* ``NO_DEFAULT``: exceptions caused by a missing default, with no
  uncorrectable error;
* ``CORRECTED``: lookups in which at least one used word had a single error
  corrected, exceptions included.

When a used word is uncorrectable, its data are used as read, so the
default, result and member words that follow from it are chosen by those
data. Whether a corrected error in one of those later words counts is then
free.

It also keeps the last uncorrectable error's table and index. When one lookup
meets several, the lowest table code is kept: 0 to 3 for the bucket of bank 0
to 3 (index = bucket index), 4 for the default table (index = VRF), 5 for the
result table, 6 for the member table.

Outputs
~~~~~~~

=============  ================================================================
Output         Value
=============  ================================================================
out_adjacency  the adjacency record, or the exception adjacency
out_length     the winning bank's matched length; 0 for a default or exception
out_default    1 when the result came from a valid VRF default
out_tag        ``in_tag`` of the lookup
=============  ================================================================

While ``out_valid`` is low, through a core reset as well, the four outputs
hold the values of the last result that left with ``out_valid`` high.

Error correction
----------------

Every table word carries a Hsiao SEC-DED code. A 128-bit word holds data bits
119:0 and check bits 127:120. The 34-bit default word holds data bits 26:0
and check bits 33:27, since six check bits cannot detect every double error
in 28 data bits.

Check bit j is the even parity of the data bits whose column has bit j set,
so a word with all-zero data has all-zero check bits. The columns are taken in
ascending numeric order:

* 120-bit data: data bit 0 to 55 get the 8-bit values of weight 3, bits 56 to
  111 the values of weight 5, bits 112 to 119 the values of weight 7.
* 27-bit data: data bits 0 to 26 get the first 27 7-bit values of weight 3.

On a read the syndrome is the stored check bits XOR the check bits computed
from the stored data. A zero syndrome is clean. A syndrome equal to a data
column flips that data bit, and one of weight 1 is a check-bit error; both
count as corrected. Any other syndrome is uncorrectable.

Tables and macros
-----------------

==========  ==========  =============================  ==========  ============================
Table       Level       Macros                         Words       Word
==========  ==========  =============================  ==========  ============================
bucket      each bank   4; word k of a bucket in       256         120 data + 8 check per macro
                        macro k
result      lpm_result  4; index bits 9:8 choose       1,024       120 data + 8 check
member      lpm_result  2; index bit 8 chooses         512         120 data + 8 check
default     lpm_top     1                              256         27 data + 7 check
==========  ==========  =============================  ==========  ============================

A macro's ``ce_in`` is high only in a cycle in which that macro is read or
written, and its address is then always known. Table contents are not reset.
The kit's simulation models of fakeram_256x128 and fakeram7_256x34 OR a write
into the old word and clear the whole array on an unknown address, so the
project's own models, with the same ports, are used for every simulation. In
them a write replaces the word, the array is never cleared, and ``rd_out``
holds its value while ``ce_in`` is low.

Pipeline
--------

Edges are counted from the input handshake: edge 0 is the rising edge of
``core_clk`` at which ``in_valid`` and ``in_ready`` are both high. Each
stage's valid bit is a plain flip-flop. Its datapath registers sit behind a
clock gate enabled by the valid bit entering the stage, so an idle stage holds
its data while its valid bit clears.

======  =======  ===============================================================
Edge    Level    Registered at this edge
======  =======  ===============================================================
0       top      ingress register beside the west pins
1       top      slot register (lookup or table write), default-table address
2       top      default table reads; fan-out register toward the partitions
3       top      default word corrected, start of the side-band delay line
3       bank     slot register, bucket address, write word
4       bank     bucket read (the macros capture the address)
5       bank     four words corrected, bucket register
6       bank     key aligned by L, masked compare of every entry
7       bank     longest entry and matched length, candidate register
7       top      side-band delay line (hash, tag, default, indexes) ends
8       result   candidates and side band registered
9       result   longest of four, default fallback, base plus offset
10      result   result table read
11      result   word select and correction, record register
12      result   hash x count
13      result   shift and add, member address
14      result   member table read
15      result   word select and correction, record or member chosen
16      result   exception and outputs formed, result register
17      top      output register, ``out_valid``
======  =======  ===============================================================

Latency is 18 cycles against the bound of 22, so up to four registers can
still be added for wire length. The ingress register takes the pins with
nothing but its enable in front, and the slot choice follows one edge later,
which costs one cycle against the first plan and keeps the key pins' budget
whole for the ECO revision's 550 ps. The slow path from the macros through
correction, header-selected alignment and twelve compares is split over edges
5 and 6.

Every partition signal port is registered inside the partition, and every
partition input is driven from a top register. Each path between levels is
therefore one register, a top-level wire and another register.

Table writes
------------

Software writes over the ring: it fills the four staging registers with a
120-bit word, then writes a command that names a table and an index. The
command crosses to ``core_clk`` by a four-phase request and acknowledge, each
synchronized by two flip-flops. The core captures the command and the staged
word when it sees the request, computes the check bits, applies the command's
error-injection masks, and holds the coded word in a register until the
acknowledge has returned.

The update engine then takes the next slot. It holds ``in_ready`` low for one
cycle, so the write enters the slot register at edge 1 in place of a lookup.
The write travels down the pipeline as that slot and each table is written at
the edge at which it is read: default at edge 2, bucket at edge 4, result at
edge 10, member at edge 14. The exception adjacency is written, and the
counters are read or cleared, at edge 17. A lookup therefore sees every write
whose slot came before it and none that came after.

The core raises the acknowledge 18 cycles after the slot, once every table
edge has passed, and only if the request is still high. A core reset before
that point leaves the request high, so the command repeats after the reset.
Writes are idempotent, so a reset of either side alone can only repeat a
command or, for a ring reset, drop it; it never corrupts a word.

A bucket spans four writes, so software writes a spare bucket and then moves
the pivot stage to it. Tables cannot be read back over the ring; the counters
and the last error can.

Member seed (revision 1.1)
--------------------------

The pivot stage hashes a flow the same way in every router, so the routers
along a path choose the same ECMP member for it and their links are loaded
unevenly. Revision 1.1 folds a 16-bit seed, set for each chip over the ring,
into the flow hash before the member index is formed. The member index
becomes (member base + (((hash XOR seed) x count) >> 16)) mod 512, where hash
is the lookup's ``in_hash`` and seed is the value of MEMBER_SEED. Seed 0
gives release 1.0's selection. For example, a group with member base 100 and
count 3 and a lookup with hash 0x8000 get member 101 with seed 0, and member
102 with seed 0x4000 (0xC000 x 3 = 0x24000).

Nothing else in the lookup changes. Matching, the choice of result,
exceptions and counters are those of release 1.0, the latency stays 18
cycles, and the block still takes one lookup every cycle. A seed write takes
one write slot, like every other core write.

===========  ====  =======================  =============================  =========
Register     Bits  Written by               Reset                          Read back
===========  ====  =======================  =============================  =========
MEMBER_SEED  16    COMMAND target 22, with  0 after a core reset, kept     no
                   STAGE0 bits 15:0         through a ring reset
===========  ====  =======================  =============================  =========

MEMBER_SEED is a core register (``u_ingress.member_seed_q``), and the
interface description gives the command. It is a plain register with a
synchronous reset and an enable, clocked from a ``core_clk`` leaf that no
clock gate feeds. The top's clock gates open only for their own stage, so a
seed behind one of them would miss either the core reset or the write.

Where the seed is applied
~~~~~~~~~~~~~~~~~~~~~~~~~

The XOR is applied once, in the top, at edge 2. There the side-band hash
register beside the fan-out register takes the slot register's hash XOR
MEMBER_SEED. The result partition receives the seeded hash on ``slot_hash``
and forms the index as in release 1.0, so neither partition changes and
every lookup uses exactly one seed value.

MEMBER_SEED loads at edge 1 of the seed write's own slot, the edge at which
the write enters the slot register. That edge follows from the write slot's
timing (Table writes). The update engine holds ``in_ready`` low for one
cycle, so no lookup is accepted at the slot's edge 0, and the nearest
lookups on either side can be accepted at its edges -1 and 1. The table counts
edges from the seed write's slot, with lookup A accepted just before the
slot and lookup B just after it.

=========  ===================================  ========================================
Slot edge  Seed write                           Lookups
=========  ===================================  ========================================
-1                                              A accepted (A's edge 0)
0          ``in_ready`` low, no lookup          A's edge 1
           accepted
1          write enters the slot register,      A's edge 2 takes the old seed, and B
           MEMBER_SEED loads the new seed       is accepted (B's edge 0)
2                                               B's edge 1
3                                               B's edge 2 takes the new seed
=========  ===================================  ========================================

At the slot's edge 1, A's side-band register and MEMBER_SEED are clocked
together, so A takes the value that MEMBER_SEED held before that edge, the
old seed. Any lookup accepted earlier reaches its edge 2 earlier still. B
reaches its edge 2 two edges after the seed has loaded, and later lookups
later still. A lookup accepted before the seed write's slot therefore uses
the old seed and one accepted after it uses the new seed, which is the rule
that every table write follows.

Ordering and resets
~~~~~~~~~~~~~~~~~~~

===========================================================  ==============================================
Case                                                         Outcome
===========================================================  ==============================================
lookup accepted before the seed write's slot                 uses the old seed
lookup accepted after the seed write's slot                  uses the new seed
seed write in mid-traffic                                    ``in_ready`` is low for the write's own slot
                                                             only. Every lookup is accepted before or after
                                                             that slot, gets one result and uses the old or
                                                             the new seed as in the two rows above.
core reset                                                   MEMBER_SEED is 0 from the reset on, so lookups
                                                             accepted after it get release 1.0's selection
                                                             until software writes the seed again.
core reset between a seed command's capture and acknowledge  The update engine and MEMBER_SEED are reset,
                                                             whether or not the slot had reached edge 1.
                                                             The request is still high, so the engine
                                                             captures the same command in the first cycle
                                                             after the reset and writes the seed in a new
                                                             slot two cycles later. Only a lookup accepted
                                                             in the second cycle after the reset, the first
                                                             in which ``in_ready`` is high, comes before
                                                             that slot, and it uses seed 0. Every later
                                                             lookup uses the new seed. The acknowledge
                                                             rises 18 cycles after the new slot.
ring reset                                                   MEMBER_SEED keeps its value.
ring reset while a seed command is in the core               As for any command (Reset of one domain), a
                                                             seed command that the core has captured is
                                                             written without an acknowledge, and one not
                                                             yet captured is written or dropped. Software
                                                             repeats it.
===========================================================  ==============================================

How revision 1.1 is made
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 1.1 is made as an ECO on the final databases of the base and ECO
revisions. The base revision's final database gives the base seed revision,
and the ECO revision's final database gives the ECO seed revision. The RTL
of revision 1.1 is the RTL in ``rtl/`` with ``eco/seed/rtl.patch`` applied,
which make does on a copy. The patch adds the seed register and the XOR to
``lpm_ingress`` and target 22 to the ring node's command check. The update
engine carries target 22 like any other target and is unchanged. The patch
leaves ``rtl/``, the constraints and the scripts as they are, so make still
builds both revisions without the seed.

No tool computes a functional patch, so make synthesizes the patched copy
with the top's own settings, and the seed revisions' ECO stage copies the
changed registers' fan-in cones from that netlist into each parent
database, where register names match. The new cells (16 seed flip-flops, the XORs, the
target decode and the write enable) are placed in free sites near the logic
that they join. No existing instance moves, and no clock cell is added,
moved or resized. The seed flip-flops hang on an ungated ``core_clk`` leaf,
chosen by query, and join one of the top's core scan chains, which stays
under 250 flip-flops (about 223 + 16 = 239). Each seed revision meets its
parent's limits and port budgets (450 and 400 ps for the base, 550 and
500 ps for the ECO revision). At most 2% of the top's instances may be
added, moved or resized, and about 60 cells are expected. The partitions,
the partition pins and the top's pins do not change.

Clocks, resets and modes
------------------------

=============  ==========  =======================================================
Name           Kind        Function
=============  ==========  =======================================================
core_clk       1.0 ns      lookup pipeline, every table, update engine
ring_clk       4.0 ns      ring node, asynchronous to core_clk
core_rst_n     active low  core domain
ring_rst_n     active low  ring domain
scan_en        test        0 in func, 1 in shift
test_mode      test        0 in func, 1 in shift
=============  ==========  =======================================================

In func the clocks run at 1.0 and 4.0 ns. In shift both run at 10 ns with
``scan_en`` and ``test_mode`` high.

Every register is a plain D flip-flop, because ASAP7 has no scan flip-flop
with an asynchronous reset. Each reset pin goes through a two-stage
synchronizer in its own domain at the top, and then acts as a synchronous
reset. The clocks must therefore run while a reset is held. In ``test_mode``
the synchronizer is bypassed. The top passes its synchronized core reset to
the partitions through a register, and each partition registers it again, so
the partitions leave reset two cycles after the top. The first lookup reaches
a bank at edge 3, after the bank has left reset.

Control state (valid bits, handshakes, the error counters and the last error)
is reset. Datapath registers are not, since each stage's valid bit qualifies
them. Table contents and the exception adjacency survive every reset.

Reset of one domain
~~~~~~~~~~~~~~~~~~~

A core reset alone drops every lookup in flight, holds ``in_ready`` and
``out_valid`` low, clears the counters and leaves the ring running. In
revision 1.1 it also sets MEMBER_SEED to 0. Ring requests are still
answered. The update engine captures no command while the core is in reset,
so its word register keeps a counter snapshot until the ring node has copied
it. A command that is still requested when the core leaves reset, whether it
was accepted during the reset or before it and not yet acknowledged, is
captured in the first cycle after the reset. The interface description
gives the edge counts at the pins (Lookup handshake).

A ring reset alone drops the ring words in flight (the ring has no
backpressure), holds ``ring_out_valid`` low, drops the request toward the
core and forgets the staged parts. The staging registers and COMMAND keep
their values. Lookups go on, and the core is left alone. A command that the
core has captured is executed in full, without an acknowledge. The core can
still capture a command for two core cycles after the ring node has dropped
the request, and then executes it in the same way. A command not captured by
then is dropped. Software cannot tell the two apart and repeats the
command.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

``core_rst_n`` must be held low for at least 32 ``core_clk`` cycles, and
``ring_rst_n`` for at least 8 ``ring_clk`` cycles, with both clocks running.

The core reset must outlast the ring side's answer to an acknowledge raised
just before it. The acknowledge register clears 3 core cycles after
``core_rst_n`` falls. The ring side may still have caught the acknowledge,
and then drops its request within 4 ring cycles (two synchronizer stages, the
sampling cycle and its state register), 16 ns at 4.0 ns. The core sees the
request low 3 core cycles later, 22 ns after ``core_rst_n`` fell in all. If
the core left reset before that, it would take the stale request as a new
command, and its acknowledge could complete a later command that it never
executed. 32 core cycles leave 10 ns of margin, and also cover the two
synchronizer stages and the two-cycle reset pipe into the partitions.

The ring reset needs two synchronizer stages, one cycle to drop the request
and the pass register, and margin for the core to see the request fall; 8
ring cycles (32 ns) cover this. The ring side's acknowledge synchronizer is
not reset, so after a ring reset the node stays busy while an old
acknowledge is still high.

Test
----

Full scan, with chains of at most 250 flip-flops, each in one clock domain,
stitched by placement inside each level. Each level and domain gets
ceil(flip-flops / 250) chains. The partition chains come out to the top's scan
ports through the top's RTL, and the top's own chains are added by its flow.
The clock gate wrapper holds an ICG cell whose SE pin is ``scan_en``.

=================  =========  =============  =======================
Level and domain   Chains     Scan ports     Top scan_in/scan_out
=================  =========  =============  =======================
u_bank0            5          scan_in[4:0]   4:0
u_bank1            5          scan_in[4:0]   9:5
u_bank2            5          scan_in[4:0]   14:10
u_bank3            5          scan_in[4:0]   19:15
u_result           6          scan_in[5:0]   25:20
lpm_top core_clk   7          (flow)         32:26
lpm_top ring_clk   2          (flow)         34:33
=================  =========  =============  =======================

That is 35 chains and 70 scan pins at the top. After the first synthesis a
bank has about 1,090 flip-flops (five chains, where the plan had six), the
result partition about 1,480 (six) and the top's core domain about 1,560
(seven, where the plan had six). The counts are rechecked after each synthesis, before
the partition pins are frozen.

Physical plan
-------------

The top outline is an L 400 um wide and 380 um tall, whose northeast quarter
(x above 200 um, y above 190 um) is notched out for the packet parser and
holds no cell, wire or grid. The four banks stand in a row along the south
arm, with the key pins on the west edge and the result pins on the south
edge. The result partition sits in the west arm above banks 0 and 1, with its
candidate pins on its south edge and its ``res_`` pins on its east edge.
Region T0 holds the ingress registers and the default table beside the key
pins, T1 the ring node under the ring and scan pins on the north edge of the
west arm, and T2 the output registers at the inner corner of the L, within
200 um of the south edge and of the outline's east-facing inner edge (x =
200 um), where the ECO revision moves the result bus. T3, the rest of the
strip between the result partition and that edge, holds the core side of the
update engine, under T1.

The banks stand a channel below the notch, so that the strip under the notch,
where the candidates of banks 2 and 3 run west, is 10 um wide like the other
channels, and a 7.5 um strip lies between the banks and the south edge.

In the base revision the result bus runs 181 um from T2 down to its pins.
OpenROAD's global router copies a block's obstructions on the layer under
the top routing layer onto the top layer, so it reads M7 over the banks as
full (runs/lpm_top_m7.rst) and takes the bus down the channels beside them on
M3, where a bit reached its pin at up to 1 ns of
slew. Each result port over the 320 ps limit therefore has two repeaters in
the nearest bank channel, a third and two thirds of the way down the banks.
The ECO revision, which moves the bus beside T2, takes them out again. Its
pins stand on M6 on the notch wall, one every 8.8 tracks from y = 192.6 to
377.4 um, and its nets run north on M6 and M7. On that run the farther
bits still need one repeater each, half way up in the rows between
u_result and the notch wall (56 of the 146 in the ECO revision). The
ECO's final stage reads every result port's extracted slew and stops if
one is over 320 ps.

Inside a bank the four macros stand in two columns that face a central logic
spine, the left column mirrored so that its pins face east, so the 480-bit
read meets the comparators from both sides.

Channels between partitions are at most 12 um wide. Banks route on M1 to M6
and the result partition on M1 to M5. The top routes on M1 to M7, so it
crosses the banks on M7 only and the result partition on M6 and M7. M8 and
M9 carry power.

Sizes and margins
~~~~~~~~~~~~~~~~~

The partitions are sized from their synthesized area for a start
utilization of 52% (cells, taps and macros over the core). The macros
dominate: a fakeram_256x128 is 16.72 x 84.0 um, so four of them take
5,618 um2 of a bank and six take 8,427 um2 of the result partition, against
about 1,100 um2 of standard cells in each.

==========  ====================  ======================  ==============
Level       Die (um)              Core (um)               Utilization
==========  ====================  ======================  ==============
lpm_bank    78.354 x 172.530      76.194 x 170.370        52.0%
lpm_result  168.372 x 112.860     166.212 x 110.700       51.9%
lpm_top     400.0 x 380.0, L      notch x > 200, y > 190  49.4% of the
                                                          rectangle
==========  ====================  ======================  ==============

A bank's macros stand two high (2 x 84 um plus halos), which sets its height
of 172.5 um; its width is two macro columns and a 38.4 um spine. The four
banks and three 10 um channels take 343 um of the south arm, which leaves
56 um at the west end for T0, the ingress registers and the default table.
The result partition's six macros stand in one row of three facing pairs,
each pair around its own 16.2 um spine, over a 24.5 um logic strip that
carries its pins. It sits 10 um above the banks, level with the notch's
south edge, and T1 takes the 76 um between it and the north edge.

Power
~~~~~

One supply pair, VDD and VSS. Each bank's grid has M1 and M2 rails and straps
up to M6, with its pins on the horizontal M6 straps. The result partition's
grid ends on M5, with its pins on vertical M5 straps. The top adds vertical M7
straps, which cross the banks' M6 pins, horizontal M6 straps over
``u_result``, which cross its M5 pins and meet the M7 straps, and an M8 and
M9 mesh. The bumps are modelled as feed points under 16 um pads, 50 um apart
on each rail. The macros draw 22 x 1.4 + 0.5 = 31.3 mW. The 2% static drop is
shared as 1.2% for the top and 0.8% inside each partition, since the drops
add.

Timing budgets
~~~~~~~~~~~~~~

Setup is closed at SS (0.63 V, 100 C) with 5% OCV and 30 ps of uncertainty,
and hold at SS and FF with 8 ps. The macros have a typical view only, so
their arcs carry a 10% derate (218 ps clock to output becomes 240 ps). A
partition launches its outputs within 200 ps of its clock and captures its
inputs within 200 ps of the pin, which leaves about 500 ps for a top-level
wire of up to 400 um. At the top ports, 520 ps remain from an ``in_`` pin to
its ingress register and 570 ps from the clock to an ``out_`` pin.

The result partition's candidate and slot inputs are the exception: they get
300 ps inside the partition. They enable the edge-8 clock gates, and a copy of
such a gate at the leaves is clocked about 50 ps ahead of its registers and
needs 41 ps of setup at the slow corner, which 200 ps could not carry after
the clock tree. The longest of these wires at the top (bank 3 to the result's
south edge) is about 250 um, so 500 ps is still far more than it needs.

Port budgets count from the mean clock arrival at the port registers, and the
port registers stay within 30 ps of that mean at every corner. The ingress and
output registers get a balanced branch of their own, so that the ECO
revision's 550 ps input and 500 ps output delays can be met without touching
the frozen tree.

Port registers
~~~~~~~~~~~~~~

The 30 ps bound serves the functional port budgets, which the ECO revision
tightens. It holds in the func mode, at every corner, for the registers
behind the key, index, ``in_ready`` and result ports about core_clk's mean,
and for those behind the ring ports about ring_clk's mean. In a partition it
holds for the registers behind every port but the scan ports. The scan ports
are timed in the shift mode only, against 4.0 ns budgets at a 10 ns period,
and at the top they reach the partitions' first and last chain flip-flops
directly, which are clocked at their partition's insertion delay. Their
spread (about 100 ps at the top) is reported and not bound, and sign-off's
slack in the shift mode holds their paths. The top's reset pins are
asynchronous and enter through synchronizers, so they are not bound either.
The project's clock tree check (``make checks``) follows this rule.

Bank clock tree
~~~~~~~~~~~~~~~

The tree builder balances the bank's ungated control registers (the chip and
write enables, ``lookup_valid`` and ``reset_n``) against its clock-gated
registers with a chain of delay buffers, which can leave a few of them more
than 30 ps after the mean of the bank's port registers at SS (ten of them at
35 to 36 ps in the first routed bank). The bank's fix stage
(flow/lpm_bank/fix.tcl) brings them in on the routed database. It selects,
from its own timing on the finish stage's extraction, the port registers
more than 25 ps after the mean, and the clock buffers above them that clock
no other port register. Both take their SLVT twins, which keep every
footprint and wire. Where one of those registers is then left under 1 ps of
setup, the hold buffer before its data pin comes out, if the path keeps
1 ps of hold without it. These are the input paths from ``slot_word`` and
``slot_write``, which hold repair had padded for the late clock. The stage
stops with an error where registers are out of the bound and the query
finds nothing to change.

Top clock tree
~~~~~~~~~~~~~~

A partition's registers are clocked its view's insertion delay after its
clock pin: about 243 ps for a bank and 319 ps for the result partition at
SS. The top's registers must therefore be clocked at least that much later
than the partitions' pins, and the pin of bank 3, at the far end of the south
arm, cannot be reached from the root in much under 250 ps. The top's tree
(flow/lpm_top/cts.tcl) is built as follows:

- The tree builder builds the register trees of core_clk and ring_clk with
  the partitions and the default table taken off the clock net.
- Buffers after the clock port's buffer delay the whole register tree until
  its mean arrival is 470 ps at SS. The net ahead of them stays early.
- Each partition's clock pin and the default table's are then fed by a chain
  of repeaters from the tree net whose arrival fits, so that the partition's
  registers line up with the top registers that talk to them (the default
  table is clocked 70 ps ahead of its registers, for its 50 ps input hold).
- Leaf buffers of port registers that come out more than 15 ps late are fed
  afresh the same way, and leaves more than 10 ps early get a delay buffer,
  which holds the port registers within 30 ps of the mean.

The ingress and output registers are then moved to a branch of their own,
on the routed database in the top's fix stage (flow/lpm_top/port_branch.tcl),
so that the tree below and every other wire stay as routed. The branch
takes the ingress clock gate (200 registers), the output clock gate (145
registers) and the three plain registers beside them (``in_ready``, the
ingress valid bit and ``out_valid``). It leaves the tree where the root delay
shared by all top registers ends, so that paths between the branch and the
rest of the top keep that delay as common clock path and its derate
cancels. From there a buffer chain feeds each gate, and a second chain from
each gate's feed clocks its plain registers one gate tree later. Every
chain is sized on the clock stage's wire estimate so that its registers land
at the mean of the top's registers at SS, and is trimmed after routing by
swapping the threshold voltage of its stages, which keeps every footprint
and wire. The tree builder had left the ingress registers 11 ps ahead of
the mean and the output registers 15 ps behind it.

RTL freeze
----------

The RTL is frozen at commit 2233859. The first routed runs of the
partitions called for no RTL change. After the freeze an RTL change needs
a reason from a report, a review or a failing test, and its commit names it.
