Revision 1.1 bench record
=========================

These runs were made on commit d79c8b0, on the patched copy that
``make seed-sources`` writes (the 1.0 sources with ``eco/seed/rtl.patch``,
``model.patch`` and ``bench.patch`` applied). CI runs the same commands.

Sign-off of the sources
-----------------------

``signoff run signoff/lpm_top_seed.toml --only lock,design,bench,mutants``
took 4 minutes 39 seconds on 4 cores.

=======  ======  ===============================================================
Check    Result  Figures
=======  ======  ===============================================================
lock     PASS    1 of 1
design   PASS    14 of 14 (the seed design file, 12 bench runs)
bench    PASS    16 of 16, all 12 runs; 10.4 s of simulation (limit 40 s);
                 latency 18 cycles, 1 G lookups/s
mutants  PASS    all: 28 of 30 caught, 93.3% (bar 85%), 2 proved equivalent;
                 control: 20 of 20, 100% (bar 70%)
=======  ======  ===============================================================

The two survivors are the 1.0 survivors that the mutant record already
lists with their reasons: the bank 0 word 2 decoder's syndrome bit 6 stuck
at 0, and ``partition_reset_n_q`` stuck at 1. No mutant of the seed logic
survived in this draw. The one seed mutant drawn (the target-22 compare
inverted) was caught by the ring run.

The seed run
------------

``+test=seed +seed=12`` holds every seed case: ECMP lookups over groups of
1, 2, 3, 7 and 512 members after a seed write and after its complement,
checked against the patched model with hashes chosen so that every seed bit
moves the member; four seed writes in mid-traffic; a core reset in
mid-traffic with a lookup in the first cycle that ``in_ready`` is high; a
ring reset that keeps the seed, followed by target 22 refused with no and
with three staged parts; and targets 23 and one of 24 to 31 refused. It
checked 1,327 lookups in 46,613 core cycles.

On the 1.0 RTL the seed run fails, as it must (``eco/seed/bench_fail.sh``).
The 1.0 ring node answers ERROR to the first seed write, 45 us into the run:

.. code-block:: text

   BENCH FAIL ring answer: request e50004fc22c8db97 answered e78004fc22c8db97:
   expected e70004fc (data mask ffffffff) status 0 data 22c8db97;
   (time 45102.454 ns, core cycle 45102, ring cycle 11275)
   SEED FAIL CHECK PASS: the seed run fails on the 1.0 RTL, as it must

Seed faults put one at a time into an RTL copy outside make (so not
repeatable from the repository) and run through the seed run alone were all
caught but one: a seed that loads one or two cycles early, reaches
the hash two cycles late, has no reset, or has a bit stuck at 0 or 1, and a
target 22 accepted without all parts staged or a target 23 accepted. A seed
that reaches the hash one cycle late passes, and cannot be seen at the
ports: the write's own slot carries no lookup, so the next lookup reaches
edge 2 two cycles after the seed loads.

Coverage and the four-state run
-------------------------------

The patched copy's coverage run (``build/seed/src/tests/coverage/run.sh``,
12 runs) passed with 100% of lines and 100% of branches, with the 1.0
exclusions (the code's constant functions). Its ``--bad`` run, the routes
run alone, fails at 92.9% of lines and 86.1% of branches. The patched
copy's four-state run passed with 80 results and no unknown control output,
including a two-member group looked up under the reset seed and after a
target-22 write. With the seed's reset removed from an RTL copy outside
make, it reported a result with unknown bits.

Weaknesses
----------

* The seed run reaches groups through VRF defaults only, not through bank
  entries. The XOR is on the shared side band, which both routes pass.
* No run leaves a seed write in flight across a core or ring reset. The
  bench's handling of writes caught by a reset treats target 22 like the
  other targets, but no run exercises it.
