# Sittang-DEMAP

Sittang-DEMAP is the soft demapper of a four-channel DVB-T2 and ATSC 3.0 gateway
demodulator, hardened as one arrayable IHP SG13G2 macro at 140 MHz. It takes equalized cells
with their channel state on an AXI4-Stream input, pairs cyclic Q-delayed cells, searches each
constellation point set (QPSK to 256-QAM, rotated or not, a 1024-point 2D NUC and a
4096-point 1D NUC) with at most 64 candidates per cell on four distance lanes, and sends 12
six-bit max-log LLRs per cell on an AXI4-Stream output. Four instances stand in one column of
the chip and chain their status by abutment.

This is **release 1.1** of the block, from release commit 899313d. It times scan capture,
which no mode of release 1.0 timed, and draws 43.9 mW on the sign-off workload and 45.3 mW on the
rotated 256-QAM run at the typical corner, 36% and 31% below release 1.0's 69.1 and 65.778 mW, on
the same outline, pins, clock, throughput and testbench. A fresh build of the release commit
from an empty build folder gives **SIGNOFF PASS** from the `signoff` command through `make
signoff` (31 passed; flow 6,784 s, sign-off and own checks 2,295 s), every own check passes on
that build, and `signoff run --release` on it passes too (32 passed, lock compared, all nine planted faults caught, record 16 of 16, 1,670 s). `runs/release_1_1.rst` says how the
clone was advanced to the release commit while it built, and what each run gave. Nothing is open
in `signoff/pending`. The release note is `doc/release.rst`.

What changed against release 1.0 (commit 0185b8d):

- A `capture` mode (40 ns, `test_mode` 1, `scan_en` and `rst_n` timed from their pins) in
  sign-off and in the flow's ECO stage, which now repairs each mode in its own pass. Release
  1.0's database passes it unchanged (`runs/capture_release_1_0.rst`).
- 20 more clock gates (51 in all) on register groups that hold through most cycles, a clock
  tree of `sg13g2_buf_8` in place of the builder's `sg13g2_buf_16`, and the candidate contexts
  loaded once per job (`doc/spec.rst`, Power and Clock gating; `runs/power_release_1_0.rst` for
  the breakdown that led there).
- The output FIFO's entries follow the write pointer, so `m_axis_tready` reaches no clock-gate
  enable, and the mode decode is registered at commit, off the transform's accept path.
- `make signoff` also judges the rotated 256-QAM power against its own goal, and the flow
  check fails when `m_axis_tready` reaches a clock-gate enable.

Closed: every target of the specification at every mode and corner, both power goals, the views,
the own checks with a planted fault each. Open, and listed under Known limits below: the cell
count above the estimate, the thin hold margin, and checks that only a chip-level run can make.

![Routed layout](doc/layout.png)

Routed layout of run route-8: point-table banks in two rows, the two cell buffers side by side
in the south arm, logic in the band between the banks, TopMetal1 supply straps, and the notch
at the south-east corner kept free for the L1-signalling decoder.

## Targets and results

