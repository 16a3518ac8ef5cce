Ostracod-LPM interface
======================

This page gives what is seen at the ports of each level and at the ring
registers, fully enough to build a testbench from. Formats of buckets, result
words and default words, the matching rule and the exception rule are in the
specification. Revision 1.1 adds the member seed (specification, Member
seed). Rows and sentences that differ in 1.1 say so, and the rest holds for
both.

Conventions
-----------

All ``core_clk`` ports are sampled and driven at the rising edge. A cycle is
the interval between two rising edges, and a value is "in cycle c" when it is
stable before the edge that ends cycle c. Every port is registered at its own
level except where stated. Resets are active low.

Top ports (lpm_top)
-------------------

==================  ===  ====  =========  =====================================================
Port                Dir  Bits  Edge       Function
==================  ===  ====  =========  =====================================================
core_clk            in   1     west       core clock, 1.0 ns
core_rst_n          in   1     west       core reset, asynchronous, synchronized inside
in_valid            in   1     west       a lookup is offered
in_ready            out  1     west       the block accepts a lookup in this cycle
in_dest             in   128   west       destination; key bit 0 is in_dest[127]
in_vrf              in   8     west       VRF
in_hash             in   16    west       flow hash
in_tag              in   16    west       tag, returned with the result
in_bucket           in   32    west       bucket index of bank k in bits 8k+7 to 8k
out_valid           out  1     south      a result is present
out_adjacency       out  120   south      adjacency record
out_length          out  8     south      matched length
out_default         out  1     south      the result came from the VRF default
out_tag             out  16    south      in_tag of the lookup
ring_clk            in   1     north      ring clock, 4.0 ns, asynchronous to core_clk
ring_rst_n          in   1     north      ring reset, asynchronous, synchronized inside
ring_in_valid       in   1     north      a ring word arrives
ring_in_data        in   64    north      the ring word
ring_out_valid      out  1     north      a ring word leaves
ring_out_data       out  64    north      the ring word
ring_node           in   6     north      this resolver's ring address, a static strap
scan_en             in   1     north      scan shift enable, also the clock gates' SE
test_mode           in   1     north      bypasses the reset synchronizers
scan_in             in   35    north      scan chain inputs
scan_out            out  35    north      scan chain outputs
==================  ===  ====  =========  =====================================================

"North" is the north edge of the west arm. In func ``scan_en`` and
``test_mode`` are 0.

Lookup handshake
~~~~~~~~~~~~~~~~

A lookup is accepted in every cycle in which ``in_valid`` and ``in_ready`` are
both high; ``in_dest``, ``in_vrf``, ``in_hash``, ``in_tag`` and ``in_bucket``
are taken in that cycle. ``in_valid`` may fall without a transfer. The result
of a lookup accepted in cycle c is present in cycle c + 18, with ``out_valid``
high. For example, if the bench samples ``in_valid`` and ``in_ready`` high at
rising edge n, it samples ``out_valid`` high at rising edge n + 18. Results
leave in the order in which the lookups were accepted, exactly one for each.
``out_valid`` has no ready; the consumer must take every result.

``in_ready`` is low while the core is in reset and in the one cycle in which
the update engine takes a slot. It is high in every other cycle, so the
block sustains one lookup per cycle. The engine takes one slot for every
command that it captures, whatever the target: a table word, the exception
adjacency, a counter read or clear, and in 1.1 the seed.

Around a core reset, ``core_clk`` edges are counted from the first edge that
samples ``core_rst_n`` low (edge 1). ``in_ready`` is still high at edges 1
to 3, and ``out_valid`` is still high there for the lookups accepted at
edges -17 to -15. Every lookup accepted at edges -14 to 3 is dropped without
a result. From edge 4 on, ``in_ready`` and ``out_valid`` are low. After
``core_rst_n`` rises, ``in_ready`` is first high at the fourth edge that
samples it high. A command that waited out the reset then takes its slot
at the fifth edge, where ``in_ready`` is low.

Ring word
~~~~~~~~~

