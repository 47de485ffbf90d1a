include tools/tools.mk

# BLOCKS
# One tree builds two blocks: crepe_tip, release 2.0's block, and its derivative crepe_tip_8k,
# which make builds with BLOCK=crepe_tip_8k. Each block has its own build folder, design
# description, constraints, flow configuration and sign-off configuration, and crepe_tip's flow
# reads none of the derivative's files.
BLOCK ?= crepe_tip
ifeq ($(BLOCK),crepe_tip)
# One layout serves both speed grades of crepe_tip. It is closed at 8 ns under the 125 MHz
# grade's constraints and configuration, which the flow and the layout's reports read; the
# 100 MHz grade is signed off on the same layout with its own.
OUT := build/flow
GRADE_SDC_DIR := constraints/125
SIGNOFF_CONFIG := signoff/crepe_tip_125.toml
DESIGN_JSON := design_125.json
MODE_SDCS_100 := constraints/func.sdc constraints/shift.sdc
SIGNOFF_CONFIG_100 := signoff/crepe_tip.toml
FLOW_CONFIG := flow/config.mk
FLOW_SDC := flow/flow.sdc
FLOORPLAN_HOOKS := flow/macros.tcl flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl flow/pdn.tcl \
                   flow/prune_rows.tcl
PLACE_HOOKS := views/release_1.3/crepe_tip.lef flow/clone_and_stitch.tcl flow/pins.tcl flow/spare_cells.tcl flow/reset_sync.tcl \
               flow/global_place_post.tcl scripts/register_loads.tcl
CTS_HOOKS := flow/clock_trunk.tcl flow/sram_clocks.tcl flow/cts_repair.tcl flow/clock_rules.tcl tools/tools.mk
else ifeq ($(BLOCK),crepe_tip_8k)
OUT := build/8k/flow
GRADE_SDC_DIR := constraints/8k
SIGNOFF_CONFIG := signoff/crepe_tip_8k.toml
DESIGN_JSON := design_8k.json
FLOW_CONFIG := flow/8k/config.mk
FLOW_SDC := flow/8k/flow.sdc
FLOORPLAN_HOOKS := flow/macros.tcl flow/rows.tcl flow/tracks.tcl flow/fastroute.tcl flow/scan_replace.tcl \
                   flow/8k/scan_replace.tcl flow/pdn.tcl flow/prune_rows.tcl
PLACE_HOOKS := views/release_1.3/crepe_tip.lef flow/clone_and_stitch.tcl flow/pins.tcl flow/spare_cells.tcl flow/reset_sync.tcl \
               flow/global_place_post.tcl scripts/register_loads.tcl
CTS_HOOKS := flow/clock_trunk.tcl flow/sram_clocks.tcl flow/cts_repair.tcl flow/clock_rules.tcl tools/tools.mk
BLOCK_MACROS := $(shell python3 -c "import json; print(' '.join(json.load(open('design_8k.json'))['macros']))")
SYNTH_ENV := SYNTH_TOP=crepe_tip_8k SYNTH_DEFINES=TIP_8K SYNTH_MACROS="$(BLOCK_MACROS)"
EQUIV_ENV := EQUIV_TOP=crepe_tip_8k EQUIV_DEFINES=TIP_8K EQUIV_MACROS="$(BLOCK_MACROS)"
export LAYOUT_SRAMS := $(BLOCK_MACROS)
SIM_SRAMS := $(BLOCK_MACROS)
SIM_DEFINES := -DTIP_8K
# Reach bars of the derivative's spares, derived at 8 ns from its own slack (block specification,
# section Floorplan of crepe_tip_8k).
SPARE_BARS := dff=410 nand2=220 nor2=200 inv=250 mux2=250 xor2=190 xnor2=190 ao21=260 oai21=180 buf2=320 buf8=340
SPARE_REACH_LIMIT := 180
else
$(error BLOCK is crepe_tip or crepe_tip_8k, not $(BLOCK))
endif

# The simulation checks take the block's settings above.
include tb/checks.mk

STAMPS := $(OUT)/stamps
RTL_FILES ?= $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")
SYNTH_DIR := $(OUT)/synth
NETLIST := $(SYNTH_DIR)/$(BLOCK).v
ORFS_WORK := $(abspath $(OUT)/orfs)
RESULTS := $(ORFS_WORK)/results/ihp-sg13g2/$(BLOCK)/base
REPORTS := $(ORFS_WORK)/reports/ihp-sg13g2/$(BLOCK)/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
       WORK_HOME=$(ORFS_WORK) NUM_CORES=$(FLOW_THREADS) OPENROAD_EXE=$(PNR_EXE) \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST))
MODE_SDCS := $(GRADE_SDC_DIR)/func.sdc $(GRADE_SDC_DIR)/shift.sdc
FLOW_SETTINGS := $(FLOW_CONFIG) $(FLOW_SDC) $(GRADE_SDC_DIR)/func.sdc

# Settings of the project's own checks, taken from the flow's configuration.
flow_setting = $(shell sed -n 's/^export $(1) = //p' $(FLOW_CONFIG))
CHECK_ENV = MACRO_HALO=$(call flow_setting,MACRO_HALO) MACRO_PIN_HALO=$(call flow_setting,MACRO_PIN_HALO) \
            SCAN_CHAINS=$(call flow_setting,SCAN_CHAINS) SYNCHRONIZER_STAGES='$(call flow_setting,SYNCHRONIZER_STAGES)' \
            MAX_REGISTER_LOADS=$(call flow_setting,MAX_REGISTER_LOADS) UTILISATION_MIN=50 UTILISATION_MAX=65 \
            FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc ASYNC_INPUTS=rst_n
LAYOUT ?= $(OUT)/placed.def
# The stage that the reports on the final layout wait for; a changed layout names its own.
FINAL_STAGE ?= final
PLACE_STAGE ?= place
# 1 for a routed layout: extracted wires and the clock tree
LAYOUT_EXTRACT ?= 0
PICTURE_WIDTH ?= 1200

# $(call stage,NAME,INPUTS,COMMANDS): runs COMMANDS unless the inputs' contents match the last run.
stage = if scripts/stamp.sh check $(STAMPS)/$(1) $(2); then echo "$(1): up to date"; \
        else rm -f $(STAMPS)/$(1) && $(3) && scripts/stamp.sh write $(STAMPS)/$(1) $(2); fi
# $(call export_layout,DB,DEF[,NETLIST])
export_layout = LAYOUT_DB=$(1) LAYOUT_DEF=$(2) $(if $(3),LAYOUT_NETLIST=$(3)) \
                $(call pnr_script,$(basename $(2)).export.log,scripts/export.tcl)

