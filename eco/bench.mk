# RELEASE 1.3 BENCH
# Sign-off's bench groups, the five-lane runs, the reset check and the identity runs, all on the
# patched copy.
ECO_CONFIG := eco/crepe_tip.toml
ECO_DESIGN := $(ECO_SRC)/design.json
ECO_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['files']))")
ECO_BENCH_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_DESIGN)'))['bench']['files']))")
ECO_RTL_MODELS = $(ECO_SRC)/tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS)
ECO_SIGNOFF_JOBS ?= 4

.PHONY: eco-bench eco-lanes5 eco-bench-lanes5 eco-xcheck eco-identity-bench

eco-bench: eco-tree
	signoff run $(ECO_CONFIG) --only design,bench,mutants,coverage -j $(ECO_SIGNOFF_JOBS) --out build/signoff/eco_bench

# The design description of the copy with the define that picks LANES = 5.
ECO_LANES5 := $(ECO_DIR)/lanes5
eco-lanes5: eco-tree
	@mkdir -p $(ECO_LANES5) && python3 scripts/lanes5_config.py $(ECO_CONFIG) $(ECO_DESIGN) $(ECO_LANES5)
	signoff run $(ECO_LANES5)/crepe_tip.toml --only design,bench,mutants,coverage -j $(ECO_SIGNOFF_JOBS) \
	  --out build/signoff/eco_lanes5

# The patched bench at LANES = 5 in the simulator, as bench-lanes5 runs the frozen one.
ECO_BENCH5 := $(ECO_DIR)/bench5
ECO_LANES5_RUNS = tracker workload frames random monitor
eco-bench-lanes5: eco-tree
	@mkdir -p $(ECO_BENCH5)
	@failed=0; for run in $(ECO_LANES5_RUNS); do \
	  log=$(ECO_BENCH5)/$$run.log; status=0; \
	  $(call sim_four_state,$$log,crepe_tip_tb,$(ECO_SRC)/tb/tip_lanes5.sv $(ECO_RTL_MODELS) \
	    $(ECO_DESIGN_FILES) $(ECO_BENCH_FILES) +test=$$run +seed=$(LANES5_SEED)) || status=$$?; \
	  if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then \
	    echo "eco-bench-lanes5: $$(grep "^$$run:" $$log)"; \
	  else \
	    failed=1; echo "eco-bench-lanes5: $$run failed (exit $$status)"; grep -E "MISMATCH|CHECK FAIL" $$log | head -5; \
	  fi; \
	done; test $$failed -eq 0

eco-xcheck: eco-tree
	@mkdir -p $(ECO_DIR)/xcheck
	@$(call sim_four_state,$(ECO_DIR)/xcheck/rtl.log,reset_xcheck_tb,$(ECO_RTL_MODELS) $(ECO_DESIGN_FILES) \
	  $(ECO_SRC)/tb/reset_xcheck_tb.sv) || { tail -20 $(ECO_DIR)/xcheck/rtl.log; exit 1; }
	@grep -q "^XCHECK PASS" $(ECO_DIR)/xcheck/rtl.log && ! grep -q "XCHECK FAIL" $(ECO_DIR)/xcheck/rtl.log \
	  || { grep XCHECK $(ECO_DIR)/xcheck/rtl.log | head; exit 1; }
	@echo "eco-xcheck: patched RTL outputs known after reset"

# IDENTITY WITH RELEASE 1.2
# Release 1.2's bench and model run every directed case against the patched design, and the
# patched bench runs its random case with +monitor_off, which clears bit 1 of every CONTROL
# write, against release 1.2's model. Each run is wrapped by control_watch_tb, which decodes the
# input words with a copy of the release 1.3 model under another package name and fails the run
# if any CONTROL write sets MONITOR. The frozen random run writes MONITOR, so it is not among them.
# NETLIST=FILE runs a netlist with the cell models instead of the patched RTL, for the changed
# layout's build/eco/layout/final.v.
ECO_IDENTITY := $(ECO_DIR)/identity
ECO_IDENTITY_RUNS = workload wide tall config frames reset arith tracker
ECO_IDENTITY_SEEDS = 1 2
ECO_IDENTITY_WATCH = $(ECO_IDENTITY)/control_model_pkg.sv $(ECO_SRC)/tb/control_watch.sv
ECO_FROZEN_BENCH = $(BENCH_FILES)
ECO_MASKED_BENCH = model/tip_model_pkg.sv $(filter-out %/tip_model_pkg.sv,$(ECO_BENCH_FILES))
ECO_NETLIST_MODELS = $(ECO_IDENTITY)/cells.v $(ECO_RTL_MODELS)

# $(call eco_identity_sim,LOG,BENCH,PLUSARGS)
eco_identity_sim = $(if $(NETLIST),\
  $(call sim_netlist,$(1),control_watch_tb,$(ECO_NETLIST_MODELS) $(NETLIST) $(ECO_SRC)/rtl/tip_pkg.sv $(2) $(ECO_IDENTITY_WATCH),$(3)),\
  $(call sim_four_state,$(1),control_watch_tb,$(ECO_RTL_MODELS) $(ECO_DESIGN_FILES) $(2) $(ECO_IDENTITY_WATCH) $(3)))

# $(call eco_identity_check,LOG,NAME): a run passes with BENCH PASS and CONTROL WATCH PASS alone.
eco_identity_check = if [ $$status -eq 0 ] && grep -q "^BENCH PASS" $(1) && ! grep -q "BENCH FAIL" $(1) \
  && grep -q "^CONTROL WATCH PASS" $(1) && ! grep -q "CONTROL WATCH FAIL" $(1); then \
  echo "eco-identity-bench: $(2) passed, $$(sed -n 's/^control watch: //p' $(1))"; \
  else failed=1; echo "eco-identity-bench: $(2) failed (exit $$status)"; \
  grep -E "MISMATCH|CHECK FAIL|control watch" $(1) | head -5; fi

eco-identity-bench: NETLIST =
eco-identity-bench: eco-tree
	@mkdir -p $(ECO_IDENTITY)
	@sed 's/\btip_model_pkg\b/control_model_pkg/g' $(ECO_SRC)/model/tip_model_pkg.sv > $(ECO_IDENTITY)/control_model_pkg.sv
	@grep -q "^package control_model_pkg;" $(ECO_IDENTITY)/control_model_pkg.sv
	$(if $(NETLIST),@test -f $(NETLIST) || { echo "eco-identity-bench: no netlist at $(NETLIST)"; exit 1; })
	$(if $(NETLIST),@$(call cell_models,$(CELL_LIBERTY),$(ECO_IDENTITY)/cells.v))
	@echo "eco-identity-bench: design $(or $(NETLIST),the patched RTL)"
	@failed=0; for run in $(ECO_IDENTITY_RUNS); do \
	  log=$(ECO_IDENTITY)/frozen_$$run.log; status=0; \
	  $(call eco_identity_sim,$$log,$(ECO_FROZEN_BENCH),+test=$$run) || status=$$?; \
	  $(call eco_identity_check,$$log,release 1.2 bench $$run); \
	done; \
	for seed in $(ECO_IDENTITY_SEEDS); do \
	  log=$(ECO_IDENTITY)/masked_random_$$seed.log; status=0; \
	  $(call eco_identity_sim,$$log,$(ECO_MASKED_BENCH),+test=random +seed=$$seed +monitor_off) || status=$$?; \
	  $(call eco_identity_check,$$log,random seed $$seed with +monitor_off); \
	done; test $$failed -eq 0
