# ==============================================================================
# config.mk
# ORFS settings for the glaze_brx macro
# ==============================================================================

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME     = glaze_brx
export DESIGN_NICKNAME = glaze_brx
export PLATFORM        = ihp-sg13g2

# ------------------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------------------

DESIGN_JSON ?= $(PROJECT_DIR)/design.json
export VERILOG_FILES := $(shell python3 $(FLOW_DIR)/scripts/design_files.py $(DESIGN_JSON))

# The flow SDC leaves scan_en and test_mode free, so shift paths get hold
# repair. The sign-off modes pin them in func.sdc and shift.sdc.
export SDC_FILE        = $(FLOW_DIR)/constraints/glaze_brx.sdc
export CONSTRAINTS_SDC = $(SDC_FILE)

SRAM_NAME = RM_IHPSG13_1P_256x32_c2_bm_bist
SRAM_DIR  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export ADDITIONAL_LEFS      = $(SRAM_DIR)/lef/$(SRAM_NAME).lef
export ADDITIONAL_GDS       = $(SRAM_DIR)/gds/$(SRAM_NAME).gds
export ADDITIONAL_LIBS      = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_DIR)/lib/$(SRAM_NAME)_typ_1p20V_25C.lib
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM_NAME)_fast_1p32V_m55C.lib

# Corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)
export FAST_LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(ADDITIONAL_FAST_LIBS)

# Pin placement runs as the footprint script, so the pad ring views that the
# platform attaches to a footprint must stay out.
export LOAD_ADDITIONAL_FILES = 0

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Flat synthesis keeps each flop's RTL path in its instance name.
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export ABC_AREA               = 1
export REMOVE_ABC_BUFFERS     = 1

# Marks the equalizer's per-bank select copies keep before opt_merge sees them
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/scripts/synth_keep.tcl

# The clock is created in a file that the SDC sources, where the platform's
# search for the period does not look.
export ABC_CLOCK_PERIOD_IN_PS = 6975

# sg13g2_slgcp_1 is on the platform's dont-use list, which only steers
# mapping and repair. The gates that brx_clock_gate instantiates pass
# through, and ci_checks.tcl counts them on the placed database.

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The outline is sized from one area figure: standard cells with every flop
# counted as its scan flop, buffers, delay and tie cells left out, as the
# floorplan check counts them, plus the spare cells. Netlist 8293c03 gives
# 756,002 um2 on the floorplan stage after scan replacement (2_1_floorplan
# of the release 1.2 run, b9dbd92), and the 68 spare clusters of spares.tcl
# add 17,396 um2 (68 x 255.83, 2.3%). outline.tcl derives W, H and the
# notch from the sum.
export OUTLINE_CELL_AREA   = 773399
export OUTLINE_UTILIZATION = 53
export OUTLINE_MARGIN      = 3.78

OUTLINE = tclsh $(FLOW_DIR)/scripts/outline.tcl $(OUTLINE_CELL_AREA) $(OUTLINE_UTILIZATION) $(OUTLINE_MARGIN)
export DIE_AREA  := $(shell $(OUTLINE) die)
export CORE_AREA := $(shell $(OUTLINE) core)

export FOOTPRINT_TCL        = $(FLOW_DIR)/scripts/pins.tcl
export POST_FLOORPLAN_TCL   = $(FLOW_DIR)/scripts/floorplan.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW_DIR)/scripts/macros.tcl
export MACRO_PLACE_HALO     = 20 20
export TAPCELL_TCL          = $(FLOW_DIR)/scripts/rows.tcl
export PDN_TCL              = $(FLOW_DIR)/scripts/pdn.tcl
export MAKE_TRACKS          = $(FLOW_DIR)/scripts/tracks.tcl
export FASTROUTE_TCL        = $(FLOW_DIR)/scripts/fastroute.tcl