.PHONY: views ci synth floorplan place cts grt route eco final equivalence early check-floorplan check-placed picture \
        fanout stage-slack test-pin-paths pin-compare pin-compare-trial final-pin-compare ci-flow ci-flow-8k ci-checks-8k bench bench-8k map-proof start-utilisation clean-flow gds-layers clock-tree final-slack final-fanout \
        final-picture signoff final-slack-100 views-125 drc-full hold-buffers bench-100 signoff-lanes5 sram-paths eco-agreement spare-cells clock-rules \
        metal-eco signoff-block base-layers eco-equivalence eco-signoff eco-paths eco-map eco-scan-sim eco-spare-cells spare-cells-trial

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) tools/synth.tcl $(GRADE_SDC_DIR)/func.sdc
synth:
	@$(call stage,synth,$(SYNTH_INPUTS),mkdir -p $(SYNTH_DIR) && \
	  $(SYNTH_ENV) $(call synthesize,$(SYNTH_DIR),$(GRADE_SDC_DIR)/func.sdc,$(RTL_FILES)) && \
	  python3 scripts/cell_count.py $(SYNTH_DIR)/cell_usage.txt | tee $(SYNTH_DIR)/cell_count.txt)

# FLOORPLAN, SCAN REPLACEMENT AND POWER GRID
FLOORPLAN_INPUTS = $(NETLIST) $(FLOW_SETTINGS) $(FLOORPLAN_HOOKS)
floorplan: synth
	@$(call stage,floorplan,$(FLOORPLAN_INPUTS),mkdir -p $(RESULTS) && \
	  cp $(NETLIST) $(RESULTS)/1_2_yosys.v && cp $(FLOW_SDC) $(RESULTS)/1_2_yosys.sdc && \
	  $(ORFS) do-1_synth do-floorplan && \
	  $(call export_layout,$(RESULTS)/2_floorplan.odb,$(OUT)/floorplan.def))

# PLACEMENT, CLONING AND SCAN STITCHING
PLACE_INPUTS = $(STAMPS)/floorplan $(FLOW_SETTINGS) $(PLACE_HOOKS)
place: floorplan
	@$(call stage,place,$(PLACE_INPUTS),$(ORFS) do-place && \
	  $(call export_layout,$(RESULTS)/3_3_place_gp.odb,$(OUT)/global_placed.def) && \
	  $(call export_layout,$(RESULTS)/3_place.odb,$(OUT)/placed.def,$(OUT)/placed.v))

# CLOCK TREE
CTS_INPUTS = $(STAMPS)/place $(FLOW_SETTINGS) $(CTS_HOOKS)
cts: place
	@$(call stage,cts,$(CTS_INPUTS),$(ORFS) do-cts && \
	  $(call export_layout,$(RESULTS)/4_cts.odb,$(OUT)/cts.def,$(OUT)/cts.v))

# GLOBAL ROUTE
GRT_INPUTS = $(STAMPS)/cts $(FLOW_SETTINGS) flow/fastroute.tcl flow/antenna_cells.tcl
grt: cts
	@$(call stage,grt,$(GRT_INPUTS),$(ORFS) do-5_1_grt && \
	  $(call export_layout,$(RESULTS)/5_1_grt.odb,$(OUT)/global_routed.def))

# DETAILED ROUTE
ROUTE_INPUTS = $(STAMPS)/grt $(FLOW_SETTINGS)
route: grt
	@$(call stage,route,$(ROUTE_INPUTS),$(ORFS) do-5_2_route && \
	  $(call export_layout,$(RESULTS)/5_2_route.odb,$(OUT)/routed.def,$(OUT)/routed.v))

# ECO AND FILL
# The ECO reads the routed database and mends what is left in one session a mode, each on its own
# constraints, and the last session places the fill cells.
ECO_INPUTS = $(STAMPS)/route $(FLOW_SETTINGS) $(MODE_SDCS) flow/eco.tcl tools/tools.mk scripts/extract.tcl \
             scripts/rc_corners.tcl scripts/read_layout.tcl scripts/stage_slack.tcl
ECO_RUN = ECO_MODE_SDCS="$(MODE_SDCS)" $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl)
eco: route
	@$(call stage,eco,$(ECO_INPUTS),rm -f $(RESULTS)/5_3_eco_before.tcl $(RESULTS)/5_3_eco_func.odb $(RESULTS)/5_3_fillcell.odb \
	  $(REPORTS)/5_3_eco*.rpt && \
	  ECO_MODE=func ECO_INPUT=5_2_route.odb ECO_OUTPUT=5_3_eco_func.odb $(ECO_RUN) RUN_LOG_NAME_STEM=5_3_eco_func && \
	  test -f $(RESULTS)/5_3_eco_func.odb && \
	  ECO_MODE=shift ECO_INPUT=5_3_eco_func.odb ECO_OUTPUT=5_3_fillcell.odb ECO_FILL=1 $(ECO_RUN) RUN_LOG_NAME_STEM=5_3_eco && \
	  test -f $(RESULTS)/5_3_fillcell.odb && \
	  $(call export_layout,$(RESULTS)/5_3_fillcell.odb,$(OUT)/eco.def,$(OUT)/eco.v))

# FINAL REPORT AND GDS
FINAL_INPUTS = $(STAMPS)/eco $(FLOW_SETTINGS)
final: eco
	@$(call stage,final,$(FINAL_INPUTS),$(ORFS) do-5_route do-5_route.sdc do-finish do-gds && \
	  $(call export_layout,$(RESULTS)/6_final.odb,$(OUT)/final.def,$(OUT)/final.v) && \
	  cp $(RESULTS)/6_final.gds $(OUT)/final.gds)

# RELEASED BLOCK
# crepe_tip stays as its latest release built it. The release's digest holds the sha256 of its
# synthesized netlist and final DEF, of the shapes of each GDS layer, and of every file that its
# flow reads from the netlist on (the RTL and the synthesis script are judged by the netlist).
# make release-digest takes it once from the build of the release's commit, named by
# RELEASE_BUILD. netlist-compare and flow-inputs-compare run in CI, release-compare in make
# signoff on the rebuilt layout. RELEASE_COMMIT is the commit whose build gave the digest; the
# release's own commit, in the README, reads the same files. Release 2.0's digest stays beside it.
RELEASE := 2.1
RELEASE_DIGEST := views/release_$(RELEASE)/crepe_tip.digest
RELEASE_COMMIT := 20ad3f2
RELEASE_BUILD ?= $(OUT)
CREPE_TIP_FLOW_INPUTS = $(sort $(filter-out $(STAMPS)/% $(NETLIST),$(FLOORPLAN_INPUTS) $(PLACE_INPUTS) $(CTS_INPUTS) \
                        $(GRT_INPUTS) $(ROUTE_INPUTS) $(ECO_INPUTS) $(FINAL_INPUTS)) scripts/export.tcl $(MODE_SDCS_100) \
                        design.json $(DESIGN_JSON))
release_digest = $${PYTHON_EXE:-python3} scripts/release_digest.py
need_crepe_tip = test "$(BLOCK)" = crepe_tip || { echo "$@ reads crepe_tip's files: run it without BLOCK"; exit 1; }
.PHONY: release-digest netlist-compare flow-inputs-compare flow-inputs-retake release-compare

release-digest:
	@$(need_crepe_tip)
	@mkdir -p $(dir $(RELEASE_DIGEST)) && $(release_digest) write --out $(RELEASE_DIGEST) --release $(RELEASE) \
	  --commit $$(git rev-parse $(RELEASE_COMMIT)) --netlist $(RELEASE_BUILD)/synth/crepe_tip.v \
	  --def $(RELEASE_BUILD)/final.def --gds $(RELEASE_BUILD)/final.gds --inputs $(CREPE_TIP_FLOW_INPUTS)

