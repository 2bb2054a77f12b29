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
PARTITION_LIBS_FF := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_FF.lib)
PARTITION_GDS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/6_final.gds)

# The top's layout reads budget views of its partitions, so that it closes on its own side of every
# frozen port budget. Sign-off, flat timing and the block's views read the partitions' real views.
PARTITION_BUDGET_LIBS_SS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_budget_SS.lib)
PARTITION_BUDGET_LIBS_FF := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_budget_FF.lib)

.PHONY: all synth place abstracts layout ci-place clean FORCE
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
$(1)_LIBS := $$(call cell_libs,SS) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_BUDGET_LIBS_SS))
$(1)_LIBS_FAST := $$(call cell_libs,FF) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_BUDGET_LIBS_FF))
$(1)_VIEW_LIBS := $$(call cell_libs,SS) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LIBS_SS))
$(1)_VIEW_LIBS_FAST := $$(call cell_libs,FF) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LIBS_FF))
$(1)_FLOORPLAN_SCRIPT := $(if $(filter cartmel_ofe,$(1)),flow/floorplan_top.tcl,flow/floorplan_partition.tcl)
$(1)_MACRO_LEFS := $(SRAM_LEF) $(if $(filter cartmel_ofe,$(1)),$(PARTITION_LEFS))
$(1)_ENV = LEVEL=$(1) SDC=$(BUILD)/$(1)/$(1).flow.sdc LIBS="$$($(1)_LIBS)" MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	FLOORPLAN="$(FLOORPLAN_$(1))" TOP_STRIPS="$(TOP_STRIPS)" SOUTH_PINS="$(SOUTH_PINS_$(1))" PLACE_DENSITY=$(PLACE_DENSITY_$(1)) ROUTING_LAYERS=$(ROUTING_LAYERS_$(1)) \
	REPORTS=$(BUILD)/$(1)/reports LIBS_FAST="$$($(1)_LIBS_FAST)" CLOCK_LAYERS=$(CLOCK_LAYERS_$(1)) CLOCK_TREE="$(CLOCK_TREE_$(1))" \
	CLOCK_BUFFERS="$(CLOCK_BUFFERS_$(1))"

# Layout stages leave scan_en and test_mode free, so that scan enable gets a buffer tree and
# shift paths get repaired. Sign-off and the checks hold them by case analysis in each mode.
$(BUILD)/$(1)/$(1).flow.sdc: $(call SDC_FUNC,$(1))
	@mkdir -p $$(@D)
	@grep -v '^set_case_analysis' $$< > $$@

$(call stamp,$(BUILD)/$(1)/synth.stamp,$(RTL) $(call SDC_FUNC,$(1)) $(SYNTH_SCRIPT) tools/tools.mk flow/settings.mk $(if $(filter cartmel_ofe,$(1)),$(PARTITION_BUDGET_LIBS_SS)),$(SYNTH_EFFORT))
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/synth.stamp
	@echo "synthesis: $(1)"
	@rm -rf $(BUILD)/$(1)/synth && mkdir -p $(BUILD)/$(1)/synth
	@SYNTH_TOP=$(1) SYNTH_OUT=$(BUILD)/$(1)/synth SYNTH_LIBS="$$($(1)_LIBS)" SYNTH_RTL="$(RTL)" \
	SYNTH_SDC=$(call SDC_FUNC,$(1)) SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_BLACKBOXES="$(if $(filter cartmel_ofe,$(1)),$(PARTITIONS))" SYNTH_DONT_USE="$(DONT_USE)" \
	$(SYNTH) $(SYNTH_SCRIPT) > $(BUILD)/$(1)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/$(1)/synth/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(BUILD)/$(1)/synth/synth.log || true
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

$(call stamp,$(BUILD)/$(1)/3_scan.stamp,$(BUILD)/$(1)/3_gplace.odb flow/scan_stitch.tcl flow/settings.mk $(BUILD)/$(1)/$(1).flow.sdc)
$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/3_scan.stamp
	@echo "scan stitching: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/3_gplace.odb OUT_DB=$$@ $(PNR) -log $(BUILD)/$(1)/3_scan.log flow/scan_stitch.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/3_scan.log; exit 1; }
	@grep -h '^scan chain' $(BUILD)/$(1)/3_scan.log

$(call stamp,$(BUILD)/$(1)/4_place.stamp,$(BUILD)/$(1)/3_scan.odb flow/detail_place.tcl flow/report_timing.tcl $(BUILD)/$(1)/$(1).flow.sdc)
$(BUILD)/$(1)/4_place.odb: $(BUILD)/$(1)/4_place.stamp
	@echo "detailed placement: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/3_scan.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/4_place.def \
	  $(PNR) -log $(BUILD)/$(1)/4_place.log flow/detail_place.tcl > /dev/null
	@grep -h '^timing:' $(BUILD)/$(1)/reports/4_place_timing.rpt || true

