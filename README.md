# Bluetail-SAE scatter-add engine

`sae` is the remote tensor scatter-add engine of the scale-up port, built as one flat ASAP7
hard macro at 1.175 GHz (851 ps), and since release 3.0 also as a 1.25 GHz speed grade (800 ps). It takes strided tile writes from the link as 512-bit
flits, turns each flit into line updates, applies the updates of every staging line in
sequence order with sixteen FP32 adder lanes, and drains finished tiles to the NoC through a
512-bit valid/ready port. Early updates wait in a 64-entry parking buffer, and two staging
banks of 128 lines let one tile accumulate while the other drains. The block holds 19 SRAM
macros: 16 staging register files, two parking data RAMs and one parking tag RAM.

![Final layout of the speed grade, cells by unit, macros and the M5 to M7 grid, without signal wires](runs/sae_fast_layout.png)

## Targets and measured results

Release 3.1.2 (commit 26cc73c, run r14, `runs/r14-release-3-1-2.rst`) corrects the interface
and the specification where they did not say what the design does, and restates sender rule 2
in terms of the sender's own sends and credits. Release 3.1.1 (commit ed79521, run r13,
`runs/r13-release-3-1-1.rst`) restores two landing checks: the flow gate holds an open item
only up to its pending row's figure and names, and CI runs the early sign-off on the speed
grade. Release 3.1 (commit 20ad058, run r12, `runs/r12-release-3-1.rst`) adds to the hand-off
of every released layout the timing models of the scan shift mode and a description of the
scan chains. None of them changes a layout, so the targets and figures below are those of
release 3.0, and r13 gave them again.

Release 3.0 is the speed grade `sae_fast`: the revision 1 design of release 2.0 (PARK_PEAK, ID
0x5AE10110, 16 lanes) closed at 800 ps, in release 2.0's outline, pins and macro places, as a
drop-in replacement for it. It has its own synthesis at 800 ps and a new layout by the same
flow scripts, with the derivative's settings and its own (`flow/fast.tcl`). Release 3.0 is
commit 4b75a72, and its figures come from run r11, a clean clone of that commit built and
signed off with `make signoff` and then `signoff run signoff/sae_fast.toml --release`
(`runs/r11-release-3-0.rst`). Release 2.0, the compact derivative `sae_compact` at 851 ps, is
commit 7da14ba (run r10), and the release notes (`doc/release_notes.rst`) keep the figures of
1.0, 1.1 and 1.1.1.