netlist-compare: synth
	@$(need_crepe_tip)
	@$(release_digest) check --digest $(RELEASE_DIGEST) --netlist $(NETLIST)

flow-inputs-compare:
	@$(need_crepe_tip)
	@$(release_digest) check --digest $(RELEASE_DIGEST) --inputs $(CREPE_TIP_FLOW_INPUTS)

# After a change to a shared file that crepe_tip's flow reads, and only once a rebuild of
# crepe_tip with it has passed release-compare, the inputs are taken again from the commit.
flow-inputs-retake:
	@$(need_crepe_tip)
	@git diff --quiet HEAD -- $(CREPE_TIP_FLOW_INPUTS) || { echo "$@: commit the inputs first"; exit 1; }
	@$(release_digest) retake --digest $(RELEASE_DIGEST) --commit HEAD --inputs $(CREPE_TIP_FLOW_INPUTS)

release-compare: $(FINAL_STAGE)
	@$(need_crepe_tip)
	@$(release_digest) check --digest $(RELEASE_DIGEST) --netlist $(NETLIST) --def $(FINAL_DEF) --gds $(FINAL_GDS)

# METAL-ONLY ECO
# A change list (flow/eco_trial.txt by default) is made from the spare cells of a routed layout
# with its wires alone: no cell moves and the fill stays. The base is the release's final
# database unless ECO_BASE_DB names another, with its SDC and GDS beside it.
METAL_ECO ?= $(dir $(OUT))metal_eco
METAL_ECO_VARIANT ?= metal_eco
METAL_ECO_RESULTS = $(ORFS_WORK)/results/ihp-sg13g2/$(BLOCK)/$(METAL_ECO_VARIANT)
ECO_CHANGES ?= flow/eco_trial.txt
ECO_BASE_DB ?= $(RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(basename $(ECO_BASE_DB)).sdc
ECO_BASE_GDS ?= $(basename $(ECO_BASE_DB)).gds
metal-eco: $(ECO_BASE_DB) $(ECO_BASE_SDC) $(ECO_CHANGES)
	@rm -rf $(METAL_ECO_RESULTS) $(METAL_ECO) && mkdir -p $(METAL_ECO_RESULTS) $(METAL_ECO)
	@cp $(ECO_BASE_DB) $(METAL_ECO_RESULTS)/6_base.odb && cp $(ECO_BASE_SDC) $(METAL_ECO_RESULTS)/6_base.sdc
	@ECO_CHANGES=$(abspath $(ECO_CHANGES)) $(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) run RUN_SCRIPT=$(abspath flow/metal_eco.tcl) \
	  RUN_LOG_NAME_STEM=6_0_metal_eco > $(METAL_ECO)/metal_eco.log 2>&1; \
	  grep -E "^(metal_eco:|Error)" $(METAL_ECO)/metal_eco.log; test -f $(METAL_ECO_RESULTS)/6_1_fill.odb
	@cp $(METAL_ECO_RESULTS)/6_base.sdc $(METAL_ECO_RESULTS)/6_1_fill.sdc
	@$(ORFS) FLOW_VARIANT=$(METAL_ECO_VARIANT) do-6_report do-gds > $(METAL_ECO)/final.log 2>&1 || { tail -20 $(METAL_ECO)/final.log; exit 1; }
	@$(call export_layout,$(METAL_ECO_RESULTS)/6_final.odb,$(METAL_ECO)/final.def,$(METAL_ECO)/final.v) > /dev/null
	@cp $(METAL_ECO_RESULTS)/6_final.odb $(METAL_ECO)/final.odb && cp $(METAL_ECO_RESULTS)/6_final.gds $(METAL_ECO)/final.gds \
	  && cp $(ECO_BASE_GDS) $(METAL_ECO)/base.gds
	@cp $(ORFS_WORK)/reports/ihp-sg13g2/$(BLOCK)/$(METAL_ECO_VARIANT)/6_0_metal_eco.rpt $(METAL_ECO)/metal_eco.rpt
	@echo "metal-eco: $(METAL_ECO)/final.odb, final.def, final.v, final.gds"

# Every GDS layer outside the metal stack, Cont and the layers below Metal1 included, must equal
# the base's, by an XOR of each layer over the hierarchy, and both must hold the same cells.
KIT_LAYERS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
ECO_GDS ?= $(METAL_ECO)/final.gds
base-layers:
	@$${PYTHON_EXE:-python3} scripts/base_layers.py $(ECO_GDS) $(METAL_ECO)/base.gds $(KIT_LAYERS)

# The ECO's netlist against the RTL that the change describes (RTL_FILES, the project's for a
# change that keeps the function), through the base's stitched netlist before cloning. The
# netlist is the final report's, without the physical-only cells: the equivalence checker finds
# no partner for the routing's antenna diodes and stops undecided.
ECO_UNCLONED ?= $(dir $(ECO_BASE_DB))3_1_uncloned.v
eco-equivalence:
	@$(EQUIV_ENV) $(call equivalence,$(METAL_ECO)/equivalence,$(METAL_ECO_RESULTS)/6_final.v,$(ECO_UNCLONED),$(SYNTH_DIR)/stages,$(RTL_FILES))

# Sign-off on the ECO's layout, by a configuration that differs from the project's only in the
# layout's files, with a run folder of its own. The copy keeps the configuration's file name,
# which sign-off takes as the design's name for its lock and record checks. An empty
# ECO_SIGNOFF_CHECKS runs every check.
ECO_SIGNOFF_CHECKS ?= routing,antenna,drc,lvs
ECO_SIGNOFF_CONFIG = $(METAL_ECO)/$(notdir $(SIGNOFF_CONFIG))
eco-signoff:
	@sed -e 's|^def = "$(FINAL_DEF)"$$|def = "$(METAL_ECO)/final.def"|' -e 's|^gds = "$(FINAL_GDS)"$$|gds = "$(METAL_ECO)/final.gds"|' \
	  $(SIGNOFF_CONFIG) > $(ECO_SIGNOFF_CONFIG)
	@grep -q '^def = "$(METAL_ECO)/final.def"$$' $(ECO_SIGNOFF_CONFIG) && grep -q '^gds = "$(METAL_ECO)/final.gds"$$' $(ECO_SIGNOFF_CONFIG)
	signoff run $(ECO_SIGNOFF_CONFIG) $(if $(ECO_SIGNOFF_CHECKS),--only $(ECO_SIGNOFF_CHECKS)) --out build/signoff/metal_eco$(if $(filter crepe_tip,$(BLOCK)),,_8k)

# Slack through the spare cells that the change uses, in every mode at slow and fast.
eco-paths:
	@status=0; for corner in slow fast; do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); log=$(METAL_ECO)/eco_paths.$$mode.$$corner.log; \
	  LAYOUT_DEF=$(METAL_ECO)/final.def LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner ECO_REPORT=$(METAL_ECO)/metal_eco.rpt \
	  REPORT=$(METAL_ECO)/eco_paths.$$mode.$$corner.txt $(call timing_script,$$log,scripts/eco_paths.tcl) > /dev/null || status=1; \
	  grep "^eco_paths" $$log || { tail -5 $$log; status=1; }; done; done; exit $$status

