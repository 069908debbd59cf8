# Sittang-DEMAP

Sittang-DEMAP is the soft demapper of a four-channel DVB-T2 and ATSC 3.0 gateway
demodulator, hardened as one arrayable IHP SG13G2 macro at 140 MHz. It takes equalized cells
with their channel state on an AXI4-Stream input, pairs cyclic Q-delayed cells, searches each
constellation point set (QPSK to 256-QAM, rotated or not, a 1024-point 2D NUC and a
4096-point 1D NUC) with at most 64 candidates per cell on four distance lanes, and sends 12
six-bit max-log LLRs per cell on an AXI4-Stream output. Four instances stand in one column of
the chip and chain their status by abutment.

This is **release 1.3.1** of the block. It corrects the documents of release 1.3 (release
commit 0296f60) and adds a check of them: the specification's Throughput section now gives the
read gap after configuration words as a rule derived from the read side and the transform, with
a bound for every pair of modes, and `scripts/read_gaps.py` checks it on the RTL in `make ci`.
The RTL, constraints, flow, sign-off configuration and views are those of release 1.3, file for
file, and so is every figure below. A build of release 1.3's flow inputs from an empty build
folder gives **SIGNOFF PASS** from the `signoff` command through `make signoff` (32 passed, lock
compared, record 16 of 16; flow 5,895 s, sign-off, seam and own checks 2,697 s), every own check
and the seam check pass on that build, and `signoff run --release` on it passes too (32 passed,
all twelve planted faults caught, record 16 of 16, 1,571 s). `runs/release_1_3.rst` says what
each run gave. A build of release 1.3.1 gives SIGNOFF PASS with the same figures
(`runs/release_1_3_1.rst`). Nothing is open in `signoff/pending`. The release note is `doc/release.rst`.

What changed against release 1.3:

- Specification, Throughput (Read gap): the gap is max(2, A + L - R), and with W cycles of
  configuration words between two symbols at most max(2, W + 1 + L - D), in place of an
  exception for switches after QPSK that did not hold for every stream. Configuration words cost
  read cycles; the rate of 16 cycles per 64-candidate cell holds.
- `scripts/read_gaps.py` (`make read-gaps`, part of `make ci`) runs eleven repeated groups and
  eight random streams through the RTL and checks every pair of symbols against the rule: 35,685
  pairs on the rule, the bound reached for 39 of the 49 pairs of modes (run read-gaps-1,
  `runs/read_gaps.rst`). An RTL copy whose register words wait for the transform fails it.
- The design review's row R3-1 refers to the Throughput section, and release 1.3's note no
  longer counts the stricter antenna deck among the checks not run on its GDS.

The changes of release 1.3 against release 1.2 are in `doc/release.rst`.

Closed: every target of the specification at every mode and corner, both power goals, the views,
the seam, the own checks, each seen to fail on a bad input. Open, and listed under Known limits below:
the cell count above the estimate, five mutants that the tool leaves undecided, a bound of the
search proof that a larger sweep exceeds, and checks that only a chip-level run can make.

![Routed layout](doc/layout.png)

Routed layout of the release 1.3 build (run route-10c): point-table banks
in two rows, the two cell buffers side by side in the south arm, logic in the band between the
banks, the 48 spare clusters in green, TopMetal1 supply straps, and the notch at the south-east
corner kept free for the L1-signalling decoder.

## Targets and results

