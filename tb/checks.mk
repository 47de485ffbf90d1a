# Simulation checks of the project's own, beside sign-off's bench.
# The block's own memories (SIM_SRAMS) and its define (SIM_DEFINES) come with BLOCK.
SIM_SRAMS ?= RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
             RM_IHPSG13_2P_256x16_c2_bm_bist
KIT_SRAM_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $(addsuffix .v,$(SIM_SRAMS)))
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['files']))")

.PHONY: xcheck

# Four-state reset check of the RTL: every output is known once reset has acted.
XCHECK = $(dir $(OUT))xcheck
xcheck:
	@mkdir -p $(XCHECK)
	@$(call sim_four_state,$(XCHECK)/rtl.log,reset_xcheck_tb,$(SIM_DEFINES) tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS) $(DESIGN_FILES) tb/reset_xcheck_tb.sv) \
	  || { tail -20 $(XCHECK)/rtl.log; exit 1; }
	@grep -q "^XCHECK PASS" $(XCHECK)/rtl.log && ! grep -q "XCHECK FAIL" $(XCHECK)/rtl.log \
	  || { grep XCHECK $(XCHECK)/rtl.log | head; exit 1; }
	@echo "xcheck: RTL outputs known after reset"

# NETLIST CHECKS
# NETLIST is the synthesized netlist elsewhere. Here it is the latest netlist that the flow
# wrote, unless given on the command line.
FLOW_NETLISTS = $(addprefix $(OUT)/,final.v routed.v cts.v placed.v)
scan-sim xcheck-netlist: NETLIST = $(firstword $(shell ls -t $(FLOW_NETLISTS) 2>/dev/null))
NETSIM = $(dir $(OUT))netsim
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
NETLIST_MODELS = $(NETSIM)/cells.v tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS)
STITCH_LOG = $(subst /results/,/logs/,$(RESULTS))/3_1_place_gp_skip_io.log
SCAN_SEED ?= 1

need_netlist = test -n "$(NETLIST)" && test -f "$(NETLIST)" \
  || { echo "no netlist at '$(NETLIST)': make place writes $(OUT)/placed.v"; exit 1; }

.PHONY: scan-sim xcheck-netlist

$(NETSIM)/cells.v: $(CELL_LIBERTY) tools/tools.mk
	@mkdir -p $(NETSIM)
	@$(call cell_models,$(CELL_LIBERTY),$@)

# Scan shift: a random pattern through every chain, due at scan_out after exactly the chain's
# length, which the stitcher reported.
scan-sim: $(NETSIM)/cells.v
	@$(need_netlist)
	@python3 scripts/scan_lengths.py $(STITCH_LOG) $(NETLIST) $(call flow_setting,SCAN_CHAINS) $(NETSIM)/chains.txt
	@$(call sim_netlist,$(NETSIM)/scan.log,scan_shift_tb,$(SIM_DEFINES) $(NETLIST_MODELS) $(NETLIST) tb/scan_shift_tb.sv,\
	  +chains=$(NETSIM)/chains.txt +seed=$(SCAN_SEED)) || { tail -20 $(NETSIM)/scan.log; exit 1; }
	@grep "^SCAN chain" $(NETSIM)/scan.log
	@grep -q "^SCAN PASS" $(NETSIM)/scan.log && ! grep -q "SCAN FAIL" $(NETSIM)/scan.log \
	  || { grep "SCAN FAIL" $(NETSIM)/scan.log | head -20; exit 1; }
	@echo "scan-sim: every chain of $(NETLIST) shifts"

# Four-state reset check of a netlist, with the RTL's testbench.
xcheck-netlist: $(NETSIM)/cells.v
	@$(need_netlist)
	@sed 's/^module $(BLOCK)\b/module $(BLOCK)_netlist/' $(NETLIST) > $(NETSIM)/xcheck_netlist.v
	@$(call sim_netlist,$(NETSIM)/xcheck.log,reset_xcheck_tb,$(SIM_DEFINES) $(NETLIST_MODELS) $(NETSIM)/xcheck_netlist.v \
	  tb/netlist_xcheck/crepe_tip.sv tb/reset_xcheck_tb.sv) || { tail -20 $(NETSIM)/xcheck.log; exit 1; }
	@grep -q "^XCHECK PASS" $(NETSIM)/xcheck.log && ! grep -q "XCHECK FAIL" $(NETSIM)/xcheck.log \
	  || { grep XCHECK $(NETSIM)/xcheck.log | head; exit 1; }
	@echo "xcheck-netlist: outputs of $(NETLIST) known after reset"

# LANES = 5
# The five-lane tracker is picked by a define in the first file. Sign-off's mutants check builds
# every bench around its nine-lane mutated design, so this bench runs here instead of in its
# [[extra_bench]] list.
BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(DESIGN_JSON)'))['bench']['files']))")
LANES5_DIR ?= build/bench5
LANES5_RUNS = tracker workload frames random
LANES5_SEED = 3

.PHONY: bench-lanes5

bench-lanes5:
	@mkdir -p $(LANES5_DIR)
	@failed=0; for run in $(LANES5_RUNS); do \
	  log=$(LANES5_DIR)/$$run.log; status=0; \
	  $(call sim_four_state,$$log,crepe_tip_tb,tb/tip_lanes5.sv tb/models/sg13g2_slgcp_1.v \
	    $(KIT_SRAM_MODELS) $(DESIGN_FILES) $(BENCH_FILES) +test=$$run +seed=$(LANES5_SEED)) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-lanes5: $$run passed"; \
	  else \
	    failed=1; echo "bench-lanes5: $$run failed (exit $$status)"; grep -E "MISMATCH|CHECK FAIL" $$log | head -5; \
	  fi; \
	done; test $$failed -eq 0
