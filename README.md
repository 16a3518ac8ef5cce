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

The figures below come from the runs named in runs/index.rst, made on the
commits named there. Every level has `SIGNOFF PASS` from a whole
`signoff run`, each on its eco stage's database: lpm_bank on commit
9495eec, which brings its late control registers to within 30 ps of the
port-register mean (runs/lpm_bank_route.rst), lpm_result
(runs/lpm_result_route.rst) and lpm_top on the fifth pass of commit
4e26c64, which puts the ingress and output registers on a clock branch of
their own, design review item R5 (runs/lpm_top_signoff.rst, sixth run).
The project's own checks list one miss: `clock_tree` fails at the top,
where it counts the partitions' scan registers among the port registers
(signoff/pending). The top is built on the partitions' finish-stage views
(views/) and signed off on their final views (final_views/ where a
partition has an eco stage); the result's eco stage moved its Liberty arcs
by about 0.5 ps, and the bank's took the top's signed-off setup from
+58.9 to +56.6 ps. RTL freeze is
declared (below). What is closed and what is open:

| Item | State |
|---|---|
| lpm_bank | **SIGNOFF PASS**, 27 checks, on the eco stage's database: ten control registers and their five private clock buffers in SLVT, three hold buffers out, setup +2.4 ps, hold +1.59 ps (runs/lpm_bank_route.rst, runs/lpm_bank_signoff.txt) |
| lpm_result | **SIGNOFF PASS**, 27 checks, on the eco stage's database: the 128-load select net's driver cloned, 0 pins over the slew limit, setup +7.64 ps, hold +0.78 ps (runs/lpm_result_route.rst) |
| lpm_top | **SIGNOFF PASS**, 29 checks, `levels` among them, on the eco stage's fifth pass (port branch, R5) with the bank's eco views: setup +56.6 ps, hold +2.23 ps, 0 pins over the slew limit, 0 router violations, drc and lvs on the merged stream (runs/lpm_top_signoff.rst) |
| Specification, interface, integration notes, review table | written (doc/) |
| RTL of every level, reference model, top-level bench (11 runs) | passes at every level under `signoff --only bench`, and on the top's synthesized and final netlists (gatesim) |
| Coverage | 100% of 489 lines and 141 branches after six reasoned exclusions (tests/coverage/exclusions.txt); in CI with its failure on too few runs |
| Scan shift simulation | every chain passes on the final bank, result and top netlists (35 chains at the top); in CI on the placed bank with its failure on a broken copy |
| Project checks (checks/run.sh) | each seen to fail on a broken input; on the final databases `flat_timing` (setup +7.6 ps, hold +1.5 ps), `slvt_share`, `utilization` and `eco_whatif` pass; `clock_tree` fails (listed in signoff/pending) |
| Mutants | pass the bars at every level; the listed survivors are in runs/mutants.rst |
| ECO revision | not started |

## RTL freeze

The RTL is frozen at commit 2233859, the last commit that changed rtl/. The
back-end runs above called for no RTL change: the result partition's misses
were met with its floorplan, clock stage and port budget. From here on, an
RTL change needs a reason from a report, a review or a failing test, named
in its commit message.

## Targets against measured results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 5% OCV | 1.0 ns | bank +2.4 ps, result +7.6 ps, top +56.6 ps, each signed off; flat across the levels +7.6 ps | bank eco, result eco stage, top sign-off on the bank's eco views, checks/run.sh flat_timing |
| Hold at SS and FF | 0 ps | bank +1.6 ps, result +0.8 ps, top +2.2 ps; flat +1.5 ps | as above |
| Throughput | 1.0 G lookups/s | 1.0 (bench workload run) | bench |
| Latency | at most 22 cycles | 18 cycles | bench |
| Scan chains | at most 250 flip-flops | 35 chains, longest 248, every chain shifts in simulation on the routed top | place runs, tests/scan |
| SLVT share | at most 32% | bank 13.3%, result 26.1%, top 29.1%, chip 18.6% | checks/run.sh slvt_share, eco stages |
| Start utilization | 52% | bank 52.0%, result 51.9% | floorplan |
| Channels between partitions | at most 12 um | 10.0 um between partitions and under the notch, 7.47 um south of the banks; the strips beside the notch are regions T2 and T3 | checks/run.sh utilization, top eco fifth pass |
| Port registers about their mean | 30 ps | bank 23.4 ps, result 21.8 ps, top 20.6 ps at SS and 15.5 ps at FF by the flow's report and 62.1 ps by the own check, which counts partition scan registers too (open); sign-off's clocks check passes at every level | checks/run.sh clock_tree, stage reports, bank eco, top eco fifth pass |
| Static IR drop, partitions | 0.8% | bank and result pass sign-off's ir check | bank and result sign-off |
| Static IR drop, top | 1.2% | passes sign-off's ir check | top eco fifth pass |
| Input / output delay | 450 / 400 ps | met at every port in sign-off's slack check | top eco fifth pass |
| ECO port delays on the routed base (R5) | 550 / 500 ps | +78.6 ps in, +44.8 ps out at SS, hold +2.2 ps | checks/run.sh eco_whatif, top eco fifth pass |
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
| constraints/ | SDC by level and mode |
| flow/ | synthesis settings and the Tcl stages of each level, floorplan check |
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
| `make place-lpm_bank` | one level to a stage (synth, floorplan, pdn, gplace, place, cts, route, finish, eco, gds, routed-views, final-views); a stage is redone only when the content of its inputs changes |
| `make signoff-lpm_top` | one level to GDS and its final views, then its whole `signoff run` |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |
| `tests/fourstate/run.sh` | the four-state Icarus run |
| `tests/scan/run.sh LEVEL` | scan shift simulation through every chain of a level's final netlist |
| `tests/coverage/run.sh` | line and branch coverage of the RTL from the bench |
| `checks/run.sh NAME...` | the project's own checks (`--bad` runs each on a broken input) |

The thread count (`NUM_CORES`, default 4) is not among a stage's inputs,
and detailed routing repeats exactly only at the same count: the top's
and the bank's eco stages were run with `NUM_CORES=8` and the result's
final views with 6 (runs/lpm_top_signoff.rst, runs/lpm_bank_route.rst,
runs/lpm_result_route.rst); the records of the bank's earlier stages do
not name their count.
