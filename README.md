# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout of release 1.1's clean build (commit b0b0a33).

## Status

**Release 1.0.1** is commit cd08bc1 (release 1.0 was c84d096). Both revisions are **signed off at both levels** under the release bars from a clean checkout: `make signoff THREADS=8 SIGNOFF_FLAGS=--release` in a fresh clone of cd08bc1 with an empty `build/` rebuilt both revisions at both levels to GDS and views and gave SIGNOFF PASS for `ksf_bank` (29 checks), `ksf_bank-eco` (30, 164 cells added, none moved), `kestrel_sf` (30) and `kestrel_sf-eco` (31, its netlist equal to revision A's), each report marked as a release run with no check left out. `make checks` and `make checks-eco` passed in the same run (179 minutes in all, exit status 0), and `make handoff` then filled the four hand-off folders from the release reports. Release 1.0.1 changes only the bench (a case for the victim-request queue's issue limit and shorter waits) and the specification's text, so the layouts, netlists and timing are those of release 1.0. The table's figures come from the 1.0.1 run (`runs/r13_release_1_0_1.rst`), and the record check passed in all four without a new record; `runs/signoff.csv` now holds the figures of release 1.1's clean build (below). `signoff/pending` was empty at release 1.0.1 and now lists the three unmet goals of release 1.1 (below).

