# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout of release 1.1, whose layouts are byte-equal to those of the clean build of commit b0b0a33 that the picture was made from.

## Status

**Release 1.1** is commit 36d876a (release 1.0.1 was cd08bc1, release 1.0 c84d096). It recovers area and power at both levels at their causes and goes out with three goals of its own open (below); every target of the specification passes in both revisions. In a fresh clone with an empty `build/`, `make views` and `make views-eco` (THREADS=8) rebuilt both revisions at both levels to GDS and views, and `signoff run --release` gave SIGNOFF PASS for `ksf_bank` (29 checks), `ksf_bank-eco` (30; 233 cells added, 10 removed, none moved) and `kestrel_sf-eco` (31 checks, its netlist equal to revision A's). `kestrel_sf` passed 29 checks and failed only `goals`, on its own placed cells (35,075 against the goal of 31,500), which is listed in `signoff/pending`; the release bars refuse an open item, so `kestrel_sf` is not signed off under them. `make checks` and `make checks-eco` passed in the same clone, and `make handoff` filled the four hand-off folders from the release reports. The clone started at commit f94b150 and was brought to 84fa70f (revision B's ECO script) before revision B's layouts, and to f40d038 and 36d876a (the records of revision B's moved figures) before the release runs of revision B's bank and top; none of these commits is an input of a revision A stage. Sign-off refuses `--record` with `--release`, so the moved figures were recorded first, by `--record` runs on equal layouts in another checkout. Run record: `runs/r19_release_1_1.rst`.

