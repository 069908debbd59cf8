include = "signoff/sittang_demap.limits.toml"
design = "design.json"

# The stage whose database is judged; an earlier one (-D stage=3_place) serves the logic checks
# while the layout is not finished.
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

# POWER
# Release 1.0 gave 69.1 mW on the sign-off workload at the typical corner; release 1.1 must be at
# least 15% lower on the same bench run.
[[goal]]
figure = "power_mw"
max = 58.7

# MODES
[[mode]]
name = "func"
sdc = ["constraints/sittang_demap_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sittang_demap_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/sittang_demap_capture.sdc"]

# MEMORIES
[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the RTL has the scan ports with outputs tied low"

# RESET
# In capture the tester drives every flop's reset through the synchronizer's bypass, as scan needs.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture"]
reason = "test_mode selects rst_n itself as the reset of every flop and the clear of the port registers, so the tester controls reset directly in capture; the synchronizer is not in the path"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous; the two-stage reset synchronizer samples it, so the block enters and leaves reset at clock edges"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["status_in[12]", "status_in[13]", "status_in[14]", "status_in[15]"]
reason = "the status chain shifts by four bits per instance, so the top four bits of status_in leave the chain here"

# DECKS
# The extra rules run on one core and take most of an hour on this die; a release leaves them out
# above 10,000 cells as well, and each run prints that they were not run.
[decks]
extra_rules = false

# HAND-OFF VIEWS
# The abstract and the models are committed in views/, and make update-views refreshes them.
[[rebuilt]]
committed = "views/sittang_demap.lef"
built = "build/flow/views/sittang_demap.lef"

[[rebuilt]]
committed = "views/sittang_demap_*.lib"
built = "build/flow/views/sittang_demap_*.lib"

# OWN CHECKS
# Each fault is planted in a copy of the project and its build. The commands name the scripts and
# built files directly, because make would rebuild a stage whose stamp moved in the copy.
[[fault]]
patch = "tests/faults/nuc_mirror_flag.patch"
command = "python3 model/search_proof.py"
says = "SEARCH PROOF FAIL"

[[fault]]
patch = "tests/faults/output_valid_reset.patch"
command = "python3 scripts/x_after_reset.py"
says = "x_after_reset: FAIL"

[[fault]]
name = "clear_bypass"
build = "python3 tests/faults/clear_bypass.py build/flow/views/sittang_demap.v"
command = "python3 scripts/check_port_clear.py build/flow/views/sittang_demap.v"
says = "check_port_clear: FAIL"
needs = ["build/flow/views/sittang_demap.v"]

[[fault]]
name = "split_spef_net"
build = "python3 tests/faults/split_spef_net.py build/flow/views/sittang_demap_slow.spef"
command = "python3 scripts/check_spef_nets.py build/flow/views/sittang_demap_slow.spef"
says = "check_spef_nets: FAIL"
needs = ["build/flow/views/sittang_demap_slow.spef"]

[[fault]]
name = "shift_south_pin"
build = "python3 tests/faults/shift_south_pin.py build/flow/views/sittang_demap.lef"
command = "python3 scripts/check_pins.py build/flow/views/sittang_demap.lef build/flow/views/pin_order.cfg build/flow/views/sittang_demap.gds $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map"
says = "FAIL: 24 north pins above their south partners"
needs = ["build/flow/views/sittang_demap.gds"]

[[fault]]
name = "seam_north_pin"
build = "python3 tests/faults/seam_north_pin.py build/flow/views/sittang_demap.gds"
command = "sh -c 'mkdir -p build/seam && python3 scripts/seam_gds.py build/flow/views/sittang_demap.gds 1168.02 build/seam/sittang_demap_stack.gds && python3 scripts/seam_pins.py build/flow/views/sittang_demap.lef build/seam/sittang_demap_stack.gds $FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map 1168.02'"
says = "FAIL: layout: 24 north pins of u_lower meet their south partners"
needs = ["build/flow/views/sittang_demap.gds", "build/flow/views/sittang_demap.lef"]

[[fault]]
name = "cell_in_notch"
build = "openroad -no_init -exit tests/faults/cell_in_notch.tcl"
command = "env STAGE_INPUT=build/flow/3_place.odb FLOW_VARS=build/flow/orfs/objects/ihp-sg13g2/sittang_demap/base/vars.tcl openroad -no_init -exit scripts/check_floorplan.tcl"
says = "FAIL: no instance in the notch"
needs = ["build/flow/3_place.odb"]

[[fault]]
name = "tready_gate_enable"
build = "openroad -no_init -exit tests/faults/tready_gate_enable.tcl"
command = "env STAGE_INPUT=build/flow/3_global_place.odb CHECK_SDC=constraints/sittang_demap_func.sdc FLOW_VARS=build/flow/orfs/objects/ihp-sg13g2/sittang_demap/base/vars.tcl openroad -no_init -exit scripts/check_flow.tcl"
says = "FAIL: m_axis_tready reaches none of the"
needs = ["build/flow/3_global_place.odb"]

[[fault]]
name = "inverted_scan_link"
build = "openroad -no_init -exit tests/faults/inverted_scan_link.tcl"
command = "python3 scripts/scan_shift.py build/flow/3_place.odb"
says = "shift simulation did not pass"
needs = ["build/flow/3_place.odb"]
release = true

[[fault]]
name = "weak_clock_root"
build = "openroad -no_init -exit tests/faults/weak_clock_root.tcl"
command = "env STAGE_INPUT=build/flow/6_final.odb CHECK_SPEF=build/flow/views/sittang_demap_slow.spef CHECK_SDC=constraints/sittang_demap_func.sdc CLOCK_INSERTION_LIMIT=2.7 PORT_SKEW_LIMIT=0.5 FLOW_VARS=build/flow/orfs/objects/ihp-sg13g2/sittang_demap/base/vars.tcl openroad -no_init -exit scripts/check_clock.tcl"
says = "FAIL: insertion delay"
needs = ["build/flow/6_final.odb", "build/flow/views/sittang_demap_slow.spef"]
release = true

[[fault]]
name = "heavy_spef"
build = "python3 tests/faults/heavy_spef.py build/flow/views/sittang_demap_slow.spef"
command = "env STAGE_INPUT=build/flow/6_final.odb CHECK_SPEF=build/flow/views/sittang_demap_slow.spef CHECK_SDC=constraints/sittang_demap_func.sdc FLOW_VARS=build/flow/orfs/objects/ihp-sg13g2/sittang_demap/base/vars.tcl openroad -no_init -exit scripts/check_reset_paths.tcl"
says = "check_reset_paths: FAIL"
needs = ["build/flow/6_final.odb", "build/flow/views/sittang_demap_slow.spef"]
release = true

[[fault]]
name = "late_output_arc"
build = "python3 tests/faults/late_output_arc.py build/flow/views/sittang_demap_fast.lib"
command = "env CHECK_CORNERS=fast STAGE_INPUT=build/flow/6_final.odb CHECK_VIEWS=build/flow/views FLOW_VARS=build/flow/orfs/objects/ihp-sg13g2/sittang_demap/base/vars.tcl FLOW_THREADS=4 openroad -no_init -exit scripts/check_liberty.tcl"
says = "miss: m_axis_tvalid"
needs = ["build/flow/6_final.odb", "build/flow/views/sittang_demap_fast.spef"]
release = true
