# Continuous integration

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-early

ci: rebudget-check ci-function ci-eco ci-place ci-early
	@echo "ci: PASS"

# Sign-off's source checks at every level: lock, design, the testbench, coverage and mutants
ci-function:
	@for level in ofe_lane ofe_hist cartmel_ofe; do \
	  echo "ci: sign-off function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function_$$level || exit 1; \
	done

# The ECO's patched sources and its sign-off configuration's lock, design and testbench checks
.PHONY: ci-eco
ci-eco: eco-source
	@echo "ci: sign-off function checks of cartmel_ofe_eco"
	@$(SIGNOFF) run signoff/cartmel_ofe_eco.toml --only lock,design,bench --out $(SIGNOFF_OUT)/ci_function_cartmel_ofe_eco

# Constraints and taps of every level on its placed database
ci-early: place
	@for level in ofe_lane ofe_hist cartmel_ofe; do \
	  echo "ci: early sign-off of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/4_place.def || exit 1; \
	done

# Whole sign-off, outside CI: every level built to GDS with release 1.2's top and the ECO'd top, the
# sign-off command on every configuration with the partitions first, then the scan simulation and the
# project's own checks of the block as it ships, with the ECO'd top. Every step runs, and any failure
# fails it. SIGNOFF_FLAGS passes options to every run, such as --release for the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout eco-block
	@status=0; \
	for config in ofe_lane ofe_hist cartmel_ofe cartmel_ofe_eco; do \
	  echo "signoff: $$config"; \
	  $(SIGNOFF) run signoff/$$config.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory eco-scan-sim || status=1; \
	$(MAKE) --no-print-directory own-checks $(ECO_BLOCK_CHECKS) || status=1; \
	$(MAKE) --no-print-directory eco-locked-bench || status=1; \
	exit $$status

# Hand-off views for chip integration, from the block as it ships (the partitions and the ECO'd top):
# GDS, netlist and parasitics of every level, the netlist of the
# whole block in one file (every level's modules, as flat timing links them), the abstract and timing
# views of the block and of its partitions in each mode with their budget references, the scan chains
# of every level, the constraints of every mode at each corner with the budgets' clock references
# written out (read back against the project's own before the manifest is written), and the per-port
# slack before the rebudget of each mode (the committed tables it was made from) and after it (flat timing, each
# partition alone and the block's own views, on this layout). MANIFEST.txt lists every file with the
# target that made it.
HANDOFF := build/handoff
HANDOFF_MADE_BY := $(HANDOFF)/.made_by

# Stage, making target and view target of each level's files in the hand-off
handoff_stage = $(if $(filter cartmel_ofe,$(1)),$(ECO_STAGE),9_eco)
handoff_target = $(if $(filter cartmel_ofe,$(1)),eco-layout (functional ECO),eco-$(1) (post-route repair))
handoff_views = $(if $(filter cartmel_ofe,$(1)),eco-block (views of $(ECO_STAGE)),views-$(1))

# Copy a file into the hand-off and note the target that made it
handoff_put = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF_MADE_BY)

