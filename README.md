# Ostracod-LPM

Ostracod-LPM is the longest-prefix-match result resolver of one forwarding
pipeline of a router ASIC. Every core cycle it takes a 128-bit destination, a
VRF, a flow hash, a tag and one bucket index for each of its four banks, and
18 cycles later it returns a 120-bit adjacency record with the matched length,
a default flag and the tag. Tables are written over a 250 MHz register ring.
It is built in ASAP7 at 1.0 GHz as a bank partition placed four times, a
result partition and an L-shaped top.

![routed top, with the notch at the northeast](runs/lpm_top_route.png)

## Status

The design is being signed off from one clean build. Every level is built
again from an empty build folder by `make`, at the thread counts that the
Makefile pins (lpm_bank and lpm_result 4 threads, lpm_top 8, the ECO
revision 4), which are hashed with every stage's inputs, so the build
repeats exactly. The build started on commit cef6830, and no script that
the partitions read changed after it (runs/clean_signoff.rst).

- **lpm_bank and lpm_result** have `SIGNOFF PASS` (28 checks each) from
  the clean build, with every figure that sign-off records in
  runs/signoff.csv the same as in the stage-by-stage build before it. The
  bank's fix stage now selects its closing edits from its own timing, and
  selected the same ten registers, five clock buffers and three hold
  buffers that a probe had chosen by hand.