The ring is a 64-bit one-word ring at ``ring_clk``. Each node passes every
word that it does not consume to ``ring_out_*`` one cycle later, unchanged.
While ``ring_in_valid`` is low, ``ring_out_valid`` is low one cycle later and
``ring_out_data`` holds its value.

=======  ========  ================================================================
Bits     Field     Meaning
=======  ========  ================================================================
63:58    node      in a request, the node addressed; in a response, the node that
                   answers
57       response  0 request, 1 response
56       write     1 write, 0 read
55:54    status    response only: 0 OK, 1 RETRY, 2 ERROR; 0 in a request
53:48    reserved  0
47:40    address   register address
39:32    sequence  chosen by software, returned in the response
31:0     data      write data, or read data in a response
=======  ========  ================================================================

A node consumes a valid word whose node field equals ``ring_node`` and whose
response bit is 0. It answers in the same slot, one cycle later: the response
has node = ``ring_node``, response = 1, the request's write, address and
sequence fields, the status, and as data the register's value for a read
(0 for an address that has no register) or the request's data for a write.
Every request is answered, so the node keeps no answer waiting for a free
word. Responses are never consumed, even with a matching node field.

Around a ring reset, ``ring_clk`` edges are counted from the first edge that
samples ``ring_rst_n`` low (edge 1). The words registered at edges 1 and 2
are handled as usual, and every word from edge 3 on is dropped:
``ring_out_valid`` is low one cycle later, ``ring_out_data`` may change, and
a request has no effect. After ``ring_rst_n`` rises, words are handled again
from the third edge that samples it high.

Ring registers
~~~~~~~~~~~~~~

=======  ==========  ======  =============================================================
Address  Name        Access  Function
=======  ==========  ======  =============================================================
0x00     STAGE0      RW      staged word bits 31:0
0x01     STAGE1      RW      staged word bits 63:32
0x02     STAGE2      RW      staged word bits 95:64
0x03     STAGE3      RW      staged word bits 119:96 in bits 23:0; bits 31:24 read 0
0x04     COMMAND     RW      a write starts a core access; a read returns the last accepted
                             command
0x05     STATUS      R       bit 0 busy, bits 4:1 staged parts (bit 1 for STAGE0), others 0
0x06     COUNTS0     R       bits 15:0 CORRECTED, bits 31:16 UNCORRECTABLE
0x07     COUNTS1     R       bits 31:16 NO_DEFAULT, bit 14 last error valid, bits 12:10 last
                             error table, bits 9:0 last error index (bits 12:0 are 0 while bit
                             14 is 0), others 0
=======  ==========  ======  =============================================================

COUNTS0 and COUNTS1 hold the snapshot taken at edge 17 of the last
counter-read command's slot, also when a core reset begins just after its
acknowledge. After a ring reset they read 0 until a counter-read command
accepted after the reset completes. A counter read that was in the core when
the ring reset began is never copied. A write to STATUS, COUNTS0 or COUNTS1,
and any access to another address, is answered with ERROR and changes
nothing.

STAGE0 to STAGE3 and COMMAND are not reset. Each changes only on a write
that is answered OK, so all five keep their values through a ring reset, and
one not yet written since power-up reads unknown.

The core registers below have no ring address and are reached through
COMMAND.

=============================  ====  =========  ======================  ============================
Register                       Bits  Targets    Reset                   Read back
=============================  ====  =========  ======================  ============================
exception adjacency            120   19         kept through every      no
                                                reset
error counters and last error  62    20 read,   cleared by a core       COUNTS0 and COUNTS1, after a
                                     21 clear   reset                   counter-read command
MEMBER_SEED (1.1)              16    22         0 after a core reset,   no
                                                kept through a ring
                                                reset
=============================  ====  =========  ======================  ============================

COMMAND word:

=======  ==========  ================================================================
Bits     Field       Meaning
=======  ==========  ================================================================
9:0      index       bucket index (7:0), result index, member index (8:0) or VRF (7:0).
                     Bits above the table's width are ignored, as is the whole field
                     for targets 19 to 22
14:10    target      0 to 15 bucket word (bank and macro word below),
                     16 result, 17 member, 18 default, 19 exception adjacency,
                     20 counter read, 21 counter clear, 22 member seed (1.1);
                     23 to 31 are refused (22 to 31 in 1.0)
