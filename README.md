# Sittang-DEMAP

Sittang-DEMAP is the soft demapper of a four-channel DVB-T2 and ATSC 3.0 gateway
demodulator, hardened as one arrayable IHP SG13G2 macro at 140 MHz. It takes equalized cells
with their channel state on an AXI4-Stream input, pairs cyclic Q-delayed cells, searches each
constellation point set (QPSK to 256-QAM, rotated or not, a 1024-point 2D NUC and a
4096-point 1D NUC) with at most 64 candidates per cell on four distance lanes, and sends 12
six-bit max-log LLRs per cell on an AXI4-Stream output. Four instances stand in one column of
the chip and chain their status by abutment.

Run route-5 gave **SIGNOFF PASS** from the `signoff` command at every mode and corner, and the
project's own checks passed on it. Since then the RTL has changed: rotated 256-QAM now chooses its
candidates under both Q-delay weights (the specification's weighted line search), which adds
about 5,500 cells. The first flow run on the new RTL (route-6) stopped at the global-route gate
with -0.546 ns of setup slack (`runs/route6_gate.rst`), so the current RTL has **no signed-off
layout yet**. The figures below are those of route-5 and its RTL unless a row says otherwise.

![Routed layout](doc/layout.png)

Routed layout of run route-5: point-table banks in two rows, the two cell buffers side by side
in the south arm, logic in the band between the banks, TopMetal1 supply straps, and the notch
at the south-east corner kept free for the L1-signalling decoder.

## Targets and results

Figures of the routed block come from run route-5 (commit 6990d86, record in
`runs/route5_signoff.rst`), judged by `signoff run --record` at every corner with extracted
parasitics; the bench figures come from the same run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup, 5% OCV, both modes, every corner | 7.14 ns (func), 40 ns (shift), slack >= 0 | +0.173 ns func slow (TNS 0), +20.233 ns shift slow | route-5 sign-off |
| Hold, both modes, every corner | slack >= 0 | +0.025 ns (fast corner, both modes) | route-5 sign-off |
| Port budgets (cell input, LLR output, status) | 2.9, 3.2, 3.6 ns outside | constrained as specified; inside the setup figure | route-5 sign-off |
| Clock insertion delay, slow corner | <= 2.7 ns | 2.414 ns (registers 1.839 to 2.414 ns, SRAM clock pins included) | route-5, `make check-clock` |
| Skew at the port registers | within the port budgets | 0.418 ns spread, 0.227 ns as sign-off measures it | route-5 |
| Utilization over the L-shaped core | 53% | 52.8% placed (die 1,868.64 x 1,168.02 um, fixed) | route-5, `make check-floorplan` |
| Static IR drop per rail | <= 3% | 0.156% (1.87 mV) | route-5 sign-off |
| Slew, capacitance, fanout | Liberty and SDC limits | met | route-5 sign-off |
| DRC (main deck), LVS | clean | 0 faults, clean | route-5 sign-off |
| Power on the sustained workload, typical corner | no figure given | 63.9 mW | route-5 sign-off |
| Liberty models against extracted timing | within 3% or 50 ps | worst 3 ps (slow), 2 ps (typ, fast) | route-5, `make check-liberty` |
| Scan chains on the routed netlist | every chain shifts | 8 chains, 5,342 flops, pass | route-5, `scripts/scan_shift.py` |
| Last candidate read to output register | <= 14 cycles | 14 (RTL assertion, every bench run) | bench |
| Throughput, 64-candidate cells | <= 16 cycles per cell | 16.000 (`FIGURE cell_cycles`) | bench |
| LLRs against the reference model | bit-exact | 11 of 11 bench runs pass, on RTL and both netlists | route-5 sign-off |
| Coverage, mutants | 90% lines and branches; 85% and 70% caught | 99.7%, 99.7%; 29 of 30 and 19 of 20 | route-5 sign-off |
| Size | about 31,000 cells estimated, LANES 4 to 6; planned size corrected to the measured count | **40,885** cells in the scan netlist at LANES = 4 (5,776 flops, 679,681 um2), by unit in the specification; 35,731 before the line search | synthesis of 9d68451, `make unit-sizes` |

LANES is 4, the lowest setting, because the cell count already exceeds the estimate there. The
DRC figure is for the kit's main deck. Its extra rules and the density rules were not run, as
the sign-off configuration sets for a design of this size.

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
| `make views` | GDS, LEF, Liberty (slow, typ, fast), SPEF and SDC in `build/flow/views` |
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
- `runs/`: the table of flow runs and a record of each run that decided something.

## Not done yet

- The RTL with the weighted line search has not been through the back end to sign-off. Route-6
  stopped at the global-route gate (-0.546 ns at the slow corner) on the offset sums of the line
  search, the read-register loads of the candidate generator and the held-symbol release, with
  the new logic spread over the logic band (`runs/route6_gate.rst`).
- The cell count is 40,885 in the scan netlist at LANES = 4, 32% above the plan's estimate of
  about 31,000. The specification now takes the measured count as the planned size, with a
  table by unit (`make unit-sizes`).
