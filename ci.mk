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
# partitions before the top, then the project's own checks. Every step runs, and any failure fails it.
# SIGNOFF_FLAGS passes options to every level's run, such as --release for the release bars.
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
	exit $$status

# Hand-off views for chip integration: GDS, netlist and parasitics of every level, the netlist of the
# whole block in one file (every level's modules, as flat timing links them), the partitions' abstracts
# and timing views, the constraints by mode, and the per-port slack before the rebudget (the committed
# tables it was made from) and after it (flat timing and each partition alone, on this layout)
HANDOFF := build/handoff

.PHONY: handoff
handoff: layout
	@$(MAKE) --no-print-directory flat-timing partition-port-slack
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/constraints $(HANDOFF)/port_slack/before $(HANDOFF)/port_slack/after
	@for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/9_eco.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/9_eco.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$$level.*.sdc $(HANDOFF)/constraints/; \
	done
	@cat $(foreach l,$(PARTITIONS) cartmel_ofe,$(CHECKS)/flat/$(l).v) > $(HANDOFF)/cartmel_ofe_flat.v
	@for level in $(PARTITIONS); do \
	  cp $(BUILD)/$$level/$$level.lef $(foreach c,$(CORNERS),$(BUILD)/$$level/$${level}_$(c).lib) $(HANDOFF)/$$level/; \
	done
	@cp $(REBUDGET_DIR)/*.tsv $(HANDOFF)/port_slack/before/
	@mv $(HANDOFF)/port_slack/before/*_budgets.tsv $(HANDOFF)/port_slack/
	@cp $(CHECKS)/flat/port_slack_func.tsv $(HANDOFF)/port_slack/after/flat_port_slack_func.tsv
	@cp $(CHECKS)/flat/port_slack_shift.tsv $(HANDOFF)/port_slack/after/flat_port_slack_shift.tsv
	@cp $(PORT_SLACK)/*.tsv $(HANDOFF)/port_slack/after/
	@echo "handoff: views in $(HANDOFF)"
	@find $(HANDOFF) -type f | sort