Figures of the routed block come from the release run of commit 0296f60 (`runs/release_1_3.rst`),
judged by `signoff run` at every mode and corner with extracted parasitics; the bench figures
come from the same run. It repeats run route-10c (`runs/route10.rst`), whose figures
`runs/signoff.csv` records. The figures of releases 1.2, 1.1 and 1.0 are in `doc/release.rst`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 5% OCV, every mode and corner | 7.14 ns (func), 40 ns (shift, capture), slack >= 0 | +0.123 ns func slow (TNS 0), +20.394 ns shift slow, +16.509 ns capture slow | release run |
| Hold, every mode and corner | slack >= 0 | +0.019 ns (fast corner, every mode) | release run |
| Port budgets (cell input, LLR output, status) | 2.9, 3.2, 3.6 ns outside; 16 ns in shift and capture | constrained as specified; inside the setup figure | release run |
| Clock insertion delay, slow corner | <= 2.7 ns | 2.549 ns (registers 1.883 to 2.549 ns, SRAM clock pins included) | release run, `make check-clock` |
| Spread of the port registers | <= 0.5 ns | 0.408 ns from earliest to latest (1.985 to 2.393 ns); sign-off's port skew 0.326 ns | release run, `make check-clock` |
| Utilization over the L-shaped core | 53%, fixing the outline at RTL freeze | 53% at freeze (die 1,868.64 x 1,168.02 um); 56.9% placed, spares included | route-4, release run, `make check-floorplan` |
| Static IR drop per rail | <= 3% | 0.11% (1.3 mV) on the worse rail | release run |
| Slew, capacitance, fanout | Liberty and SDC limits | met; clock-pin slew 116.1 ps at the typical corner against 150 ps | release run |
| DRC (main deck), LVS | clean | 0 faults, clean | release run |
| Power on the sign-off workload, typical corner | at most 58.7 mW (15% below release 1.0's 69.1 mW) | **44.2 mW** | release run |
| Power on the rotated 256-QAM run, typical corner | at most 55.91 mW (15% below release 1.0's 65.778 mW) | **45.5 mW** | release run, `signoff/sittang_demap_rotated.toml` |
| Liberty models against extracted timing | within 3% or 50 ps | worst 3 ps at every corner | release run, `make check-liberty` |
| Scan chains on the routed netlist | every chain shifts | 8 chains, 5,785 flops, pass; the 48 spare flops off them | release run, `scripts/scan_shift.py` |
| Last candidate read to output register | <= 14 cycles | 14 (RTL assertion, every bench run) | bench |
| Throughput, 64-candidate cells | <= 16 cycles per cell | 16.000 (`FIGURE cell_cycles`), rotated 256-QAM 16.000 (`FIGURE rotated_cell_cycles`) | release run |
| LLRs against the reference model | bit-exact | 12 of 12 bench runs pass, on RTL and both netlists | release run |
| Rotated 256-QAM with erased or unequal weights | max-log LLRs | every bit minimum in exact arithmetic; in block arithmetic near-ties split by up to 13 LSB at scale 9 and 2 at scale 12, and a sign LLR can flip at scale 0 | `model/search_proof.py`; a sweep of the reference model against a full search, one million points per weight class, outside `make` |
| Size | about 31,000 cells estimated, LANES 4 to 6; planned size corrected to the measured count | **40,806** cells in the scan netlist at LANES = 4 (5,785 flops, 679,952 um2); 40,624 in release 1.2. Spares apart: 768 cells (576 gates, 192 ties), 8,534.9 um2 | release run (floorplan log, placement) |
| Seam of two stacked instances | no DRC marker; seam pins meet; crossings meet setup and hold | no marker (590 rules); 24 of 24 pins; +2.327 ns setup (func slow), +0.652 ns hold (fast); clk skew tolerated 0.651 ns late, 2.327 ns early | release run, `make seam` |
| Outputs to running neighbours during a reset | change only in step with `clk`; no transfer while the logic behind a port is in reset | every port register cleared by a clock edge and held in its last gate (83 of 83); core reset into the port registers +4.792 ns over two cycles; bench `test=reset` with the clock stopped | release run, `scripts/check_port_clear.py`, `make check-reset-paths` |

The size figure is the scan netlist as the floorplan stage counts it. Sign-off reports two other
counts of the same RTL from the flat Yosys netlist (`build/flow/1_synth.v`): `synth_cells`
(50,090) counts every cell including the buffers that ABC leaves, and `logic_cells` (39,893)
leaves out buffers and tie cells; the scan netlist is `logic_cells` plus the tie cells that the
floorplan stage adds. The Size section of `doc/spec.rst` gives the split by unit, from the
RTL of release 1.0.

LANES is 4, the lowest setting, because the cell count already exceeds the estimate there. The
DRC figure is for the kit's main deck. Its extra rules were left out of the sign-off run, as the
configuration sets for a design of this size. They passed in a separate run on release 1.2's GDS (862 rules, 3 of 3, 1,471 s,
`runs/release_1_2.rst`) and were not run on release 1.3's; on the build of release 1.3.1 they passed (862 rules,
3 of 3, 2,865 s, `runs/release_1_3_1.rst`). The density rules were not run.

## Using it