| target | limit | `ksf_bank` A | `ksf_bank` B | `kestrel_sf` A | `kestrel_sf` B | source |
|---|---|---|---|---|---|---|
| setup slack at SS, both modes | 0 | +124.5 ps | +42.7 ps | +14.8 ps | +14.8 ps | sign-off |
| hold slack at SS and FF, both modes | 0 | +9.2 ps | +9.7 ps | +13.8 ps | +13.8 ps | sign-off |
| periods, uncertainty and port delays | 1.25 ns (APB and shift 10 ns), uncertainty 40 ps setup and 8 ps hold, the port budgets | as limited | as limited | as limited | as limited | sign-off |
| issue loop at SS | 80 ps reserve (A), one cycle (B) | 124.1 ps | 24.5 ps | | | `make check-issue-loop`, `make checks-eco` |
| flat timing, func SS setup, FF hold | 0 | | | +27.4 ps, +4.9 ps | +24.5 ps, +5.0 ps | `make check-timing-flat`, `make checks-eco` |
| insertion delay at SS, flat; skew | 595 ps; 100 ps | | | 453 ps; 53.8 ps | 453 ps; 53.2 ps | `make check-timing-flat`, `make checks-eco` |
| SLVT share of cells | 35% | 3.4% | 3.4% | 5.5% | 5.5% | `make check-slvt`, `make checks-eco` |
| outline; starting utilization (bank), channels (top) | rectangle; 54%, 12 um | 85.37 x 130.68 um; 54.0% | 85.37 x 130.68 um; 54.0% | 425.57 x 155.52 um; 8.37 um | 425.57 x 155.52 um; 8.37 um | sign-off, `make check-channels`, `make checks-eco` |
| pin sides, clock entry | fabric south, link east, APB and scan west; clock at the southwest corner | | | 234 port bits south, 59 east, 167 west; `clk` 4.0 um from the corner | as A | final DEF |
| routing layers | M1-M6 bank, M1-M7 top | 0 nets above M6 | 0 nets above M6 | 0 nets above M7 | 0 nets above M7 | sign-off |
| static IR drop, VDD and VSS | 1% bank, 2% top (3% a rail) | 0.55%, 0.25% | 0.55%, 0.26% | 1.06%, 1.01% | 1.06%, 1.01% | sign-off |
| power at the workload (estimate) | | 31.1 mW | 31.2 mW | 156.9 mW with the banks | 157.0 mW with the banks | sign-off |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.0%, 98.6% | 99.0%, 98.6% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27, 19 | 27, 19 | 30, 20 | 30, 20 | sign-off |
| port traces against the first verified RTL | equal, cycle for cycle | | | 8 of 12 runs equal with the APB fix, 4 differ by the mask commit decided a cycle later; 12 of 12 equal to the reference traces | every run's first change from a `LOOKUP` under the new rule | `runs/r09_traces.rst`, `make check-traces`, `make checks-eco` |
| ECO cells added, moved | 300 | | 164, 0, with the 5 new flops on existing clock leaves and chains | | 0, 0 (DEF equal to A's) | sign-off `[frozen]`, `make eco-layout`, `make check-top-eco` |
| scan chains, longest; shift at 100 MHz, setup and hold slack | every flop but the synchronizers, 1,000 flops; 0 | 8, 710 flops; +3.32 ns, +9.2 ps | 8, 714 flops; +3.32 ns, +9.7 ps | 41, 785 flops; +4.09 ns, +13.8 ps | as A (equal DEF); +4.09 ns, +13.8 ps | `make check-scan`, `make checks-eco`, sign-off |
| lookups per cycle, uniform addresses | 2.0 | | | 2.0 | 2.0 | bench |
| bench, twelve runs together under the load of a second sign-off | 30 s | 26.6 s | 32.4 s | 30.2 s | 27.8 s | sign-off bench logs, `runs/r13_release_1_0_1.rst` |
| bank-hit and victim-hit latency | 10 and 14 cycles | | | 8, 12 cycles | 8, 12 cycles | sign-off (bench) |
| placed cells of its own | | 20,432 | 20,581 | 35,196 | 35,196 | sign-off, `make cell-classes` |
| placed cells of the slice (top and four banks); SRAMs | about 103,000 planned; 23 | | | 116,924 (35,196 + 4 x 20,432); 23 | 117,520 (35,196 + 4 x 20,581); 23 | sign-off, final DEF |

The table above is that of release 1.0.1. The main branch has moved on to the area and power recovery of release 1.1, described below. Run records: `runs/r08_closure.rst` (base), `runs/r09_traces.rst` (port traces), `runs/r10_revision_b_eco.rst` (ECO), `runs/r11_clean_signoff.rst` (clean checkout), `runs/r12_release.rst` (release 1.0), `runs/r13_release_1_0_1.rst` (release 1.0.1). The bank's 0.55% assumes the feed of `u_bank0`'s phase of the top's M7 straps. Timing that involves the SRAMs rests on their typical-only views and is an estimate. Revision B's top has revision A's layout, and signoff refuses a start layout equal to the final one, so its `[frozen]` table compares the netlist with revision A's and `make check-top-eco` compares the DEFs.

Open:

- Release 1.1, the area and power recovery, is not marked (below): its clean build routes and passes sign-off but for the top's own placed cells, the slice's cells and the top's repeaters also miss their goals, and revision B's flat setup misses by 1.45 ps.
- Mutant 17 of the bank's draw (the victim-request queue's room flag held at 1) survives in both revisions. Mutant 27 (the flag computed one request early) is now caught by `victim_queue_room`. By the bound in the specification's Buffers paragraph, traffic from the ports cannot overflow the queue without the flag: the bench's deepest queue after reset is 5 with the flag held and 4 without (`make victim-queue-depth`). This rests on an argument from the RTL and a measurement, not a proof.
- Survivors 0, 9 and 108 (109 in revision B) of the bank's draw were read in the RTL as invisible at the ports (an empty buffer's head copy, extra reads of the replacement SRAM, a free replay-queue entry). This was not proved.
- The bench's twelve runs took 26.6 to 32.4 s together in the four configurations of the 1.0.1 run, under the load of the other sign-off, against a target of 30 s (30.2 s for `kestrel_sf` and 32.4 s for `ksf_bank-eco` are over it). The cuts removed 23 us of simulated time from revision A's 510 us and 40 us from revision B's 560 us. The rest is set by the design's reset, clear, handshake and walk times.
- The port traces of the frozen RTL differ from those of the first verified RTL in 4 of the 12 runs, since the frozen RTL decides a mask commit one cycle later (`runs/r09_traces.rst`).

