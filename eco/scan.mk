# SCAN CHECK OF A CHANGED NETLIST
# The chains are traced in the netlist from scan_out back to scan_in, spare flops included, held to
# the lengths that the change list states, and then shifted as scan-sim shifts the frozen design.
# The Makefile's NETLIST is the synthesized netlist and its ECO_CHANGES the trial list, so the
# defaults here are set for the target alone. Both can still be given on the command line.
ECO_NETSIM := $(ECO_DIR)/netsim
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_NETSIM_MODELS = $(ECO_NETSIM)/cells.v tb/models/sg13g2_slgcp_1.v $(KIT_SRAM_MODELS)
SCAN_LIBERTIES = $(CELL_LIBERTY) '$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_*_typ_1p20V_25C.lib'

# Release 1.2 has no change list. SCAN_LENGTHS=stitcher holds its chains to the stitcher's figures
# instead, and a list such as SCAN_LENGTHS=442,447,... to any others.
SCAN_LENGTHS ?=
stitched_lengths = $(shell sed -n 's/^scan: chains of \(.*\) flops *$$/\1/p' $(STITCH_LOG) | tail -n 1 | tr -d ' ')
scan_stated = $(if $(SCAN_LENGTHS),--lengths $(if $(filter stitcher,$(SCAN_LENGTHS)),$(stitched_lengths),$(SCAN_LENGTHS)),--changes $(ECO_CHANGES))

.PHONY: eco-scan-sim eco-scan-trial eco-spare-cells

$(ECO_NETSIM)/cells.v: $(CELL_LIBERTY) tools/tools.mk
	@mkdir -p $(ECO_NETSIM)
	@$(call cell_models,$(CELL_LIBERTY),$@)

eco-scan-sim: NETLIST = $(ECO_LAYOUT)/final.v
eco-scan-sim: ECO_CHANGES = eco/changes.txt
eco-scan-sim: $(ECO_NETSIM)/cells.v
	@rm -f $(ECO_NETSIM)/chains.txt $(ECO_NETSIM)/scan.log
	@python3 scripts/scan_trace.py --netlist $(NETLIST) --liberty $(SCAN_LIBERTIES) $(scan_stated) --out $(ECO_NETSIM)/chains.txt
	@$(call sim_netlist,$(ECO_NETSIM)/scan.log,scan_shift_tb,$(ECO_NETSIM_MODELS) $(NETLIST) tb/scan_shift_tb.sv,\
	  +chains=$(ECO_NETSIM)/chains.txt +seed=$(SCAN_SEED)) || { tail -20 $(ECO_NETSIM)/scan.log; exit 1; }
	@grep "^SCAN chain" $(ECO_NETSIM)/scan.log
	@grep -q "^SCAN PASS" $(ECO_NETSIM)/scan.log && ! grep -q "SCAN FAIL" $(ECO_NETSIM)/scan.log \
	  || { grep "SCAN FAIL" $(ECO_NETSIM)/scan.log | head -20; exit 1; }
	@echo "eco-scan-sim: every chain of $(NETLIST) shifts"

# BAD INPUTS
# Each must make eco-scan-sim fail. The netlist is release 1.2's with one splice skipped: in
# chain 3, u_map.u_bank3.data_q[59] takes its SCD from the net that feeds u_map.u_bank3.data_q[57]
# (load_slew7152 buffers the Q of data_q[57] into data_q[59]), so data_q[57] leaves the chain.
# The change list is the trial list with the stitcher's lengths, chain 5 one short.
SCAN_TRIAL_BASE ?= $(OUT)/final.v
SCAN_TRIAL = $(ECO_NETSIM)/trial
eco-scan-trial: $(ECO_NETSIM)/cells.v
	@mkdir -p $(SCAN_TRIAL)
	@sed 's/\.SCD(net7152)/.SCD(\\u_map.u_bank3.data_q[56] )/' $(SCAN_TRIAL_BASE) > $(SCAN_TRIAL)/skipped_splice.v
	@test "$$(diff $(SCAN_TRIAL_BASE) $(SCAN_TRIAL)/skipped_splice.v | grep -c '^>')" = 1 \
	  || { echo "eco-scan-trial: the splice of net7152 is not in $(SCAN_TRIAL_BASE)"; exit 1; }
	@lengths="$(stitched_lengths)"; test -n "$$lengths" || { echo "eco-scan-trial: no lengths in $(STITCH_LOG)"; exit 1; }; \
	  { cat flow/eco_trial.txt; echo "# release 1.2's chains, chain 5 one short"; \
	    echo "$$lengths" | tr ',' '\n' | awk '{ print "chain", NR - 1, NR == 6 ? $$1 - 1 : $$1 }'; } > $(SCAN_TRIAL)/wrong_length.txt
	@status=0; \
	  for trial in "skipped_splice NETLIST=$(SCAN_TRIAL)/skipped_splice.v SCAN_LENGTHS=stitcher" \
	               "wrong_length NETLIST=$(SCAN_TRIAL_BASE) ECO_CHANGES=$(SCAN_TRIAL)/wrong_length.txt"; do \
	    set -- $$trial; name=$$1; shift; \
	    if $(MAKE) --no-print-directory eco-scan-sim "$$@" > $(SCAN_TRIAL)/$$name.log 2>&1; then \
	      echo "eco-scan-trial: $$name passed, the check missed it"; status=1; \
	    elif grep -q "^FAIL" $(SCAN_TRIAL)/$$name.log; then \
	      echo "eco-scan-trial: $$name fails as it must:"; grep "^FAIL" $(SCAN_TRIAL)/$$name.log | sed 's/^/  /'; \
	    else echo "eco-scan-trial: $$name stopped without a FAIL line"; tail -5 $(SCAN_TRIAL)/$$name.log; status=1; fi; \
	  done; exit $$status

# SPARE CELLS OF A CHANGED LAYOUT
# Every placed cell within its function's bar (um) of a free spare of each function, and the used
# spares' inputs. The block specification derives the bars (section Floorplan).
ECO_LAYOUT_DB ?= $(ECO_LAYOUT)/final.odb
ECO_SPARE_REPORT ?= $(ECO_LAYOUT)/spare_cells.txt
SPARE_FREE_LIMITS ?= dff=450 nand2=240 nor2=220 inv=280 mux2=280 xor2=210 xnor2=210 ao21=290 oai21=200 buf2=350 buf8=380
eco-spare-cells: private FLOW_THREADS = 4
eco-spare-cells:
	@test -f $(ECO_LAYOUT_DB) || { echo "eco-spare-cells: no database at $(ECO_LAYOUT_DB)"; exit 1; }
	@mkdir -p $(dir $(ECO_SPARE_REPORT))
	@LAYOUT_DB=$(ECO_LAYOUT_DB) REPORT=$(ECO_SPARE_REPORT) SPARE_READING=changed SPARE_FREE_LIMITS='$(SPARE_FREE_LIMITS)' \
	  SPARE_REACH_LIMIT=$(SPARE_REACH_LIMIT) $(call pnr_script,$(basename $(ECO_SPARE_REPORT)).log,scripts/spare_cells.tcl) > /dev/null \
	  || { grep -E "^FAIL|rror" $(basename $(ECO_SPARE_REPORT)).log | head -10; exit 1; }
	@grep "^spare_cells" $(basename $(ECO_SPARE_REPORT)).log
