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

The top's RTL in the tree (from commit 6ce8c5d) mends three faults that
show only across a core or ring reset: the outputs could change while
`out_valid` was low, COUNTS0 and COUNTS1 could hold the staged word after
a core reset, and a command that waited out a core reset and then met a
ring reset could be written to bank 0, macro word 0, bucket 0. The
bench's tests of them fail on the 1.0 RTL and pass on the mended RTL
(runs/reset_mends.rst). The partitions' RTL is unchanged.

**No layout of the mended top is finished.** The one layout of it that
passed sign-off (with --record only) missed two of the project's own
checks and has no release run or hand-off set, and its build folder went
with its machine. The finished, signed-off layouts of both top revisions
are those of release 1.0, commit 7fd621e, and they carry the three
faults. The figures and pictures in the rest of this README are release
1.0's unless a row says otherwise.

| Revision | Signed-off layout | Layout of the tree's RTL |
|---|---|---|
| lpm_bank, lpm_result | release 1.0, commit 7fd621e; their RTL and flow are unchanged since | built again from an empty build folder on commits 6ce8c5d to 9013a5f and again on fcc2339, each time on a machine since replaced: `SIGNOFF PASS` with --record and --release, the 1.0 figures to the digit, scan passes (runs/build_mended.rst) |
| lpm_top, base revision | release 1.0, commit 7fd621e, **with the three faults** | **open**. The last finished layout of the mended RTL is the second build's 8_trim.odb, made by the trim stage of commit 40d8bec on a machine since replaced: `SIGNOFF PASS` with --record (setup +40.4 ps at SS, hold +0.8 ps at FF) and scan passing, but two project checks missed: slvt_share (38.6% against 32%) and flat_timing (hold -1.2 ps at FF); no --release run and no hand-off set. The trim stage now also takes the SLVT hold buffers to LVT and mends hold on the partitions' outputs (flow/lpm_top/trim.tcl, commit fcc2339); no build has run it to its end. The third build, on commit fcc2339, repeated the route and finish stages' figures and ended in its fix stage with the session |
| lpm_top, ECO revision | release 1.0, commit 7fd621e, **with the three faults** | **open**: to be made on the mended base revision's final database (8_trim.odb) |
| Seed revisions of 1.1 | none | **open**: to be made on the mended base and ECO revisions |
| `make signoff`, `make handoff`, `make release` whole | release 1.0 (run in parts) | **open** |
| Bench, coverage, four-state run, mutants | pass on the 1.0 RTL | pass (11 runs, 12 for 1.1; coverage 100% of lines and branches; mutants 93.3% with the two listed survivors) |

The build of the tree's RTL, with the causes and fixes of its misses, is
recorded in runs/build_mended.rst.

