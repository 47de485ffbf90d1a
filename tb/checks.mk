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