Figures of the routed block come from run route-8 (commit ab3d0b1, record in
`runs/route8.rst`), judged by `signoff run --record` at every mode and corner with extracted
parasitics; the bench figures come from the same run. The release run of commit 899313d
(`runs/release_1_1.rst`) rebuilt the same layout, ran every check and matched every recorded
figure. Release 1.0's figures are in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 5% OCV, every mode and corner | 7.14 ns (func), 40 ns (shift, capture), slack >= 0 | +0.158 ns func slow (TNS 0), +20.218 ns shift slow, +15.107 ns capture slow | route-8 sign-off |
| Hold, every mode and corner | slack >= 0 | +0.025 ns (fast corner, every mode) | route-8 sign-off |
| Port budgets (cell input, LLR output, status) | 2.9, 3.2, 3.6 ns outside; 16 ns in shift and capture | constrained as specified; inside the setup figure | route-8 sign-off |
| Clock insertion delay, slow corner | <= 2.7 ns | 2.449 ns (registers 1.892 to 2.449 ns, SRAM clock pins included) | route-8, `make check-clock` |
| Spread of the port registers | <= 0.5 ns | 0.328 ns (168 registers) | route-8, `make check-clock` |
| Utilization over the L-shaped core | 53%, fixing the outline at RTL freeze | 53% at freeze (die 1,868.64 x 1,168.02 um); 56.4% placed | route-4, route-8, `make check-floorplan` |
| Static IR drop per rail | <= 3% | 0.09% (1.1 mV) on the worse rail | release run |
| Slew, capacitance, fanout | Liberty and SDC limits | met | route-8 sign-off |
| DRC (main deck), LVS | clean | 0 faults, clean | release run |
| Power on the sign-off workload, typical corner | at most 58.7 mW (15% below release 1.0's 69.1 mW) | **43.9 mW** | route-8 sign-off |
| Power on the rotated 256-QAM run, typical corner | at most 55.91 mW (15% below release 1.0's 65.778 mW) | **45.3 mW** | route-8, `signoff/sittang_demap_rotated.toml` |
| Liberty models against extracted timing | within 3% or 50 ps | worst 3 ps (slow), 2 ps (typical and fast) | route-8, `make check-liberty` |
| Scan chains on the routed netlist | every chain shifts | 8 chains, 5,783 flops, pass | route-8, `scripts/scan_shift.py` |
| Last candidate read to output register | <= 14 cycles | 14 (RTL assertion, every bench run) | bench |
| Throughput, 64-candidate cells | <= 16 cycles per cell | 16.000 (`FIGURE cell_cycles`), rotated 256-QAM 16.000 (`FIGURE rotated_cell_cycles`) | route-8 sign-off |
| LLRs against the reference model | bit-exact | 12 of 12 bench runs pass, on RTL and both netlists | route-8 sign-off |
| Rotated 256-QAM with erased or unequal weights | max-log LLRs | every bit minimum in exact arithmetic; at most 1 LSB at scale 12 in block arithmetic | `model/search_proof.py` |
| Size | about 31,000 cells estimated, LANES 4 to 6; planned size corrected to the measured count | **40,624** cells in the scan netlist at LANES = 4 (5,783 flops, 678,700 um2); 40,885 in release 1.0 | synthesis of ab3d0b1 (floorplan log) |

The size figure is the scan netlist as the floorplan stage counts it. Sign-off reports two other
counts of the same RTL from the flat Yosys netlist (`build/flow/1_synth.v`): `synth_cells`
(49,786) counts every cell including the buffers that ABC leaves, and `logic_cells` (39,712)
leaves out buffers and tie cells; the scan netlist is `logic_cells` plus the 912 tie cells that
the floorplan stage adds. The Size section of `doc/spec.rst` gives the split by unit, from the
RTL of release 1.0.

LANES is 4, the lowest setting, because the cell count already exceeds the estimate there. The
DRC figure is for the kit's main deck. Its extra rules were left out of the sign-off run, as the
configuration sets for a design of this size. They passed in a separate run on route-8's GDS, the same layout as the release build's (3 of 3, 3,359 s, `runs/release_1_1.rst`). The density rules were not run.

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
| `make signoff` | The flow to GDS and the views, `signoff run signoff/sittang_demap.toml` with every check (`SIGNOFF_FLAGS=--record` to record), the rotated 256-QAM power against its goal (`signoff/sittang_demap_rotated.toml`), then the own checks: scan shift, four-state reset, floorplan, clock, pins and Liberty models |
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
- `doc/release.rst`: the release notes of releases 1.1 and 1.0, and how to build each.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Known limits

- The block has 40,624 cells against the estimate of about 31,000, at the lowest LANES
  setting; the specification's Size section takes the measured count as the planned size.
- The worst hold path is +0.025 ns at the fast corner, from a transform queue entry into the candidate context (`u_transform.g_entry[3].symbol[9]` to `u_candidates.context0[19]`), at the ECO margin; the margin is thin for a block that four instances share
  on one chip.
- No chip-level run has placed four instances: abutment, the notch and the supply hook-up are
  checked on one instance only (`doc/integration.rst`).
- The mutant check leaves four survivors: 21 and 110 are release 1.0's 20 and 113, shown equivalent in `doc/verification.rst`, and 19 (`u_candidates.read0_set` stuck at 0) and 96 (`u_transform.u_line_search.accumulating` stuck at 1) are new with the clock gates; 96 was proved equivalent on release 1.0 and is now undecided. The bench and its cases are locked for this release, so no survivor got a new
  test; `doc/verification.rst` gives the reasoning for each.
- The power figure counts no glitches, and the flow loads no typical corner, so the clock-pin
  slew limit of 150 ps at the typical corner is held in the flow by a limit of 0.24 ns at the
  slow corner.
- A stricter copy of the kit's antenna deck, given in the sign-off command's notes and not part of sign-off, marks one net into cell buffer 1's SRAM (x = 760.6 um, y = 123 um) at a cumulative ratio of 209.9 against 200 on the release layout; the kit's deck passes it, and those notes let up to 220 stand (`runs/release_1_1.rst`). On release 1.0 it marked a net into point-table bank 1 at 208.2.
- The kit's density rules were not run; the chip adds metal fill.