# The changed layout's picture with the used spares and the nets routed again highlighted.
eco-map:
	@rm -f $(METAL_ECO)/eco_map.png && LAYOUT_DEF=$(METAL_ECO)/final.def ECO_REPORT=$(METAL_ECO)/metal_eco.rpt \
	  PICTURE=$(METAL_ECO)/eco_map.png PICTURE_WIDTH=1600 \
	  $(picture_exe) -gui scripts/eco_map.tcl > $(METAL_ECO)/eco_map.log 2>&1 \
	  || { grep -i "error" $(METAL_ECO)/eco_map.log | head -5; exit 1; }; grep "^eco_map" $(METAL_ECO)/eco_map.log

# Scan of a changed netlist: the chains are traced from scan_out back to scan_in, spare flops
# included, held to the lengths that the change list states (or SCAN_LENGTHS=stitcher, the
# stitcher's), and then shifted as scan-sim shifts the base.
ECO_NETSIM := $(METAL_ECO)/netsim
ECO_NETSIM_MODELS = $(ECO_NETSIM)/cells.v tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS)
SCAN_LIBERTIES = $(CELL_LIBERTY) '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib'
SCAN_LENGTHS ?=
stitched_lengths = $(shell sed -n 's/^scan: chains of \(.*\) flops *$$/\1/p' $(STITCH_LOG) | tail -n 1 | tr -d ' ')
scan_stated = $(if $(SCAN_LENGTHS),--lengths $(if $(filter stitcher,$(SCAN_LENGTHS)),$(stitched_lengths),$(SCAN_LENGTHS)),--changes $(ECO_CHANGES))
ECO_SCAN_NETLIST ?= $(METAL_ECO)/final.v
eco-scan-sim:
	@mkdir -p $(ECO_NETSIM) && rm -f $(ECO_NETSIM)/chains.txt $(ECO_NETSIM)/scan.log
	@$(call cell_models,$(CELL_LIBERTY),$(ECO_NETSIM)/cells.v)
	@python3 scripts/scan_trace.py --netlist $(ECO_SCAN_NETLIST) --liberty $(SCAN_LIBERTIES) $(scan_stated) --out $(ECO_NETSIM)/chains.txt
	@$(call sim_netlist,$(ECO_NETSIM)/scan.log,scan_shift_tb,$(SIM_DEFINES) $(ECO_NETSIM_MODELS) $(ECO_SCAN_NETLIST) tb/scan_shift_tb.sv,\
	  +chains=$(ECO_NETSIM)/chains.txt +seed=$(SCAN_SEED)) || { tail -20 $(ECO_NETSIM)/scan.log; exit 1; }
	@grep "^SCAN chain" $(ECO_NETSIM)/scan.log
	@grep -q "^SCAN PASS" $(ECO_NETSIM)/scan.log && ! grep -q "SCAN FAIL" $(ECO_NETSIM)/scan.log \
	  || { grep "SCAN FAIL" $(ECO_NETSIM)/scan.log | head -20; exit 1; }
	@echo "eco-scan-sim: every chain of $(ECO_SCAN_NETLIST) shifts"

# Spare cells of a changed layout: every placed cell within its function's bar (um) of a free
# spare of each function, and the used spares' inputs. The block specification derives the bars.
SPARE_FREE_LIMITS ?= $(SPARE_BARS)
eco-spare-cells: private FLOW_THREADS = 4
eco-spare-cells:
	@test -f $(METAL_ECO)/final.odb || { echo "eco-spare-cells: no database at $(METAL_ECO)/final.odb"; exit 1; }
	@LAYOUT_DB=$(METAL_ECO)/final.odb REPORT=$(METAL_ECO)/spare_cells.txt SPARE_READING=changed SPARE_FREE_LIMITS='$(SPARE_FREE_LIMITS)' \
	  SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) $(call pnr_script,$(METAL_ECO)/spare_cells.log,scripts/spare_cells.tcl) > /dev/null \
	  || { grep -E "^FAIL|rror" $(METAL_ECO)/spare_cells.log | head -10; exit 1; }
	@grep "^spare_cells" $(METAL_ECO)/spare_cells.log

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan held off.
# Proved in two steps through the stitched netlist before cloning.
EQUIV_NETLIST ?= $(OUT)/placed.v
equivalence: place
	@$(call stage,equivalence,$(EQUIV_NETLIST) $(RESULTS)/3_1_uncloned.v $(RTL_FILES) $(EQUIV_SCRIPTS),\
	  $(EQUIV_ENV) $(call equivalence,$(OUT)/equivalence,$(EQUIV_NETLIST),$(RESULTS)/3_1_uncloned.v,$(SYNTH_DIR)/stages,$(RTL_FILES)))

# CHECKS AND REPORTS
check-placed: place
	@for sdc in $(MODE_SDCS) $(FLOW_SDC); do \
	  $(CHECK_ENV) LAYOUT_DEF=$(LAYOUT) LAYOUT_SDC=$$sdc \
	  $(call pnr_script,$(OUT)/check_placed.$$(basename $$sdc .sdc).log,scripts/check_placed.tcl) > /dev/null \
	  || { grep -E "^FAIL|check_placed" $(OUT)/check_placed.$$(basename $$sdc .sdc).log; exit 1; }; \
	  grep "^check_placed" $(OUT)/check_placed.$$(basename $$sdc .sdc).log; done
	@rm -f $(OUT)/async_samplers.log; $(CHECK_ENV) LAYOUT_DEF=$(LAYOUT) $(call pnr_script,$(OUT)/async_samplers.log,scripts/check_async_samplers.tcl) > /dev/null; \
	  status=$$?; grep -E "^(  |FAIL|async_samplers)" $(OUT)/async_samplers.log || tail -5 $(OUT)/async_samplers.log; exit $$status

check-floorplan: place
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT) $(call pnr_script,$(OUT)/check_floorplan.log,scripts/check_floorplan.tcl) > /dev/null; \
	  status=$$?; grep -E "^(ok|FAIL|  )|chains|check_floorplan" $(OUT)/check_floorplan.log; exit $$status

fanout: $(PLACE_STAGE)
	@$(CHECK_ENV) LAYOUT_DEF=$(LAYOUT) REPORT=$(OUT)/fanout.txt \
	  $(call pnr_script,$(OUT)/fanout.log,scripts/fanout.tcl) > /dev/null; \
	  status=$$?; grep -E "^fanout|over:" $(OUT)/fanout.log; exit $$status

stage-slack: place
	@for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  LAYOUT_DEF=$(LAYOUT) LAYOUT_SDC=$$sdc LAYOUT_EXTRACT=$(LAYOUT_EXTRACT) REPORT=$(OUT)/stage_slack.$$mode.txt \
	  $(call pnr_script,$(OUT)/stage_slack.$$mode.log,scripts/stage_slack.tcl) > /dev/null \
	  || { tail -5 $(OUT)/stage_slack.$$mode.log; exit 1; }; \
	  echo "$$mode: $$(grep '^stage_slack' $(OUT)/stage_slack.$$mode.log)"; done

