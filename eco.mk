# Release 1.3: POLARITY as a functional ECO on the top's release 1.2 layout

# The patched sources are a copy under build/, so that the frozen RTL, model and testbench build
# release 1.2 unchanged
ECO := build/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCE)/rtl/%,$(RTL))
ECO_DIR := $(BUILD)/cartmel_ofe_eco
ECO_STAGE := 10_polarity

# The ECO's new and changed nets are routed on the lower layers, away from the clock trunks on M6
# and M7, whose coupling to the new wires would otherwise move the arrival at the block's worst
# flat path, which has less than 2 ps to spare
ECO_SIGNAL_LAYERS := M2-M4

.PHONY: eco-source eco-synth eco-layout

# Copy the sources and apply the patches in order
$(eval $(call stamp,$(ECO)/source.stamp,$(RTL) $(wildcard model/*.sv) tb/cartmel_ofe_tb.sv design.json $(ECO_PATCHES) scripts/eco_design.py))
$(ECO)/design.json: $(ECO)/source.stamp
	@echo "eco: patched sources in $(ECO_SOURCE)"
	@rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	@cp -r rtl model tb design.json $(ECO_SOURCE)/
	@for patch in $(ECO_PATCHES); do \
	  patch -p1 -s -d $(ECO_SOURCE) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/eco_design.py --design $(ECO_SOURCE)/design.json --source $(ECO_SOURCE) --out $@

eco-source: $(ECO)/design.json

$(ECO_RTL) $(ECO_SOURCE)/model/ofe_model_pkg.sv $(ECO_SOURCE)/tb/cartmel_ofe_tb.sv: $(ECO)/design.json ;

# Synthesize the patched top with the script of every level
$(eval $(call stamp,$(ECO_DIR)/synth.stamp,$(ECO_RTL) $(call SDC_FUNC,cartmel_ofe) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk $(PARTITION_BUDGET_LIBS_SS),$(SYNTH_EFFORT)))
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp
	@echo "synthesis: cartmel_ofe with the ECO"
	@rm -rf $(ECO_DIR)/synth && mkdir -p $(ECO_DIR)/synth
	@SYNTH_TOP=cartmel_ofe SYNTH_OUT=$(ECO_DIR)/synth SYNTH_LIBS="$(cartmel_ofe_LIBS)" SYNTH_RTL="$(ECO_RTL)" \
	SYNTH_SDC=$(call SDC_FUNC,cartmel_ofe) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_BLACKBOXES="$(PARTITIONS)" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(ECO_DIR)/synth/synth.log 2>&1 || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_DIR)/synth/synth.log || true
	@cp $(ECO_DIR)/synth/synth.v $@

eco-synth: $(ECO_DIR)/synth.v

# Edits that copy the changed registers' cones from the patched netlist into the top's layout
$(ECO_DIR)/cones.tcl: $(ECO_DIR)/synth.v $(BUILD)/cartmel_ofe/9_eco.odb eco/polarity.registers scripts/eco_cones.py
	@python3 scripts/eco_cones.py --synth $(ECO_DIR)/synth.v --layout $(BUILD)/cartmel_ofe/9_eco.v \
	  --registers eco/polarity.registers --libs $(call cell_libs,SS) --prefix eco_polarity --out $@

# The ECO stage on the top's release 1.2 database: cones, sweep, placement with the start held, clock
# and scan, incremental routing, fill, extraction and repair with new cells only
$(eval $(call stamp,$(ECO_DIR)/$(ECO_STAGE).stamp,$(BUILD)/cartmel_ofe/9_eco.odb $(BUILD)/cartmel_ofe/3_scan.chains $(ECO_DIR)/cones.tcl eco.mk flow/functional_eco.tcl flow/report_timing.tcl flow/report_clock.tcl tools/pnr_hooks.tcl flow/settings.mk $(BUILD)/cartmel_ofe/cartmel_ofe.flow.sdc))
$(ECO_DIR)/$(ECO_STAGE).odb: $(ECO_DIR)/$(ECO_STAGE).stamp
	@echo "functional eco: cartmel_ofe"
	@mkdir -p $(ECO_DIR)/reports
	@$(cartmel_ofe_ENV) REPORTS=$(ECO_DIR)/reports IN_DB=$(BUILD)/cartmel_ofe/9_eco.odb EDITS=$(ECO_DIR)/cones.tcl ECO_SIGNAL_LAYERS=$(ECO_SIGNAL_LAYERS) \
	  START_CHAINS=$(BUILD)/cartmel_ofe/3_scan.chains \
	  OUT_DB=$@ OUT_DEF=$(ECO_DIR)/$(ECO_STAGE).def \
	  $(PNR) -log $(ECO_DIR)/$(ECO_STAGE).log flow/functional_eco.tcl > /dev/null || { tail -20 $(ECO_DIR)/$(ECO_STAGE).log; exit 1; }
	@grep -h '^eco:' $(ECO_DIR)/reports/$(ECO_STAGE).rpt | grep -v '^eco: removed'
	@echo "route: cartmel_ofe_eco $$(grep -c 'violation type' $(ECO_DIR)/reports/$(ECO_STAGE)_drc.rpt) markers left"

$(ECO_DIR)/6_final.gds: $(ECO_DIR)/$(ECO_STAGE).odb flow/gds_merge.py $(PARTITION_GDS)
	@echo "gds: cartmel_ofe with the ECO"
	@IN_DEF=$(ECO_DIR)/6_final.def OUT_GDS=$@ MACRO_LEFS="$(cartmel_ofe_MACRO_LEFS)" \
	  MACRO_GDS="$(PARTITION_GDS)" ABSTRACT_LEFS=$(SRAM_LEF) \
	  $(GDS_MERGE) flow/gds_merge.py > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }

$(ECO_DIR)/cartmel_ofe.png: $(ECO_DIR)/6_final.gds flow/picture.py
	@IN_GDS=$(ECO_DIR)/6_final.gds OUT_PNG=$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE) flow/picture.py > $(ECO_DIR)/picture.log 2>&1 || { tail -20 $(ECO_DIR)/picture.log; exit 1; }

eco-layout: $(ECO_DIR)/6_final.gds $(ECO_DIR)/cartmel_ofe.png

# Views of the ECO'd top, as the views of every level are written: one session a corner and mode
$(eval $(call stamp,$(ECO_DIR)/views.stamp,$(ECO_DIR)/$(ECO_STAGE).odb $(foreach m,$(VIEW_MODES),$(BUILD)/cartmel_ofe/cartmel_ofe.$(m).abstract.sdc $(BUILD)/cartmel_ofe/cartmel_ofe.$(m).drive.sdc) flow/abstract.tcl scripts/reset_arcs.py tools/pnr_hooks.tcl $(foreach c,$(CORNERS),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(c).lib $(BUILD)/$(p)/$(p)_$(c)_shift.lib)) scripts/block_supply_pins.py signoff/cartmel_ofe.limits.toml))
$(ECO_DIR)/cartmel_ofe.lef $(foreach c,$(CORNERS),$(foreach v,$(c) $(c)_shift,$(ECO_DIR)/cartmel_ofe_$(v).lib $(ECO_DIR)/cartmel_ofe_$(v).reference)) &: $(ECO_DIR)/views.stamp
	@echo "views: cartmel_ofe with the ECO"
	@$(foreach c,$(CORNERS),$(foreach m,$(VIEW_MODES),LEVEL=cartmel_ofe CORNER=$(c) MODE=$(m) \
	  LIBS="$(call cell_libs,$(c)) $(SRAM_LIB) $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(c)$(if $(filter shift,$(m)),_shift).lib)" \
	  SDC=$(BUILD)/cartmel_ofe/cartmel_ofe.$(m).abstract.sdc DRIVE=$(BUILD)/cartmel_ofe/cartmel_ofe.$(m).drive.sdc \
	  IN_DB=$(ECO_DIR)/$(ECO_STAGE).odb OUT_DIR=$(ECO_DIR) \
	  $(PNR) -log $(ECO_DIR)/views_$(c)_$(m).log flow/abstract.tcl > /dev/null &&)) true
	@python3 scripts/block_supply_pins.py --lef $(ECO_DIR)/cartmel_ofe.lef --limits signoff/cartmel_ofe.limits.toml

# Scan chain file of the ECO'd top, traced through its database
$(eval $(call stamp,$(ECO_DIR)/chains.stamp,$(ECO_DIR)/$(ECO_STAGE).odb constraints/cartmel_ofe.shift.sdc scripts/scan_chains.tcl $(PARTITION_CHAINS)))
$(ECO_DIR)/cartmel_ofe.scan: $(ECO_DIR)/chains.stamp
	@LEVEL=cartmel_ofe IN_DB=$(ECO_DIR)/$(ECO_STAGE).odb SHIFT_SDC=constraints/cartmel_ofe.shift.sdc OUT=$@ \
	  PARTITION_CHAINS="$(PARTITION_CHAINS)" \
	  $(PNR) -log $(ECO_DIR)/chains.log scripts/scan_chains.tcl > /dev/null || { grep -h 'FAIL\|Error' $(ECO_DIR)/chains.log; exit 1; }
	@grep -h '^scan chains:' $(ECO_DIR)/chains.log

# The block as it ships: the partitions of release 1.2 and the ECO'd top, each under its level's name,
# for the checks and the hand-off
ECO_BLOCK := build/block
ECO_BLOCK_CHECKS := BLOCK_BUILD=$(ECO_BLOCK) BLOCK_RTL="$(ECO_RTL)" \
  BLOCK_BENCH="$(ECO_SOURCE)/model/ofe_model_pkg.sv $(ECO_SOURCE)/tb/cartmel_ofe_tb.sv" SIGNOFF_TOP=cartmel_ofe_eco
.PHONY: eco-block
eco-block: $(ECO)/design.json $(ECO_DIR)/6_final.gds $(ECO_DIR)/cartmel_ofe.png $(ECO_DIR)/cartmel_ofe.lef $(ECO_DIR)/cartmel_ofe.scan \
  $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef $(BUILD)/$(p)/$(p).scan)
	@rm -rf $(ECO_BLOCK) && mkdir -p $(ECO_BLOCK)
	@$(foreach p,$(PARTITIONS),ln -s ../flow/$(p) $(ECO_BLOCK)/$(p) &&) ln -s ../flow/cartmel_ofe_eco $(ECO_BLOCK)/cartmel_ofe
	@cp $(ECO_DIR)/cartmel_ofe.png doc/layout.png

# Scan shift of every level, the block through the ECO'd top's netlist and chains
.PHONY: eco-scan-sim
eco-scan-sim: eco-block
	@$(MAKE) --no-print-directory scan-shift SCAN_TOP_NETLIST=$(ECO_DIR)/$(ECO_STAGE).v SCAN_TOP_CHAINS=$(ECO_DIR)/$(ECO_STAGE).chains

# The locked block testbench, as release 1.2 has it, on the patched RTL and on the ECO'd netlist. Its
# runs that fail are listed in signoff/pending under eco_locked_bench with their cause; any other
# failure, or a listed run that passes, fails the check.
.PHONY: eco-locked-bench
eco-locked-bench: eco-block
	@SIM="$(SIM_FOUR_STATE)" LIBS="$(call cell_libs,SS)" python3 scripts/eco_locked_bench.py --out $(CHECKS)/eco_locked_bench \
	  --design design.json --rtl $(ECO_RTL) --netlists $(ECO_BLOCK) --stage $(ECO_STAGE) --pending signoff/pending