| target | limit | `ksf_bank` A | `ksf_bank` B | `kestrel_sf` A | `kestrel_sf` B | source |
|---|---|---|---|---|---|---|
| setup slack at SS, both modes | 0 | +75.2 ps | +41.7 ps | +18.6 ps | +18.6 ps | sign-off |
| hold slack at SS and FF, both modes | 0 | +15.3 ps | +15.3 ps | +14.2 ps | +14.2 ps | sign-off |
| periods, uncertainty and port delays | 1.25 ns (APB and shift 10 ns), uncertainty 40 ps setup and 8 ps hold, the port budgets | as limited | as limited | as limited | as limited | sign-off |
| issue loop at SS | 80 ps reserve (A), one cycle (B) | 180.0 ps | 27.0 ps | | | `make check-issue-loop`, `make checks-eco` |
| flat timing, func SS setup, FF hold (func; shift) | 0 | | | +24.6 ps, +15.4 ps; +10.7 ps | +22.7 ps, +15.4 ps; +10.7 ps | `make check-timing-flat`, `make checks-eco` |
| insertion delay at SS, flat; skew | 595 ps; 100 ps | | | 461.8 ps; 72.6 ps | 461.8 ps; 70.7 ps | `make check-timing-flat`, `make checks-eco` |
| SLVT share of cells | 35% | 4.3% | 4.5% | 6.5% | 6.5% | `make check-slvt`, `make checks-eco` |
| outline; starting utilization (bank), channels (top) | rectangle; 54%, 12 um | 85.37 x 130.68 um; 54.0% | 85.37 x 130.68 um; 54.0% | 425.57 x 155.52 um; 8.37 um | 425.57 x 155.52 um; 8.37 um | sign-off, `make check-channels`, `make checks-eco` |
| pin sides, clock entry | fabric south, link east, APB and scan west; clock at the southwest corner | | | 234 port bits south, 59 east, 167 west; `clk` 4.0 um from the corner | as A | final DEF |
| routing layers | M1-M6 bank, M1-M7 top | 0 nets above M6 | 0 nets above M6 | 0 nets above M7 | 0 nets above M7 | sign-off |
| static IR drop, VDD and VSS | 1% bank, 2% top (3% a rail) | 0.33%, 0.23% | 0.33%, 0.23% | 1.06%, 1.01% | 1.06%, 1.01% | sign-off |
| power at the workload (estimate) | | 27.58 mW | 27.69 mW | 142.69 mW with the banks | 143.05 mW with the banks | sign-off |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.0%, 98.6% | 99.0%, 98.6% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 19 | 28, 19 | 30, 20 | 30, 20 | sign-off |
| port traces against the first verified RTL | equal, cycle for cycle | | | 12 of 12 runs equal to the reference traces (8 of 12 to the first verified RTL's, below) | every run's first change from a `LOOKUP` under the new rule | `make check-traces`, `make checks-eco` |
| ECO cells added, moved | 300 | | 233 added, 10 removed, 0 moved, with the 5 new flops on existing clock leaves and chains | | 0, 0 (DEF equal to A's) | sign-off `[frozen]`, `make eco-layout`, `make check-top-eco` |
| scan chains, longest; shift at 100 MHz, setup and hold slack | every flop but the synchronizers, 1,000 flops; 0 | 8, 718 flops; +3.32 ns, +15.3 ps | 8, 718 flops; +3.32 ns, +15.3 ps | 41, 797 flops; +4.18 ns, +14.2 ps | as A (equal DEF) | `make check-scan`, `make checks-eco`, sign-off |
| lookups per cycle, uniform addresses | 2.0 | | | 2.0 | 2.0 | bench |
| bench, twelve runs' simulated wall time summed, under the load of other runs | 30 s | 29.4 s | 33.9 s | 23.3 s | 30.5 s | sign-off bench logs |
| bank-hit and victim-hit latency | 10 and 14 cycles | | | 8, 12 cycles | 8, 12 cycles | sign-off (bench) |
| placed cells of its own | | 18,489 | 18,712 | 35,075 | 35,075 | sign-off, `make cell-classes` |
| placed cells of the slice (top and four banks); SRAMs | about 103,000 planned; 23 | | | 109,031 (35,075 + 4 x 18,489); 23 | 109,923 (35,075 + 4 x 18,712); 23 | sign-off, final DEF |

The table's figures come from the release runs in the clone (`runs/r19_release_1_1.rst`); revision A's layouts are byte-equal to those of `runs/r18_release_1_1_second_run.rst`. The bank's drop assumes the feed of `u_bank0`'s phase of the top's M7 straps. Timing that involves the SRAMs rests on their typical-only views and is an estimate. Revision B's top has revision A's layout, and signoff refuses a start layout equal to the final one, so its `[frozen]` table compares the netlist with revision A's and `make check-top-eco` compares the DEFs. Run records of earlier releases: `runs/r08_closure.rst` (base), `runs/r09_traces.rst` (port traces), `runs/r10_revision_b_eco.rst` (ECO), `runs/r11_clean_signoff.rst` (clean checkout), `runs/r12_release.rst` (release 1.0), `runs/r13_release_1_0_1.rst` (release 1.0.1).

Open:

- Three goals of release 1.1 are not met, each after three or more attempts, and are listed in `signoff/pending` with their best figures: the top's own placed cells (35,075 against 31,500), the slice's placed cells (109,031 against 107,000) and the top's repeaters (1,135 against 1,000). What limits them is under "Release 1.1" below.
- Mutant 17 of the bank's draw (the victim-request queue's room flag held at 1) survives in both revisions. Mutant 27 (the flag computed one request early) is caught by `victim_queue_room`. By the bound in the specification's Buffers paragraph, traffic from the ports cannot overflow the queue without the flag: the bench's deepest queue after reset is 5 with the flag held and 4 without (`make victim-queue-depth`). This rests on an argument from the RTL and a measurement, not a proof.
- Survivors 0, 9 and 108 (109 in revision B) of the bank's draw were read in the RTL as invisible at the ports (an empty buffer's head copy, extra reads of the replacement SRAM, a free replay-queue entry). This was not proved.
- The bench's twelve runs took 23.3 to 33.9 s of simulated wall time, summed over the runs, in the release runs of 1.1, under the load of the other runs (26.6 to 32.4 s at 1.0.1), against a target of 30 s: `ksf_bank-eco` (33.9 s) and `kestrel_sf-eco` (30.5 s) are over it. The rest is set by the design's reset, clear, handshake and walk times (`runs/r13_release_1_0_1.rst`).
- The port traces of the frozen RTL differ from those of the first verified RTL in 4 of the 12 runs, since the frozen RTL decides a mask commit one cycle later (`runs/r09_traces.rst`).

