# Bluetail-SAE scatter-add engine

`sae` is the remote tensor scatter-add engine of the scale-up port, built as one flat ASAP7
hard macro at 1.175 GHz (851 ps). It takes strided tile writes from the link as 512-bit
flits, turns each flit into line updates, applies the updates of every staging line in
sequence order with sixteen FP32 adder lanes, and drains finished tiles to the NoC through a
512-bit valid/ready port. Early updates wait in a 64-entry parking buffer, and two staging
banks of 128 lines let one tile accumulate while the other drains. The block holds 19 SRAM
macros: 16 staging register files, two parking data RAMs and one parking tag RAM.

![Routed layout of sae](runs/sae_layout.png)

## Targets and measured results

Release 1.1.1 is commit 4b22b3f. It is revision 1 of the interface (the PARK_PEAK register at
0x20 and a revision field in ID, which reads 0x5AE10110), built as an ECO on the routed layout of
release 1.0 (commit 446572f), which keeps its outline, pins, placement and clock tree, and now
its abstract as well: the LEF is the 1.0 file byte for byte. It has the netlist, placement and
scan chains of release 1.1 (commit 27a7e3f, run r8) and differs from it only in the route of the
ECO's changed nets, which keep their 1.0 wire. Its figures come from run r9, a clean clone of
that commit built and signed off with `make signoff` (the 1.0 layout to GDS and its whole
sign-off, the ECO on the 1.0 database and its whole sign-off, the 1.1 layout rebuilt under its
own rule, and the project's own checks) and then `signoff run signoff/sae_eco.toml --release`,
or from the bench. The 1.0 figures come from run r6 and the 1.1 figures from run r8. The run
records are in `runs/`, and the release notes in `doc/release_notes.rst`.

| Target | Specification | Release 1.0 (r6) | Release 1.1 (r8) | Release 1.1.1 (r9) | Source |
|---|---|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV (10% on the SRAMs) | 851 ps, slack >= 0 | +16.1 ps | +16.1 ps | +16.1 ps | sign-off |
| Hold at SS and FF | slack >= 0 | +27.9 ps at SS, +9.7 ps at FF | +27.9 ps at SS, +9.7 ps at FF | +27.9 ps at SS, +9.7 ps at FF | sign-off |
| Register port clock | 5 ns, asynchronous | met | met | met | sign-off |
| Scan shift, both clocks | 10 ns | setup +368 ps, hold +9.7 ps | setup +238 ps, hold +9.7 ps | setup +237 ps, hold +9.7 ps | sign-off |
| Worst slack through the stall register | reported | setup +62 ps at SS, hold +24 ps at FF | setup +62 ps at SS, hold +24 ps at FF | setup +62 ps at SS, hold +24 ps at FF | `check-risk-paths` |
| Worst slack through the broadcast register | reported | setup +92 ps at SS, hold +12 ps at FF | setup +92 ps at SS, hold +12 ps at FF | setup +92 ps at SS, hold +12 ps at FF | `check-risk-paths` |
| Line rate, sustained workload on independent lines | >= 95% of peak | 99.2% (8 lanes: 100.0%) | 99.2% (8 lanes: 100.0%) | 99.2% (8 lanes: 100.0%) | bench `+test=workload` |
| Hot line | one update every 3 cycles | 3.00 cycles per update | 3.00 cycles per update | 3.00 cycles per update | bench `+test=hotline` |
| SLVT share of cells | <= 35% | 2.0% | 2.0% | 2.0% | `check-vt` |
| Static IR drop per rail, 2.5 mW per SRAM | <= 3% | 1.00% VDD, 1.19% VSS | 1.00% VDD, 1.19% VSS | 1.00% VDD, 1.19% VSS | sign-off |
| Outline | about 3:2 at 66%, fixed at RTL freeze | die 207.6 x 139.1 um (28,863 um2, goal 28,878), 66.6% at the floorplan, 71.3% final | unchanged | unchanged | sign-off, `check-floorplan` |
| Placed cells | about 73,000 (plan) | 72,208 plus 19 macros (59,177 synthesized) | 72,253 plus 19 macros (59,333 synthesized) | as 1.1 | sign-off |
| ECO: cells added, removed, moved; nets routed again | goals 45, 0, 0; 75 | | 45, 0, 0; 75 | 45, 0, 0; 75 (20 of them on their 1.0 wires) | sign-off `frozen` |
| Global-route overflow | none | 21 tracks on 18 gcell edges, open (see below) | as 1.0; the ECO's own route 0 | as 1.1 | `check-flow` |
| Router DRC, KLayout DRC, LVS | clean | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off |
| Abstract (LEF) equal to 1.0 | equal | | outline and pins equal, obstructions 3.7 um2 short | the same file | `check-eco-lef` |
| Power, sustained workload at TT | | 205.6 mW (161 mW in the macros) | 204.9 mW (161 mW in the macros) | 204.9 mW (161 mW in the macros) | sign-off |

The SRAMs are the kit's fake macros with a typical-only timing view and no layout, so slack on
paths through them, their share of the power and the IR drop at their pins are estimates.

## Status

**Signed off, release 1.1.1.** Run r9 gave SIGNOFF PASS in the whole sign-off of release 1.0 and
of the ECO, and again for the ECO with `--release`, and the project's own checks passed on both
layouts with the items below held open. The ECO's abstract now equals that of 1.0, which closes
the one open item of release 1.1 (`runs/eco-park-peak.rst`, section Third run). Release 1.0 (run
r6, commit 446572f) stays buildable: `make final` still rebuilds its final DEF bit for bit, which
`make check-release-def` compares with the checksum in `eco/release_1.0.sha256`. Release 1.1
(run r8, commit 27a7e3f) stays buildable too: under its own rule of kept wires
(`ECO_KEPT_WIRES=upper`) the ECO stage rebuilds its final DEF bit for bit, which `make
check-release-1.1-def` compares with `eco/release_1.1.sha256`.

Open points, each in `signoff/pending` or the documents:

- Global routing of the 1.0 layout ends with 21 tracks over capacity on 18 gcell edges, all in
  the expander's crossbar where its nets cross pairs of M5 straps. Three floorplan attempts took
  it down from 163 tracks and moved it away from the parking macros (`runs/gr-overflow.rst`).
  Detailed routing is clean. It is held open in the flow gate as `flow-groute-overflow`.
- The router's own timer reports the two unused `cfg_addr` inputs as unconstrained endpoints
  and the two asynchronous resets without an input delay. Sign-off's constrained and sdc checks
  pass on them.
- A CLEAR of PARK_PEAK that loads 0 instead of the parking count is caught by the register block
  test (`make eco-regs`) but not by the system bench, since the ports cannot show at which edge
  the CLEAR took effect (`eco/README.rst`, Misses).
- The 8-lane build is synthesized (47,508 cells) and passes the whole bench, but is not laid out.
- Three mutants that no port can show are explained in `tb/README.rst`.

After release 1.1.1, the view check was extended to hold each input's hold requirement to the
layout at every corner, which the release runs did not do; both released layouts' views pass it
(`runs/views-hold.rst`, check of commit a8107e1).

**RTL freeze.** The RTL was frozen at commit c0e8de9 with the die outline at 207.6 x 139.1 um
(core 205.4 x 136.9 um). The changes after it each have a row in the design review (L4 to L7):
the register port holds an access through a core reset, an overrun halts the ingress until the
core reset, a FLUSH marks nothing of a bank that waits for the drain, and the two-beat path
builds 8 lanes (proved to leave the 16-lane netlist unchanged, `make equiv-frozen`).

The design is one level, so the sign-off timing is the flat timing of the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the whole bench
in the project's simulator in four states, from random start values and at 8 lanes (`make bench
bench-lanes8`), the layout flow at full size through detailed routing and the flow's timing ECO
stage, the flow's own gates (`check-floorplan`, `check-flow`), the equivalence proof of the
routed netlist against the RTL, and the sign-off command's early check on the placed design. For
release 1.1 it runs the same function checks in the ECO's configuration, the patched bench at
both lane counts and the register block test (`make eco-bench eco-bench-lanes8 eco-regs`), the
check that the 1.0 final DEF is the release's, the ECO stage on it (`make eco-layout`) and the
proof of the ECO netlist against the patched RTL (`make eco-equiv`), and the release 1.1 layout
rebuilt under its own rule and compared with its checksum (`make check-release-1.1-def`).

The release 1.1 ECO lives in `eco/` (`eco/README.rst`). The frozen sources in `rtl/`, `tb/` and the
unit tests in `tests/` are never edited (after release 1.0, `tests/cases/` gained only bad inputs
of the project's own checks): `make eco-sources` applies the patches in `eco/patches/` to a copy in
`build/eco/src`, and `eco/park_peak.tcl` is the ECO stage on the routed 1.0 database. `make
eco-checks eco-views eco-check-views` runs the own checks on the ECO layout and writes its
hand-off views into `build/eco/views`, and `make eco-picture` draws the patch among the 1.0
cells (`runs/eco_park_peak.png`).

`make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off and
the project's own checks (`make checks check-risk-paths check-views`), then the ECO, the
release 1.1 layout check, and the ECO's whole sign-off (`signoff/sae_eco.toml`) with its own
checks and views. `make views` writes the
hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of each mode) into
`build/views/` with a generated manifest (integration notes, section Hand-off views). `make
model` runs the protocol models (outside CI, needs the Debian package rumur, about 4 minutes).
`make equiv-frozen` proves the 16-lane netlist of the two-beat change equal to the frozen RTL.
`THREADS` (8) fixes the thread count of every layout run, and `CPUS` pins the tools to a CPU set
only where it is given (for example `make signoff CPUS=0-7`).

The project needs the installed sign-off command `signoff`, the OpenROAD flow scripts with the
ASAP7 platform (`FLOW_HOME`), OpenROAD, KLayout, Verilator and Yosys. Synthesis, place and
route, simulation and equivalence run on the tools that `tools/README.rst` lists, and every
command line that names them is in `tools/`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | RTL, one module per file; `rtl/macros/` holds the SRAM simulation views |
| `tb/` | the self-checking testbench and reference model |
| `models/` | Murphi models of the ordering and replay protocol |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | synthesis script and every tool-specific make rule |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, unit boundaries, design review |
| `runs/` | run table and run records |
| `tests/` | unit testbenches and test inputs (`tests/cases/`) |
| `eco/` | the release 1.1 and 1.1.1 ECO: patches, patch logic, ECO stage, its make rules and the release checksums |