$(call stamp,$(BUILD)/$(1)/5_cts.stamp,$(BUILD)/$(1)/4_place.odb flow/cts.tcl flow/report_clock.tcl flow/settings.mk $(BUILD)/$(1)/$(1).flow.sdc $(if $(filter cartmel_ofe,$(1)),$(PARTITION_BUDGET_LIBS_FF)))
$(BUILD)/$(1)/5_cts.odb: $(BUILD)/$(1)/5_cts.stamp
	@echo "clock tree: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/4_place.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/5_cts.def \
	  $(PNR) -log $(BUILD)/$(1)/5_cts.log flow/cts.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/5_cts.log; exit 1; }
	@grep -h '^timing:\|^clock:\|^hold:' $(BUILD)/$(1)/reports/5_cts_timing.rpt $(BUILD)/$(1)/reports/5_cts_clock.rpt || true

$(call stamp,$(BUILD)/$(1)/6_groute.stamp,$(BUILD)/$(1)/5_cts.odb flow/global_route.tcl)
$(BUILD)/$(1)/6_groute.odb: $(BUILD)/$(1)/6_groute.stamp
	@echo "global route: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/5_cts.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/6_groute.def \
	  $(PNR) -log $(BUILD)/$(1)/6_groute.log flow/global_route.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/6_groute.log; exit 1; }
	@grep -h '^timing:\|^clock:\|^hold:' $(BUILD)/$(1)/reports/6_groute_timing.rpt $(BUILD)/$(1)/reports/6_groute_clock.rpt || true

$(call stamp,$(BUILD)/$(1)/7_route.stamp,$(BUILD)/$(1)/6_groute.odb flow/detail_route.tcl tools/pnr_hooks.tcl)
$(BUILD)/$(1)/7_route.odb: $(BUILD)/$(1)/7_route.stamp
	@echo "detailed route: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/6_groute.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/7_route.def \
	  $(PNR) -log $(BUILD)/$(1)/7_route.log flow/detail_route.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/7_route.log; exit 1; }
	@echo "route: $(1) $$$$(grep -c 'violation type' $(BUILD)/$(1)/reports/7_route_drc.rpt) markers left"

$(call stamp,$(BUILD)/$(1)/8_final.stamp,$(BUILD)/$(1)/7_route.odb flow/final.tcl)
$(BUILD)/$(1)/8_final.odb: $(BUILD)/$(1)/8_final.stamp
	@echo "fill and extraction: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/7_route.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/8_final.def \
	  $(PNR) -log $(BUILD)/$(1)/8_final.log flow/final.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/8_final.log; exit 1; }
	@grep -h '^timing:\|^clock:\|^hold:\|^area:' $(BUILD)/$(1)/reports/8_final_timing.rpt $(BUILD)/$(1)/reports/8_final_clock.rpt || true

# Repair of the last slew and load misses on the extracted layout, with the touched nets routed again.
# Its layout, parasitics and netlist are the ones that the GDS, the views and sign-off read.
$(call stamp,$(BUILD)/$(1)/9_eco.stamp,$(BUILD)/$(1)/8_final.odb flow/eco.tcl tools/pnr_hooks.tcl flow/settings.mk $(BUILD)/$(1)/$(1).flow.sdc)
$(BUILD)/$(1)/9_eco.odb: $(BUILD)/$(1)/9_eco.stamp
	@echo "post-route repair: $(1)"
	@$$($(1)_ENV) IN_DB=$(BUILD)/$(1)/8_final.odb OUT_DB=$$@ OUT_DEF=$(BUILD)/$(1)/9_eco.def \
	  $(PNR) -log $(BUILD)/$(1)/9_eco.log flow/eco.tcl > /dev/null || { tail -20 $(BUILD)/$(1)/9_eco.log; exit 1; }
	@grep -h '^eco:' $(BUILD)/$(1)/reports/9_eco.rpt
	@if [ -f $(BUILD)/$(1)/reports/9_eco_drc.rpt ]; then echo "route: $(1) $$$$(grep -c 'violation type' $(BUILD)/$(1)/reports/9_eco_drc.rpt) markers left"; fi

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/9_eco.odb flow/gds_merge.py $(if $(filter cartmel_ofe,$(1)),$(PARTITION_GDS))
	@echo "gds: $(1)"
	@IN_DEF=$(BUILD)/$(1)/6_final.def OUT_GDS=$$@ MACRO_LEFS="$$($(1)_MACRO_LEFS)" \
	  MACRO_GDS="$(if $(filter cartmel_ofe,$(1)),$(PARTITION_GDS))" ABSTRACT_LEFS=$(SRAM_LEF) \
	  $(GDS_MERGE) flow/gds_merge.py > $(BUILD)/$(1)/gds.log 2>&1 || { tail -20 $(BUILD)/$(1)/gds.log; exit 1; }

