include $(dir $(DESIGN_CONFIG))node.mk

export DESIGN_NAME = hauyne_vpu
export DESIGN_NICKNAME = hauyne_vpu
export VERILOG_FILES = $(RESULTS_DIR)/1_2_yosys.v
# the functional constraints of the 1.0 GHz grade, at whose clock the flow closes the layout
export SDC_FILE = constraints/compact/func_1ghz.sdc

# floorplan of the compact derivative, with the outline fixed from its own netlist at the RTL freeze of release
# 1.10: 8,023.0 um2 of cells at their scan-flop area, 5,617.9 um2 of macros, 62.1 um2 of taps as the tap step
# places them and 72 spare clusters (85.0 um2) at 52% and 1:2. The core is inset by one row on the north and
# south edges, as in the strip.
export DIE_AREA = 0 0 231.120 115.290
export CORE_INSET_ROWS = 1
export UTILIZATION = 0.52
export ASPECT = 2.0

# macro groups, columns from west to east, and in a column the macros from north to south (a/b): the two
# instruction banks side by side at the west end, the local store as two columns of two at the east end
export INSTRUCTION_MACROS = u_imem0.u_ram u_imem1.u_ram
export LOCAL_STORE_MACROS = u_lmem0.u_ram/u_lmem1.u_ram u_lmem2.u_ram/u_lmem3.u_ram
export MACRO_CHANNEL = 8.0
export ROWS_BELOW_MACROS_MIN = 20
export MIDDLE_MIN = 100
export PRE_FLOORPLAN_TCL = flow/outline.tcl
export FOOTPRINT_TCL = flow/floorplan.tcl
export POST_FLOORPLAN_TCL = flow/scan_swap.tcl
# pin spans are left to the floorplan script, which finds them from the placed macro groups and the die
export PIN_STRAP_MARGIN = 0.4

# keep-out around the macros
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

# row pieces in the channels between the local-store banks are too short for a tap, so they go
export ROW_MIN_WIDTH = 14.0

# power grid
export PDN_TCL = flow/pdn.tcl
export PDN_STRAP_WIDTH = 1.6
export PDN_M8_PITCH = 10.8
export PDN_M8_OFFSET = 2.7
export PDN_M9_PITCH = 6.624
export PDN_M9_OFFSET = 4.32
export PDN_LANDING_WIDTH = 0.504
export PDN_LANDING_PITCH = 13.248
export PDN_RAIL_VIA_COLUMNS = 4
export PDN_SRAM_HALO = 0.1
export PDN_SRAM_STRAP_OFFSET = 2.0

# placement
export PLACE_DENSITY = 0.60

# the derivative's own pre-route layer RC, fitted on a derivative layout
export LAYER_RC_FIT = flow/generated/layer_rc_compact.tcl
export LAYER_RC_FIT = flow/generated/layer_rc_compact.tcl

# the placer makes room for wires until the global routes' demand reaches 90% of capacity, the share that
# global routing leaves after its 10% adjustment
export GLOBAL_PLACEMENT_ARGS = -routability_target_rc_metric 0.9
export POST_GLOBAL_PLACE_TCL = flow/global_place_finish.tcl
# placement repair at the end of the placement stage, against the placement margin, with the calibrated wires
export POST_DETAIL_PLACE_TCL = flow/place_repair.tcl
export PLACE_SETUP_MARGIN = 90
export SCAN_STITCH_TCL = flow/scan_stitch.tcl
export SCAN_CHAINS = 8
export SCAN_CORE_CLOCK = clk
export SCAN_PORT_CLOCK = cfg_clk
export SCAN_ASYNC_PORTS = rst_n cfg_rst_n
export SCAN_SLICE_WIDTH = 6.0
export SCAN_SYNC_PATTERN = *_sync.*
export SCAN_CONE_DEPTH = 4
export SCAN_ENABLE_BUFFER = BUFx4_ASAP7_75t_$(TECH_VT_TAG_BASE)
export SCAN_ENABLE_FANOUT = 24
# the buffers that global placement puts on scan_en are replaced by the stitch's own tree, because repair left
# 90 scan-enable pins on one of them in the first derivative layout
export SCAN_ENABLE_FLATTEN = 1
export SCAN_ENABLE_INVERTER = INVx4_ASAP7_75t_$(TECH_VT_TAG_BASE)
export SCAN_BUFFER = BUFx2_ASAP7_75t_$(TECH_VT_TAG_BASE)
export SCAN_CHAIN_FILE = $(RESULTS_DIR)/scan_chains.tsv

# spare cells, in clusters of one mix on a staggered pattern of tiles; the mix and the pattern are
# derived in the floorplan document
export SPARE_TCL = flow/spares.tcl
export SPARE_MIX = dff:SDFHx1_ASAP7_75t_L:1 inv:INVx2_ASAP7_75t_R:2 \
  nand2:NAND2x1_ASAP7_75t_R:2 nor2:NOR2x1_ASAP7_75t_R:1 \
  ao22:AO22x1_ASAP7_75t_R:1 xor2:XOR2x2_ASAP7_75t_R:1 buf:BUFx4_ASAP7_75t_R:1
export SPARE_TIE = TIELOx1_ASAP7_75t_L
export SPARE_PITCH = 18.0 19.44
export SPARE_MACRO_CLEARANCE = 6.0
export SPARE_PIN_CLEARANCE = 12.0
# the top row of tiles stands 1.9 um from the core's north edge, and with the strip's 2 um it was left out, so 40
# registers beside the instruction banks were 30 to 37 um from a cluster (trial t18d)
export SPARE_CORE_CLEARANCE = 1.5
export SPARE_PLAN = $(RESULTS_DIR)/spare_plan.tsv
# clusters that the spare plan placed on a trial placement of the outline, which the outline counts
export SPARE_CLUSTERS = 72

# global-route repair margin: the saved global-route database reads 6 to 8 ps below the step's own figure on
# the derivative (trials t18b and t18c), and 45 ps left the saved figure at 43.9 ps on t18c
export GRT_SETUP_MARGIN = 60

# placed checks
export PLACED_UTILIZATION_GROWTH = 0.10
export SLVT_SHARE_MAX = 0.35
export SCAN_ENABLE_MAX_LOADS = 64