| Target | Specification | Release 2.0 (r10) | Release 3.0 (r11) | Source |
|---|---|---|---|---|
| Die | at most 26,560 um2, about 3:2; 3.0: 2.0's outline | 199.9 x 132.8 um (26,556 um2) | 199.9 x 132.8 um (26,556 um2), abstract equal to 2.0's in outline and pins | sign-off, `check-fast-abstract` |
| Core clock, setup at SS 0.63 V 100 C with 5% OCV (10% on the SRAMs) | 2.0: 851 ps; 3.0: 800 ps; slack >= 0 | +17.9 ps | +16.1 ps | sign-off |
| Hold at SS and FF | slack >= 0 | +20.0 ps at SS, +2.7 ps at FF | +20.7 ps at SS, +3.5 ps at FF | sign-off |
| Register port clock | 5 ns, asynchronous | met | met | sign-off |
| Scan shift, both clocks | 10 ns | setup +348 ps, hold +2.7 ps | setup +312 ps, hold +3.5 ps | sign-off |
| Worst slack through the stall register | reported | setup +65 ps, hold +26 ps | setup +41 ps, hold +34 ps | `check-risk-paths` |
| Worst slack through the broadcast register | reported | setup +113 ps, hold +10 ps | setup +117 ps, hold +10 ps | `check-risk-paths` |
| Adder loop sum, worst lane at SS | >= 0, by sizing and Vt | -26.0 ps when timed at 800 ps (lane 7, the router's timer) | +99.7 ps (lane 0) | `report-speed-paths` |
| Line rate, sustained workload on independent lines | >= 95% of peak | 99.2% | 99.2% | bench `+test=workload` |
| Hot line | one update every 3 cycles | 3.00 cycles per update | 3.00 cycles per update | bench `+test=hotline` |
| SLVT share of cells | <= 35% | 2.4% | 2.3% | `check-vt` |
| Static IR drop per rail, 2.5 mW per SRAM | <= 1.5%, the block's share | 1.41% VDD, 1.30% VSS | 1.05% VDD, 1.26% VSS | sign-off |
| Utilization, floorplan and routed | | 72.5%, 76.7% | 72.8%, 76.9% | `check-floorplan`, sign-off |
| Placed cells | about 73,000 (plan) | 69,842 plus 19 macros | 70,970 plus 19 macros | sign-off |
| Global-route overflow | 3.0: at most 2.0's 25 tracks; none the target | 25 tracks on 28 edges, open | 44 tracks on 44 edges, all with free tracks, open | `check-flow` |
| Router DRC, KLayout DRC, LVS | clean | 0, 0, pass | 0, 0, pass | sign-off |
| Power, sustained workload at TT | | 204.2 mW at 851 ps (161 mW in the macros) | 212.7 mW at 800 ps (168 mW in the macros) | sign-off |

The SRAMs are the kit's fake macros with a typical-only timing view and no layout, so slack on
paths through them, their share of the power and the IR drop at their pins are estimates.

## Status

**Signed off, release 3.1.2.** Run r13 rebuilt releases 1.0, 1.1.1, 2.0 and 3.0 from a clean
clone of ed79521 (release 3.1.1) with `make signoff` in 6,188 s, with SIGNOFF PASS in all four
whole sign-offs, every released final DEF byte for byte, the figures of r12, and every own
check passing, the flow gate holding each layout's three open items at the figures of their
pending rows. It then gave SIGNOFF PASS for the speed grade with `--release`. Release 3.1.2
changes only documents against 3.1.1, and run r14 gave SIGNOFF PASS with `--release` on r13's
build with 26cc73c checked out. `.ci/run` passed on a clean clone of 26cc73c in 1,336 s.

**Release 3.1.** Run r12 rebuilt releases 1.0, 1.1.1, 2.0 and 3.0 from a clean
clone of 20ad058 with `make signoff`, with SIGNOFF PASS in all four whole sign-offs, every
released final DEF byte for byte, the figures of r11, and the views of both modes and the chain
description of each layout written and passing `check-views` and `check-chains`. It then gave
SIGNOFF PASS for the speed grade with `--release`. The timing models of the two modes agree
within 0.5 ps on every arc, because the kit's scan flops keep their input checks whatever the
scan enable, so each view is told apart by its library name (integration notes, section
Hand-off views).

**Release 3.0.** Run r11 gave SIGNOFF PASS in the whole sign-offs of release 1.0,
of the ECO, of the derivative and of the speed grade, with the lock compared, and again for the
speed grade with `--release`, and the project's own checks passed on all four layouts with the
items below held open. Releases 1.0, 1.1.1 and 2.0 stay buildable: `make signoff` rebuilds
their final DEFs bit for bit (`check-release-def`, `check-release-1.1.1-def`,
`check-release-1.1-def`, `check-release-2.0-def`). Each attempt at the speed grade, the cause
it answered and its figures are in `runs/fast-closure.rst`, with the congestion map
`runs/fast_congestion.png`; the derivative's are in `runs/compact-closure.rst`.
The view check was tightened after the release commit, so that it compares every Liberty arc
with the port timing of its own clock (commit 3083ecf); it passed on the views of all four
releases in r11's build (`runs/r11-release-3-0.rst`).

Open points, each in `signoff/pending` or the documents:

- Global routing of the speed grade ends with 44 tracks over capacity on 44 gcell edges
  (`fast-flow-groute-overflow`), against release 2.0's 25 and the goal of no more than that.
  Every edge has free tracks by the router's own count, and 31 of them lie in the crossbar's
  densest column on the select nets of its multiplexers. Detailed routing is clean. The
  derivative keeps its 25 tracks (`compact-flow-groute-overflow`) and release 1.0's route its
  21 (`flow-groute-overflow`).
- The drain's clock gates on `drain_ready` keep the tree's buffers under them rather than
  driving their flops directly as the plan had it (one gate driving 64 flops gave 155 ps of
  clock slew). The skid gates take their clock one buffer later instead, and every ready path
  passes. The column that holds the ready registers and gates by the east pins keeps about
  1,200 um2 free of other cells.
- Hold at FF closes with 3.5 ps in the speed grade and 2.7 ps in the derivative, since their
  hold repair pads the routed design to 2 ps only.
- The router's own timer reports the two unused `cfg_addr` inputs as unconstrained endpoints
  and the two asynchronous resets without an input delay, in every layout. Sign-off's
  constrained and sdc checks pass on them.
- A CLEAR of PARK_PEAK that loads 0 instead of the parking count is caught by the register block
  test (`make eco-regs`) but not by the system bench (`eco/README.rst`, Misses).
- The 8-lane build is synthesized and passes the whole bench, but is not laid out.
- Three mutants that no port can show are explained in `tb/README.rst`.
- The bench does not keep two rules of the interface (specification, section Verification).
  Its park run sends up to 102 updates that sender rule 2 counts (74 at 8 lanes), within the
  parking buffer but above the rule's 64, and no run sends traffic at exactly the rule's limit.
  Its register requester keeps `cfg_req` high for up to one `reg_clk` edge into a port reset.

**RTL freeze.** The RTL was frozen at commit c0e8de9. The changes after it each have a row in
the design review (L4 to L7), revision 1 is applied as a patch by `make eco-sources`, and neither the
derivative nor the speed grade changes RTL (design review, row D4 and the review of the speed
grade plan).

The design is one level, so the sign-off timing is the flat timing of the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the whole bench
in the project's simulator in four states, from random start values and at 8 lanes (`make bench
bench-lanes8`), the layout flow at full size through detailed routing and the flow's timing ECO
stage, the flow's own gates (`check-floorplan`, `check-flow`, and `check-flow-bad-counts`, which
sees the flow gate fail on reports beyond the figures of the pending rows), the equivalence
proof of the routed netlist against the RTL, and the sign-off command's early check on the
placed design. For
release 1.1 it runs the same function checks in the ECO's configuration, the patched bench at
both lane counts and the register block test (`make eco-bench eco-bench-lanes8 eco-regs`), the
check that the 1.0 final DEF is the release's, the ECO stage on it (`make eco-layout`) and the
proof of the ECO netlist against the patched RTL (`make eco-equiv`), and the release 1.1 layout
rebuilt under its own rule and compared with its checksum (`make check-release-1.1-def`), and
the ECO's final DEF against release 1.1.1's (`make check-release-1.1.1-def`). For release 2.0 it
runs lock and design on the derivative's configuration, its flow through the routed ECO stage
(`make compact-eco`), its floorplan and flow gates, the proof of its netlist against the
revision 1 RTL (`make compact-equiv`) and the early check on its placed design. For release 3.0
it runs lock and design on the speed grade's configuration, its own synthesis at 800 ps and
its flow through the routed ECO stage (`make fast-eco`), its floorplan and flow gates, the
proofs of its synthesized and routed netlists against the revision 1 RTL (`make fast-equiv`) and
the early check on its placed design at 800 ps.

The release 1.1 ECO lives in `eco/` (`eco/README.rst`). The frozen sources in `rtl/`, `tb/` and the
unit tests in `tests/` are never edited (after release 1.0, `tests/cases/` gained only bad inputs
of the project's own checks): `make eco-sources` applies the patches in `eco/patches/` to a copy in
`build/eco/src`, and `eco/park_peak.tcl` is the ECO stage on the routed 1.0 database. `make
eco-checks eco-views eco-check-views` runs the own checks on the ECO layout and writes its
hand-off views into `build/eco/views`, and `make eco-picture` draws the patch among the 1.0
cells (`runs/eco_park_peak.png`).

`make signoff` rebuilds everything from a clean checkout to GDS and runs the whole sign-off and
the project's own checks (`make checks check-risk-paths check-views check-chains`), then the ECO, the
release 1.1 and 1.1.1 layout checks, and the ECO's whole sign-off (`signoff/sae_eco.toml`) with
its own checks and views, and then the derivative from its own synthesis to GDS with its whole
sign-off (`signoff/sae_compact.toml`), own checks, proof and views, its final DEF against release 2.0's, and last the speed grade
in the same way (`signoff/sae_fast.toml`), with its abstract against the derivative's (`make
check-fast-abstract`). `make compact-NAME` and `make fast-NAME` make any target NAME of the
Makefile for the derivative in `build/compact` and for the speed grade in `build/fast`, where
every step sees the period setting `CLK_PERIOD_PS=800`. `make report-speed-paths` sorts the
setup endpoints of a layout at 800 ps by unit and kind and gives each lane's adder loop sum and
the ready paths into the drain's clock gates. `make views` writes the
hand-off views into `build/views/` with a generated manifest (integration notes, section
Hand-off views): GDS, LEF, netlist and SPEF, the timing models of the functional mode
(`sae_SS.lib`, `sae_TT.lib`, `sae_FF.lib`) and of the scan shift mode (`sae_shift_SS.lib`,
`sae_shift_TT.lib`, `sae_shift_FF.lib`), the constraints of each mode, and the scan chain
description `sae_scan_chains.txt` (section Scan chain description). `make check-views` holds
every timing model to the final database in its mode and corner, and `make check-chains` holds
the chain description to the netlist, by a walk of the netlist and by a shift simulation.
`eco-`, `compact-` and `fast-` in front of these targets do the same for releases 1.1.1, 2.0 and 3.0. `make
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
| `constraints/` | SDC by mode (`func`, `shift`), with the core clock's period as one setting (`sae_period.sdc`) |
| `flow/` | layout scripts, one per stage, and their settings |
| `tools/` | synthesis script and every tool-specific make rule |
| `checks/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits and open items (`signoff/pending`) |
| `doc/` | specification, interface, integration notes, unit boundaries, design review |
| `runs/` | run table and run records |
| `tests/` | unit testbenches and test inputs (`tests/cases/`) |
| `eco/` | the release 1.1 and 1.1.1 ECO: patches, patch logic, ECO stage, its make rules and the release checksums |
| `compact/` | the make rules of the release 2.0 derivative; its layout settings are `flow/compact.tcl` |
| `fast/` | the make rules of the release 3.0 speed grade, its abstract check and path report; its layout settings are `flow/fast.tcl` |
