# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout of commit babbe31.

## Status

The current layouts are those of commit babbe31, built from an empty `build/` in the working tree (THREADS=8), and every figure below comes from them unless it names another run. They hold the victim bank's choice of bank masks for an evicted line, which since commit babbe31 is made when the victim bank merges the spill (Kestrel-SF specification, section Victim bank). The bank's RTL and flow are unchanged since release 1.1 (commit 36d876a), and both banks' sign-off figures equal release 1.1's; the top was laid out again. `signoff run --record` of commit acfc025 in the working tree gave SIGNOFF PASS for `ksf_bank` (28 checks), `ksf_bank-eco` (29; 233 cells added, 10 removed, none moved) and `kestrel_sf-eco` (30 checks, its netlist equal to revision A's). `kestrel_sf` gave SIGNOFF OPEN: 28 checks passed, and `goals` failed only on its own placed cells (32,304 against 31,500), which is listed in `signoff/pending`, so `kestrel_sf` is not signed off. Run record: `runs/r20_back_invalidation_mend.rst`. One uninterrupted `make signoff THREADS=8` in a fresh clone of commit 4d5fe53 with an empty `build/` took 63 minutes 44 seconds and exited 0: it rebuilt both revisions at both levels to layouts byte-equal to the working tree's, gave SIGNOFF PASS for `ksf_bank` (29 checks), `ksf_bank-eco` (30) and `kestrel_sf-eco` (31) and SIGNOFF OPEN for `kestrel_sf` (29 passed, `goals` open), and passed `make checks` and `make checks-eco`; `make handoff` then filled the four hand-off folders. It ran without the release bars, under which `kestrel_sf` fails on its open goal, so no release was marked: release 1.1 remains commit 36d876a (`runs/r19_release_1_1.rst`).

| target | limit | `ksf_bank` A | `ksf_bank` B | `kestrel_sf` A | `kestrel_sf` B | source |
|---|---|---|---|---|---|---|
| setup slack at SS, both modes | 0 | +75.2 ps | +41.7 ps | +40.3 ps | +46.4 ps | sign-off |
| hold slack at SS and FF, both modes | 0 | +15.3 ps | +15.3 ps | +12.4 ps | +12.4 ps | sign-off |
| periods, uncertainty and port delays | 1.25 ns (APB and shift 10 ns), uncertainty 40 ps setup and 8 ps hold, the port budgets | as limited | as limited | as limited | as limited | sign-off |
| issue loop at SS | 80 ps reserve (A), one cycle (B) | 180.0 ps | 27.0 ps | | | `make check-issue-loop`, `make checks-eco` |
| flat timing, func SS setup, FF hold (func; shift) | 0 | | | +36.7 ps, +15.2 ps; +5.7 ps | +25.9 ps, +15.2 ps; +5.7 ps | `make check-timing-flat`, `make checks-eco` |
| insertion delay at SS, flat; skew | 595 ps; 100 ps | | | 444.0 ps; 37.2 ps | 444.0 ps; 37.2 ps | `make check-timing-flat`, `make checks-eco` |
| SLVT share of cells | 35% | 4.3% | 4.5% | 6.4% | 6.4% | `make check-slvt`, `make checks-eco` |
| outline; starting utilization (bank), channels (top) | rectangle; 54%, 12 um | 85.37 x 130.68 um; 54.0% | 85.37 x 130.68 um; 54.0% | 425.57 x 155.52 um; 8.37 um | 425.57 x 155.52 um; 8.37 um | sign-off, `make check-channels`, `make checks-eco` |
| pin sides, clock entry | fabric south, link east, APB and scan west; clock at the southwest corner | | | 234 port bits south, 59 east, 167 west; `clk` 4.0 um from the corner | as A | final DEF |
| routing layers | M1-M6 bank, M1-M7 top | 0 nets above M6 | 0 nets above M6 | 0 nets above M7 | 0 nets above M7 | sign-off |
| static IR drop, VDD and VSS | 1% bank, 2% top (3% a rail) | 0.33%, 0.23% | 0.33%, 0.23% | 1.06%, 1.01% | 1.06%, 1.01% | sign-off |
| power at the workload (estimate) | | 27.58 mW | 27.69 mW | 142.34 mW with the banks | 142.70 mW with the banks | sign-off |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.0%, 98.6% | 99.0%, 98.6% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 28, 18 | 28, 18 | 30, 20 | 30, 20 | sign-off |
| port traces against the first verified RTL | equal, cycle for cycle | | | 12 of 12 runs equal to the reference traces over their traced part (8 of 12 to the first verified RTL's, below) | every run's first change from a `LOOKUP` under the new rule | `make check-traces`, `make checks-eco` |
| ECO cells added, moved | 300 | | 233 added, 10 removed, 0 moved, with the 5 new flops on existing clock leaves and chains | | 0, 0 (DEF equal to A's) | sign-off `[frozen]`, `make eco-layout`, `make check-top-eco` |
| scan chains, longest; shift at 100 MHz, setup and hold slack | every flop but the synchronizers, 1,000 flops; 0 | 8, 718 flops; +3.32 ns, +15.3 ps | 8, 718 flops; +3.32 ns, +15.3 ps | 41, 805 flops; +3.91 ns, +12.4 ps | as A (equal DEF) | `make check-scan`, `make checks-eco`, sign-off |
| lookups per cycle, uniform addresses | 2.0 | | | 2.0 | 2.0 | bench |
| bench, twelve runs' simulated wall time summed | 30 s | 11.0 s | 12.2 s | 10.4 s | 12.8 s | sign-off bench logs |
| bank-hit and victim-hit latency | 10 and 14 cycles | | | 8, 12 cycles | 8, 12 cycles | sign-off (bench) |
| placed cells of its own | | 18,489 | 18,712 | 32,304 | 32,304 | sign-off, `make cell-classes` |
| placed cells of the slice (top and four banks); SRAMs | about 103,000 planned; 23 | | | 106,260 (32,304 + 4 x 18,489); 23 | 107,152 (32,304 + 4 x 18,712); 23 | sign-off, final DEF |

The bank's drop assumes the feed of `u_bank0`'s phase of the top's M7 straps. Timing that involves the SRAMs rests on their typical-only views and is an estimate. Revision B's top has revision A's layout, and signoff refuses a start layout equal to the final one, so its `[frozen]` table compares the netlist with revision A's and `make check-top-eco` compares the DEFs. The walk run's port trace ends before its spills around a walk commit, which the reference RTL fails (`TRACE_BEYOND` in `mk/checks.mk`). Run records of earlier releases: `runs/r08_closure.rst` (base), `runs/r09_traces.rst` (port traces), `runs/r10_revision_b_eco.rst` (ECO), `runs/r11_clean_signoff.rst` (clean checkout), `runs/r12_release.rst` (release 1.0), `runs/r13_release_1_0_1.rst` (release 1.0.1), `runs/r19_release_1_1.rst` (release 1.1).

Open:

- `kestrel_sf` is not signed off: its goal of 31,500 own placed cells is missed with 32,304, and its goal of 1,000 repeaters with 1,799, after three or more attempts in release 1.1. Both are listed in `signoff/pending` with their figures and causes (below).
- Mutant 94 of the bank's control draw (`walk_start` stuck at 0 in the logic of `walked_set`) survives in both revisions. `walked_set` forms only the bank's mask-select bit, which the top no longer reads, so no port of the slice shows it. The bit and its logic stay in the bank until the bank is laid out again.
- A walk command that finds a parity error in its main set sends no walk read, so that set's victim lines are not moved, and a later spill there rebuilds an evicted victim line's address with the new bank masks. This follows from the RTL and was not run; the set already reports `ARRAY_ERROR`, and a victim line left unmoved by it is misplaced either way.
- Mutant 17 of the bank's draw (the victim-request queue's room flag held at 1) survives in both revisions. Mutant 27 (the flag computed one request early) is caught by `victim_queue_room`. By the bound in the specification's Buffers paragraph, traffic from the ports cannot overflow the queue without the flag: the bench's deepest queue after reset is 5 with the flag held and 4 without (`make victim-queue-depth`, release 1.1). This rests on an argument from the RTL and a measurement, not a proof.
- Survivors 0, 9 and 108 (109 in revision B) of the bank's draw were read in the RTL as invisible at the ports (an empty buffer's head copy, extra reads of the replacement SRAM, a free replay-queue entry). This was not proved.
- The port traces of the frozen RTL differ from those of the first verified RTL in 4 of the 12 runs, since the frozen RTL decides a mask commit one cycle later (`runs/r09_traces.rst`). The first verified RTL was not run again on the current bench.

## Goals of the area and power recovery

Release 1.1 recovered area and power at both levels at their causes (`runs/r14_power_breakdown.rst` to `runs/r19_release_1_1.rst`): the bank SRAMs' clocks are gated by their registered enable and taken ahead of the bank's root, the chains are stitched again by clock leaf after the tree, hold repair may use the kit's hold cells, the bank's data inputs have a minimum delay of 20 ps, the bank repairs setup to 20 ps with 80 ps more on the issue loop's registers and on every path through its data ports, the bank's timing-driven placement keeps no buffers, the route and ECO stages end with a mend of the router's last markers, and revision B's ECO repairs each bank port path back to revision A's setup slack. The goals are `[[goal]]` rows in `signoff/ksf_bank.toml` and `signoff/kestrel_sf.toml`, and `make check-cell-goals` judges the cell goals.

| figure | 1.0.1 | goal or limit | babbe31 |
|---|---|---|---|
| bank placed cells | 20,432 | 18,800 | 18,489 (met) |
| top placed cells of its own | 35,196 | 31,500 | 32,304 (open) |
| slice placed cells | 116,924 | 107,000 | 106,260 = 32,304 + 4 x 18,489 (met) |
| hold buffers, bank and top | 2,421, 3,980 | 1,000, 1,800 | 522, 1,282 (met) |
| repeaters at the top | 2,046 | 1,000 | 1,799 (open) |
| bank power at the workload | 31.12 mW | 30.40 mW | 27.58 mW, 27.69 mW in B (met) |
| slice power, top with banks | 156.93 mW | 153.0 mW, logic 5% lower (74.98 mW) | 142.34 mW, logic 64.34 mW (met); 142.70 mW in B |

What limits the open goals: the top's setup repair holds 3,623 cells, most of them added by its repair on the global routes on the paths from the route stage in the east column to the banks' decided inputs and on the scan outputs. Of its 1,799 repeaters, 1,758 are slew buffers on the 200 to 300 um nets between the east column, the south strip and the banks. Timing-driven placement without its buffers, regions for the route stage or the victim column, and the repair's options without buffering were tried in release 1.1 and left the south strip short of tracks or kept the buffers (`runs/r16_top_recovery.rst`, `runs/r18_release_1_1_second_run.rst`).

## Building

| command | result |
|---|---|
| `make ci` | the landing checks (the test command): 2 minutes 57 seconds for `.ci/run` in a fresh clone with an empty `HOME` at commit 4d5fe53, beside a `make signoff` |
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