Tools: the installed `signoff` command (the project's sign-off), OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME` (synthesis only), Yosys with its slang front end, Verilator 5, Icarus Verilog 13,
KLayout, Python 3 (standard library), GNU make and `/usr/bin/time`, and the IHP SG13G2 kit in
`$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make ci` | The test command: lock, design, bench, mutants and coverage through `signoff`, the search proofs, the generated cases, the four-state reset check, the read gaps, synthesis with the port-clear check, placement with the flow and floorplan checks, the scan shift check and `signoff run --early` on the placed database |
| `make test` | `signoff run --only lock,design,bench,mutants,coverage` |
| `make place` | Synthesis, floorplan, grid, global and detailed placement |
| `make signoff` | The flow to GDS and the views, `signoff run signoff/sittang_demap.toml` with every check (`SIGNOFF_FLAGS=--record` to record), the rotated 256-QAM power against its goal (`signoff/sittang_demap_rotated.toml`), the seam check beside them, then the own checks: scan shift, four-state reset, port clear on the routed netlist, floorplan, clock, reset paths, pins and Liberty models |
| `make seam` | Two instances stacked at the 1,168.02 um pitch: the kit's main DRC deck on the joined GDS, the seam pins, and flat timing of the crossings with the clk skew they tolerate |
| `make find-spares SPARE_NEAR=...` | The free spare cells and clock leaves nearest to an instance, for a metal-only change |
| `make views` | GDS, LEF, routed netlist, Liberty (slow, typ, fast), SPEF per corner, one SDC per mode and the pin order in `build/flow/views` |
| `make update-views` | Copies the LEF and the three Liberty models to `views/`, where they are committed as generated files |
| `make worst-paths` | The five worst setup paths (slow) and hold paths (fast) of each mode |
| `make unit-sizes` | Cells, flops and area by unit from hierarchical synthesis |
| `make read-gaps` | The read gaps of the candidate generator against the specification's rule, on the RTL in Icarus (`READ_GAPS_JOBS` simulations side by side, 8 by default) |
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
- `doc/release.rst`: the release notes of releases 1.3.1, 1.3, 1.2, 1.1 and 1.0, and how to build
  each.
- `runs/`: the table of flow runs and a record of each run that decided something.

## Known limits

- The block has 40,806 cells of its own against the estimate of about 31,000, at the lowest
  LANES setting; the specification's Size section takes the measured count as the planned size.
  The 768 spare cells come on top. The head register keeps a flop for `m_axis_tuser[0]`, which is
  0 in every mode, because its next value is a kept wire ahead of the port clear.
- A reset needs the clock running and acts at the third edge that samples `rst_n` low. It cuts
  the output block in progress short without a block-end beat, so the chip's controller must
  discard that block at the decoder (`doc/integration.rst`).
- OpenSTA leaves the clear arcs of reset pins off, so no sign-off mode times the core reset
  through the core registers into the port registers. `scripts/check_reset_paths.tcl` times it
  over the two cycles that the port clear gives it.
- The mutant check leaves five survivors in the release run: 6, 19 and 21 of the `all` draw, 96
  and 107 of `control` (route-10c's run proved 21 equivalent). 6 (`label_pipe` of lane 2
  without its reset), 21 (bit 1 of a partial sum of the weight square), 96 (`accumulating`
  stuck at 1) and 107 (`queue_valid` stuck at 1 in `job_valid`, release 1.2's 110) change no
  output, by the arguments in `doc/verification.rst`. 19 (`u_candidates.read0_set` stuck at 0)
  moves a table write and a status bit by a cycle that the specification leaves open, so no test
  written from it can see it.
- `model/search_proof.py` holds the near-tie split of the line search to 2 LSB at scale 9 and 1
  at scale 12 over its sample of about 4,000 points. A sweep of the reference model over one
  million points per weight class finds 13 and 2, so the script passes only because its sample
  misses those points.
- The `signoff` command cannot judge the stacked layout (it holds a GDS to a routed database, and
  abutted instances have no wire of their own), so `make seam` runs the kit's main DRC deck on it
  directly, as the seam's own check.
- The seam check covers two instances, which is every seam of the column; no run has placed four,
  no LVS ran on the stacked layout, and OpenSTA leaves out the lower instance's own wire on each
  seam net (at most 6 fF). Sixteen markers of the stacked DRC lie inside the kit's SRAM cells,
  which sign-off takes as black boxes, and are listed apart (`runs/seam_release_1_1.rst`).
- The power figure counts no glitches, and the flow loads no typical corner, so the clock-pin
  slew limit of 150 ps at the typical corner is held in the flow by two bounds at the slow corner
  (0.24 ns in all, 0.05 ns added by a pin's own wire). The worst pin reads 116.1 ps.
- `scripts/read_gaps.py` puts no table word between symbols. The rule counts a register word at
  one cycle of the read side; a table word waits while the set that it writes has symbols to
  read, or while the table write before it waits for a bank that is being read, and the bound
  then counts those cycles too.
- The kit's density rules were not run; the chip adds metal fill.