## Release 1.1

Release 1.1 recovers area and power at both levels at their causes (`runs/r14_power_breakdown.rst` to `runs/r19_release_1_1.rst`). Since release 1.0.1 the bank SRAMs' clocks are gated by their registered enable, the bank's SRAMs take their clock ahead of the bank's root, the chains are stitched again by clock leaf after the tree, hold repair may use the kit's hold cells, the bank's data inputs have a minimum delay of 20 ps, the bank repairs setup to 20 ps with 80 ps more on the issue loop's registers and on every path through its data ports, the bank's timing-driven placement keeps no buffers, the route and ECO stages end with a mend of the router's last markers, and revision B's ECO repairs each bank port path back to revision A's setup slack. The goals are `[[goal]]` rows in `signoff/ksf_bank.toml` and `signoff/kestrel_sf.toml`, and `make check-cell-goals` judges the cell goals.

| figure | 1.0.1 | 1.1 goal or limit | 1.1 |
|---|---|---|---|
| bank placed cells | 20,432 | 18,800 | 18,489 (met) |
| top placed cells of its own | 35,196 | 31,500 | 35,075 (open) |
| slice placed cells | 116,924 | 107,000 | 109,031 = 35,075 + 4 x 18,489 (open) |
| hold buffers, bank and top | 2,421, 3,980 | 1,000, 1,800 | 522, 1,773 (met) |
| repeaters at the top | 2,046 | 1,000 | 1,135 (open) |
| bank power at the workload | 31.12 mW | 30.40 mW | 27.58 mW, 27.69 mW in B (met) |
| slice power, top with banks | 156.93 mW | 153.0 mW, logic 5% lower (74.98 mW) | 142.69 mW, logic 64.69 mW (met); 143.05 mW in B |
| setup slack at SS, A and B, bank | +124.5, +42.7 ps | 0 | +75.2, +41.7 ps |
| setup slack at SS, A and B, top | +14.8, +14.8 ps | 0 | +18.6, +18.6 ps |
| hold slack at FF, bank and top | +9.2, +13.8 ps | 0 | +15.3, +14.2 ps |
| static drop, bank and top | 0.55%, 1.06% | 1%, 2% | 0.33%, 1.06% |
| flat func SS setup, FF hold; shift FF hold | +27.4, +4.9 ps (B +24.5, +5.0 ps) | 0 | +24.6, +15.4 ps; +10.7 ps (B +22.7, +15.4 ps; +10.7 ps) |
| insertion delay, skew (flat, SS) | 453 ps, 53.8 ps | 595 ps, 100 ps | 461.8 ps, 72.6 ps (B 70.7 ps) |
| issue loop, A at SS; B in one cycle | 124.1 ps, 24.5 ps | 80 ps reserve; one cycle | 180.0 ps, 27.0 ps |
| SLVT share, bank and top | 3.4%, 5.5% | 35% | 4.3% (B 4.5%), 6.5% |
| mutants caught, bank and top | 27 and 19, 30 and 20 | 26 of 30, 14 of 20 | 28 and 19, 30 and 20 |
| ECO cells added, moved | 164, 0 | 300 | 233 added, 10 removed, 0 moved |

What limits the open goals: the top's repair on the global routes adds 3,163 buffers in the south strip, on the paths from the route stage in the east column to the banks' decided inputs (`u_bank0/lane0_valid` starts that repair 275.5 ps short). Timing-driven placement without its buffers (T2), regions for the route stage (T3) and for the victim column (T4) left the strip short of tracks (`runs/r16_top_recovery.rst`); the repair's options without buffering (two tries, `runs/r18_release_1_1_second_run.rst`) kept its buffering rows. T1 placed 32,706 cells of its own on bank views that no commit makes. The slice's cells follow from the top's, and the top's repeaters are slew buffers and the routed repair's buffers on the 200 to 300 um nets between the east column and the banks.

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