$(BUILD)/$(1)/$(1).png: $(BUILD)/$(1)/6_final.gds flow/picture.py
	@IN_GDS=$(BUILD)/$(1)/6_final.gds OUT_PNG=$$@ PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  $(PICTURE) flow/picture.py > $(BUILD)/$(1)/picture.log 2>&1 || { tail -20 $(BUILD)/$(1)/picture.log; exit 1; }

.PHONY: cts-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): $(BUILD)/$(1)/5_cts.odb
route-$(1): $(BUILD)/$(1)/7_route.odb
eco-$(1): $(BUILD)/$(1)/9_eco.odb
final-$(1): $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/$(1).png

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

# Views of each level: one LEF, and one Liberty view a corner and mode, each from a session of its own
# and from constraints without the driving cells, so that no writer counts them into the arcs. Beside
# each Liberty view goes the register that the port budgets count from, with its early and late
# arrival under the driving cells. The top's sessions read its partitions' views of the same corner
# and mode, and its abstract keeps its supply straps as pins alone.
VIEW_MODES := func shift
define views
$(foreach m,$(VIEW_MODES),
$(BUILD)/$(1)/$(1).$(m).abstract.sdc: constraints/$(1).$(m).sdc
	grep -v '^set_driving_cell' $$< > $$@

$(BUILD)/$(1)/$(1).$(m).drive.sdc: constraints/$(1).$(m).sdc
	grep '^set_driving_cell' $$< > $$@
)

$(call stamp,$(BUILD)/$(1)/views.stamp,$(BUILD)/$(1)/9_eco.odb $(foreach m,$(VIEW_MODES),$(BUILD)/$(1)/$(1).$(m).abstract.sdc $(BUILD)/$(1)/$(1).$(m).drive.sdc) flow/abstract.tcl scripts/reset_arcs.py tools/pnr_hooks.tcl $(if $(filter cartmel_ofe,$(1)),$(foreach c,$(CORNERS),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(c).lib $(BUILD)/$(p)/$(p)_$(c)_shift.lib)) scripts/block_supply_pins.py signoff/cartmel_ofe.limits.toml))
$(BUILD)/$(1)/$(1).lef $(foreach c,$(CORNERS),$(foreach v,$(c) $(c)_shift,$(BUILD)/$(1)/$(1)_$(v).lib $(BUILD)/$(1)/$(1)_$(v).reference)) &: $(BUILD)/$(1)/views.stamp
	@echo "views: $(1)"
	@$(foreach c,$(CORNERS),$(foreach m,$(VIEW_MODES),LEVEL=$(1) CORNER=$(c) MODE=$(m) \
	  LIBS="$$(call cell_libs,$(c)) $(SRAM_LIB) $(if $(filter cartmel_ofe,$(1)),$(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p)_$(c)$(if $(filter shift,$(m)),_shift).lib))" \
	  SDC=$(BUILD)/$(1)/$(1).$(m).abstract.sdc DRIVE=$(BUILD)/$(1)/$(1).$(m).drive.sdc IN_DB=$(BUILD)/$(1)/9_eco.odb OUT_DIR=$(BUILD)/$(1) \
	  $(PNR) -log $(BUILD)/$(1)/views_$(c)_$(m).log flow/abstract.tcl > /dev/null &&)) true
	$(if $(filter cartmel_ofe,$(1)),@python3 scripts/block_supply_pins.py --lef $(BUILD)/$(1)/$(1).lef --limits signoff/cartmel_ofe.limits.toml)

.PHONY: views-$(1)
views-$(1): $(BUILD)/$(1)/$(1).lef
endef

$(foreach l,$(LEVELS),$(eval $(call views,$(l))))

# Budget view of a partition at one corner: the mean register clock arrival that its budgets count
# from, measured in a session of its own, and its timing view with each port's arcs moved onto the
# port's budget in its functional constraints
define budget_view
$(BUILD)/$(1)/$(1)_budget_$(2).latency: $(BUILD)/$(1)/views.stamp $(BUILD)/$(1)/$(1).func.abstract.sdc flow/budget_latency.tcl
	@LEVEL=$(1) CORNER=$(2) LIBS="$$(call cell_libs,$(2)) $(SRAM_LIB)" SDC=$(BUILD)/$(1)/$(1).func.abstract.sdc \
	  IN_DB=$(BUILD)/$(1)/9_eco.odb OUT=$$@ $(PNR) -log $(BUILD)/$(1)/budget_latency_$(2).log flow/budget_latency.tcl > /dev/null \
	  || { tail -20 $(BUILD)/$(1)/budget_latency_$(2).log; exit 1; }

