# Sittang-DEMAP

Sittang-DEMAP is the soft demapper of a four-channel DVB-T2 and ATSC 3.0 gateway
demodulator, hardened as one arrayable IHP SG13G2 macro at 140 MHz. It takes equalized cells
with their channel state on an AXI4-Stream input, pairs cyclic Q-delayed cells, searches each
constellation point set (QPSK to 256-QAM, rotated or not, a 1024-point 2D NUC and a
4096-point 1D NUC) with at most 64 candidates per cell on four distance lanes, and sends 12
six-bit max-log LLRs per cell on an AXI4-Stream output. Four instances stand in one column of
the chip and chain their status by abutment.

This is **release 1.2** of the block, from release commit b8fe311. It makes the block ready for
the chip on release 1.1's outline, pins, clock and targets: 48 clusters of spare cells (576
gates and 192 tie cells) let a late fix be made in metal alone, two instances stacked by
abutment are checked at their seam for DRC, pins and timing, the surviving mutants have a new
test or a written argument, and the stricter antenna deck of the sign-off command's notes finds
no marker. A fresh build of the release commit from an empty build folder gives **SIGNOFF PASS** from the
`signoff` command through `make signoff` (32 passed, lock compared; flow 3,308 s, sign-off,
seam and own checks 1,801 s), every own check and the seam check pass on that build, and
`signoff run --release` on it passes too (32 passed, all ten planted faults caught, record 16 of
16, 1,099 s). `runs/release_1_2.rst` says what each run gave. Nothing is open in
`signoff/pending`. The release note is `doc/release.rst`.

What changed against release 1.1 (commit 899313d):

- Spare cells after global placement (`flow/spares.tcl`): inverters, NAND2, NOR2, AOI21,
  OAI21, XOR2, 2:1 muxes, buffers and reset flops, 1.45% of the function's 39,712 logic cells,
  in clusters that follow the logic. Inputs are tied through tie cells, outputs open, the
  flops off the tree and the chains. `doc/backend.rst` gives the mix, the places and the
  procedure of a metal-only change with its `[frozen]` sign-off table, and `make find-spares`
  lists the free spares nearest to an instance.
- `make seam` stacks the routed GDS twice at the 1,168.02 um pitch and runs the kit's main DRC
  deck on it, checks that the 24 seam pins meet, and times the status and scan crossings flat in
  OpenSTA in every mode and corner, with the clk skew that they tolerate. `make signoff` runs it.
- Antenna repair aims 10% below the ratio of 200, because the router's check leaves out an
  SRAM's own metal behind its input pins (`doc/backend.rst`, Routing).
- An ECO pass that still misses after its reroute and extraction runs a second round.
- The bench plays case `reload_sweep` in its `config_order` run, which meets the last read of a
  set with the first word of its reload in every cycle from 13 before to 20 after.

Closed: every target of the specification at every mode and corner, both power goals, the views,
the seam, the own checks with a planted fault each. Open, and listed under Known limits below:
the cell count above the estimate, two mutants that the tool leaves undecided and no test from
the specification can see, a clock-pin slew 3.6 ps inside its limit, and checks that only a
chip-level run can make.

![Routed layout](doc/layout.png)

