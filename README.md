# Kestrel-SF

Kestrel-SF is the hashed snoop-filter slice of a server processor's I/O die, built in ASAP7 for an 800 MHz core clock. Two 64-bit request ports from the fabric enter the top, an XOR hash picks one of four banks and one of 256 sets, and each bank answers from an 8-way tag array held in SRAM. Full sets spill into two victim banks at the top, and lines that the filter must forget leave as back-invalidations on a 56-bit credit link. An APB port loads new hash masks, after which the banks walk their sets and move the entries whose bank changes. The bank `ksf_bank` is hardened once and placed four times in the top `kestrel_sf`, with 23 SRAMs in all.

![kestrel_sf, routed](doc/images/kestrel_sf.png)

The top, routed: four banks along the north edge, the ports, route stage and response merge in the south strip, and the victim banks and back-invalidation queue in the east column. The picture is made by `make pictures` from the final layout.

## Status

Revision A (the base) is **signed off at both levels**: `signoff run` gave SIGNOFF PASS for `ksf_bank` (28 checks) and `kestrel_sf` (29, with the levels check on the bank's passing run), recorded in `runs/signoff.csv` from the layouts of commit 781a5c8. Revision B (the ECO, `eco/`) gave SIGNOFF PASS for `ksf_bank-eco` (29 checks, 164 cells added, none moved). Its top, `kestrel_sf-eco`, has **not** been signed off: its last run stopped at the frozen check, which refuses a start that is the final layout itself, and the corrected configuration was not run again. Release 1.0 is **not** marked: the `--release` runs and one `make signoff` from a clean checkout were not run. `signoff/pending` is empty.

| target | limit | `ksf_bank` A | `ksf_bank` B | `kestrel_sf` A | source |
|---|---|---|---|---|---|
| setup slack at SS, both modes | 0 | +124.5 ps | +36.1 ps | +14.8 ps | sign-off |
| hold slack at SS and FF, both modes | 0 | +9.2 ps | +9.7 ps | +13.8 ps | sign-off |
| issue loop at SS | 80 ps reserve (A), one cycle (B) | 124.1 ps | 18.5 ps | | `make check-issue-loop`, `make checks-eco` |
| flat timing, func SS setup, FF hold | 0 | | | +27.4 ps, +4.9 ps | `make check-timing-flat` |
| insertion delay at SS, flat; skew | 595 ps; 100 ps | | | 453 ps; 53.8 ps | `make check-timing-flat` |
| static IR drop | 1% bank, 2% top | 0.55% | 0.55% | 1.06% | sign-off |
| power at the workload (estimate) | | 31.1 mW | 31.2 mW | 156.9 mW with the banks | sign-off |
| coverage, lines and branches | 90% | 99.6%, 99.5% | 99.6%, 99.5% | 99.0%, 98.6% | sign-off |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26, 19 | 26, 19 | 30, 20 | sign-off |
| ECO cells added, moved | 300 | | 164, 0 | | sign-off, `[frozen]` |
| lookups per cycle, uniform addresses | 2.0 | | | 2.0 | bench |
| placed cells of its own | | 20,432 | 20,596 | 35,196 | `make cell-classes` |

Sign-off figures: `runs/signoff.csv`; run records `runs/r08_closure.rst` (base), `runs/r09_traces.rst` (port traces), `runs/r10_revision_b_eco.rst` (ECO). The bank's 0.55% assumes the feed of `u_bank0`'s phase of the top's M7 straps. Timing that involves the SRAMs rests on their typical-only views and is an estimate.

Open:

- `kestrel_sf-eco`: a full sign-off run with the corrected `[frozen]` start.
- `make signoff` from a clean checkout (it now builds and signs off both revisions) was not run end to end; the recorded runs read layouts that make built in the working tree from the committed files.
- `signoff run --release` on the four configurations, then release 1.0.
- `make handoff` for revision B and the integration notes were written but not checked end to end.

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
