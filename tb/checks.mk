# Simulation checks of the project's own, beside sign-off's bench.
KIT_SRAM_MODELS := $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/, \
  RM_IHPSG13_1P_core_behavioral_bm_bist.v RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  RM_IHPSG13_1P_1024x64_c2_bm_bist.v RM_IHPSG13_1P_256x32_c2_bm_bist.v \
  RM_IHPSG13_2P_256x32_c2_bm_bist.v RM_IHPSG13_2P_256x16_c2_bm_bist.v)
DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: xcheck

# Four-state reset check of the RTL: every output is known once reset has acted.
xcheck:
	@mkdir -p build/xcheck
	@$(call sim_four_state,build/xcheck/rtl.log,reset_xcheck_tb,tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS) $(DESIGN_FILES) tb/reset_xcheck_tb.sv) \
	  || { tail -20 build/xcheck/rtl.log; exit 1; }
	@grep -q "^XCHECK PASS" build/xcheck/rtl.log && ! grep -q "XCHECK FAIL" build/xcheck/rtl.log \
	  || { grep XCHECK build/xcheck/rtl.log | head; exit 1; }
	@echo "xcheck: RTL outputs known after reset"

# NETLIST CHECKS
# NETLIST is the synthesized netlist elsewhere. Here it is the latest netlist that the flow
# wrote, unless given on the command line.
FLOW_NETLISTS := $(addprefix build/flow/,final.v routed.v cts.v placed.v)
scan-sim xcheck-netlist: NETLIST = $(firstword $(shell ls -t $(FLOW_NETLISTS) 2>/dev/null))
NETSIM := build/netsim
CELL_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
NETLIST_MODELS = $(NETSIM)/cells.v tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS)
STITCH_LOG = $(subst /results/,/logs/,$(RESULTS))/3_1_place_gp_skip_io.log
SCAN_SEED ?= 1

need_netlist = test -n "$(NETLIST)" && test -f "$(NETLIST)" \
  || { echo "no netlist at '$(NETLIST)': make place writes build/flow/placed.v"; exit 1; }

.PHONY: scan-sim xcheck-netlist

$(NETSIM)/cells.v: $(CELL_LIBERTY) tools/tools.mk
	@mkdir -p $(NETSIM)
	@$(call cell_models,$(CELL_LIBERTY),$@)

# Scan shift: a random pattern through every chain, due at scan_out after exactly the chain's
# length, which the stitcher reported.
scan-sim: $(NETSIM)/cells.v
	@$(need_netlist)
	@python3 scripts/scan_lengths.py $(STITCH_LOG) $(NETLIST) $(call flow_setting,SCAN_CHAINS) $(NETSIM)/chains.txt
	@$(call sim_netlist,$(NETSIM)/scan.log,scan_shift_tb,$(NETLIST_MODELS) $(NETLIST) tb/scan_shift_tb.sv,\
	  +chains=$(NETSIM)/chains.txt +seed=$(SCAN_SEED)) || { tail -20 $(NETSIM)/scan.log; exit 1; }
	@grep "^SCAN chain" $(NETSIM)/scan.log
	@grep -q "^SCAN PASS" $(NETSIM)/scan.log && ! grep -q "SCAN FAIL" $(NETSIM)/scan.log \
	  || { grep "SCAN FAIL" $(NETSIM)/scan.log | head -20; exit 1; }
	@echo "scan-sim: every chain of $(NETLIST) shifts"

# Four-state reset check of a netlist, with the RTL's testbench.
xcheck-netlist: $(NETSIM)/cells.v
	@$(need_netlist)
	@sed 's/^module crepe_tip\b/module crepe_tip_netlist/' $(NETLIST) > $(NETSIM)/xcheck_netlist.v
	@$(call sim_netlist,$(NETSIM)/xcheck.log,reset_xcheck_tb,$(NETLIST_MODELS) $(NETSIM)/xcheck_netlist.v \
	  tb/netlist_xcheck/crepe_tip.sv tb/reset_xcheck_tb.sv) || { tail -20 $(NETSIM)/xcheck.log; exit 1; }
	@grep -q "^XCHECK PASS" $(NETSIM)/xcheck.log && ! grep -q "XCHECK FAIL" $(NETSIM)/xcheck.log \
	  || { grep XCHECK $(NETSIM)/xcheck.log | head; exit 1; }
	@echo "xcheck-netlist: outputs of $(NETLIST) known after reset"
