# Ostracod-LPM

Ostracod-LPM is the longest-prefix-match result resolver of one forwarding
pipeline of a router ASIC. Every core cycle it takes a 128-bit destination, a
VRF, a flow hash, a tag and one bucket index for each of its four banks, and
18 cycles later it returns a 120-bit adjacency record with the matched length,
a default flag and the tag. Tables are written over a 250 MHz register ring.
It is built in ASAP7 at 1.0 GHz as a bank partition placed four times, a
result partition and an L-shaped top.

![placed top, with the notch at the northeast](runs/lpm_top_place.png)

## Status

The figures below come from the runs named in runs/index.rst, made on the
commits named there. The design is **not signed off**: the bank partition has
`SIGNOFF PASS`; the result partition is routed to GDS and its whole sign-off
run fails on one check (18 pins 5 ps over the slew limit at the fast corner),
with setup and hold met; the top is routed to GDS and views on the partitions' routed views, with
no router violation and setup +1.8 ps, hold +0.9 ps in its final views, but
its whole sign-off run was not made before this revision landed.
RTL freeze is declared (below).
What is closed and what is open:

| Item | State |
|---|---|
| lpm_bank | **SIGNOFF PASS** from a whole `signoff run` on the database that `make gds-lpm_bank routed-views-lpm_bank` built from the committed stages (runs/lpm_bank_route.txt, runs/signoff.csv) |
| lpm_result | routed to GDS, whole `signoff run --record` **FAIL** on `electrical` only: 18 pins up to 325 ps against the 320 ps slew limit at FF; setup +7.9 ps, hold +1.9 ps, 26 checks pass (runs/lpm_result_route.rst, third pass) |
| lpm_top | open: clock tree on the routed views (port registers 14.2 ps from their mean, partition pins within 21 ps of their targets); global route without overflow; detailed route with 0 violations; GDS and views; final views setup +1.8 ps, hold +0.9 ps; port registers 30.3 ps from their mean (over by 0.3) and 180 pins over the slew limit by the flow's figures; no sign-off run yet (runs/lpm_top_route.rst) |
| Specification, interface, integration notes, review table | written (doc/) |
| RTL of every level, reference model, top-level bench (11 runs) | passes at every level under `signoff --only bench` |
| Coverage | 100% of 489 lines and 141 branches after six reasoned exclusions (tests/coverage/exclusions.txt); in CI with its failure on too few runs |
| Scan shift simulation | every chain passes on the routed bank and result netlists and on the placed top (35 chains); in CI on the placed bank with its failure on a broken copy |
| Project checks (checks/run.sh) | written, each seen to fail on a broken input; flat timing, ECO what-if, the chip's SLVT share and the final channel check wait for the finished top; `clock_tree` fails at lpm_bank (33.0 ps against 30); `utilization` passes on the placed top of the new floorplan; all listed in signoff/pending |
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
| Core clock, setup at SS with 5% OCV | 1.0 ns | bank signed off (+1.2 ps in the final views); result +7.9 ps (sign-off's slack check passes); top +1.8 ps in its final views (no sign-off run) | bank rebuilt by make, result third pass, top first route |
| Hold at SS and FF | 0 ps | bank +2.4 ps; result +1.9 ps; top +0.9 ps in its final views (no sign-off run) | as above |
| Throughput | 1.0 G lookups/s | 1.0 (bench workload run) | bench |
| Latency | at most 22 cycles | 18 cycles | bench |
| Scan chains | at most 250 flip-flops | 35 chains, longest 248, every chain shifts in simulation | place runs, tests/scan |
| SLVT share | at most 32% | bank 13.2%, result 25.2% before its third pass (84 more cells since, not remeasured), top 17.4% (placed, earlier floorplan) | checks/run.sh slvt_share |
| Start utilization | 52% | bank 52.0%, result 51.9% | floorplan |
| Channels between partitions | at most 12 um | 10.0 um between partitions and under the notch, 7.47 um south of the banks; the strips beside the notch are regions T2 and T3 (placed top) | top first route, checks/run.sh --placed utilization |
| Port registers about their mean | 30 ps | bank 33.0 ps (open), result 22.0 ps (final report), top 14.2 ps after the tree, 30.3 ps in the final views (open) | checks/run.sh clock_tree, stage reports |
| Static IR drop, partitions | 0.8% | bank passes sign-off's ir check; result 0.41% (flow estimate at placement) | bank sign-off, result place |
| Static IR drop, top | 1.2% | 0.93% (flow estimate at placement, vectorless activity) | top place |
| Input / output delay | 450 / 400 ps | met at placement, ideal clocks | top place |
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
| `make place-lpm_bank` | one level to a stage (synth, floorplan, pdn, gplace, place) |
| `make signoff` | every level from a clean checkout, then the sign-off command and the project's own checks |
| `tests/fourstate/run.sh` | the four-state Icarus run |
| `tests/scan/run.sh LEVEL` | scan shift simulation through every chain of a level's final netlist |
| `tests/coverage/run.sh` | line and branch coverage of the RTL from the bench |
| `checks/run.sh NAME...` | the project's own checks (`--bad` runs each on a broken input) |