The top's flow is longer than one working session, and each session so
far has started on a new machine with an empty build folder. On the third
build (commit fcc2339) the partitions took an hour to their routed views,
and the top's stages through the clock tree 21 minutes, its route 3,422 s
and its finish 4,821 s at 12 threads; the second build's fix stage took
9,633 s and the first form of the trim stage 2,503 s, and sign-off of the
top takes about 2,200 s on 6 jobs. Most of the top's time is its detailed
reroutes (runs/build_mended.rst, Where the top's time goes).

**Release 1.0** is commit 7fd621e, with its notes in doc/release_notes.rst.
Every level and both revisions have `SIGNOFF PASS` from one clean build:
every level was built from an empty build folder by `make`, at the thread
counts that the Makefile pinned then (lpm_bank and lpm_result 4 threads,
lpm_top 8, the ECO revision 4), which are hashed with every stage's
inputs, so the build repeats exactly. The figures below come from that
build (runs/clean_signoff.rst, runs/lpm_top_eco.rst). The partitions and
the top's stages up to finish were built on commit cef6830, the top's fix
stage on df51971, its sign-off on 7cd9725, and the ECO revision on
7cd9725 (global route and route) and 5aef651 (final stage, views,
sign-off).

| Item | State at release 1.0 |
|---|---|
| lpm_bank | **SIGNOFF PASS**, 28 checks; release run 29 |
| lpm_result | **SIGNOFF PASS**, 28 checks; release run 29 |
| lpm_top, base revision | **SIGNOFF PASS**, 29 checks; release run 30 |
| lpm_top, ECO revision | **SIGNOFF PASS**, 30 checks; release run 31 |
| Project checks across the levels | flat timing, SLVT share, utilization and channels, clock tree, ECO what-if pass; each fails on its broken input |
| ECO revision's own checks | pin order, disturbance, flat timing, port registers pass; each fails on its broken input |
| Scan shift simulation | every chain passes: bank 5, result 6, top 35; each fails on its broken copy |
| Hand-off (`make handoff`) | both revisions made; the top's L-shaped abstract passes its check in both and the stock abstract fails it; manifests in runs/handoff_base_manifest.txt and runs/handoff_eco_manifest.txt |
| signoff/pending | empty |
| Specification, interface, integration notes, review table, release notes | written (doc/) |
| RTL of every level, reference model, top-level bench (11 runs) | passes at every level, and on the synthesized and final netlists (gatesim) |
| Coverage | 100% of 489 lines and 141 branches after six reasoned exclusions (tests/coverage/exclusions.txt) |
| Mutants | pass the bars at every level; the listed survivors are in runs/mutants.rst |

Known weaknesses are listed in the release notes. The main ones: the 1.0
layouts carry the three reset faults above; the ECO's detailed route
needs the 1,400 nets with M2-bar pins beside the bus routed afresh (the
router stopped with DRT-1231 otherwise); OpenROAD's global router leaves
M7 over the banks nearly unused (runs/lpm_top_m7.rst); the top's fix
stage finds the port clock branch by RTL instance names; and the
partitions' Liberty views carry the partitions' late derate, so that the
top reads hold on a partition's outputs better than flat timing does (the
flat timing check is the reference there).

Pictures of the routed 1.0 top at 1600 px, of the base revision
(runs/lpm_top_final.png) and of the ECO revision (runs/lpm_top_eco.png,
with the moved pins on the notch wall and the 56 repeaters marked) show
the partitions, the notch and the result bus.

### Release 1.1 (in progress)

Release 1.1 adds a 16-bit member seed, XORed into the flow hash before the
ECMP member index is formed, as an ECO on both signed-off revisions
(doc/specification.rst, Member seed), and carries the mended RTL in both
revisions. Its seed revisions are made on the mended base and ECO
revisions, so none exists yet. The trials below ran on the 1.0 layouts
(runs/seed_eco.rst, runs/seed_bench.rst).