# Outline, pins and pin order against release 1.3's abstract, and the same check on a copy with
# in_data[5] moved east by one Metal2 track (0.48 um), on which it must fail.
PIN_ABSTRACT := views/release_1.3/crepe_tip.lef
pin-compare: $(PLACE_STAGE)
	@python3 scripts/pin_compare.py --abstract $(PIN_ABSTRACT) --layout $(LAYOUT)

pin-compare-trial: $(PLACE_STAGE)
	@awk '/^ *- in_data\[5\] /{ moved = 1 } moved && /\+ (FIXED|PLACED) \(/{ $$4 = $$4 + 480; moved = 0 } { print }' $(LAYOUT) \
	  > $(OUT)/pin_trial.def
	@test "$$(diff $(LAYOUT) $(OUT)/pin_trial.def | grep -c '^>')" = 1 || { echo "pin-compare-trial: no pin moved"; exit 1; }
	@if python3 scripts/pin_compare.py --abstract $(PIN_ABSTRACT) --layout $(OUT)/pin_trial.def; then \
	  echo "pin-compare-trial: the moved pin passed"; exit 1; else echo "pin-compare-trial: fails on the moved pin, as it must"; fi

final-pin-compare: $(FINAL_STAGE)
	@$(MAKE) --no-print-directory pin-compare LAYOUT=$(FINAL_DEF)

# Setup paths from scan_en and test_mode under the flow's own constraints (TEST_PIN_SDC).
TEST_PIN_SDC ?= $(FLOW_SDC)
test-pin-paths: place
	@FUNC_SDC=$(GRADE_SDC_DIR)/func.sdc LAYOUT_DEF=$(LAYOUT) LAYOUT_SDC=$(TEST_PIN_SDC) REPORT=$(OUT)/test_pin_paths.txt \
	  $(call pnr_script,$(OUT)/test_pin_paths.log,scripts/test_pin_paths.tcl) > /dev/null \
	  || { tail -5 $(OUT)/test_pin_paths.log; exit 1; }; cat $(OUT)/test_pin_paths.txt

picture: $(PLACE_STAGE)
	@LAYOUT_DEF=$(LAYOUT) PICTURE=$(basename $(LAYOUT)).png PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(picture_exe) scripts/picture.tcl > $(OUT)/picture.log 2>&1 && echo "picture: $(basename $(LAYOUT)).png"

# REPORTS ON THE FINAL LAYOUT
FINAL_DEF := $(OUT)/final.def
FINAL_GDS := $(OUT)/final.gds
SIGNOFF_CORNERS := slow typ fast

gds-layers: $(FINAL_STAGE)
	@$${PYTHON_EXE:-python3} scripts/gds_layers.py $(FINAL_GDS)

# Latency, skew and clock-path slew in every mode at every corner.
clock-tree: $(FINAL_STAGE)
	@status=0; for corner in $(SIGNOFF_CORNERS); do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); log=$(OUT)/clock_tree.$$mode.$$corner.log; \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner LAYOUT_EXTRACT=1 \
	  REPORT=$(OUT)/clock_tree.$$mode.$$corner.txt $(call timing_script,$$log,scripts/clock_tree.tcl) > /dev/null || status=1; \
	  grep "^clock_tree" $$log || { tail -5 $$log; status=1; }; done; done; exit $$status

# Setup and hold in every mode at every corner, on wires extracted at the corner's sign-off RC,
# with the worst paths in final_slack.MODE.CORNER.paths. SLACK_SDCS picks other constraints
# without touching the layout stages' inputs.
SLACK_SDCS ?= $(MODE_SDCS)
final-slack: $(FINAL_STAGE)
	@status=0; for corner in $(SIGNOFF_CORNERS); do for sdc in $(SLACK_SDCS); do \
	  mode=$$(basename $$sdc .sdc); log=$(OUT)/final_slack$(FINAL_SLACK_TAG).$$mode.$$corner.log; \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner LAYOUT_EXTRACT=1 \
	  REPORT=$(OUT)/final_slack$(FINAL_SLACK_TAG).$$mode.$$corner.txt $(call timing_script,$$log,scripts/stage_slack.tcl) > /dev/null || status=1; \
	  grep -q '^stage_slack' $$log || { tail -5 $$log; status=1; }; echo "$$mode: $$(grep '^stage_slack' $$log)"; \
	  done; done; exit $$status

# The ECO's own worst setup and hold of each mode and corner against the final report's.
ECO_TOLERANCE_PS ?= 1
eco-agreement: final-slack
	@python3 scripts/eco_agreement.py --tolerance-ps $(ECO_TOLERANCE_PS) \
	  --eco-report $(REPORTS)/5_3_eco.rpt --final-logs $(OUT)/final_slack.MODE.CORNER.log \
	  --modes "$(basename $(notdir $(MODE_SDCS)))" --corners "$(call flow_setting,CORNERS)"

# Setup and hold into each SRAM port and out of its read data, in every mode at slow and fast.
sram-paths: $(FINAL_STAGE)
	@status=0; for corner in slow fast; do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); log=$(OUT)/sram_paths.$$mode.$$corner.log; \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner \
	  REPORT=$(OUT)/sram_paths.$$mode.$$corner.txt $(call timing_script,$$log,scripts/sram_paths.tcl) > /dev/null || status=1; \
	  grep "^sram_paths" $$log || { tail -5 $$log; status=1; }; done; done; exit $$status

# Hold buffers of the final layout, counted by the group of endpoints that they delay.
hold-buffers: $(FINAL_STAGE)
	@LAYOUT_DEF=$(FINAL_DEF) REPORT=$(OUT)/hold_buffers.txt $(call pnr_script,$(OUT)/hold_buffers.log,scripts/hold_buffers.tcl) > /dev/null \
	  || { tail -5 $(OUT)/hold_buffers.log; exit 1; }; grep "^hold_buffers" $(OUT)/hold_buffers.log

# Routing rule of every clock net of the final layout against the flow's setting for its level.
CLOCK_RULES = trunk=$(call flow_setting,CLOCK_TRUNK_RULE),spine=$(call flow_setting,CLOCK_SPINE_RULE),branch=$(call flow_setting,CLOCK_BRANCH_RULE),leaf=$(call flow_setting,CLOCK_LEAF_RULE)
clock-rules: $(FINAL_STAGE)
	@python3 scripts/clock_rules.py --def $(FINAL_DEF) --rules $(CLOCK_RULES) --out $(OUT)/clock_rules.txt

# Spare cells of the final database by cluster, their ties, area and leakage, and the farthest
# placed cell from a complete cluster; then every placed cell against the reach bar of a free
# spare of each function, which the block specification derives at 8 ns. spare-cells-trial runs
# the bar reading with the o21ai's bar below what the layout reaches, and it must fail.
SPARE_REACH_LIMIT ?= 160
SPARE_BARS ?= dff=330 nand2=170 nor2=160 inv=200 mux2=190 xor2=150 xnor2=150 ao21=200 oai21=140 buf2=250 buf8=270
spare_reading = LAYOUT_DB=$(RESULTS)/6_final.odb REPORT=$(OUT)/spare_$(1).txt SPARE_READING=$(if $(filter bars trial,$(1)),changed,released) \
  SPARE_FREE_LIMITS='$(2)' SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) $(call pnr_script,$(OUT)/spare_$(1).log,scripts/spare_cells.tcl) > /dev/null
