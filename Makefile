# Cartmel-OFE build

include tools/tools.mk
include flow/settings.mk

BUILD := build/flow
PARTITIONS := ofe_lane ofe_hist
LEVELS := $(PARTITIONS) cartmel_ofe
CORNERS := SS TT FF

export THREADS

RTL := rtl/ofe_pkg.sv $(filter-out rtl/ofe_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(1).func.sdc
PARTITION_LEFS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).lef)
PARTITION_LIBS_SS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_SS.lib)

.PHONY: all synth place abstracts ci-place clean FORCE
all: place

# Content stamps: each holds a hash of its inputs and is rewritten only when that changes,
# so a stage reruns on new content and never on a new date alone.
define stamp
$(1): $(2) FORCE
	@mkdir -p $$(@D)
	@{ echo '$(strip $(2)) $(strip $(3))'; cat $(2); } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm -f $$@.new; else mv $$@.new $$@; echo "inputs changed: $$@"; fi
endef

# Stages of one level
define level
$(1)_DIR := $(BUILD)/$(1)
$(1)_LIBS := $$(call cell_libs,SS) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LIBS_SS))
$(1)_FLOORPLAN_SCRIPT := $(if $(filter cartmel_ofe,$(1)),flow/floorplan_top.tcl,flow/floorplan_partition.tcl)
$(1)_MACRO_LEFS := $(SRAM_LEF) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LEFS))
$(1)_ENV = LEVEL=$(1) SDC=$(BUILD)/$(1)/$(1).flow.sdc LIBS="$$($(1)_LIBS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	FLOORPLAN="$(FLOORPLAN_$(1))" TOP_STRIPS="$(TOP_STRIPS)" SOUTH_PINS="$(SOUTH_PINS_$(1))" PLACE_DENSITY=$(PLACE_DENSITY_$(1)) ROUTING_LAYERS=$(ROUTING_LAYERS_$(1)) \
	REPORTS=$(BUILD)/$(1)/reports

# Layout stages leave scan_en and test_mode free, so that scan enable gets a buffer tree and
# shift paths get repaired. Sign-off and the checks hold them by case analysis in each mode.
$(BUILD)/$(1)/$(1).flow.sdc: $(call SDC_FUNC,$(1))
	@mkdir -p $$(@D)
	@grep -v '^set_case_analysis' $$< > $$@

$(call stamp,$(BUILD)/$(1)/synth.stamp,$(RTL) $(call SDC_FUNC,$(1)) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LIBS_SS)),$(SYNTH_EFFORT))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(call SDC_FUNC,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_BLACKBOXES="$(if $(filter cartmel_ofe,$(1)),$(PARTITIONS))" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(BUILD)/$(1)/synth/synth.log || true
	@cp $(BUILD)/$(1)/synth/synth.v $$@

$(call stamp,$(BUILD)/$(1)/1_floorplan.stamp,$(BUILD)/$(1)/synth.v $$($(1)_FLOORPLAN_SCRIPT) flow/scan_swap.tcl flow/settings.mk $(BUILD)/$(1)/$(1).flow.sdc $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LEFS)))
$(BUILD)/$(1)/1_floorplan.odb: $(BUILD)/$(1)/1_floorplan.stamp
	@echo "floorplan: $(1)"
	@mkdir -p $(BUILD)/$(1)/reports
	@$$($(1)_ENV) NETLIST=$(BUILD)/$(1)/synth.v OUT_DB=$$@ $(PNR) -log $(BUILD)/$(1)/1_floorplan.log $$($(1)_FLOORPLAN_SCRIPT) > /dev/null

$(call stamp,$(BUILD)/$(1)/2_pdn.stamp,$(BUILD)/$(1)/1_floorplan.odb $(if $(filter cartmel_ofe,$(1)),flow/pdn_top.tcl,flow/pdn_partition.tcl))
$(BUILD)/$(1)/2_pdn.odb: $(BUILD)/$(1)/2_pdn.stamp
	@echo "power grid: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/1_floorplan.odb OUT_DB=$$@ $(PNR) -log $(BUILD)/$(1)/2_pdn.log \
	  $(if $(filter cartmel_ofe,$(1)),flow/pdn_top.tcl,flow/pdn_partition.tcl) > /dev/null

