# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout.

## Status

The design is **not signed off**. Both levels have been taken to GDS and through a full sign-off run, on the layouts of commit 861085f. The bank fails only on its own mutant draw, and the top on three slew pins, static IR drop and the levels check that follows the bank's verdict. Every miss stands in `signoff/pending` with its figure, and `runs/r07_full_signoff.rst` has the report lines. The ECO revision has not been started.

RTL freeze: the RTL of commit 8b5eac1. From there on an RTL change needs a reason from a report, a review or a failing test. At freeze the bank has 16,093 cells after synthesis (5,680 registers) and 20,710 placed, the top 24,742 cells after synthesis and 35,321 placed of its own, so the slice places 118,161 cells. The bank's core is 85.37 x 130.14 um (482 rows) at 54.0% starting utilization, and the top's die 425.57 x 155.52 um (66,185 um2). The port traces of that RTL over every bench run are kept in `tests/cases/traces/` (`make traces`, `make check-traces`).

| target | limit | ``ksf_bank`` | ``kestrel_sf`` | source |
|---|---|---|---|---|
| setup slack at SS, 1.25 ns, both modes | 0 | +74.1 ps | +7.4 ps | sign-off |
| hold slack at SS and FF, both modes | 0 | +12.8 ps | +7.3 ps | sign-off |
| issue-loop reserve at SS | 80 ps | 80.7 ps | | `make check-issue-loop` |
| flat timing, func, SS setup and hold | 0 | | +8.3 ps, +21.7 ps | `make check-timing-flat` |
| insertion delay at SS, flat | 595 ps | | 437 ps | `make check-timing-flat` |
| skew over every register, flat | 100 ps | | 60.2 ps | `make check-timing-flat` |
| clock-pin slew at typical | 60 ps | 26 ps | 28 ps | sign-off |
| slew, capacitance, fanout | Liberty and SDC | pass | 3 pins over slew | sign-off |
| SLVT share of cells | 35% | 3.2% | 5.8% | `make check-slvt` |
| static IR drop | 1% bank, 2% top | 0.37% | **3.28%** | sign-off |
| DRC, LVS, routing | no marker | pass | pass | sign-off |
| lookups per cycle, uniform addresses | 2.0 | | 2.0 | bench, `workload` |
| uncontended bank hit | 10 cycles | | 8 | bench, `latency` |
| uncontended victim hit | 14 cycles | | 12 | bench, `latency` |
| coverage, lines and branches | 90% | | 99.0%, 98.6% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | **22 of 30**, pass | 30 of 30, 20 of 20 | sign-off |
| scan chain length | 1,000 flops | 710 | 758 | `make check-scan` |
| channels between banks | 12 um | | 8.37 um | `make check-channels` |
| starting utilization of the bank | 54% | 54.0% | | `make check-floorplan` |
| power at the workload (estimate) | | 31.1 mW | 32.6 mW | sign-off |

The sign-off figures come from the runs recorded in `runs/signoff.csv` (commit 861085f), the bench figures from the same run, and the figures of the project's own checks from their runs on the same layouts. Timing that involves the SRAMs rests on their typical-only views, so it is an estimate.

Open items, besides those in `signoff/pending`:

- The project's flat timing check cannot read shift mode, because the timer holds the clock gates' output constant under `scan_en = 1`. Each level's own sign-off run times shift and passes.
- The top's clock tree is the tree builder's, balanced to the banks' latency, and not yet the hand-placed trunk of the specification.
- The IR figure rests on the default feed points; the die's feed points are not modeled yet.

## Building

| command | result |
|---|---|
| `make ci` | the landing checks (the test command) |
| `make synth`, `make place`, `make final` | synthesis, placement or the full layout of the bank and then the top |
| `make` | both levels and the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) under `build/flow/<level>/views/` |
| `make checks` | the project's own checks |
| `make model` | the two protocol models (outside CI) |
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