spare-cells: $(FINAL_STAGE)
	@$(call spare_reading,cells,) || { grep -E "^FAIL|rror" $(OUT)/spare_cells.log | head -5; exit 1; }; grep "^spare_cells" $(OUT)/spare_cells.log
	@$(call spare_reading,bars,$(SPARE_BARS)) || { grep -E "^FAIL|rror" $(OUT)/spare_bars.log | head -12; exit 1; }; \
	  grep "^spare_cells" $(OUT)/spare_bars.log

spare-cells-trial: $(FINAL_STAGE)
	@if $(call spare_reading,trial,$(filter-out oai21=%,$(SPARE_BARS)) oai21=60); then \
	  echo "spare-cells-trial: a bar of 60 um for oai21 passed"; exit 1; fi; \
	  grep -q "^FAIL .*free oai21 spare" $(OUT)/spare_trial.log || { echo "spare-cells-trial: stopped without the oai21 failure"; exit 1; }; \
	  echo "spare-cells-trial: fails at an oai21 bar of 60 um, as it must:"; grep "^FAIL .*oai21" $(OUT)/spare_trial.log

final-fanout: $(FINAL_STAGE)
	@$(MAKE) --no-print-directory fanout LAYOUT=$(FINAL_DEF)

final-picture: $(FINAL_STAGE)
	@$(MAKE) --no-print-directory picture LAYOUT=$(FINAL_DEF)

# The final layout's picture with every spare cell outlined and each cluster named. Highlights
# need OpenROAD's GUI, here offscreen.
.PHONY: spare-map
spare-map: $(FINAL_STAGE)
	@rm -f $(OUT)/spare_map.png && LAYOUT_DEF=$(FINAL_DEF) PICTURE=$(OUT)/spare_map.png PICTURE_WIDTH=1600 \
	  $(picture_exe) -gui scripts/spare_map.tcl > $(OUT)/spare_map.log 2>&1 \
	  || { grep -i "error" $(OUT)/spare_map.log | head -5; exit 1; }; grep "^spare_map" $(OUT)/spare_map.log

# POWER AND IR DROP
# The workload runs on the routed netlist and its activity gives the power at every corner, on
# wires extracted at the corner's sign-off RC, and the static drop of each supply at that power.
# Each grade runs the workload at its own period, the 125 MHz grade by default and the 100 MHz
# grade by make power-corners-100.
.PHONY: power-corners power-corners-100
POWER ?= $(dir $(OUT))power
POWER_DESIGN ?= $(DESIGN_JSON)
POWER_SDC ?= $(GRADE_SDC_DIR)/func.sdc
POWER_THREADS ?= 4
POWER_ACTIVITY ?= $(POWER)/workload.saif
FINAL_NETLIST := $(OUT)/final.v
BENCH_PERIOD_NS = $(shell python3 -c "import json; print(json.load(open('$(POWER_DESIGN)'))['clocks'][0]['period_ns'])")
POWER_MODELS = $(POWER)/cells.v tb/models/sg13g2_slgcp_1.v $(addprefix $(POWER)/models/,$(notdir $(KIT_SRAM_MODELS)))

$(POWER)/cells.v: $(CELL_LIBERTY) tools/tools.mk
	@mkdir -p $(@D) && $(call cell_models,$(CELL_LIBERTY),$@)

# The kit's memory models are marked as cells, whose pins the simulator leaves out of the
# activity, so the run takes copies without the mark.
$(POWER)/models/%.v: $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/%.v
	@mkdir -p $(@D) && sed -e '/^`celldefine/d' -e '/^`endcelldefine/d' $< > $@

$(POWER_ACTIVITY): private SIM_THREADS = $(POWER_THREADS)
$(POWER_ACTIVITY): $(FINAL_NETLIST) $(POWER_MODELS) rtl/tip_pkg.sv $(BENCH_FILES) $(POWER_DESIGN) tools/tools.mk
	@rm -f $@ $@.part
	@$(call sim_netlist,$(POWER)/workload.log,crepe_tip_tb,$(SIM_DEFINES) $(POWER_MODELS) $(FINAL_NETLIST) rtl/tip_pkg.sv $(BENCH_FILES),\
	  +test=workload +period_ns=$(BENCH_PERIOD_NS) $(call sim_activity,$@.part,crepe_tip_tb.dut)) \
	  || { tail -20 $(POWER)/workload.log; exit 1; }
	@tail -n 1 $(POWER)/workload.log | grep -q "^BENCH PASS$$" && ! grep -q "BENCH FAIL" $(POWER)/workload.log \
	  || { grep -m 10 -E "BENCH FAIL|rror" $(POWER)/workload.log; exit 1; }
	@mv $@.part $@ && echo "power-corners: $$(grep "^workload:" $(POWER)/workload.log)"

power-corners: private FLOW_THREADS = $(POWER_THREADS)
power-corners: $(FINAL_STAGE) $(POWER_ACTIVITY)
	@status=0; for corner in $(SIGNOFF_CORNERS); do log=$(POWER)/power.$$corner.log; rm -f $(POWER)/power.$$corner.txt; \
	  LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(POWER_SDC) LAYOUT_CORNER=$$corner POWER_ACTIVITY=$(POWER_ACTIVITY) \
	  POWER_SCOPE=crepe_tip_tb/dut REPORT=$(POWER)/power.$$corner.txt \
	  $(call timing_script,$$log,scripts/power_corners.tcl) > /dev/null || status=1; \
	  grep "^power_corners" $$log || { tail -5 $$log; status=1; }; done; \
	  test $$status -eq 0 && python3 scripts/power_table.py --out $(POWER)/power_corners.txt --layout $(FINAL_DEF) \
	  --activity $(POWER_ACTIVITY) --corners "$(SIGNOFF_CORNERS)" $(foreach c,$(SIGNOFF_CORNERS),$(POWER)/power.$(c).txt)

power-corners-100:
	@$(MAKE) --no-print-directory power-corners POWER=build/power_100 POWER_DESIGN=design.json POWER_SDC=constraints/func.sdc

# CHIP FILL AND TIMING
# The chip's metal fill over a copy of the final layout, Metal1 to TopMetal1, drawn as grounded
# wires, timed against the bare layout in every mode at every corner, two sessions at a time.
# Fails where a slack with fill is below zero, or where fill takes more hold from an endpoint than
# the ECO's hold margin leaves.
.PHONY: fill-timing
FILL_OUT ?= $(dir $(OUT))fill
FILL_RULES ?= $(FLOW_HOME)/platforms/ihp-sg13g2/fill.json
FILL_HOLD_MARGIN ?= 0.05
fill-timing: private FLOW_THREADS = 4
fill-timing: $(FINAL_STAGE)
	@mkdir -p $(FILL_OUT) && rm -f $(FILL_OUT)/fill_timing.* && cp $(FINAL_DEF) $(FILL_OUT)/final.def
	@for corner in $(SIGNOFF_CORNERS); do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); \
	  LAYOUT_DEF=$(FILL_OUT)/final.def LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner FILL_RULES=$(FILL_RULES) \
	  REPORT=$(FILL_OUT)/fill_timing.$$mode.$$corner.txt \
	  $(call timing_script,$(FILL_OUT)/fill_timing.$$mode.$$corner.log,scripts/fill_timing.tcl) \
	  > $(FILL_OUT)/fill_timing.$$mode.$$corner.out 2>&1 & \
	  done; wait; done
	@python3 scripts/fill_summary.py $(FILL_HOLD_MARGIN) $(FILL_OUT)/fill_timing.txt \
	  $(foreach corner,$(SIGNOFF_CORNERS),$(foreach sdc,$(MODE_SDCS),$(FILL_OUT)/fill_timing.$(basename $(notdir $(sdc))).$(corner).log))

