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

Figures come from the whole sign-off of run r3 (a clean clone of commit 9ee896f built with
`make final`, signed off with the project's own checks after it), or from the bench. Run r4
signed off the same layout again after r3's figures were recorded. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV (10% on the SRAMs) | 851 ps, slack >= 0 | +28.9 ps | r3 |
| Hold at SS and FF | slack >= 0 | +29.6 ps at SS, +9.8 ps at FF | r3 |
| Register port clock | 5 ns, asynchronous | met (in the same slack figures) | r3 |
| Scan shift, both clocks | 10 ns | setup +327 ps, hold +9.8 ps | r3 |
| Worst slack through the stall register | reported | setup +57 ps at SS, hold +19 ps at FF | r3, `check-risk-paths` |
| Worst slack through the broadcast register | reported | setup +106 ps at SS, hold +12 ps at FF | r3, `check-risk-paths` |
| Line rate, sustained workload on independent lines | >= 95% of peak | 99.2% | bench `+test=workload` |
| Hot line | one update every 3 cycles | 3.00 cycles per update | bench `+test=hotline` |
| SLVT share of cells | <= 35% | 1.8% | r3, `check-vt` |
| Static IR drop per rail, 2.5 mW per SRAM | <= 3% | 1.0% VDD, 1.2% VSS (8.4 mV) | r3 |
| Outline | about 3:2 at 66% starting utilization | die 207.6 x 139.1 um, core 205.4 x 136.9 um, 66.6% at the floorplan, 71.4% final | r3, `check-floorplan` |
| Placed cells | about 73,000 (plan) | 72,558 plus 19 macros (59,486 synthesized) at 16 lanes, the top of the range | r3 |
| Router DRC, KLayout DRC, LVS | clean | 0, 0, pass | r3 |
| Power, sustained workload at TT | | 206.0 mW (161 mW in the macros) | r3 |

The SRAMs are the kit's fake macros with a typical-only timing view and no layout, so slack on
paths through them, their share of the power and the IR drop at their pins are estimates.

## Status

**Signed off.** Run r4 gave SIGNOFF PASS on the r3 layout (commit 55c6db4; the flow's inputs
are those of 9ee896f), with every check passing or not applicable, and the project's own checks
passed on the same layout.

In r3 every check passed except the record check, which failed only because its pending row
had nothing left under it. The project's own checks (`make checks
check-risk-paths`) all passed on the r3 layout: floorplan and scan targets, SLVT share, clock
tree (insertion 310 ps at SS, 187 ps at FF), the four-state reset run, the scan shift through all
16 chains, the flow gate and the stall and broadcast paths.

Open points, each in `signoff/pending` or the documents: the 8-lane build is synthesized and
simulated but not laid out; the router's own timer reports two unconstrained endpoints and the two
asynchronous resets without an input delay, which sign-off judges clean; mutants that no port
can show are explained in `tb/README.rst`.

**RTL freeze.** The RTL is frozen at commit c0e8de9, with the die outline at 207.6 x 139.1 um
(core 205.4 x 136.9 um, 3:2, sized at 66% of the measured cell and macro area). Later RTL changes
need a reason from a report, a review or a failing test.

The design is one level, so the sign-off timing is the flat timing of the whole block.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the layout flow
at full size through detailed routing, the flow's own gates (`check-floorplan`,
`check-flow`), the equivalence proof of the routed netlist against the RTL, and the
sign-off command's early check on the placed design. `make signoff` rebuilds everything from a
clean checkout to GDS and runs the whole sign-off and the project's own checks (`make
checks`). `make model` runs the protocol models (outside CI, needs the Debian package rumur).
`make views` writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and
SDC of each mode) into `build/views/` with a generated manifest, and `make check-views` holds
them to the final layout (integration notes, section Hand-off views).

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
