# FLOORPLAN
# Utilization counts cells and macros over the L-shaped core. The growth allows for the cells that placement adds.
export CORE_UTILIZATION = 53
export PLACE_AREA_GROWTH = 1.07
export CORE_MARGIN = 10
export DIE_ASPECT = 1.6
export NOTCH_WIDTH = 0.30
export NOTCH_HEIGHT = 0.35
# Fixed at RTL freeze from run route-3 (placed utilization 52.7% over the L core); the notch
# follows from the shares above: 560.64 x 412.02 um.
export DIE_WIDTH = 1868.64
export DIE_HEIGHT = 1168.02
export BANK_MACRO = RM_IHPSG13_1P_64x64_c2_bm_bist
export BUFFER_MACRO = RM_IHPSG13_1P_256x48_c2_bm_bist
export MACRO_HALO = 5
export PIN_ORDER = flow/pin_order.cfg

# POWER GRID
export GRID_TOP_WIDTH = 2.2
export GRID_TOP_PITCH = 75.6
export GRID_TOP_OFFSET = 13.6
export GRID_STRAP_WIDTH = 2.0
export GRID_STRAP_SPACING = 3.0
export GRID_STRAP_PITCH = 10.0
export GRID_STRAP_OFFSET = 2.0

# PLACEMENT
export PLACE_DENSITY = 0.60
export SCAN_CHAINS = 8
export SCAN_STRIP = 20
export RESET_SYNC_CELLS = u_reset_sync.*
export SETUP_SLACK_MARGIN = 0.05
export HOLD_SLACK_MARGIN = 0.05