- **lpm_top** is not signed off on this commit. Its clean build had routed
  (76 minutes) and finished (86 minutes, with a database identical to the
  earlier build's), and was in its fix stage when this commit was made. The
  top's last `SIGNOFF PASS` (29 checks, setup +56.6 ps, hold +2.23 ps) was
  on the stage-by-stage build of commit 4e26c64, whose fix stage has since
  changed (the scan-input swap is found by query), so it does not stand for
  this commit.
- **The ECO revision** is written (eco/, signoff/lpm_top_eco.toml) and is
  being run on the previous build's base. It does not pass yet. A first
  run met setup and hold with the 550 ps and 500 ps budgets at every
  corner, with no instance added or moved, and its own checks passed. But
  its detailed route stopped on a pin without an access point, and 41
  result ports stayed over the slew limit on their 240 um run north. The
  stages now put one repeater on each long result net (56 added, 0.54% of
  the top) and route the nets with M2-bar pins beside the bus afresh,
  which departs from the plan's "moved nets only". That route had not
  finished at this commit (runs/lpm_top_eco.rst).
- **Hand-off:** `make handoff` packs both revisions. It ran for the base
  revision on the previous build, with the top's L-shaped abstract, whose
  check fails the stock abstract (576 faults) and passes this one.

What is closed and what is open:

| Item | State |
|---|---|
| lpm_bank | **SIGNOFF PASS**, 28 checks, clean build: setup +2.4 ps, hold +1.59 ps, power 18.8 mW (runs/clean_signoff.rst) |
| lpm_result | **SIGNOFF PASS**, 28 checks, clean build: setup +7.64 ps, hold +0.78 ps, power 27.6 mW (runs/clean_signoff.rst) |
| lpm_top | open: clean build in progress; last pass on the earlier build (runs/lpm_top_signoff.rst) |
| ECO revision | open: repeaters and the route's workaround in place, route unfinished, not signed off (runs/lpm_top_eco.rst) |
| Hand-off (`make handoff`) | base revision made on the previous build; ECO revision only on a stand-in |
| Specification, interface, integration notes, review table | written (doc/) |
| RTL of every level, reference model, top-level bench (11 runs) | passes at every level under `signoff --only bench`, and on the synthesized and final netlists (gatesim) |
| Coverage | 100% of 489 lines and 141 branches after six reasoned exclusions (tests/coverage/exclusions.txt); in CI with its failure on too few runs |
| Scan shift simulation | every chain passes on the clean build's bank (5) and result (6) netlists, each failing on its broken copy; 35 chains at the top on the earlier build |
| Project checks (checks/run.sh) | each seen to fail on a broken input; `clock_tree` and `slvt_share` pass on the clean build's partitions; across the levels they wait for the top (signoff/pending) |
| M7 over the banks | cause found: two rules of OpenROAD's global router; a workaround was tried at global route and not adopted (runs/lpm_top_m7.rst) |
| Mutants | pass the bars at every level; the listed survivors are in runs/mutants.rst |

## RTL freeze

The RTL is frozen at commit 2233859, the last commit that changed rtl/. The
back-end runs above called for no RTL change: the result partition's misses
were met with its floorplan, clock stage and port budget. From here on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 ns | bank +2.4 ps, result +7.6 ps (clean build); top +56.6 ps and flat +7.6 ps on the earlier build | runs/clean_signoff.rst, runs/lpm_top_signoff.rst |
| Hold at SS and FF | 0 ps | bank +1.6 ps, result +0.8 ps (clean build); top +2.2 ps and flat +1.5 ps on the earlier build | as above |
| Throughput | 1.0 G lookups/s | 1.0 (bench workload run) | bench |
| Latency | at most 22 cycles | 18 cycles | bench |
| Scan chains | at most 250 flip-flops | 35 chains, longest 248, every chain shifts in simulation | place runs, tests/scan |
| SLVT share | at most 32% | bank 13.3%, result 26.1% (clean build); top 29.1%, chip 18.6% on the earlier build | checks/run.sh slvt_share |
| Start utilization | 52% | bank 52.0%, result 51.9% | floorplan |
| Outline at RTL freeze | bank 13,520, result 19,005, top 152,000 um2 | bank 13,518.4 and result 19,002.5 um2 pass sign-off's goals (clean build); the top's 400 x 380 um rectangle is 152,000 um2, not yet judged by sign-off | sign-off goals |
| Channels between partitions | at most 12 um | 10.0 um between partitions and under the notch, 7.47 um south of the banks | checks/run.sh utilization |
| Port registers about their mean (func mode, functional ports) | 30 ps | bank 23.6 ps, result 21.8 ps (clean build); top 14.3 ps core_clk and 25.8 ps ring_clk at SS on the earlier build's views | checks/run.sh clock_tree |
| Static IR drop, partitions | 0.8% | bank and result pass sign-off's ir check (clean build) | sign-off |
| Static IR drop, top | 1.2% | passed sign-off's ir check on the earlier build | runs/lpm_top_signoff.rst |
| Input / output delay | 450 / 400 ps | met at every port on the earlier build | runs/lpm_top_signoff.rst |
| ECO port delays | 550 / 500 ps | met at every corner on the first ECO prototype (setup +56.7 ps at SS, hold +2.2 ps), before the repeaters; slew not yet | runs/lpm_top_eco.rst |
| Line and branch coverage | 90% | 100% / 100% | tests/coverage |
| Cells | plan 48,000 unique | 19,700 unique after synthesis (plan corrected, nothing padded) | first_synthesis |

## Layout of the repository

| Folder | Contents |
|---|---|
| doc/ | specification, interface, integration notes, design review |
| rtl/ | SystemVerilog RTL, one module per file |
| model/ | reference model used by the testbench |
| tb/ | top-level testbench, simulation models of the macros and the clock gate |
| tests/ | the project's own tests: four-state run, scan shift simulation, coverage, bank-level bench |
| checks/ | the project's own checks after sign-off: flat timing, SLVT share, utilization and channels, clock tree, ECO what-if |
| eco/ | the ECO revision: its stages, constraints and own checks |
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the Tcl stages of each level, floorplan check, hand-off rules (flow/handoff) |
| signoff/ | sign-off configuration and limits of each level |
| runs/ | run table, run records, layout pictures and report excerpts |

## Tools

The project needs OpenROAD-flow-scripts with the ASAP7 platform, OpenROAD,
Yosys (with read_slang), Verilator 5, Icarus Verilog, KLayout and the
machine's `signoff` command, which is the project's sign-off. Only
`SIGNOFF PASS` from that command counts as signed off.

## Commands

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command: sign-off of the sources and bench, coverage, the four-state run, the bank through placement with the floorplan check and the scan shift simulation, and early sign-off of every level |
| `make place-lpm_bank` | one level to a stage (synth, floorplan, pdn, gplace, place, cts, route, finish, fix, gds, routed-views, final-views); a stage is redone only when the content of its inputs changes |
| `make signoff-lpm_top` | one level to GDS and its final views, then its whole `signoff run`, which records its figures |
| `make eco-lpm_top` | the ECO revision on the base's final databases, its sign-off and its own checks |
| `make handoff` | the hand-off sets of both revisions (GDS, netlist, LEF, Liberty and SPEF per corner, SDC by mode, pin order) |
| `make signoff` | every level from a clean checkout, the sign-off command and the project's own checks, then the ECO revision and the hand-off |
| `tests/fourstate/run.sh` | the four-state Icarus run |
| `tests/scan/run.sh LEVEL` | scan shift simulation through every chain of a level's final netlist |
| `tests/coverage/run.sh` | line and branch coverage of the RTL from the bench |
| `checks/run.sh NAME...` | the project's own checks (`--bad` runs each on a broken input) |

The thread counts are fixed in the Makefile (THREADS_lpm_bank,
THREADS_lpm_result, THREADS_lpm_top) and in eco/eco.mk (ECO_THREADS), and
each stage's digest includes its count, since detailed routing repeats
exactly only at the same count. A clean `make signoff` takes about 40
minutes for the bank and 70 for the result partition at 4 threads; the top
takes about five hours at 8, of which routing, finish and fix are most.
