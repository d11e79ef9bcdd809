# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout.

## Status

The design is **not signed off**. Both levels have been taken to GDS. The bank's full sign-off run ended with DRC, LVS, routing, equivalence, slack, clocks and electrical passing. Its failures are listed below and in `signoff/pending`. The top has not had a full sign-off run yet. The RTL is not frozen.

| target | limit | measured | source |
|---|---|---|---|
| core clock, setup at SS | 1.25 ns | bank +74.1 ps, top +7.7 ps | bank: sign-off; top: layout flow |
| hold at SS and FF, both modes | 0 ps | bank +12.8 ps (FF), top +1.5 ps (FF) | bank: sign-off; top: layout flow |
| flat timing, func, SS setup and hold | 0 ps | +8.3 ps and +21.7 ps | `make check-timing-flat` |
| insertion delay at SS, flat | 595 ps | 437 ps | `make check-timing-flat` |
| skew over every register, flat | 100 ps | 60.2 ps | `make check-timing-flat` |
| clock-pin slew at typical | 60 ps | bank 26 ps | bank: sign-off |
| SLVT share of cells | 35% | bank 3.2%, top 5.9% | `make check-slvt` |
| lookups per cycle, uniform addresses | 2.0 | 2.0 | bench, `workload` run |
| uncontended bank hit | 10 cycles | 8 | bench, `latency` run |
| uncontended victim hit | 14 cycles | 12 | bench, `latency` run |
| scan chain length | 1,000 flops | 710 (bank), 758 (top) | `make check-scan` |
| channels between banks | 12 um | 8.37 um | `make check-channels` |
| bank starting utilization | 54% | 54.0% | `make check-floorplan` |
| mutants caught | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | sign-off at the top |
| static IR drop | bank 1%, top 2% | not yet measured | |
| placed cells | about 103,000 | 119,218 (4 x 20,710 + 36,378) | layout flow |

Figures in the table come from the layout and sign-off runs of commit e875f6a, and the bench figures from the bench at commit 0a7ea2a with the same RTL. Timing that involves the SRAMs rests on their typical-only views and is an estimate.

Open items:

- The bank's bench does not build in the bank-level sign-off run (a code-generation fault of the simulator on one task of the bench), so bench, coverage, mutants, gate simulation, power and IR drop are not judged at the bank yet. The same bench builds and passes at the top.
- Flat timing in shift mode cannot be read by the project's own check, because the timer holds the clock gates' output constant under `scan_en = 1`.
- The top's clock-domain crossings need the masks captured by core registers before use, and its full sign-off run has not been made.
- The ECO revision has not been started.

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
