Reset faults of the top, and the top laid out again
===================================================

Three faults of the top's RTL show only across a core or ring reset. Each
was reproduced at the top's ports with ``core_clk`` at 1.0 ns and
``ring_clk`` at 4.0 ns, the resets at or above their minimum lengths, and
each is in release 1.0 and in the 1.1 patched copy alike.

Faults and causes
-----------------

==================================  ==========================================  ==========================================
Seen at the ports                   Cause                                       Mend (commit 6ce8c5d)
==================================  ==========================================  ==========================================
out_adjacency, out_length,          lpm_output gated the output data            the gate's enable is res_valid and the
out_default and out_tag change      registers' clock with res_valid alone. The  top's synchronized core reset
at three edges while out_valid is   result partition enters reset two cycles
low in a core reset                 after the top, so results of dropped
                                    lookups still arrived
COUNTS0 and COUNTS1 read STAGE0     lpm_update captured in a core reset: the    capture needs the core out of reset
and STAGE1 after a core reset       reset clears ack_q while the ring's
that begins up to 6 ns after a      request is still high, and capture loaded
counter read's acknowledge          the staged word into the word register,
                                    which also holds the snapshot, before the
                                    ring node copied it
a command waiting out a core        lpm_ring_node cleared command_q with        command_q is not reset and changes only
reset, then a ring reset: bank 0,   request_q, while the update engine takes    on an accepted command, as the staging
macro word 0, bucket 0 written      the command on its synchronized request     registers do
with the staged word                for two more core cycles
==================================  ==========================================  ==========================================

The crossing waivers of the four top configurations now state the hold
that the mended RTL gives: the command and staged word change only when
the ring node accepts the next command, which needs the request and the
synchronized acknowledge low, and the snapshot stays until the update
engine's next capture, which needs the core out of reset and a new
request.

Tests
-----

Three tests were added to the top's bench (commit 84d3c04). Sign-off
takes at most 12 bench runs, and 1.1 already has 12, so each runs after an
existing reset run in the same simulation (``+test=core_reset,output_hold``,
``+test=resets,command_reset`` and ``+test=reset_sweep,counter_reset``),
and the first test keeps its seed and random stream.

Each test was run on three copies of the RTL, each with one file taken from
7fd621e, with the sign-off bench's Verilator options:

===========================  ===================  ========  ===================================================
RTL with the 1.0 file        Failing test         Time      Message
===========================  ===================  ========  ===================================================
lpm_output.sv                output_hold          8,630 ns  outputs changed while out_valid low (core reset
                                                            phase 1): ... tag b0ec, held ... tag d160
lpm_update.sv                counter_reset        9,558 ns  COUNTS0 5be7e8e1 COUNTS1 be57e150 after a 32-cycle
                                                            core reset 18 cycles after the counter read's slot
lpm_ring_node.sv             command_reset        6,243 ns  result of the lookup accepted in cycle 6225:
                                                            expected ... default 1, seen adjacency 0...0
===========================  ===================  ========  ===================================================

With one fault present the other two tests pass, and each test failed on
its own fault for each of 20 seeds. On the mended RTL each passed 40 of 40
seeds. The hold rule on the outputs is now checked in every cycle of every
run, so with the 1.0 lpm_output the runs core_reset, resets and
reset_sweep fail as well, each in its first part.

On the mended RTL the bench passes (11 runs, 12 for 1.1), coverage is 100%
of lines and branches after the listed exclusions, the four-state run
passes and fails on its broken copy, and mutants score 93.3% (28 of 30,
control 20 of 20) in lpm_top and lpm_top_seed, the two survivors being
those of runs/mutants.rst. No mutant was drawn in the mended lines. Three
mutants made there by hand (``out_load = reset_n``, capture held at 0,
command_q loading in every cycle) were each caught by most runs. The seed
patches still apply (bench.patch regenerated for the moved lines, with the
same added and removed lines), and the seed run still fails on the 1.0 RTL.

In the counter_reset test, a reset up to 13 cycles after the slot gives the
repeated read's snapshot, one 22 or more cycles after it gives the slot's,
and between the two either is allowed. Over 11 seeds the change fell at 18
cycles every time, since the request synchronizer ties the slot to the
ring clock. In command_reset, the write completed when ``core_rst_n`` rose
up to 8 or 9 ns after ``ring_rst_n`` fell and was dropped after that.
