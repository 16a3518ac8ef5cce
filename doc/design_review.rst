Design review
=============

The first plan was reviewed by readers who had only the requirements and the
plan, and who worked concrete cases through it. A second reading of the plan
and the requirements added three cases (S1 to S3), and writing the
specification added one more (P1). The ECO revision's plan was read in the
same way, with the base's documents and records, and gave E1 to E4. Every row below is a case that failed on
the plan as it stood, with the fix now in the specification and the test or
run that shows it. "Bench" names a run of the top-level testbench
(``+test=NAME``).

The plan of revision 1.1, the member seed (specification, Member seed), was
read in the same way, with the landed specification, interface, RTL, bench,
ECO stages and ECO sign-off configuration and record, and the sign-off
command's documentation. Each of F1 to F5 was shown by reading, against that
documentation or a line of the landed RTL or bench. Their last column names
what will cover the fault in the seed revisions' sign-off, and the results
will go in the run records.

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
     - bench run ``reset_sweep`` (core reset in every cycle from capture to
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
     - bench runs ``resets`` (both resets at the minimum length, and a ring
       reset and both resets in each ring cycle of a transfer) and
       ``reset_sweep``
   * - E1
     - The ECO's frozen check keeps clock_tree, logic and outline. The
       bank-channel repeaters that come out are data buffers, which no kept
       item reports, and a name under ``except`` that matches no change
       fails the check, so the top could never sign off.
     - high
     - Only what a kept item reports is listed under ``except``. The removed
       repeaters are counted from the ``cells_removed`` figure.
     - sign-off run of the ECO revision (signoff/lpm_top_eco.toml, frozen),
       and the ECO's ``disturbance`` check
   * - E2
     - The views were written with ``-bloat_occupied_layers``, which blocks
       M1 to M9 over the whole 400 x 380 um rectangle. A result pin on M6 at
       x = 200 um lies inside that obstruction, and nothing could be placed
       in the notch.
     - high
     - The top's abstract in the hand-off set has its obstructions and
       OVERLAP outline over the L only, leaves the notch open on every layer
       and leaves each pin open towards its edge. Both revisions get it.
     - ``make handoff``: flow/handoff/check_lef.sh on the abstract of both
       revisions, and its failure on the stock abstract
   * - E3
     - On M5, the moved bit farthest from its port buffer has about 230 um
       of wire (4.4 kohm, 40 fF with its load) and reaches about 400 ps of
       slew against the 320 ps limit. Two repeaters a port would take the
       ECO over its 2% of instances.
     - medium
     - The pins go on M6 and the moved nets are held to M6 and M7. Ports
       whose estimated slew is still high get one repeater at the middle of
       the bus, and the ECO's final stage stops if the extracted slew of any
       result port is over 320 ps.
     - ECO final stage (reports/eco_port_slew.txt), sign-off ``electrical``
       and ``slack`` of the ECO revision at every corner, and the
       ``disturbance`` check
   * - E4
     - The result partition has no ``in_`` or ``out_`` ports, so the ECO's
       550 ps and 500 ps port entries match nothing there and fail. An
       unedited partition with an ECO configuration fails ``frozen``, and
       without one the disturbance count has nothing to read.
     - medium
     - The port entries are in the top's ECO configuration only. An
       unedited level has no ECO configuration, and the disturbance check
       counts zero for it from files equal to the base's.
     - ECO ``disturbance`` check, and its failure on a copy with an edited
       result database and no ECO run
   * - F1
     - The seed revisions keep their parent's clock tree under ``frozen``,
       and a kept clock_tree counts an added flip-flop as a change. The 16
       seed flip-flops are 16 new sinks, so ``frozen`` would fail in both
       seed configurations.
     - high
     - clock_tree and outline stay kept, and exactly the 16 seed registers
       (``u_ingress.member_seed_q[0]`` to ``[15]``) are listed under
       ``except``, with the reason.
     - the whole sign-off run of both seed configurations
       (signoff/lpm_top_seed.toml and signoff/lpm_top_eco_seed.toml), whose
       ``frozen`` keeps clock_tree with exactly those 16 names excepted
   * - F2
     - ``equiv`` compares the final netlist with the synthesized netlist
       (``files.synth``), and ``gatesim`` runs the bench on it. With the
       base's netlist the seed registers and the 16 changed side-band hash
       bits fail ``equiv``, and the seed run fails ``gatesim``.
     - high
     - make synthesizes the patched RTL copy with the top's settings and
       pinned threads. That netlist is ``files.synth`` of both seed
       configurations, and the seed revisions' ECO stage copies the changed
       registers' fan-in cones from it, so that register names match.
     - ``equiv``, ``rtl`` and ``gatesim`` in the sign-off runs of both seed
       configurations, against the patched RTL and its synthesized netlist
   * - F3
     - About 1,450 of the top's 1,555 core flip-flops sit behind its 15 clock
       gates. On a delay-line leaf the core reset holds the gate's enable at
       0, so the seed would keep its value through the reset. On the update
       engine's word leaf the gate opens only for capture, coding or a
       counter read, so a seed write would never load.
     - medium
     - The seed is a plain register with a synchronous reset and an enable,
       on a ``core_clk`` leaf that is reached from the root through no clock
       gate, chosen by query.
     - bench ``seed``, core-reset case (the first lookup accepted after the
       reset uses seed 0), on the RTL and on both final netlists; ``equiv``
       of both seed configurations
   * - F4
     - The 1.0 ring run stages all four parts and expects ERROR for targets
       22 to 31, and the model refuses 22 as well. On the patched RTL target
       22 answers OK and starts a seed write, target 23 then meets a busy
       node and gets RETRY, and the run fails with a nonzero seed left
       behind.
     - medium
     - The bench and model patches start the refused range at 23. Every
       other 1.0 run must pass on the patched RTL unchanged.
     - every bench run on the patched RTL, ``ring`` included, in the seed
       revisions' sign-off
   * - F5
     - The bench has 11 runs and the sign-off command allows 12, so separate
       seed runs would fail the design check in CI and in both seed
       configurations, and each run adds to the bench's time.
     - medium
     - One run (``+test=seed``) holds every seed case.
     - the design and bench checks in CI on the patched copy, and in the
       seed revisions' sign-off