15       reserved    0
22:16    flip bit    data bit to invert after the check bits are computed
23       flip        1 inverts the data bit named by bits 22:16
31:24    check flip  check bits to invert (bits 30:24 only, for the default word)
=======  ==========  ================================================================

For a bucket target t (0 to 15) the bank is t / 4 and the macro word is
t mod 4. The data written are the staged word (bits 26:0 for a default word).
The check bits are computed over the staged data and then the flip fields are
applied, so one flipped bit plants a correctable error and two plant an
uncorrectable one. Flip fields are ignored for the exception adjacency and the
counter commands. A flip bit number above 119 (above 26 for a default) flips
nothing.

In 1.1, target 22 writes STAGE0 bits 15:0 into MEMBER_SEED. It needs all
four parts staged, like target 19, and is refused with ERROR otherwise. The
index field, the flip fields and the other staged bits are ignored. The
write takes one write slot and is acknowledged like every other core write.
MEMBER_SEED itself cannot be read over the ring.

Ring node behaviour
~~~~~~~~~~~~~~~~~~~

The node is busy from the acceptance of a command until the core's
acknowledge has been seen to fall after the request fell. Each request is
answered by the first row below that applies, so a write of STAGEn or
COMMAND to a busy node gets RETRY whatever its target or staged bits.

=================================  ===============================================================
Request                            Answer and effect
=================================  ===============================================================
write STAGEn, node not busy        OK; the part is stored and its staged bit set
write STAGEn, node busy            RETRY; nothing stored, and every staged bit is cleared
read STAGEn, COMMAND, STATUS,      OK with the value, in any state
COUNTS0, COUNTS1
write COMMAND, node busy           RETRY; nothing changes
write COMMAND, target 0 to 19 or   ERROR; nothing changes (restage the word)
22 (1.1), staged bits not all set
write COMMAND, target 23 to 31     ERROR; nothing changes
(22 to 31 in 1.0)
write COMMAND, otherwise           OK; the request is raised and the node is busy
other address, or a write to a     ERROR; nothing changes
read-only register
=================================  ===============================================================

Staged bits are kept after a command, so one word can be written to several
places. Software polls STATUS until busy is 0 to learn that a command has
completed. The snapshot of a counter-read command is in COUNTS0 and COUNTS1
by then, unless a ring reset came between.

Ordering where requests meet
----------------------------

===========================================================  ====================================================
Case                                                         Outcome
===========================================================  ====================================================
write slot, then a lookup of the same bucket, record,        the lookup sees the new word
member or default word in the next accepted cycle
lookup, then a write slot to that word in the next cycle      the lookup sees the old word
write slot and lookup never share a cycle                    the write holds in_ready low for its own slot
lookup that reads a bucket while its four words are being    it may see a mix of old and new words; software
rewritten one by one                                         writes a spare bucket and then moves the pivot
counter read or clear                                        takes effect at edge 17 of its slot: counts every
                                                             lookup accepted before the slot and none after
exception adjacency write                                    used by lookups whose edge 17 comes after the
                                                             write's edge 17, that is, lookups accepted after it
second command while one is outstanding                      RETRY, nothing changes
staging write while a command is outstanding                 RETRY, staged bits cleared; the next command is
                                                             refused with ERROR until all four parts are
                                                             staged again
ring request during ring reset                               dropped without an answer from edge 3 of the reset
                                                             (Ring word)
ring request during core reset                               answered as usual; a command waits for the core
lookup during core reset                                     not accepted (in_ready low) from edge 4 of the
                                                             reset, and dropped at edges 1 to 3 (Lookup
                                                             handshake)
core reset between command capture and acknowledge           the request stays high and the command repeats
                                                             after the reset; the write lands once or twice
ring reset while a command is in the core                    a command that the core has captured (its slot
                                                             follows two cycles later) is executed in full,
                                                             without an acknowledge. One not yet captured is
                                                             executed in the same way or dropped. The node is
                                                             busy until any old acknowledge has fallen
