Design review
=============

The first plan was reviewed by readers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan
and the requirements added three cases (S1 to S3), and writing the
specification added one more (P1). Every row below is a case that failed on
the plan as it stood, with the fix now in the specification and the test or
run that shows it. "Bench" names a run of the top-level testbench
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The kit's models of fakeram_256x128 and fakeram7_256x34 store the old
       word ORed with the new one, and clear the whole array on a read with an
       unknown address. Rewriting a spare bucket stores a mix, its check bits
       fail and the lookup returns the exception adjacency.
     - high
     - The project's own models of both macros replace the word and never
       clear the array. A macro's ``ce_in`` rises only in a slot that uses it,
       with a known address.
     - bench ``writes`` (rewrites used words in every table and reads them
       back through lookups); the four-state Icarus run with table writes
   * - R2
     - A 28-bit default word with six check bits is only single-error
       correcting, so a double error is silently "corrected" into a wrong
       result index.
     - medium
     - The default word holds 27 data bits and 7 check bits.
     - bench ``errors`` (single and double errors planted in default words
       through the command's flip fields)
   * - R3
     - With a stage's valid bit behind its own clock gate, a lookup followed
       by an idle cycle stays valid and is issued every cycle.
     - medium
     - Valid bits and ``ce_in`` drives are plain flip-flops. Only datapath
       registers are gated, by the valid bit entering the stage.
     - bench ``gaps`` (isolated lookups with random gaps, one result each)
   * - R4
     - About 8,200 flip-flops in 28 chains is 293 per chain, over the limit of
       250.
     - medium
     - ceil(flip-flops / 250) chains per level and domain, recounted after
       each synthesis: 35 chains and 70 top scan pins after the first.
     - the floorplan and scan check in CI; the scan shift simulation
   * - R5
     - The ECO revision tightens the output delay to 500 ps with the clock
       tree frozen. A tree that clocks the output registers late for the
       banks' sake leaves no remedy.
     - high
     - The ingress and output registers get a balanced branch of their own,
       built on the routed base in the top's fix stage (specification, Top
       clock tree), and every routed base is also timed with the ECO
       revision's 550 ps and 500 ps port delays.
     - sign-off port skew at the top; the what-if timing run of each routed
       base; the fix stage's branch report
   * - R6
     - With the acknowledge raised at command capture, a core reset two
       cycles later drops the slot before its table edge while the ring side
       reports success.
     - medium
     - The acknowledge rises 18 cycles after the slot, after every table
       edge, so an earlier core reset leaves the request high and the command
       repeats.
     - bench ``ack_reset`` (core reset in every cycle from capture to
       acknowledge, then the table checked through lookups)
   * - R7
     - M5 and M7 are both vertical in ASAP7, so the top's M7 straps run
       parallel to the result partition's M5 supply pins and never reach
       them.
     - high
     - The top adds horizontal M6 straps over ``u_result`` that cross its M5
       pins and meet the M7 straps.
     - the top's grid and drop checks; the supply check in the top's
       placement run
   * - S1
     - A bucket in bank 1 holds 10.1.2.0/24 and 10.1.3.0/24 with a common
       prefix of 119 bits, and bank 0 holds 10.9.0.0/16. Key 10.9.9.9 sent to
       the bank 1 bucket matches 10.1.3.0/24, because the first 119 bits are
       never compared, and beats the correct /16.
     - high
     - The specification now defines the prefix length as the bits shared by
       every key that the pivot stage can send to the bucket, with an empty
       bucket for keys that have no route in a bank. The hardware is
       unchanged; the rule binds the table software.
     - bench ``routes`` (tables built by a pivot model that follows the rule,
       checked against a full longest-prefix search, with this case)
   * - S2
     - Staging writes during an outstanding command could mix parts of two
       words, and the check bits are then computed over the mix, so no error
       is ever seen.
     - medium
     - A staging write while busy is answered RETRY and clears every staged
       bit. A table command is refused with ERROR until all four parts have
       been staged again.
     - bench ``ring``
   * - S3
     - Answers sent only in a later idle word pile up on a busy ring, and a
       retry can overwrite a completion, so software waits for ever.
     - medium
     - Every request is answered in its own slot. Completion is read from
       STATUS, so the node keeps no answer waiting.
     - bench ``ring`` (a ring filled with other nodes' words while commands
       complete)
   * - P1
     - With a 16-cycle core reset, an acknowledge raised just before the
       reset can still reach the ring side, which drops its request up to
       22 ns after the reset began. A core that leaves reset earlier takes
       the stale request as a new command, and its acknowledge can complete
       a later command that it never executed.
     - medium
     - The minimum core reset is 32 core cycles, and the core raises an
       acknowledge only while the request is still high.
     - bench ``both_resets`` and ``ack_reset`` at the minimum length