# HAND-OFF VIEWS
# GDS, abstract, netlist, each mode's SDC as sign-off reads it, and SPEF and Liberty for each
# corner. The wires are extracted at sign-off's RC corners in OpenROAD, and each corner's model is
# written in a session of its own so that no corner's delays leak into another's. The views are
# then checked against the layout. views/ holds committed copies of the abstract and the Liberty.
VIEWS ?= $(dir $(OUT))views
VIEW_CORNERS := slow typ fast
# The timing models are written under crepe_tip's 100 MHz constraints, which views-125 shows equal
# to the 125 MHz grade's, and under the derivative's own.
VIEWS_SDC = $(if $(filter crepe_tip,$(BLOCK)),constraints/func.sdc,$(GRADE_SDC_DIR)/func.sdc)
VIEWS_CHECK ?= $(dir $(OUT))views_check
views: $(FINAL_STAGE)
	@mkdir -p $(VIEWS) && cp $(FINAL_GDS) $(VIEWS)/$(BLOCK).gds
	@LAYOUT_DEF=$(FINAL_DEF) RC_BASE=$(VIEWS)/extracted RC_CORNERS="$(VIEW_CORNERS)" \
	  $(call timing_script,$(VIEWS)/extract.log,scripts/extract.tcl) > /dev/null \
	  || { tail -5 $(VIEWS)/extract.log; exit 1; }
	@for corner in $(VIEW_CORNERS); do \
	  sed 's/^\*DATE .*/*DATE ""/' $(VIEWS)/extracted.$$corner.spef > $(VIEWS)/$(BLOCK)_$$corner.spef \
	  && rm $(VIEWS)/extracted.$$corner.spef || exit 1; done
	@for corner in $(VIEW_CORNERS); do \
	  VIEWS_NAME=$(BLOCK) VIEWS_PART=model LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(VIEWS_SDC) LAYOUT_CORNER=$$corner VIEWS_DIR=$(VIEWS) \
	  $(call pnr_script,$(VIEWS)/views.$$corner.log,scripts/views.tcl) > /dev/null \
	  || { tail -5 $(VIEWS)/views.$$corner.log; exit 1; }; grep "^views:" $(VIEWS)/views.$$corner.log; done
	@VIEWS_NAME=$(BLOCK) VIEWS_PART=abstract LAYOUT_DEF=$(FINAL_DEF) VIEWS_DIR=$(VIEWS) \
	  $(call pnr_script,$(VIEWS)/views.abstract.log,scripts/views.tcl) > /dev/null \
	  || { tail -5 $(VIEWS)/views.abstract.log; exit 1; }; grep "^views:" $(VIEWS)/views.abstract.log
	@for sdc in $(MODE_SDCS); do mode=$$(basename $$sdc .sdc); \
	  VIEWS_NAME=$(BLOCK) VIEWS_PART=constraints LAYOUT_DEF=$(FINAL_DEF) VIEWS_MODE_SDC=$$sdc LAYOUT_CORNER=slow VIEWS_DIR=$(VIEWS) \
	  $(call timing_script,$(VIEWS)/views.$$mode.log,scripts/views.tcl) > /dev/null \
	  || { tail -5 $(VIEWS)/views.$$mode.log; exit 1; }; grep "^views:" $(VIEWS)/views.$$mode.log; done
	@for view in $(BLOCK).gds $(BLOCK).lef $(BLOCK).v func.sdc shift.sdc \
	  $(foreach c,$(VIEW_CORNERS),$(BLOCK)_$(c).lib $(BLOCK)_$(c).spef); do \
	  test -s $(VIEWS)/$$view || { echo "views: $$view missing"; exit 1; }; done
	@python3 scripts/check_views.py --views $(VIEWS) --layout $(FINAL_DEF) --work $(VIEWS_CHECK) --block $(BLOCK) \
	  --corners "$(VIEW_CORNERS)"

# The views under the 125 MHz grade's constraints: the timing models written again from them must
# equal the committed ones (the 100 MHz grade's), and they are checked against the layout's flat
# timing under those constraints, so that one set of views serves both grades.
VIEWS_125 ?= build/views_125
views-125: $(FINAL_STAGE)
	@test -s $(VIEWS)/crepe_tip.lef || { echo "views-125: no views in $(VIEWS) (make views)"; exit 1; }
	@rm -rf $(VIEWS_125) && mkdir -p $(VIEWS_125) && cp $(VIEWS)/crepe_tip.lef $(VIEWS)/crepe_tip_*.spef $(VIEWS_125)/
	@for corner in $(VIEW_CORNERS); do \
	  VIEWS_PART=model LAYOUT_DEF=$(FINAL_DEF) LAYOUT_SDC=$(GRADE_SDC_DIR)/func.sdc LAYOUT_CORNER=$$corner VIEWS_DIR=$(VIEWS_125) \
	  $(call pnr_script,$(VIEWS_125)/views.$$corner.log,scripts/views.tcl) > /dev/null \
	  || { tail -5 $(VIEWS_125)/views.$$corner.log; exit 1; }; \
	  grep -v 'Generated by' $(VIEWS)/crepe_tip_$$corner.lib > $(VIEWS_125)/$$corner.committed.lib; \
	  grep -v 'Generated by' $(VIEWS_125)/crepe_tip_$$corner.lib > $(VIEWS_125)/$$corner.written.lib; \
	  diff $(VIEWS_125)/$$corner.committed.lib $(VIEWS_125)/$$corner.written.lib > $(VIEWS_125)/$$corner.diff \
	  && echo "views-125: $$corner model equals the committed one" \
	  || { echo "views-125: $$corner model differs under the 125 MHz constraints ($(VIEWS_125)/$$corner.diff)"; exit 1; }; done
	@python3 scripts/check_views.py --views $(VIEWS_125) --layout $(FINAL_DEF) --work $(VIEWS_CHECK)_125 --corners "$(VIEW_CORNERS)"

# Sign-off's constraint and tap rules on the placed layout, in every mode and corner.
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(OUT)/placed.def