$(call stamp,$(BUILD)/$(1)/3_gplace.stamp,$(BUILD)/$(1)/2_pdn.odb flow/global_place.tcl flow/settings.mk $(BUILD)/$(1)/$(1).flow.sdc)
$(BUILD)/$(1)/3_gplace.odb: $(BUILD)/$(1)/3_gplace.stamp
	@echo "global placement: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/2_pdn.odb OUT_DB=$$@ $(PNR) -log $(BUILD)/$(1)/3_gplace.log flow/global_place.tcl > /dev/null

$(call stamp,$(BUILD)/$(1)/4_place.stamp,$(BUILD)/$(1)/3_gplace.odb flow/detail_place.tcl flow/report_timing.tcl $(BUILD)/$(1)/$(1).flow.sdc)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	@echo "detailed placement: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/3_gplace.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/4_place.def \
	  $(PNR) -log $(BUILD)/$(1)/4_place.log flow/detail_place.tcl > /dev/null
	@grep -h '^timing:' $(BUILD)/$(1)/reports/4_place_timing.rpt || true

.PHONY: check-$(1)
check-$(1): $(BUILD)/$(1)/3_gplace.odb
	@$$($(1)_ENV) SDC=$(call SDC_FUNC,$(1)) IN_DB=$(BUILD)/$(1)/3_gplace.odb $(PNR) -log $(BUILD)/$(1)/check_place.log flow/check_place.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/check_place.log; exit 1; }
	@grep -h '^check' $(BUILD)/$(1)/check_place.log

.PHONY: synth-$(1) place-$(1) floorplan-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
floorplan-$(1): $(BUILD)/$(1)/1_floorplan.odb
place-$(1): $(BUILD)/$(1)/4_place.odb
endef

$(foreach l,$(LEVELS),$(eval $(call level,$(l))))

# Partition views for the top: one LEF and one Liberty view a corner, each from a session of its own,
# and from constraints without the driving cells, which would otherwise count into every arc
define views
$(BUILD)/$(1)/$(1).abstract.sdc: $(call SDC_FUNC,$(1))
	grep -v '^set_driving_cell' $$< > $$@

$(call stamp,$(BUILD)/$(1)/views.stamp,$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/$(1).abstract.sdc flow/abstract.tcl)
$(BUILD)/$(1)/$(1).lef $(foreach c,$(CORNERS),$(BUILD)/$(1)/$(1)_$(c).lib) &: $(BUILD)/$(1)/views.stamp
	@echo "views: $(1)"
	@$(foreach c,$(CORNERS),LEVEL=$(1) CORNER=$(c) LIBS="$$(call cell_libs,$(c)) $(SRAM_LIB)" \
	  SDC=$(BUILD)/$(1)/$(1).abstract.sdc IN_DB=$(BUILD)/$(1)/4_place.odb OUT_DIR=$(BUILD)/$(1) \
	  $(PNR) -log $(BUILD)/$(1)/views_$(c).log flow/abstract.tcl > /dev/null &&) true
endef

$(foreach p,$(PARTITIONS),$(eval $(call views,$(p))))

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
place: $(foreach l,$(LEVELS),$(BUILD)/$(l)/4_place.odb)
abstracts: $(PARTITION_LEFS)

# Continuous integration: the lane through global placement with its checks and its equivalence with
# the RTL. The floorplan check reads the legalized placement, since repair buffers of global placement
# still sit on the SRAM pins inside the keep-outs until they are legalized.
ci-place: $(BUILD)/ofe_lane/3_gplace.odb check-ofe_lane $(BUILD)/ofe_lane/4_place.odb
	@python3 scripts/check_floorplan.py --level ofe_lane --def $(BUILD)/ofe_lane/4_place.def \
	  --settings flow/settings.mk --chains 1 --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF)
	$(MAKE) --no-print-directory equivalence-ofe_lane

.PHONY: equivalence-ofe_lane
equivalence-ofe_lane: $(BUILD)/ofe_lane/3_gplace.odb
	@RTL="$(RTL)" SRAM_LIB=$(SRAM_LIB) EQUIV_LIBS="$(ofe_lane_LIBS)" tools/equivalence.sh ofe_lane $(BUILD)/ofe_lane

clean:
	rm -rf $(BUILD)