# Estimated wires follow the sign-off extraction, per layer and corner
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/scripts/set_rc.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The target density follows the routed utilization. On the third routed
# database the standard cells took 62% of the rows beside the memory strips
# after the tree and every repair. Global placement aims 5 points above that,
# so the clusters stay compact and legalization still finds room.
export PLACE_DENSITY = 0.67

# Timing-driven global placement. On the release 1.3 outline the placer
# without it left the detectors' command sign 300 um and more from the MAC
# lanes' step registers, and global route's repair stopped at -0.509 ns on
# lane 0's step update. With it, the tree stage's repair ended at +0.303 ns
# (was +0.048) and global route's at -0.078 ns (run record "Release 1.3,
# outline and spare cells", section 3). The scan flops' test inputs are
# still open during global placement, since the chains are stitched right
# after it, so shift paths carry no weight there.
export GPL_TIMING_DRIVEN = 1

export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scripts/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/scripts/supplies.tcl

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# The Liberty fanout limit of 8 binds the tree too: leaf clusters of 8.
# Leaf clusters at most 40 um across: three east chain flops on a long
# cfg_clk leaf saw 175.7 ps of clock slew at the typical corner (limit 150).
#
# Buffer sizes. Left to choose, the builder made every clock buffer an
# sg13g2_buf_16: on release 1.1, 1,875 of them drew 28.4 of the 61.8 mW of
# the workload run (run record "Power recovery and release 1.2, netlist
# 8293c03", section 1). Release 1.2 took an sg13g2_buf_8 root over
# sg13g2_buf_4 and sg13g2_buf_8 H-trees. On the release 1.3 outline that
# tree put the latest rx_clk flop at 3.03 ns, and 2.70 ns once the excess
# delay buffers were trimmed, against the 2.7 ns cap. The tree now has an
# sg13g2_buf_16 root, -tree_buf sg13g2_buf_8 (the size that the builder
# characterizes the wire segments with; it took the root's size for 719 of
# the 887 tree buffers of release 1.3) and sg13g2_buf_2 leaves of eight
# flops within 40 um, without dummy loads: 2.51 ns and 46.9 mW at the tree
# stage, against 50 mW for the grid (run record
# "Release 1.3, outline and spare cells", section 2). Clock edits in
# post_cts.tcl trim the builder's delay buffers, give leafless registers a
# leaf and repair slow clock pins. CTS_ARGS replaces the separate CTS_*
# settings, so cluster size, diameter and buffer distance are given here as
# flags.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
  -distance_between_buffers 200 -sink_clustering_size 8 -sink_clustering_max_diameter 40 \
  -buf_list "sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8" -root_buf sg13g2_buf_16 \
  -tree_buf sg13g2_buf_8 -sink_clustering_buffer sg13g2_buf_2 -dont_use_dummy_load

# The memories come off the tree before it is built and join it 0.6 ns
# early afterwards. Port budgets count from the built tree, so the SDC is
# read again after it and the timing repair runs from there.
export PRE_CTS_TCL            = $(FLOW_DIR)/scripts/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/scripts/post_cts.tcl

export HOLD_SLACK_MARGIN = 0.10

# Detailed routing and extraction lengthened the equalizer's select fanout
# paths by about 0.5 ns against the global route's estimate on the second
# routed database, so setup is repaired to 0.3 ns of slack.
export SETUP_SLACK_MARGIN = 0.3

# Repair works on estimated wires, and detailed routing lengthens them: on
# the first routed database, 17 pins were over the slow corner's slew limit
# (3.19 ns against 2.51) and 7 outputs over their capacitance limit (389 fF
# against 300). Repair aims 20% under both limits.
export SLEW_MARGIN = 20
export CAP_MARGIN  = 20

# ------------------------------------------------------------------------------
# Routing and fill
# ------------------------------------------------------------------------------

# Timing repair at global route covers the worst tenth of the violating
# endpoints (reason in the script).
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/scripts/pre_grt.tcl

export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# Decap cells break rule M1.b, so fill uses fill cells alone.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
