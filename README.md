# Sittang-DEMAP

Sittang-DEMAP is the soft demapper of a four-channel DVB-T2 and ATSC 3.0 gateway
demodulator, hardened as one arrayable IHP SG13G2 macro at 140 MHz. It takes equalized cells
with their channel state on an AXI4-Stream input, pairs cyclic Q-delayed cells, searches each
constellation point set (QPSK to 256-QAM, rotated or not, a 1024-point 2D NUC and a
4096-point 1D NUC) with at most 64 candidates per cell on four distance lanes, and sends 12
six-bit max-log LLRs per cell on an AXI4-Stream output. Four instances stand in one column of
the chip and chain their status by abutment.

This is **release 1.0** of the block, the RTL with the weighted line search of rotated
256-QAM, from release commit 0185b8d. A fresh clone of that commit with an empty build folder
gives **SIGNOFF PASS** from the `signoff` command through `make signoff` (7,344 s), every own
check passes on that build, and `signoff run --release` on it passes too (32 passed, all eight
planted faults caught, 1,613 s). The build repeats run route-7 exactly (same routed netlist, no
layout difference in the GDS), so the figures below are route-7's and the release run's alike.
Nothing is open in `signoff/pending`. The release note, `doc/release.rst`, lists the commit, the
verdict, the views and the known limits; the release run's record is `runs/release_1_0.rst`.

Closed: every target of the specification at every mode and corner, the views, the own checks
with a planted fault each. Open, and listed under Known limits below: the cell count above the
estimate, the thin setup and hold margins, and checks that only a chip-level run can make.

![Routed layout](doc/layout.png)

Routed layout of run route-7: point-table banks in two rows, the two cell buffers side by side
in the south arm, logic in the band between the banks, TopMetal1 supply straps, and the notch
at the south-east corner kept free for the L1-signalling decoder.

## Targets and results

Figures of the routed block come from run route-7 (commit 9d68451, record in
`runs/route7_signoff.rst`), judged by `signoff run --record` at every corner with extracted
parasitics; the bench figures come from the same run. The release run of commit 0185b8d
(`runs/release_1_0.rst`) rebuilt the same layout and matched every recorded figure.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 5% OCV, both modes, every corner | 7.14 ns (func), 40 ns (shift), slack >= 0 | +0.069 ns func slow (TNS 0), +20.129 ns shift slow | route-7 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.031 ns (fast corner, both modes) | route-7 sign-off |
| Port budgets (cell input, LLR output, status) | 2.9, 3.2, 3.6 ns outside | constrained as specified; inside the setup figure | route-7 sign-off |
| Clock insertion delay, slow corner | <= 2.7 ns | 2.230 ns (registers 1.545 to 2.230 ns, SRAM clock pins included) | route-7, `make check-clock` |
| Skew at the port registers | within the port budgets | 0.268 ns spread | route-7, `make check-clock` |
| Utilization over the L-shaped core | 53%, fixing the outline at RTL freeze | 53% at freeze (die 1,868.64 x 1,168.02 um); 56.6% placed after the line search | route-4, route-7, `make check-floorplan` |
| Static IR drop per rail | <= 3% | 0.16% VSS (1.90 mV), 0.13% VDD | route-7 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | route-7 sign-off |
| DRC (main deck), LVS | clean | 0 faults, clean | route-7 sign-off |
| Power on the sustained workload, typical corner | no figure given | 69.1 mW | route-7 sign-off |
| Liberty models against extracted timing | within 3% or 50 ps | worst 3 ps at every corner | route-7, `make check-liberty` |
| Scan chains on the routed netlist | every chain shifts | 8 chains, 5,776 flops, pass | route-7, `scripts/scan_shift.py` |
| Last candidate read to output register | <= 14 cycles | 14 (RTL assertion, every bench run) | bench |
| Throughput, 64-candidate cells | <= 16 cycles per cell | 16.000 (`FIGURE cell_cycles`), rotated 256-QAM 16.000 (`FIGURE rotated_cell_cycles`) | route-7 sign-off |
| LLRs against the reference model | bit-exact | 12 of 12 bench runs pass, on RTL and both netlists | route-7 sign-off |
| Rotated 256-QAM with erased or unequal weights | max-log LLRs | every bit minimum in exact arithmetic; at most 1 LSB at scale 12 in block arithmetic | `model/search_proof.py` |
| Size | about 31,000 cells estimated, LANES 4 to 6; planned size corrected to the measured count | **40,885** cells in the scan netlist at LANES = 4 (5,776 flops, 679,681 um2), by unit in the specification; 35,731 before the line search | synthesis of 9d68451, `make unit-sizes` |