seed write and lookups, or a reset around one (1.1)          given in the specification (Member seed,
                                                             Ordering and resets)
uncorrectable error in a used word                           exception adjacency, out_length 0, out_default 0,
                                                             UNCORRECTABLE + 1, last error updated
single error in a used word                                  corrected result, CORRECTED + 1
no match and default not valid                               exception adjacency, NO_DEFAULT + 1
two banks with the same matched length                       the lower bank wins
two entries of one bucket with the same length               the lower slot wins
===========================================================  ====================================================

Bank partition ports (lpm_bank)
-------------------------------

Inputs are registered at edge 3 and outputs leave the register of edge 7.

==================  ===  ====  ================================================================
Port                Dir  Bits  Function
==================  ===  ====  ================================================================
core_clk            in   1     core clock
core_rst_n          in   1     synchronous reset from a top register
scan_en             in   1     scan enable, clock gates' SE
scan_in             in   5     scan chain inputs
scan_out            out  5     scan chain outputs
slot_valid          in   1     a lookup is in this slot
slot_write          in   1     this slot writes this bank
slot_word           in   2     macro written
slot_index          in   8     bucket index
slot_key            in   128   lookup: in_dest; write: coded word (check bits 127:120)
cand_hit            out  1     an entry matched
cand_length         out  8     matched length, (L + n) mod 256
cand_base           out  10    bucket's result base
cand_offset         out  6     winning entry's offset
cand_group          out  1     winning entry has type 2
cand_corrected      out  1     a bucket word had a corrected error
cand_error          out  1     a bucket word was uncorrectable
==================  ===  ====  ================================================================

A lookup registered at edge 3 has its candidate on ``cand_*`` after edge 7.
Between lookups the candidate holds. A write and a lookup never share a
slot. From the edge that registers ``core_rst_n`` low until the edge that
registers it high, the bank ignores ``slot_valid`` and ``slot_write``: no
macro is read or written and no candidate changes for a slot offered then.

Result partition ports (lpm_result)
-----------------------------------

Inputs are registered at edge 8 and outputs leave the register of edge 16.
``candK_`` are bank K's ``cand_`` ports.

======================  ===  =====  ============================================================
Port                    Dir  Bits   Function
======================  ===  =====  ============================================================
core_clk                in   1      core clock
core_rst_n              in   1      synchronous reset from a top register
scan_en                 in   1      scan enable, clock gates' SE
scan_in                 in   6      scan chain inputs
scan_out                out  6      scan chain outputs
cand0_hit .. cand3_*    in   28 x4  the four banks' candidates
slot_valid              in   1      a lookup is in this slot
slot_write              in   1      this slot writes the result or member table
slot_hash               in   16     in_hash (in_hash XOR MEMBER_SEED in 1.1)
slot_tag                in   16     in_tag
slot_bucket             in   32     in_bucket, for the last error's index
slot_vrf                in   8      in_vrf, for the last error's index
slot_default_valid      in   1      default word's valid bit
slot_default_group      in   1      default word's group bit
slot_default_index      in   10     default word's index
slot_default_corrected  in   1      the default word had a corrected error
slot_default_error      in   1      the default word was uncorrectable
slot_target             in   1      write target: 0 result, 1 member
slot_write_index        in   10     write index
slot_data               in   128    coded write word
res_valid               out  1      a lookup's result
res_adjacency           out  120    adjacency record
res_length              out  8      matched length, 0 for a default or exception
res_default             out  1      the result came from the VRF default
res_tag                 out  16     tag
res_exception           out  1      the top must return the exception adjacency
res_uncorrectable       out  1      the exception came from an uncorrectable error
res_corrected           out  1      a used word had a corrected error
res_error_table         out  3      lowest table code with an uncorrectable error
res_error_index         out  10     its index
======================  ===  =====  ============================================================

``slot_target``, ``slot_write_index`` and ``slot_data`` are valid in the cycle
in which ``slot_write`` is high; the top holds them for the whole access.
Between results the ``res_`` data ports hold. As in the bank, slots offered
while the registered ``core_rst_n`` is low are ignored.