Routed layout of the release 1.2 build (the same picture as run route-9d's): point-table banks
in two rows, the two cell buffers side by side in the south arm, logic in the band between the
banks, the 48 spare clusters in green, TopMetal1 supply straps, and the notch at the south-east
corner kept free for the L1-signalling decoder.

## Targets and results

Figures of the routed block come from the release run of commit b8fe311 (`runs/release_1_2.rst`),
judged by `signoff run` at every mode and corner with extracted parasitics; the bench figures
come from the same run. It repeats run route-9d (`runs/route9.rst`), whose figures
`runs/signoff.csv` records, and the record check matched all 16. The figures of releases 1.1 and
1.0 are in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 5% OCV, every mode and corner | 7.14 ns (func), 40 ns (shift, capture), slack >= 0 | +0.087 ns func slow (TNS 0), +20.313 ns shift slow, +15.263 ns capture slow | release run |
| Hold, every mode and corner | slack >= 0 | +0.036 ns (fast corner, every mode) | release run |
| Port budgets (cell input, LLR output, status) | 2.9, 3.2, 3.6 ns outside; 16 ns in shift and capture | constrained as specified; inside the setup figure | release run |
| Clock insertion delay, slow corner | <= 2.7 ns | 2.475 ns (registers 1.893 to 2.475 ns, SRAM clock pins included) | release run, `make check-clock` |
| Spread of the port registers | <= 0.5 ns | 0.348 ns (168 registers) | release run, `make check-clock` |
| Utilization over the L-shaped core | 53%, fixing the outline at RTL freeze | 53% at freeze (die 1,868.64 x 1,168.02 um); 56.9% placed, spares included | route-4, release run, `make check-floorplan` |
| Static IR drop per rail | <= 3% | 0.09% (1.1 mV) on the worse rail | release run |
| Slew, capacitance, fanout | Liberty and SDC limits | met; clock-pin slew 146.4 ps at the typical corner against 150 ps | release run |
| DRC (main deck), LVS | clean | 0 faults, clean | release run |
| Power on the sign-off workload, typical corner | at most 58.7 mW (15% below release 1.0's 69.1 mW) | **43.9 mW** | release run |
| Power on the rotated 256-QAM run, typical corner | at most 55.91 mW (15% below release 1.0's 65.778 mW) | **45.3 mW** | release run, `signoff/sittang_demap_rotated.toml` |
| Liberty models against extracted timing | within 3% or 50 ps | worst 2 ps at every corner | release run, `make check-liberty` |
| Scan chains on the routed netlist | every chain shifts | 8 chains, 5,783 flops, pass; the 48 spare flops off them | release run, `scripts/scan_shift.py` |
| Last candidate read to output register | <= 14 cycles | 14 (RTL assertion, every bench run) | bench |
| Throughput, 64-candidate cells | <= 16 cycles per cell | 16.000 (`FIGURE cell_cycles`), rotated 256-QAM 16.000 (`FIGURE rotated_cell_cycles`) | release run |
| LLRs against the reference model | bit-exact | 12 of 12 bench runs pass, on RTL and both netlists | release run |
| Rotated 256-QAM with erased or unequal weights | max-log LLRs | every bit minimum in exact arithmetic; in block arithmetic near-ties split by up to 13 LSB at scale 9 and 2 at scale 12, and a sign LLR can flip at scale 0 | `model/search_proof.py`; a sweep of the reference model against a full search, one million points per weight class, outside `make` |
| Size | about 31,000 cells estimated, LANES 4 to 6; planned size corrected to the measured count | **40,624** cells in the scan netlist at LANES = 4 (5,783 flops, 678,700 um2); 40,885 in release 1.0. Spares apart: 768 cells (576 gates, 192 ties), 8,534.9 um2 | release run (floorplan log, placement) |
| Seam of two stacked instances | no DRC marker; seam pins meet; crossings meet setup and hold | no marker (590 rules); 24 of 24 pins; +2.664 ns setup (func slow), +0.647 ns hold (fast); clk skew tolerated 0.646 ns late, 2.663 ns early | release run, `make seam` |

The size figure is the scan netlist as the floorplan stage counts it. Sign-off reports two other
counts of the same RTL from the flat Yosys netlist (`build/flow/1_synth.v`): `synth_cells`
(49,786) counts every cell including the buffers that ABC leaves, and `logic_cells` (39,712)
leaves out buffers and tie cells; the scan netlist is `logic_cells` plus the 912 tie cells that
the floorplan stage adds. The Size section of `doc/spec.rst` gives the split by unit, from the
RTL of release 1.0.

LANES is 4, the lowest setting, because the cell count already exceeds the estimate there. The
DRC figure is for the kit's main deck. Its extra rules were left out of the sign-off run, as the
configuration sets for a design of this size. They passed in a separate run on the release build's GDS (862 rules, 3 of 3, 1,471 s,
`runs/release_1_2.rst`). The density rules were not run.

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
| `make signoff` | The flow to GDS and the views, `signoff run signoff/sittang_demap.toml` with every check (`SIGNOFF_FLAGS=--record` to record), the rotated 256-QAM power against its goal (`signoff/sittang_demap_rotated.toml`), the seam check beside them, then the own checks: scan shift, four-state reset, floorplan, clock, pins and Liberty models |
| `make seam` | Two instances stacked at the 1,168.02 um pitch: the kit's main DRC deck on the joined GDS, the seam pins, and flat timing of the crossings with the clk skew they tolerate |
| `make find-spares SPARE_NEAR=...` | The free spare cells and clock leaves nearest to an instance, for a metal-only change |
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
- `doc/backend.rst`: spare cells and metal-only changes, clock tree, routing, ECO, views and
  the model check.
- `doc/integration.rst`: what the chip needs to place and connect the block.
- `doc/release.rst`: the release notes of releases 1.2, 1.1 and 1.0, and how to build each.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Known limits

- The block has 40,624 cells of its own against the estimate of about 31,000, at the lowest
  LANES setting; the specification's Size section takes the measured count as the planned size.
  The 768 spare cells come on top.
- The mutant check leaves three or four survivors: 19, 96 and 110 in the release run, and 21 as
  well in the development runs; the tool proved 21 equivalent in the three runs of the release
  commit. 21 and 110
  are release 1.0's 20 and 113, shown equivalent in `doc/verification.rst`. 19 (`u_candidates.read0_set` stuck at 0) moves a table
  write and a status bit by a cycle that the specification leaves open, so no test written from
  it can see it, and the new case `reload_sweep` shows that no value changes. 96
  (`u_transform.u_line_search.accumulating` stuck at 1) changes no output, by the argument in
  `doc/verification.rst`. The tool leaves both undecided.
- The `signoff` command cannot judge the stacked layout (it holds a GDS to a routed database, and
  abutted instances have no wire of their own), so `make seam` runs the kit's main DRC deck on it
  directly, as the seam's own check.
- The seam check covers two instances, which is every seam of the column; no run has placed four,
  no LVS ran on the stacked layout, and OpenSTA leaves out the lower instance's own wire on each
  seam net (at most 6 fF). Sixteen markers of the stacked DRC lie inside the kit's SRAM cells,
  which sign-off takes as black boxes, and are listed apart (`runs/seam_release_1_1.rst`).
- The power figure counts no glitches, and the flow loads no typical corner, so the clock-pin
  slew limit of 150 ps at the typical corner is held in the flow by a limit of 0.24 ns at the
  slow corner. That bound is loose where wire dominates: the worst clock pin,
  `u_candidates.context0[44]`, reads 201 ps at the slow corner and 146.4 ps at the typical one,
  3.6 ps inside the limit (108.5 ps in release 1.1), because its leaf buffer stands north of the
  point-table bank 2 and six of its seven flops south of it (`runs/release_1_2.rst`).
- The kit's density rules were not run; the chip adds metal fill.