| Item | State |
|---|---|
| Specification, interface, review rows F1 to F5 | written |
| RTL, model and bench patches (eco/seed), applied to copies by `make seed-sources` | the 12 bench runs pass on the patched RTL; the seed run (`+test=seed`) fails on the 1.0 RTL; coverage 100% of lines and branches; mutants 93.3% and 100%; four-state run passes; CI runs all of these |
| Patched netlist and cone plan (`make seed-plan`) | 50 changed and 16 new registers, one rectification point for the ring node's 34, 70 gates copied |
| Edit stage | on the 1.0 layouts: every register equal to the patched netlist (z3); sign-off's frozen check passes with the 16 seed flip-flops excepted, and its equiv, structure, rtl and gatesim checks pass; the scan simulation passes through all 35 chains. It times the new paths on propagated clocks, gives the seeds a test-enable buffer of their own, buffers the touched nets and puts hold buffers on the new paths; 150 cells added and 201 nets touched on each 1.0 revision |
| Route of the edit (eco/seed/route.tcl) | routes afresh, before the router starts, every net whose old wire meets a pin only in gcells without an access point (flow/common/off_access.tcl). On the 1.0 ECO seed's first build it reached zero violations in 22 rounds; the held route (eco/seed/hold_route.tcl) did not converge on the top and stays a mode of the stage, not its default |
| Seed revisions lpm_top_seed and lpm_top_eco_seed | **open**: not made on the mended revisions. The only one built so far (the ECO seed on the 1.0 layout, before the edit stage's present form) failed sign-off on frozen, electrical and slack |
| Own checks, scan simulation, hand-off and sign-off of the seed revisions | **open**: the make targets are written (eco/seed/checks.mk, flow/handoff/handoff.mk) and checked by dry runs only |
| `make signoff` with parts side by side (flow/common/signoff_all.sh) | **open**: written, tested with a stub make only; parts start within the cores and within a memory budget (declared peaks, the machine less 3 GB; a sign-off part declares 14 GB) |

The database mode of flow/common/off_access_test.tcl names a net of the 1.0
base seed revision's route (`fix_clone_net4432`), so it runs only on that
layout, as built at commit 0061956. It stays in the tree, outside the
build and CI, whose tclsh mode of the same test does not need a layout.

## Results by revision

| Figure | Base revision | ECO revision |
|---|---|---|
| Port budgets in / out | 450 / 400 ps | 550 / 500 ps (in_ready 400 ps) |
| Top setup, func, SS / TT / FF | +56.6 / +154.1 / +216.9 ps | +57.2 / +154.5 / +216.4 ps |
| Top hold, func, SS / TT / FF | +3.2 / +5.6 / +2.2 ps | +3.6 / +5.4 / +1.9 ps |
| Top setup, shift, SS | +666.0 ps | +666.0 ps |
| Flat timing across the levels, SS setup / FF hold | +7.6 / +1.5 ps | +7.6 / +1.5 ps |
| Result-port slew, worst | under the 320 ps limit | 236.9 ps |
| Power, top with partitions (TT workload) | 110.5 mW | 110.4 mW |
| Static IR drop, top | 1.105% (limit 1.2%) | 1.105% |
| SLVT share, top / chip | 29.1% / 18.6% | 29.7% / 18.7% |
| Top's placed cells, utilization | 10,689, 49.8% | 10,461, 49.8% |
| Disturbance (added + moved) | - | 56 + 0 of 10,461, 0.54% (284 removed, 1 resized) |
| Router violations, DRC | 0, 0 | 0, 0 |

| Partition | Setup SS | Hold (worst corner) | Power | IR drop | Cells | SLVT |
|---|---|---|---|---|---|---|
| lpm_bank | +2.4 ps | +1.6 ps (FF) | 18.8 mW | 0.30% | 8,828 | 13.3% |
| lpm_result | +7.6 ps | +0.8 ps (FF) | 27.6 mW | 0.45% | 10,075 | 26.1% |

The ECO revision edits only the top, so its partitions are the base's.
Paths through the SRAMs rest on their typical-only timing views, and their
power on the Liberty alone, so those figures are estimates.

## RTL freeze

The RTL was frozen at commit 2233859 for release 1.0. The back-end runs
called for no RTL change: the result partition's misses were met with its
floorplan, clock stage and port budget. Since then one commit has changed
rtl/: 6ce8c5d, for three failing tests of the top across resets
(runs/reset_mends.rst). An RTL change needs a reason from a report, a
review or a failing test, named in its commit message.

## Targets against measured results

| Target | Limit | Measured (clean build) | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 ns | bank +2.4 ps, result +7.6 ps, top +56.6 ps (ECO +57.2 ps), flat +7.6 ps | runs/clean_signoff.rst, runs/lpm_top_eco.rst |
| Hold at SS, TT and FF | 0 ps | bank +1.6 ps, result +0.8 ps, top +2.2 ps (ECO +1.9 ps), flat +1.5 ps | as above |
| Throughput | 1.0 G lookups/s | 1.0 (bench workload run) | bench |
| Latency | at most 22 cycles | 18 cycles | bench |
| Scan chains | at most 250 flip-flops | 35 chains, longest 248, every chain shifts in simulation | place runs, tests/scan |
| SLVT share | at most 32% | bank 13.3%, result 26.1%, top 29.1% (ECO 29.7%), chip 18.6% | checks/run.sh slvt_share |
| Start utilization | 52% | bank 52.0%, result 51.9% | floorplan |
| Outline at RTL freeze | bank 13,520, result 19,005, top 152,000 um2 | bank 13,518.4, result 19,002.5, top 152,000 um2, each passing sign-off's goals | sign-off goals |
| Channels between partitions | at most 12 um | 10.0 um between partitions and under the notch, 7.47 um south of the banks | checks/run.sh utilization |
| Port registers about their mean (func mode, functional ports) | 30 ps | bank 23.6 ps, result 21.8 ps, top 14.3 ps core_clk and 25.8 ps ring_clk at SS (ECO 14.2 and 25.7 ps) | checks/run.sh clock_tree, eco/checks/run.sh |
| Static IR drop, partitions | 0.8% | bank 0.30%, result 0.45% | sign-off |
| Static IR drop, top | 1.2% | 1.105% (both revisions) | sign-off |
| Input / output delay | 450 / 400 ps | met at every port and corner, setup +56.6 ps | sign-off |
| ECO port delays | 550 / 500 ps | met at every port and corner, setup +57.2 ps, hold +1.9 ps, result-port slew 236.9 ps | sign-off of the ECO revision |
| ECO disturbance | at most 2% added or moved | 0.54% (56 added, 0 moved) | eco/checks/run.sh disturbance |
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
| eco/ | the ECO revision: its stages, constraints and own checks; eco/seed, revision 1.1's patches, cone planner and stages |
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
| `bash .ci/run` | the test command: sign-off of the sources and bench, coverage, the four-state run, the same for revision 1.1's patched copy with the seed run's failure on the 1.0 RTL, the bank through placement with the floorplan check and the scan shift simulation, and early sign-off of every level |
| `make place-lpm_bank` | one level to a stage (synth, floorplan, pdn, gplace, place, cts, route, finish, fix, gds, routed-views, final-views); a stage is redone only when the content of its inputs changes |
| `make signoff-lpm_top` | one level to GDS and its final views, then its whole `signoff run`, which records its figures |
| `make eco-lpm_top` | the ECO revision on the base's final databases, its sign-off and its own checks |
| `make handoff` | the hand-off sets of both revisions (GDS, netlist, LEF, Liberty and SPEF per corner, SDC by mode, pin order) |
| `make signoff` | every level, the ECO revision and both seed revisions from a clean checkout, with the sign-off command, the project's own checks, the scan simulation, the bench runs and the hand-off, independent parts side by side (flow/common/signoff_all.sh) |
| `make release` | every configuration again with the release bars, after `make signoff` has recorded its figures, two at a time (RELEASE_PARALLEL) since a release run writes no record |
| `make seed-sources`, `make seed-synth`, `make seed-plan` | revision 1.1: the patched copy of rtl, model, tb and tests; its netlist with the top's settings; the cone plan against the 1.0 netlist |
| `make seed-signoff-base`, `make seed-signoff-eco` | a seed revision made on the base's or the ECO revision's final database, then its whole `signoff run` |
| `make seed-checks-base`, `make seed-scan-base` (and `-eco`) | a seed revision's own checks and scan shift simulation, each also on its broken input |
| `eco/seed/bench_fail.sh` | the seed run of the patched bench on the 1.0 RTL, which must fail |
| `make pictures-lpm_top`, `make pictures-seed`, `make paths-LEVEL` | the pictures of the routed top of both revisions, those of both seed revisions with the added cells marked, and a level's worst sign-off paths, for runs/ |
| `tests/fourstate/run.sh` | the four-state Icarus run |
| `tests/scan/run.sh LEVEL` | scan shift simulation through every chain of a level's final netlist |
| `tests/coverage/run.sh` | line and branch coverage of the RTL from the bench |
| `checks/run.sh NAME...` | the project's own checks (`--bad` runs each on a broken input) |

The thread counts are fixed in the Makefile (THREADS_lpm_bank,
THREADS_lpm_result, THREADS_lpm_top), in eco/eco.mk (ECO_THREADS) and in
eco/seed/seed.mk (SEED_THREADS), and
each stage's digest includes its count, since detailed routing repeats
exactly only at the same count.

The clean build of 1.0 was run in parts (the partitions side by side, then
the top, then the ECO revision), and its stage and sign-off times add up to
about 9.3 hours for the same parts one after another (runs/clean_signoff.rst,
wall time); the top's route, finish and fix stages are most of it, since
the router sweeps the whole top four times. `make signoff` runs
independent parts side by side, but the top's stages stay on the critical
path, and it has not been run whole.