# The kit's whole DRC deck, its extra rules included, on the final GDS. A release of this size
# leaves the extra rules out, and on this die they run for hours, so they have a run of their own
# with a longer time-out: the configuration is the project's with only those two settings changed.
DRC_FULL := $(dir $(OUT))drc_full
# The derivative's die is 1.5 times crepe_tip's, so its time-outs are longer.
DRC_FULL_CONFIG = $(DRC_FULL)/$(notdir $(SIGNOFF_CONFIG))
DRC_PATIENCE = $(if $(filter crepe_tip,$(BLOCK)),8,12)
drc-full: $(FINAL_STAGE)
	@mkdir -p $(DRC_FULL) && { echo "patience = $(DRC_PATIENCE)"; sed -e 's/^extra_rules = false$$/extra_rules = true/' $(SIGNOFF_CONFIG); } \
	  > $(DRC_FULL_CONFIG) && grep -q "^extra_rules = true" $(DRC_FULL_CONFIG)
	signoff run $(DRC_FULL_CONFIG) --only drc --out build/signoff/drc_full$(if $(filter crepe_tip,$(BLOCK)),,_8k)

# The testbench groups of sign-off; their configuration is kept in signoff/. The five-lane tracker
# runs them again on the design with LANES = 5. It can't be an extra bench of the main
# configuration: the mutants check builds every bench around the design as its own defines give
# it, nine lanes, and a five-lane bench then fails with no mutant on.
BENCH_CHECKS ?= lock,design,bench,mutants,coverage
LANES5 := build/lanes5
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(BENCH_CHECKS) --out build/signoff/bench
	@$(MAKE) --no-print-directory signoff-lanes5

# The bench under the 100 MHz grade's configuration, with the clock at 10 ns.
bench-100:
	signoff run $(SIGNOFF_CONFIG_100) --only lock,design,bench --out build/signoff/bench_100

# The monitor run joins the five-lane runs of the simulator.
LANES5_RUNS += monitor

signoff-lanes5:
	@mkdir -p $(LANES5) && python3 scripts/lanes5_config.py $(SIGNOFF_CONFIG) $(DESIGN_JSON) $(LANES5)
	signoff run $(LANES5)/crepe_tip.toml --only design,bench,coverage,mutants --out build/signoff/lanes5

# SIGN-OFF
# Every step from the RTL to the GDS, the project's own checks on the final layout, and then the
# sign-off run of each grade on the block's layout, as a release by default: every check, nothing
# open. A check of the project's that fails is open, not failed, where signoff/pending lists it
# under its target's name (crepe_tip) or under the name after the block's (crepe_tip_8k.NAME), a
# key without a colon. SIGNOFF_FLAGS=--record renews runs/signoff.csv. make signoff runs both
# blocks, each grade in a run of its own; SIGNOFF_GRADES=125 or 100 runs one grade of crepe_tip,
# and SIGNOFF_GRADES=8k the derivative.
ifeq ($(BLOCK),crepe_tip)
SIGNOFF_PARTS = release-compare final-pin-compare gds-layers clock-tree clock-rules final-slack final-slack-100 eco-agreement sram-paths \
                final-fanout hold-buffers spare-cells spare-cells-trial power-corners power-corners-100 fill-timing xcheck \
                scan-sim xcheck-netlist views views-125 signoff-lanes5 bench-lanes5
PENDING_PREFIX =
else
SIGNOFF_PARTS = map-proof gds-layers clock-tree clock-rules final-slack eco-agreement sram-paths final-fanout hold-buffers \
                spare-cells spare-cells-trial power-corners fill-timing xcheck scan-sim xcheck-netlist views
PENDING_PREFIX = $(BLOCK).
endif
SIGNOFF_FLAGS ?= --release
SIGNOFF_GRADES ?= 125 100 8k
CREPE_TIP_GRADES = $(filter 125 100,$(SIGNOFF_GRADES))
grade_config = $(if $(filter 100,$(1)),$(SIGNOFF_CONFIG_100),$(SIGNOFF_CONFIG))
signoff:
	@failed=0; \
	  $(if $(CREPE_TIP_GRADES),$(MAKE) --no-print-directory BLOCK=crepe_tip signoff-block SIGNOFF_GRADES="$(CREPE_TIP_GRADES)" \
	    || failed=$$((failed + 1));) \
	  $(if $(filter 8k,$(SIGNOFF_GRADES)),$(MAKE) --no-print-directory BLOCK=crepe_tip_8k signoff-block SIGNOFF_GRADES=8k \
	    || failed=$$((failed + 1));) \
	  test $$failed -eq 0

signoff-block: final
	@failed=0; \
	  for part in $(SIGNOFF_PARTS); do \
	    if $(MAKE) --no-print-directory $$part; then continue; fi; \
	    if grep -q "^$(PENDING_PREFIX)$$part " signoff/pending 2>/dev/null; then echo "signoff: $(PENDING_PREFIX)$$part open, as listed"; \
	    else failed=$$((failed + 1)); echo "signoff: $(PENDING_PREFIX)$$part failed"; fi; done; \
	  $(foreach grade,$(SIGNOFF_GRADES),signoff run $(call grade_config,$(grade)) $(SIGNOFF_FLAGS) || failed=$$((failed + 1));) \
	  echo "signoff: $(BLOCK), $$failed failed"; test $$failed -eq 0

# The 100 MHz grade's setup and hold on the final layout, under its own constraints.
final-slack-100: $(FINAL_STAGE)
	@$(MAKE) --no-print-directory final-slack SLACK_SDCS="$(MODE_SDCS_100)" FINAL_SLACK_TAG=.100

# The outline's starting utilisation: the synthesized cells with scan and the macros over the core,
# 54 % by the specification.
start-utilisation: synth
	@python3 scripts/start_utilisation.py $(SYNTH_DIR)/cell_count.txt $(FLOW_CONFIG) 53.5 54.5

# The map unit's formal proof of the derivative's two-cycle reads, which the multicycle paths of
# its constraints rest on.
map-proof:
	@tb/map_proof/run_proof.sh build/map_proof

# CI: synthesis, the flow through placement, its checks, equivalence and the early sign-off.
# crepe_tip's pins are compared with release 1.3's abstract as well.
CI_FLOW_CHECKS = start-utilisation check-placed check-floorplan $(if $(filter crepe_tip,$(BLOCK)),pin-compare) equivalence early
ci-flow: place
	$(MAKE) --no-print-directory $(CI_FLOW_CHECKS)

# The derivative's bench groups, and its flow through placement with the same checks.
bench-8k:
	signoff run signoff/crepe_tip_8k.toml --only $(BENCH_CHECKS) --out build/signoff/bench_8k

ci-flow-8k:
	@$(MAKE) --no-print-directory BLOCK=crepe_tip_8k ci-flow

# The derivative's four-state reset checks of the RTL and of the placed netlist, and its scan shift.
ci-checks-8k:
	@$(MAKE) --no-print-directory BLOCK=crepe_tip_8k xcheck scan-sim xcheck-netlist

# The test command of the project: everything that CI runs, each part even if another failed.
CI_PARTS = netlist-compare flow-inputs-compare bench bench-100 bench-lanes5 ci-flow xcheck scan-sim xcheck-netlist \
           bench-8k map-proof ci-flow-8k ci-checks-8k
ci:
	@passed=0; failed=0; for part in $(CI_PARTS); do \
	  if $(MAKE) --no-print-directory $$part; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$part failed"; fi; done; \
	  echo "$$passed passed, $$failed failed"; test $$failed -eq 0

clean-flow:
	rm -rf $(OUT)

