export DESIGN_NAME = crepe_tip_8k
export DESIGN_NICKNAME = crepe_tip_8k
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)
HOOKS := $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_2048x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
        RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_256x16_c2_bm_bist

# DESIGN
# The netlist comes from the project's own synthesis step, and the flow starts from it.
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/8k/flow/synth/crepe_tip_8k.v
export SDC_FILE = $(FLOW_DIR)/flow.sdc
export FLOW_SDC = $(FLOW_DIR)/flow.sdc
export GRADE_SDC_DIR = $(PROJECT_DIR)/constraints/8k
export FUNC_SDC = $(GRADE_SDC_DIR)/func.sdc

# MACROS
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export CORNERS = slow fast

# FLOORPLAN
# The map's two rows of 2048-word banks and their channel set the core's height, 386 rows, and
# 54 % utilisation of the first synthesis sets its width (block specification, section Outline
# of crepe_tip_8k).
export DIE_AREA = 0 0 3327.36 1474.20
export CORE_AREA = 9.60 7.56 3317.76 1466.64
export MACRO_PLACEMENT_TCL = $(HOOKS)/macros.tcl
export TAPCELL_TCL = $(HOOKS)/rows.tcl
export MAKE_TRACKS = $(HOOKS)/tracks.tcl
export FASTROUTE_TCL = $(HOOKS)/fastroute.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export PDN_TCL = $(HOOKS)/pdn.tcl
export POST_PDN_TCL = $(HOOKS)/prune_rows.tcl
export MACRO_HALO = 10
# The projects halos are drawn by rows.tcl; the macro placer adds none of its own.
export MACRO_PLACE_HALO = 0 0
export MACRO_PIN_HALO = 40

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(HOOKS)/clone_and_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(HOOKS)/pins.tcl
# The pins keep crepe_tip's names and their order along each edge, taken from release 1.3's
# abstract, in windows of this outline (pins.tcl).
export PIN_ABSTRACT = $(PROJECT_DIR)/views/release_1.3/crepe_tip.lef
export PIN_PLACEMENT = order
export IO_PLACER_H = Metal3
export IO_PLACER_V = Metal2
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SCAN_CHAINS = 8
# Neither cloned nor last in a chain.
export SYNCHRONIZER_STAGES = u_reset_sync.stage*
# The registers that sample the reset's assertion, which falls at any moment: two copies could take
# it in different cycles, so none is copied. The unit reset registers behind the root take its
# copies' place.
export NEVER_CLONED = u_reset_sync.stage* u_reset_sync.reset_root*
export MAX_REGISTER_LOADS = 24
# Cloning aims below the limit, because repair later copies gates and so adds loads.
export CLONE_REGISTER_LOADS = 20
# Spare cells for metal-only changes, in clusters over the placed logic (spare_cells.tcl): every
# occupied bin is to have a cluster within 155 um, Manhattan, so that each cell has a spare of
# every function within the smallest reach bar, the o21ai's 180 um, after the cluster's own
# extent and legalisation (block specification, section Floorplan of crepe_tip_8k).
export POST_GLOBAL_PLACE_TCL = $(HOOKS)/global_place_post.tcl
export SPARE_REACH = 155
# The SRAM clock spine's stations and taps get spares too: the last station and the Planck table's
# tap stand in the east part of the core, away from the logic (runs route-6 and route-7).
export SPARE_COVER_SPINE = 1

# CLOCK TREE
# The cells' fanout limit of 8 binds the tree too. The register tree hangs at the end of a trunk
# of large repeaters that runs from the west port along the map's channel (clock_trunk.tcl), and
# the SRAMs are clocked ahead of the registers from a spine of their own (sram_clocks.tcl). The
# router's own skew bound comes in PNR_CTS_ARGS (833 ps of skew without it). CTS_ARGS replaces the
# other settings, so they are repeated.
export PRE_CTS_TCL = $(HOOKS)/clock_trunk.tcl
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_PITCH = 200
export SRAM_SPINE_CELL = sg13g2_buf_8
export SRAM_SPINE_PITCH = 500
export SRAM_TAP_CELL = sg13g2_buf_8
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 400
# Without the largest buffers the tree took 0.4 mW less at typical, its leaves mostly (run record
# route-3).
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8
export CTS_ARGS = -sink_clustering_size $(CTS_CLUSTER_SIZE) -distance_between_buffers $(CTS_BUF_DISTANCE) \
                  -buf_list {$(CTS_BUF_LIST)} $(PNR_CTS_ARGS)
# Timing is repaired after the tree in cts_repair.tcl, once the port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(HOOKS)/cts_repair.tcl
# Hold is first repaired after global routing, to the ECO's margin on the router's estimates, and
# the ECO repairs what detailed routing leaves on extracted wires. At 0.1 ns, with hold repaired
# after the tree as well, the same layout took 150 hold buffers against 38.
export HOLD_SLACK_MARGIN = 0.05
# Routing rules on the clock nets by level (clock_rules.tcl): CLOCK_WIDE, CLOCK_SPACED or none.
export CLOCK_TRUNK_RULE = CLOCK_WIDE
export CLOCK_SPINE_RULE = CLOCK_SPACED
export CLOCK_BRANCH_RULE = CLOCK_SPACED
export CLOCK_LEAF_RULE = CLOCK_SPACED

# ECO
# Setup aims in the ECO at 8 ns. Function aims 50 ps above the bar of 0. Shift's worst path is
# rst_n's bound of 8 ns, which placement puts at 5.4 ns of slack; its aim stays below that.
export ECO_SETUP_MARGIN_FUNC = 0.05
export ECO_SETUP_MARGIN_SHIFT = 3.70

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_GLOBAL_ROUTE_TCL = $(HOOKS)/antenna_cells.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