$(BUILD)/$(1)/$(1)_budget_$(2).lib: $(BUILD)/$(1)/$(1)_$(2).lib $(BUILD)/$(1)/$(1)_budget_$(2).latency scripts/budget_view.py \
  $(call SDC_FUNC,$(1))
	@python3 scripts/budget_view.py --lib $(BUILD)/$(1)/$(1)_$(2).lib --sdc $(call SDC_FUNC,$(1)) \
	  --latency $(BUILD)/$(1)/$(1)_budget_$(2).latency --out $$@
endef

$(foreach p,$(PARTITIONS),$(foreach c,SS FF,$(eval $(call budget_view,$(p),$(c)))))

# Scan chain file of each level for test generation, traced through its final database. The top's
# reads its partitions' files for the chains that run through them.
PARTITION_CHAINS := $(foreach p,$(PARTITIONS),$(BUILD)/$(p)/$(p).scan)
define chains
$(call stamp,$(BUILD)/$(1)/chains.stamp,$(BUILD)/$(1)/9_eco.odb constraints/$(1).shift.sdc scripts/scan_chains.tcl $(if $(filter cartmel_ofe,$(1)),$(PARTITION_CHAINS)))
$(BUILD)/$(1)/$(1).scan: $(BUILD)/$(1)/chains.stamp
	@LEVEL=$(1) IN_DB=$(BUILD)/$(1)/9_eco.odb SHIFT_SDC=constraints/$(1).shift.sdc OUT=$$@ \
	  PARTITION_CHAINS="$(if $(filter cartmel_ofe,$(1)),$(PARTITION_CHAINS))" \
	  $(PNR) -log $(BUILD)/$(1)/chains.log scripts/scan_chains.tcl > /dev/null || { grep -h 'FAIL\|Error' $(BUILD)/$(1)/chains.log; exit 1; }
	@grep -h '^scan chains:' $(BUILD)/$(1)/chains.log

.PHONY: chains-$(1)
chains-$(1): $(BUILD)/$(1)/$(1).scan
endef

$(foreach l,$(LEVELS),$(eval $(call chains,$(l))))

# Scan shift simulation of each level's final netlist, the one that ships, the top's with its
# partitions' final netlists. scan-shift runs it on the netlists already built, for the levels in
# SCAN_LEVELS. SCAN_TOP_NETLIST and SCAN_TOP_CHAINS name another netlist and chain file for the top,
# such as those of an ECO stage after the post-route repair.
SCAN_LEVELS ?= $(LEVELS)
SCAN_TOP_NETLIST ?= $(BUILD)/cartmel_ofe/9_eco.v
SCAN_TOP_CHAINS ?= $(BUILD)/cartmel_ofe/3_scan.chains
.PHONY: scan-sim scan-shift

# Take each final netlist from its repair stage, which writes it beside the database
$(foreach l,$(LEVELS),$(BUILD)/$(l)/9_eco.v): %.v: %.odb ;

scan-sim: $(foreach l,$(LEVELS),$(BUILD)/$(l)/9_eco.v) $(SCAN_TOP_NETLIST)
	@$(MAKE) --no-print-directory scan-shift

scan-shift:
	@$(foreach l,$(SCAN_LEVELS),SIM="$(SIM)" LIBS="$(call cell_libs,SS)" python3 scripts/scan_shift.py --level $(l) \
	  --build $(BUILD) $(if $(filter cartmel_ofe,$(l)),--netlist cartmel_ofe=$(SCAN_TOP_NETLIST) \
	  --chains cartmel_ofe=$(SCAN_TOP_CHAINS)) --out $(BUILD)/$(l)/scan_shift &&) true

synth: $(foreach l,$(LEVELS),$(BUILD)/$(l)/synth.v)
place: $(foreach l,$(LEVELS),$(BUILD)/$(l)/4_place.odb)
abstracts: $(PARTITION_LEFS)
layout: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds $(BUILD)/$(l)/$(l).png)
	@mkdir -p doc
	@cp $(BUILD)/cartmel_ofe/cartmel_ofe.png doc/layout.png
	@cp $(BUILD)/ofe_lane/ofe_lane.png doc/lane.png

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

include ci.mk

include checks.mk

