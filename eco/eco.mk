# RELEASE 1.3: MONITOR MODE AS A METAL-ONLY ECO
# Release 1.2 is the frozen design. Its RTL, bench, model and scripts build the base database
# as before; the patches below make a copy of the sources with the change, and the change
# list makes the release layout from the base with spare cells and metal alone.
ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := $(sort $(wildcard rtl/*.sv model/*.sv tb/*.sv tb/*.mk tb/models/*.v tb/netlist_xcheck/* tb/mutant_proofs/* doc/*.rst)) design.json

.PHONY: eco-tree
eco-tree:
	@rm -rf $(ECO_SRC).part && mkdir -p $(ECO_SRC).part
	@tar cf - $(ECO_COPIED) | tar xf - -C $(ECO_SRC).part
	@for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC).part -p1 --quiet --no-backup-if-mismatch --forward < $$patch \
	  || { echo "eco-tree: $$patch does not apply"; exit 1; }; done
	@python3 scripts/eco_design.py $(ECO_SRC).part/design.json $(ECO_SRC) $(ECO_SRC).part/design.json
	@rm -rf $(ECO_SRC) && mv $(ECO_SRC).part $(ECO_SRC)
	@echo "eco-tree: $(ECO_SRC) with $(notdir $(ECO_PATCHES))"

# NEXT BASE SPIN
# The patched RTL through synthesis and the flow to placement, in a folder of its own, so that
# the next base-layer spin starts from a tried netlist. Its synthesis is also the netlist that
# the ECO's sign-off compares the changed layout with.
ECO_NEXT := $(ECO_DIR)/next
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_NEXT_MAKE = $(MAKE) --no-print-directory OUT=$(ECO_NEXT) RTL_FILES="$(ECO_RTL_FILES)"
ECO_SYNTH := $(ECO_NEXT)/synth/crepe_tip.v

.PHONY: eco-synth eco-place
eco-synth: eco-tree
	@$(ECO_NEXT_MAKE) synth

eco-place: eco-tree
	@$(ECO_NEXT_MAKE) place

# CHANGED LAYOUT
# Release 1.2's database, rebuilt by the frozen flow, and the change list made on it by the
# metal-only ECO stage.
ECO_LAYOUT ?= $(ECO_DIR)/layout
ECO_VARIANT ?= monitor
ECO_LAYOUT_INPUTS = $(STAMPS)/final eco/changes.txt flow/metal_eco.tcl
.PHONY: eco-layout
eco-layout:
	@$(MAKE) --no-print-directory final
	@$(call stage,eco_layout,$(ECO_LAYOUT_INPUTS),$(MAKE) --no-print-directory metal-eco METAL_ECO=$(ECO_LAYOUT) \
	  METAL_ECO_VARIANT=$(ECO_VARIANT) ECO_CHANGES=eco/changes.txt)

# REPORTS ON THE CHANGED LAYOUT
# The project's reports on the final layout, run on the changed one with their outputs in its
# folder.
ECO_RESULTS = $(abspath $(ORFS_WORK))/results/ihp-sg13g2/crepe_tip/$(ECO_VARIANT)
ECO_PART_MAKE = $(MAKE) --no-print-directory OUT=$(ECO_LAYOUT) RESULTS=$(ECO_RESULTS) FINAL_STAGE=eco-layout-ready \
                PLACE_STAGE=eco-layout-ready POWER=$(ECO_DIR)/power FILL_OUT=$(ECO_DIR)/fill VIEWS=$(ECO_DIR)/views \
                VIEWS_CHECK=$(ECO_DIR)/views_check
ECO_LAYOUT_PARTS = gds-layers clock-tree clock-rules final-slack sram-paths final-fanout hold-buffers power-corners \
                   fill-timing views final-picture
.PHONY: eco-layout-ready $(addprefix eco-,$(ECO_LAYOUT_PARTS))
eco-layout-ready:
	@for file in final.def final.v final.gds final.odb; do test -s $(ECO_LAYOUT)/$$file \
	  || { echo "no changed layout: $(ECO_LAYOUT)/$$file is missing (make eco-layout)"; exit 1; }; done

$(addprefix eco-,$(ECO_LAYOUT_PARTS)): eco-%: eco-layout
	@$(ECO_PART_MAKE) $*

include eco/scan.mk

include eco/bench.mk

# EQUIVALENCE OF THE CHANGE
# The patched RTL against the changed netlist, in function mode with the used spares kept; and
# the changed netlist, with the change's registers held at their reset values, against release
# 1.2's own, register by register. The second shows that an input that never sets MONITOR sees
# release 1.2's function.
# The netlists are the final report's, without the physical-only cells: the checker finds no
# partner for the routing's antenna diodes and stops undecided.
ECO_EQUIV_NETLIST ?= $(abspath $(ORFS_WORK))/results/ihp-sg13g2/crepe_tip/$(ECO_VARIANT)/6_final.v
# The held registers are the spare flops that the ECO stage used, and both MONITOR registers
# reset to 0.
ECO_EQUIV_WORK ?= $(ECO_DIR)/equivalence
ECO_HELD = $(ECO_EQUIV_WORK).held
.PHONY: eco-equivalence
eco-equivalence: eco-synth
	@$(MAKE) --no-print-directory eco-layout-ready
	@awk '$$2 == "dff" { print $$3, "Q=0 Q_N=1" }' $(ECO_LAYOUT)/metal_eco.rpt > $(ECO_HELD) && test -s $(ECO_HELD) \
	  || { echo "eco-equivalence: no spare flop in $(ECO_LAYOUT)/metal_eco.rpt"; exit 1; }
	@$(call equivalence_eco,$(ECO_EQUIV_WORK),$(ECO_EQUIV_NETLIST),$(RESULTS)/6_final.v,$(ECO_NEXT)/synth/stages,$(ECO_HELD),$(ECO_RTL_FILES))

# BASE LAYERS
# The rebuilt base against the digest of release 1.2's own layers outside the metal stack, taken
# once from the clean-clone release run, and the changed layout against the rebuilt base.
KIT_LAYERS_FILE = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
.PHONY: eco-base-digest eco-base-layers
eco-base-digest: final
	@$${PYTHON_EXE:-python3} scripts/base_digest.py check $(OUT)/final.gds $(KIT_LAYERS_FILE) eco/base_digest.txt \
	  > $(OUT)/base_digest.txt; status=$$?; grep -E "^(FAIL|base_digest)" $(OUT)/base_digest.txt; exit $$status

eco-base-layers: eco-layout
	@$(MAKE) --no-print-directory base-layers METAL_ECO=$(ECO_LAYOUT)

# NEXT BASE SPIN IN CI
# Synthesis of the patched RTL and the flow to placement, with the placed checks, the
# equivalence run and the early sign-off on the ECO's configuration.
.PHONY: eco-ci-flow
eco-ci-flow: eco-tree
	@$(ECO_NEXT_MAKE) SIGNOFF_CONFIG=$(ECO_CONFIG) ci-flow

# SIGN-OFF OF RELEASE 1.3
# The frozen design is rebuilt to its final layout, the change is made on it, and the project's
# checks and sign-off run on the changed layout with the ECO's configuration. The ECO timer's
# agreement is left out: the metal-only stage repairs nothing, and the changed layout's slack is
# read by final-slack.
ECO_SIGNOFF_PARTS = eco-base-digest eco-base-layers eco-equivalence eco-scan-sim eco-spare-cells \
                    $(addprefix eco-,$(ECO_LAYOUT_PARTS)) eco-paths eco-xcheck eco-xcheck-netlist eco-identity-bench \
                    eco-identity-netlist eco-lanes5 eco-bench-lanes5
.PHONY: eco-xcheck-netlist eco-identity-netlist eco-signoff-run

# The identity runs again on the changed layout's netlist.
eco-identity-netlist: eco-layout
	@$(MAKE) --no-print-directory eco-identity-bench NETLIST=$(ECO_LAYOUT)/final.v ECO_IDENTITY=$(ECO_DIR)/identity_layout
eco-xcheck-netlist: eco-layout
	@$(MAKE) --no-print-directory xcheck-netlist NETLIST=$(ECO_LAYOUT)/final.v NETSIM=$(ECO_DIR)/netsim_xcheck

eco-signoff-run: eco-layout eco-synth
	@failed=0; \
	  for part in $(ECO_SIGNOFF_PARTS); do \
	    if $(MAKE) --no-print-directory $$part; then continue; fi; \
	    if grep -q "^$$part " signoff/pending 2>/dev/null; then echo "signoff: $$part open, as listed"; \
	    else failed=$$((failed + 1)); echo "signoff: $$part failed"; fi; done; \
	  signoff run $(ECO_CONFIG) $(SIGNOFF_FLAGS) || failed=$$((failed + 1)); \
	  echo "signoff: $$failed failed"; test $$failed -eq 0

signoff: eco-signoff-run

# BAD CHANGES
# Each trial makes a changed layout from the release's change list with one fault, and the check
# that must find it has to fail: eco-equivalence with one gate input on the wrong net (the phase
# start's AND-OR takes complete_q where it takes frame_update), and eco-scan-sim with one splice
# missing (the pending MONITOR flop's Q doesn't reach the next flop's SCD).
ECO_TRIALS := $(ECO_DIR)/trials
.PHONY: eco-trials
eco-trials: eco-layout
	@mkdir -p $(ECO_TRIALS)
	@sed 's/^connect phase_start B1 _00795_$$/connect phase_start B1 u_ingress.complete_q/' eco/changes.txt > $(ECO_TRIALS)/gate.txt
	@sed '/^connect u_config.frame_emissivity.*SCD u_config.pending_monitor$$/d' eco/changes.txt > $(ECO_TRIALS)/splice.txt
	@for trial in gate splice; do \
	  test "$$(diff eco/changes.txt $(ECO_TRIALS)/$$trial.txt | grep -c '^<')" = 1 \
	    || { echo "eco-trials: the $$trial fault is not one line of eco/changes.txt"; exit 1; }; \
	  $(MAKE) --no-print-directory metal-eco METAL_ECO=$(ECO_TRIALS)/$$trial METAL_ECO_VARIANT=trial_$$trial \
	    ECO_CHANGES=$(ECO_TRIALS)/$$trial.txt > $(ECO_TRIALS)/$$trial.layout.log 2>&1 \
	    || { echo "eco-trials: no layout for the $$trial trial"; tail -5 $(ECO_TRIALS)/$$trial.layout.log; exit 1; }; done
	@status=0; \
	  if $(MAKE) --no-print-directory eco-equivalence ECO_LAYOUT=$(ECO_TRIALS)/gate ECO_VARIANT=trial_gate \
	     ECO_EQUIV_WORK=$(ECO_TRIALS)/gate_equivalence > $(ECO_TRIALS)/gate.check.log 2>&1; then \
	    echo "eco-trials: eco-equivalence passed the wrong gate"; status=1; \
	  else echo "eco-trials: eco-equivalence fails on the wrong gate, as it must:"; grep "Verdict" $(ECO_TRIALS)/gate.check.log; fi; \
	  if $(MAKE) --no-print-directory eco-scan-sim NETLIST=$(ECO_TRIALS)/splice/final.v > $(ECO_TRIALS)/splice.check.log 2>&1; then \
	    echo "eco-trials: eco-scan-sim passed the missing splice"; status=1; \
	  else echo "eco-trials: eco-scan-sim fails on the missing splice, as it must:"; grep "FAIL" $(ECO_TRIALS)/splice.check.log | head -4; fi; \
	  exit $$status

# The kit's whole DRC deck on the changed GDS, as drc-full runs it on the frozen design's, on a
# copy of the layout taken when the run starts.
ECO_DRC_FULL := $(ECO_DIR)/drc_full
.PHONY: eco-drc-full
eco-drc-full: eco-layout
	@rm -rf $(ECO_DRC_FULL) && mkdir -p $(ECO_DRC_FULL) && cp $(ECO_LAYOUT)/final.gds $(ECO_LAYOUT)/final.def $(ECO_DRC_FULL)/
	@{ echo "patience = 8"; sed -e 's/^extra_rules = false$$/extra_rules = true/' \
	  -e 's|^def = "$(ECO_LAYOUT)/final.def"$$|def = "$(ECO_DRC_FULL)/final.def"|' \
	  -e 's|^gds = "$(ECO_LAYOUT)/final.gds"$$|gds = "$(ECO_DRC_FULL)/final.gds"|' $(ECO_CONFIG); } > $(ECO_DRC_FULL)/crepe_tip.toml
	@grep -q "^extra_rules = true" $(ECO_DRC_FULL)/crepe_tip.toml && grep -q '^gds = "$(ECO_DRC_FULL)/final.gds"' $(ECO_DRC_FULL)/crepe_tip.toml
	@md5sum $(ECO_DRC_FULL)/final.gds
	signoff run $(ECO_DRC_FULL)/crepe_tip.toml --only drc --out build/signoff/eco_drc_full

# Slack through the spare cells that the change uses, in every mode at slow and fast.
.PHONY: eco-paths
eco-paths: eco-layout
	@status=0; for corner in slow fast; do for sdc in $(MODE_SDCS); do \
	  mode=$$(basename $$sdc .sdc); log=$(ECO_LAYOUT)/eco_paths.$$mode.$$corner.log; \
	  LAYOUT_DEF=$(ECO_LAYOUT)/final.def LAYOUT_SDC=$$sdc LAYOUT_CORNER=$$corner ECO_REPORT=$(ECO_LAYOUT)/metal_eco.rpt \
	  REPORT=$(ECO_LAYOUT)/eco_paths.$$mode.$$corner.txt $(call timing_script,$$log,scripts/eco_paths.tcl) > /dev/null || status=1; \
	  grep "^eco_paths" $$log || { tail -5 $$log; status=1; }; done; done; exit $$status

# The changed layout's picture with the used spares and the nets routed again highlighted.
.PHONY: eco-map
eco-map: eco-layout
	@rm -f $(ECO_LAYOUT)/eco_map.png && LAYOUT_DEF=$(ECO_LAYOUT)/final.def ECO_REPORT=$(ECO_LAYOUT)/metal_eco.rpt \
	  PICTURE=$(ECO_LAYOUT)/eco_map.png PICTURE_WIDTH=1600 \
	  $(picture_exe) -gui scripts/eco_map.tcl > $(ECO_LAYOUT)/eco_map.log 2>&1 \
	  || { grep -i "error" $(ECO_LAYOUT)/eco_map.log | head -5; exit 1; }; grep "^eco_map" $(ECO_LAYOUT)/eco_map.log
