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

Figures come from the whole sign-off run named in the last column, r2 (commit c0e8de9, a clean
clone built with `make signoff`), or from the bench. Run records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS 0.63 V 100 C with 5% OCV | 851 ps, slack >= 0 | +29.7 ps | r2 |
| Hold at SS and FF | slack >= 0 | +21.2 ps at SS, +9.0 ps at FF | r2 |
| Register port clock | 5 ns, asynchronous | met (in the same slack figures) | r2 |
| Scan shift | 10 ns | setup +338 ps, hold +9.0 ps | r2 |
| Worst slack through the stall register | reported | setup +62 ps at SS, hold +19 ps at FF | r2, `check-risk-paths` |
| Worst slack through the broadcast register | reported | setup +111 ps at SS, hold +12 ps at FF | r2, `check-risk-paths` |
| Line rate, sustained workload on independent lines | >= 95% of peak | 99.2% | bench `+test=workload` |
| Hot line | one update every 3 cycles | 3.00 cycles per update | bench `+test=hotline` |
| SLVT share of cells | <= 35% | 3.7% | r2, `check-vt` |
| Static IR drop per rail | <= 3% | **9.85% VDD, 9.66% VSS (open)** | r2 |
| Outline | about 3:2 at 66% starting utilization | die 207.6 x 139.1 um, core 205.4 x 136.9 um, 66.6% at the floorplan, 71.8% final | r2, `check-floorplan` |
| Placed cells | about 82,000 (estimate) | 73,378 with 19 macros (59,486 synthesized) at 16 lanes, the top of the range | r2 |
| Router DRC, KLayout DRC, LVS | clean | 0, 0, pass | r2 |

## Status

**Not signed off.** Sign-off r2 passed 27 checks (function, logic, timing in both modes at SS,
TT and FF, layout, DRC and LVS) and failed two: the static IR drop, which is 9.85% against the
specification's 3% at the parking tag macro and about 4% in the top rows, and the record check,
which needs a recorded run. Both stand in `signoff/pending`. The project's own checks
(`make checks check-risk-paths`) all passed on the r2 layout: floorplan and scan targets, SLVT
share, clock tree, the four-state reset run, the scan shift through all 16 chains, and the flow
gate.

Other open points: the RTL supports 16 lanes only (the two-beat path for 8 lanes is not built),
the design comes to 73,378 placed cells against the plan's estimate of 82,000, and the locked
size limit (164,000 cells) is listed as misstating that estimate. Mutants that no port can
show are explained in `tb/README.rst`.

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
SDC) under `build/flow/`.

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