.PHONY: handoff
handoff: eco-block
	@$(MAKE) --no-print-directory flat-timing partition-port-slack block-views $(ECO_BLOCK_CHECKS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/port_slack/before $(HANDOFF)/port_slack/after
	@$(foreach l,$(LEVELS),mkdir -p $(HANDOFF)/$(l) && \
	  $(call handoff_put,$(ECO_BLOCK)/$(l)/6_final.gds,$(l)/$(l).gds,$(call handoff_target,$(l)) (GDS merge of $(call handoff_stage,$(l)))) && \
	  $(call handoff_put,$(ECO_BLOCK)/$(l)/$(call handoff_stage,$(l)).v,$(l)/$(l).v,$(call handoff_target,$(l))) && \
	  $(call handoff_put,$(ECO_BLOCK)/$(l)/$(call handoff_stage,$(l)).spef,$(l)/$(l).spef,$(call handoff_target,$(l))) && \
	  $(call handoff_put,$(ECO_BLOCK)/$(l)/$(l).lef,$(l)/$(l).lef,$(call handoff_views,$(l))) && \
	  $(foreach c,$(CORNERS),$(foreach v,$(c) $(c)_shift,$(call handoff_put,$(ECO_BLOCK)/$(l)/$(l)_$(v).lib,$(l)/$(l)_$(v).lib,$(call handoff_views,$(l))) && \
	    $(call handoff_put,$(ECO_BLOCK)/$(l)/$(l)_$(v).reference,$(l)/$(l)_$(v).reference,$(call handoff_views,$(l))) &&)) \
	  $(call handoff_put,$(ECO_BLOCK)/$(l)/$(l).scan,$(l)/$(l).scan,$(if $(filter cartmel_ofe,$(l)),eco-block (chains of $(ECO_STAGE)),chains-$(l))) &&) true
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC_MADE_BY=$(HANDOFF_MADE_BY) $(ECO_BLOCK_CHECKS)
	@cat $(foreach l,$(PARTITIONS) cartmel_ofe,$(CHECKS)/flat/$(l).v) > $(HANDOFF)/cartmel_ofe_flat.v
	@printf '%s\t%s\n' cartmel_ofe_flat.v flat-timing >> $(HANDOFF_MADE_BY)
	@$(foreach p,$(PARTITIONS),$(call handoff_put,$(REBUDGET_DIR)/$(p)_budgets.tsv,port_slack/$(p)_budgets.tsv,committed $(REBUDGET_DIR) (rebudget-sdc)) && \
	  $(foreach c,SS FF,$(call handoff_put,$(REBUDGET_DIR)/$(p)_$(c).tsv,port_slack/before/$(p)_$(c).tsv,committed $(REBUDGET_DIR) (rebudget-inputs)) && \
	    $(call handoff_put,$(PORT_SLACK)/$(p)_$(c).tsv,port_slack/after/$(p)_$(c).tsv,partition-port-slack) &&)) true
	@$(foreach m,func shift,$(call handoff_put,$(REBUDGET_DIR)/flat_port_slack_$(m).tsv,port_slack/before/flat_port_slack_$(m).tsv,committed $(REBUDGET_DIR) (rebudget-inputs)) &&) true
	@$(foreach m,func $(TEST_MODES),$(call handoff_put,$(CHECKS)/flat/port_slack_$(m).tsv,port_slack/after/flat_port_slack_$(m).tsv,flat-timing) &&) true
	@$(foreach m,$(TEST_MODES),mkdir -p $(HANDOFF)/port_slack/$(m)/before $(HANDOFF)/port_slack/$(m)/after && \
	  $(call handoff_put,$(REBUDGET_DIR)/$(m)/flat_port_slack.tsv,port_slack/$(m)/before/flat_port_slack.tsv,committed $(REBUDGET_DIR)/$(m) (rebudget-test-inputs)) && \
	  $(foreach p,$(PARTITIONS),$(call handoff_put,$(REBUDGET_DIR)/$(m)/$(p)_budgets.tsv,port_slack/$(m)/$(p)_budgets.tsv,committed $(REBUDGET_DIR)/$(m) (rebudget-sdc)) && \
	    $(foreach c,SS FF,$(call handoff_put,$(REBUDGET_DIR)/$(m)/$(p)_$(c).tsv,port_slack/$(m)/before/$(p)_$(c).tsv,committed $(REBUDGET_DIR)/$(m) (rebudget-test-inputs)) && \
	      $(call handoff_put,$(PORT_SLACK)/$(p)_$(m)_$(c).tsv,port_slack/$(m)/after/$(p)_$(c).tsv,partition-port-slack) &&)) true &&) true
	@$(foreach c,SS FF,$(call handoff_put,$(BLOCK_VIEWS)/cartmel_ofe_$(c).tsv,port_slack/after/cartmel_ofe_views_$(c).tsv,block-views) &&) true
	@$(MAKE) --no-print-directory handoff-sdc-check $(ECO_BLOCK_CHECKS)
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF) --made-by $(HANDOFF_MADE_BY) --out $(HANDOFF)/MANIFEST.txt
	@echo "handoff: views in $(HANDOFF)"
	@cat $(HANDOFF)/MANIFEST.txt
