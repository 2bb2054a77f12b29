# Continuous integration

SIGNOFF := signoff
SIGNOFF_OUT := build/signoff

.PHONY: ci ci-function ci-early

ci: rebudget-check ci-function ci-place ci-early
	@echo "ci: PASS"

# Sign-off's source checks at every level: lock, design, the testbench, coverage and mutants
ci-function:
	@for level in ofe_lane ofe_hist cartmel_ofe; do \
	  echo "ci: sign-off function checks of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/ci_function_$$level || exit 1; \
	done

# Constraints and taps of every level on its placed database
ci-early: place
	@for level in ofe_lane ofe_hist cartmel_ofe; do \
	  echo "ci: early sign-off of $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --early $(BUILD)/$$level/4_place.def || exit 1; \
	done

# Whole sign-off, outside CI: every level built to GDS, the sign-off command at every level with the
# partitions before the top, then the scan simulation, the project's own checks and the locked block
# testbench. Every step runs, and any failure fails it. SIGNOFF_FLAGS passes options to every level's
# run, such as --release for the release bars.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff: layout
	@status=0; \
	for level in ofe_lane ofe_hist cartmel_ofe; do \
	  echo "signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory scan-sim || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory locked-bench || status=1; \
	exit $$status

# Hand-off views for chip integration: GDS, netlist and parasitics of every level, the netlist of the
# whole block in one file (every level's modules, as flat timing links them), the abstract and timing
# views of the block and of its partitions in each mode with their budget references, the scan chains
# of every level, the constraints of every mode at each corner with the budgets' clock references
# written out (read back against the project's own before the manifest is written), and the per-port
# slack before the rebudget of each mode (the committed tables it was made from) and after it (flat timing, each
# partition alone and the block's own views, on this layout). MANIFEST.txt lists every file with the
# target that made it.
HANDOFF := build/handoff
HANDOFF_MADE_BY := $(HANDOFF)/.made_by

# Copy a file into the hand-off and note the target that made it
handoff_put = cp $(1) $(HANDOFF)/$(2) && printf '%s\t%s\n' '$(2)' '$(3)' >> $(HANDOFF_MADE_BY)

.PHONY: handoff
handoff: layout $(foreach l,$(LEVELS),$(BUILD)/$(l)/$(l).lef $(BUILD)/$(l)/$(l).scan)
	@$(MAKE) --no-print-directory flat-timing partition-port-slack block-views
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/port_slack/before $(HANDOFF)/port_slack/after
	@$(foreach l,$(LEVELS),mkdir -p $(HANDOFF)/$(l) && \
	  $(call handoff_put,$(BUILD)/$(l)/6_final.gds,$(l)/$(l).gds,final-$(l) (GDS merge of 9_eco)) && \
	  $(call handoff_put,$(BUILD)/$(l)/9_eco.v,$(l)/$(l).v,eco-$(l) (post-route repair)) && \
	  $(call handoff_put,$(BUILD)/$(l)/9_eco.spef,$(l)/$(l).spef,eco-$(l) (post-route repair)) && \
	  $(call handoff_put,$(BUILD)/$(l)/$(l).lef,$(l)/$(l).lef,views-$(l)) && \
	  $(foreach c,$(CORNERS),$(foreach v,$(c) $(c)_shift,$(call handoff_put,$(BUILD)/$(l)/$(l)_$(v).lib,$(l)/$(l)_$(v).lib,views-$(l)) && \
	    $(call handoff_put,$(BUILD)/$(l)/$(l)_$(v).reference,$(l)/$(l)_$(v).reference,views-$(l)) &&)) \
	  $(call handoff_put,$(BUILD)/$(l)/$(l).scan,$(l)/$(l).scan,chains-$(l)) &&) true
	@$(MAKE) --no-print-directory handoff-sdc HANDOFF_SDC_MADE_BY=$(HANDOFF_MADE_BY)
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
	@$(MAKE) --no-print-directory handoff-sdc-check
	@python3 scripts/handoff_manifest.py --dir $(HANDOFF) --made-by $(HANDOFF_MADE_BY) --out $(HANDOFF)/MANIFEST.txt
	@echo "handoff: views in $(HANDOFF)"
	@cat $(HANDOFF)/MANIFEST.txt