## Release 1.1, not marked

Release 1.1 recovers area and power at both levels at their causes (`runs/r14_power_breakdown.rst` to `runs/r18_release_1_1_second_run.rst`). Since release 1.0.1 the bank SRAMs' clocks are gated by their registered enable, the bank's SRAMs take their clock ahead of the bank's root, the chains are stitched again by clock leaf after the tree, hold repair may use the kit's hold cells, the bank's data inputs have a minimum delay of 20 ps, the bank repairs setup to 20 ps with 80 ps more on the issue loop's registers and on every path through its data ports, the bank's timing-driven placement keeps no buffers, and the route and ECO stages end with a mend of the router's last markers. The goals are `[[goal]]` rows in `signoff/ksf_bank.toml` and `signoff/kestrel_sf.toml`, and `make check-cell-goals` judges the cell goals.

Release 1.1 is not marked, because the top's own placed cells miss their goal and sign-off's release bars refuse an open item, and revision B's flat func SS setup reads -1.45 ps (`make checks-eco`): the top's path from the victim bank to `u_bank0`'s `vic_rsp_valid` runs over its budget and closed on the bank's slack behind the pin, which revision B's ECO lowers by 35.5 ps (`runs/r18_release_1_1_second_run.rst`). The clean build of commit b0b0a33 (`runs/r18_release_1_1_second_run.rst`) routed both levels of both revisions clean from a fresh clone with an empty `build/`; its make was stopped once by mistake in the top's route stage and started again, and the record is written by `--record` runs in the working tree on the same layouts. In that clone, `signoff run --release` gave SIGNOFF PASS for `ksf_bank` (29 checks) and `ksf_bank-eco` (30), with the record compared. The tops' record runs gave SIGNOFF PASS for `kestrel_sf-eco` (30 checks) and, for `kestrel_sf`, 28 checks passed with `goals` failing on the top's placed cells (open) and a pending row that sign-off refuses (since moved to the project's own keys). Release runs of both tops were started in the clone and stopped unfinished (at `gatesim`, every check so far passing). In the clone, `make checks` passed every check but `check-cell-goals`, which failed while the pending list kept the goals under sign-off's keys and passes with the open goals listed since then; `make checks-eco` failed its flat timing (above). The figures in this section come from that build, at commits b0b0a33 (layouts) to 16c9639 (record).

| figure | 1.0.1 | 1.1 goal or limit | clean build of 1.1 |
|---|---|---|---|
| bank placed cells | 20,432 | 18,800 | 18,489 |
| top placed cells of its own | 35,196 | 31,500 | 35,075 (open) |
| slice placed cells | 116,924 | 107,000 | 109,031 = 35,075 + 4 x 18,489 (open) |
| hold buffers, bank and top | 2,421, 3,980 | 1,000, 1,800 | 522, 1,773 |
| repeaters at the top | 2,046 | 1,000 | 1,135 (open) |
| bank power at the workload | 31.12 mW | 30.40 mW | 27.58 mW (27.68 mW in B) |
| slice power, top with banks | 156.93 mW | 153.0 mW, logic 5% lower (74.98 mW) | 142.69 mW, logic 64.69 mW (143.04 mW in B) |
| setup slack at SS, A and B, bank | +124.5, +42.7 ps | 0 | +75.2, +34.3 ps |
| setup slack at SS, A and B, top | +14.8, +14.8 ps | 0 | +18.6, +5.6 ps |
| hold slack at FF, bank and top | +9.2, +13.8 ps | 0 | +15.3, +14.2 ps |
| static drop, bank and top | 0.55%, 1.06% | 1%, 2% | 0.33%, 1.06% |
| flat func SS setup, FF hold; shift FF hold | +27.4, +4.9 ps (B +24.5, +5.0 ps) | 0 | +24.6, +15.4 ps; +10.7 ps (B -1.45 ps setup, open) |
| insertion delay, skew (flat, SS) | 453 ps, 53.8 ps | 595 ps, 100 ps | 461.8 ps, 72.6 ps |
| issue loop, A at SS; B in one cycle | 124.1 ps, 24.5 ps | 80 ps reserve; one cycle | 180.0 ps, 15.0 ps |
| SLVT share, bank and top | 3.4%, 5.5% | 35% | 4.3%, 6.5% |
| mutants caught, bank and top | 27 and 19, 30 and 20 | 26 of 30, 14 of 20 | 28 and 19, 30 and 20 |
| ECO cells added, moved | 164, 0 | 300 | 179 added, 10 removed, 0 moved |

The top's own cells, the slice's cells and the top's repeaters are listed in `signoff/pending` with their causes. The top's repair on the global routes adds 3,163 buffers in the south strip, on the paths from the route stage in the east column to the banks' decided inputs; the repair's options that drop buffering (two tries) still kept its buffering rows, and regions that moved the route stage next to the banks made the strip unroutable. T1 (`runs/r16_top_recovery.rst`) placed 32,706 cells on bank views that no commit makes.

A sign-off run refuses `--release` and `--record` together, so a release with moved figures takes a `--record` run first and then the run with `--release`.

## Building

| command | result |
|---|---|
| `make ci` | the landing checks (the test command): 8 minutes 24 seconds for `.ci/run` in a fresh clone with an empty `HOME` at commit dd4556e |
| `make synth`, `make place`, `make final` | synthesis, placement or the full layout of the bank and then the top |
| `make` | both levels of both revisions and their views (GDS, LEF, Liberty, netlist, SPEF, SDC), under `build/flow/<level>/views/` and `build/eco/flow/<level>/views/` |
| `make signoff` | `make`, the four sign-off runs and the own checks of both revisions |
| `make signoff SIGNOFF_FLAGS=--release` | the same with the release bars, under which an open item fails |
| `make handoff` | the hand-off folders with the sign-off results, under `build/handoff/` |
| `make checks`, `make checks-eco` | the project's own checks of revision A and of revision B |
| `make model` | the two protocol models (outside CI) |
| `make check-cell-goals` | the cell goals of release 1.1 for the bank, the top and the slice, from `make cell-classes`; a goal listed in `signoff/pending` is reported open |
| `make victim-queue-depth` | the deepest victim-request queue of each bank over the bench's runs, on the RTL and with mutants 17 and 27 of the bank's draw (a record, not a check) |
| `signoff run signoff/ksf_bank.toml` | the bank's sign-off, then the same with `signoff/kestrel_sf.toml` |

Test command: `make ci`.

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the committed files, and a stage reruns only when the content of its inputs changes.

## Tools

The project needs the `signoff` command for sign-off, OpenROAD and its timer, Verilator, Python 3.11 and Tcl, all on the `chip` machine image, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. Synthesis, placement and routing, simulation and equivalence run on the team's own tools, which `tools/README.rst` names with their versions and steps. The protocol models need the Debian package `rumur`.

## Repository

| folder | contents |
|---|---|
| `doc/` | the specification, the interface, the review table and the protocol models |
| `rtl/` | the RTL: package and wrappers, `bank/`, `top/` |
| `tb/` | the top-level bench, its reference model and the macros' simulation models |
| `model/` | the Murphi models of the protocol and the bank pipeline |
| `constraints/` | one SDC per level, with both modes |
| `flow/` | the layout stages in Tcl |
| `tools/` | the synthesis script and the commands of the team's tools |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `scripts/`, `mk/` | the project's own checks and their make rules |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/cases/` | inputs that the checks are seen to fail on, model cases and reference traces |