LANES is 4, the lowest setting, because the cell count already exceeds the estimate there. The
DRC figure is for the kit's main deck. Its extra rules were left out of the sign-off run, as the
configuration sets for a design of this size, and passed in a separate run on the release GDS
(3 of 3, 2,980 s, `runs/release_1_0.rst`), as on route-7's (2,757 s). The density rules were
not run.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME` (synthesis only), Yosys with its slang front end, Verilator 5, Icarus Verilog 13,
KLayout, Python 3 (standard library), GNU make and `/usr/bin/time`, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage through `signoff`, the search proofs, the generated cases, the four-state reset check, synthesis to placement with the flow and floorplan checks, the scan shift check and `signoff run --early` on the placed database |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | Synthesis, floorplan, grid, global and detailed placement |
| `make signoff` | The flow to GDS and the views, `signoff run signoff/sittang_demap.toml` with every check (`SIGNOFF_FLAGS=--record` to record), then the own checks: scan shift, four-state reset, floorplan, clock, pins and Liberty models |
| `make views` | GDS, LEF, routed netlist, Liberty (slow, typ, fast), SPEF per corner, one SDC per mode and the pin order in `build/flow/views` |
| `make update-views` | Copies the LEF and the three Liberty models to `views/`, where they are committed as generated files |
| `make worst-paths` | The five worst setup paths (slow) and hold paths (fast) of each mode |
| `make unit-sizes` | Cells, flops and area by unit from hierarchical synthesis |
| `make proof`, `make cases` | The search proofs; the bench cases from the reference model |
| `make picture` | `doc/layout.png` from the newest database |

## Documents

- `doc/spec.rst`: the specification (function, arithmetic, search rules, pipeline, known
  misses), with `doc/floorplan.rst` and `doc/timing.rst` for the floorplan and clocking.
- `doc/interface.rst`: ports, registers, packets and what is seen at them.
- `doc/design_review.rst`: the review table of the plan.
- `doc/verification.rst`: the bench runs and the surviving mutants.
- `doc/backend.rst`: clock tree, routing, ECO, views and the model check.
- `doc/integration.rst`: what the chip needs to place and connect the block.
- `doc/release.rst`: the release note of release 1.0.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Known limits

- The block has 40,885 cells against the estimate of about 31,000, at the lowest LANES
  setting; the specification's Size section takes the measured count as the planned size.
- The worst setup path (+0.069 ns) is the output FIFO's enable behind the `m_axis_tready` port
  budget, and the worst hold path (+0.031 ns, fast corner) a direct register link; the margins
  are thin for a block that four instances share on one chip.
- No chip-level run has placed four instances: abutment, the notch and the supply hook-up are
  checked on one instance only (`doc/integration.rst`).
- The mutant check leaves two survivors in every run and a third in some (20 and 113 in the
  release build's `make signoff`, 20 and 99 at `--release`), all three shown equivalent in
  `doc/verification.rst`. The transform's carry-in mutant, which survived route-7's sign-off
  run, is caught since commit b669afd.
- A stricter copy of the kit's antenna deck, given in the sign-off command's notes and not part
  of sign-off, marks one net into point-table bank 1's SRAM (`A_DIN[55]`) at a cumulative ratio
  of 208.2 against 200; the kit's deck passes it, and those notes let up to 220 stand
  (`runs/release_1_0.rst`).
- The kit's density rules were not run; the chip adds metal fill.
