# Project checks beside sign-off

include tools/checks.mk

comma := ,
space := $(empty) $(empty)

CHECKS := build/checks

# The block that the checks read: the levels as built, the RTL and the block testbench
BLOCK_BUILD ?= $(BUILD)
BLOCK_RTL ?= $(RTL)
BLOCK_BENCH ?= model/ofe_model_pkg.sv tb/block_tb.sv
SIGNOFF_TOP ?= cartmel_ofe
FINAL_STAGES = 9_eco
final_stages = $(subst $(space),$(comma),$(strip $(FINAL_STAGES)))
LATEST_DB = $(firstword $(wildcard $(foreach stage,$(FINAL_STAGES) 8_final 7_route 6_groute 5_cts,$(BLOCK_BUILD)/$(1)/$(stage).odb)))
LATEST_SPEF = $(if $(filter $(foreach stage,$(FINAL_STAGES) 8_final,%$(stage).odb),$(call LATEST_DB,$(1))),$(patsubst %.odb,%.spef,$(call LATEST_DB,$(1))))
LANE_INSTANCES := u_lane0=ofe_lane u_lane1=ofe_lane u_lane2=ofe_lane u_lane3=ofe_lane u_hist=ofe_hist

.PHONY: own-checks reset-sim slvt-share clock-report flat-timing ir-split column-density floorplan-final

# Run every check and report each verdict, failing at the end if any failed
own-checks:
	@failed=""; \
	for check in reset-sim slvt-share clock-report flat-timing budget-check ir-split column-density floorplan-final vote-path counter-bench router-bench reg-port-bench hist-vote-bench lane-trace-bench; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN_CHECKS FAIL$$failed"; exit 1; fi; \
	echo "OWN_CHECKS PASS"

# Four-state simulation of the block from an unknown start through both resets, once for each bring-up
# order: both clocks running through both resets (default), and both clocks stopped at power-up with
# the core brought up first and the register port 770 ns later, its reset released 10 ns after reg_clk
# starts (late_port) or before the first rising edge of reg_clk (early_port)
RESET_SIM_ORDERS ?= default late_port early_port
reset-sim:
	@SIM_FOUR_STATE="$(SIM_FOUR_STATE)" python3 scripts/reset_xcheck.py --log $(CHECKS)/reset_sim.log \
	  --orders $(subst $(space),$(comma),$(strip $(RESET_SIM_ORDERS))) $(BLOCK_RTL) model/fakeram_256x128.sv tests/reset_xcheck_tb.sv

# Vote latency and crossbar wait read at the partition pins, with the checker bound into the testbench,
# first on the RTL and then on the final netlists of the top and both partitions
VOTE_PATH_RUNS ?= workload throughput directed window backpressure edges config resets saturate random
VOTE_PATH_BENCH = $(BLOCK_BENCH) tests/vote_path_checker.sv
.PHONY: vote-path vote-path-rtl vote-path-netlist
vote-path: vote-path-rtl vote-path-netlist

vote-path-rtl:
	@SIM="$(SIM_FOUR_STATE)" python3 scripts/vote_path.py --out $(CHECKS)/vote_path/rtl \
	  --design $(BLOCK_RTL) model/fakeram_256x128.sv --bench $(VOTE_PATH_BENCH) $(foreach run,$(VOTE_PATH_RUNS),--run +test=$(run))

vote-path-netlist:
	@SIM="$(SIM_FOUR_STATE)" LIBS="$(call cell_libs,SS)" python3 scripts/vote_path.py --out $(CHECKS)/vote_path/netlist \
	  --netlists $(BLOCK_BUILD) --stage $(final_stages) --design $(firstword $(BLOCK_RTL)) --bench $(VOTE_PATH_BENCH) \
	  $(foreach run,$(VOTE_PATH_RUNS),--run +test=$(run))

# SLVT share of the latest placed or routed layout of each level
slvt-share:
	@python3 scripts/slvt_share.py --build $(BLOCK_BUILD) --top cartmel_ofe --partitions $(PARTITIONS)

# Clock insertion and link skew: each partition's own latencies first, then the top
clock-report:
	@mkdir -p $(CHECKS)/clock
	@for level in $(PARTITIONS) cartmel_ofe; do \
	  case $$level in \
	    ofe_lane) db="$(call LATEST_DB,ofe_lane)"; spef="$(call LATEST_SPEF,ofe_lane)"; libs="$(ofe_lane_LIBS)"; fast="$(ofe_lane_LIBS_FAST)"; parts="";; \
	    ofe_hist) db="$(call LATEST_DB,ofe_hist)"; spef="$(call LATEST_SPEF,ofe_hist)"; libs="$(ofe_hist_LIBS)"; fast="$(ofe_hist_LIBS_FAST)"; parts="";; \
	    *) db="$(call LATEST_DB,cartmel_ofe)"; spef="$(call LATEST_SPEF,cartmel_ofe)"; libs="$(cartmel_ofe_VIEW_LIBS)"; fast="$(cartmel_ofe_VIEW_LIBS_FAST)"; parts="$(PARTITIONS)";; \
	  esac; \
	  if [ -z "$$db" ]; then echo "clock report: $$level has no clock tree database"; echo "CLOCK_REPORT FAIL no tree at $$level"; exit 1; fi; \
	  LEVEL=$$level IN_DB=$$db SPEF="$$spef" LIBS="$$libs" LIBS_FAST="$$fast" PARTITIONS="$$parts" \
	    SDC=constraints/$$level.func.sdc OUT_DIR=$(CHECKS)/clock THREADS=$(CHECK_THREADS) KIT_RC=$(KIT_RC) KIT_RCX=$(KIT_RCX) \
	    $(CHECK_PNR) -log $(CHECKS)/clock/$$level.log scripts/clock_report.tcl > /dev/null; \
	  status=$$?; \
	  grep -h '^clock report:\|^CLOCK_REPORT' $(CHECKS)/clock/$$level.log; \
	  if [ $$status -ne 0 ]; then \
	    grep -h '^Error' $(CHECKS)/clock/$$level.log; \
	    grep -q '^CLOCK_REPORT' $(CHECKS)/clock/$$level.log || echo "CLOCK_REPORT FAIL $$level run, exit $$status"; \
	    exit 1; \
	  fi; \
	done

# Flat timing of all levels with parasitics extracted from each routed database
flat-timing:
	@PNR="$(CHECK_PNR)" PNR_LINK_ERRORS='$(CHECK_PNR_LINK_ERRORS)' THREADS=$(CHECK_THREADS) KIT_RCX=$(KIT_RCX) KIT_RC=$(KIT_RC) \
	  LIBS="$(call cell_libs,SS) $(SRAM_LIB)" LIBS_FAST="$(call cell_libs,FF) $(SRAM_LIB)" \
	  python3 scripts/flat_timing.py --build $(BLOCK_BUILD) --stages $(final_stages) \
	  --out $(CHECKS)/flat --top cartmel_ofe --instances $(LANE_INSTANCES)

# IR drop shared between the top and the partitions
ir-split:
	@python3 scripts/ir_split.py --signoff build/signoff --top $(SIGNOFF_TOP) --partitions $(PARTITIONS)

# Placed density of the histogram's logic columns and the overflow of its global routing (DR-9)
column-density: $(BUILD)/ofe_hist/4_place.def
	@python3 scripts/column_density.py --def $(BUILD)/ofe_hist/4_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	  --congestion $(BUILD)/ofe_hist/reports/6_groute_congestion.rpt

# Floorplan, pin sides, channels and utilization of the final layouts against the plan.
# floorplan-check reads the final DEFs already built, for the levels in FLOORPLAN_LEVELS.
FLOORPLAN_LEVELS ?= $(LEVELS)
.PHONY: floorplan-check
floorplan-final: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds)
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) floorplan-check

floorplan-check:
	@for level in $(FLOORPLAN_LEVELS); do \
	  case $$level in cartmel_ofe) views="$(PARTITION_LEFS)";; *) views="";; esac; \
	  python3 scripts/check_floorplan.py --final --level $$level --def $(BLOCK_BUILD)/$$level/6_final.def \
	    --settings flow/settings.mk --chains 0 --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $$views || exit 1; \
	done

# Worst slack through each port of each partition alone, under its own constraints of each mode, at the
# slow and the fast corner, each in a session of its own. Read with flat timing's per-port slack by the
# rebudget and by budget-slack. It reads the netlists and parasitics that flat timing extracted. The
# functional tables are <partition>_<corner>.tsv, those of the test modes <partition>_<mode>_<corner>.tsv.
PORT_SLACK := $(CHECKS)/port_slack
TEST_MODES := shift capture
port_slack_name = $(1)$(if $(filter-out func,$(2)),_$(2))_$(3)

# One partition, mode and corner: $(call port_slack_run,LEVEL,CORNER,SDC,OUT)
port_slack_run = test -s $(CHECKS)/flat/$(1).v -a -s $(CHECKS)/flat/$(1).spef \
    || { echo "PORT_SLACK FAIL no extracted $(1), run make flat-timing"; exit 1; }; \
  LEVEL=$(1) CORNER=$(2) LIBS="$(call cell_libs,$(2)) $(SRAM_LIB)" NETLIST=$(CHECKS)/flat/$(1).v \
    SPEF=$(CHECKS)/flat/$(1).spef SDC=$(3) OUT=$(4).tsv \
    THREADS=$(CHECK_THREADS) $(CHECK_PNR) -log $(4).log scripts/port_slack.tcl > /dev/null \
    || { echo "PORT_SLACK FAIL $(1) $(2) $(3), see $(4).log"; exit 1; }; \
  grep -h '^port slack:' $(4).log;

.PHONY: partition-port-slack
partition-port-slack:
	@mkdir -p $(PORT_SLACK)
	@$(foreach level,$(PARTITIONS),$(foreach mode,func $(TEST_MODES),$(foreach corner,SS FF,\
	  $(call port_slack_run,$(level),$(corner),constraints/$(level).$(mode).sdc,$(PORT_SLACK)/$(call port_slack_name,$(level),$(mode),$(corner)))))) true

# Per-port slack of the layout against the frozen budgets of each mode, from the tables of flat-timing
# and partition-port-slack: each partition's side under its budget, and the outside's side (flat slack
# less the partition's), at both corners. A side without slack at any port fails, but for the misses
# that the open items list with their figures.
BUDGET_SLACK := $(CHECKS)/budget_slack
.PHONY: budget-slack
budget-slack:
	@mkdir -p $(BUDGET_SLACK)
	@status=0; \
	$(foreach p,$(PARTITIONS),$(foreach m,func $(TEST_MODES),python3 scripts/budget_slack.py --level "$(p)$(if $(filter-out func,$(m)), $(m))" \
	  --budgets $(call rebudget_dir,$(m))/$(p)_budgets.tsv --flat $(CHECKS)/flat/port_slack_$(m).tsv \
	  --slow $(PORT_SLACK)/$(call port_slack_name,$(p),$(m),SS).tsv --fast $(PORT_SLACK)/$(call port_slack_name,$(p),$(m),FF).tsv \
	  --instances $(call rebudget_instances,$(p)) --table $(BUDGET_SLACK)/$(p)$(if $(filter-out func,$(m)),_$(m)).tsv \
	  --source "the layout of commit $$(git rev-parse --short HEAD 2>/dev/null || echo unknown), mode $(m)" \
	  --pending signoff/pending || status=1;)) \
	exit $$status

# Both sides of every frozen budget on the layout, after flat timing: each partition alone, then the table
.PHONY: budget-check
budget-check:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) partition-port-slack > /dev/null
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) budget-slack

# Port rebudget, made once for each mode. rebudget-inputs keeps the functional tables it starts from in
# runs/rebudget (flat timing's per-port slack and each partition's own, before the rebudget) and refuses
# once the budgets stand; rebudget-test-inputs does the same for the shift and capture modes, each in a
# folder of its own, with each partition timed under the mode's starting budgets (4 ns setup, 0 hold),
# and refuses once a mode's tables stand. rebudget-sdc writes the budget section of each partition's
# constraints of every mode from those tables; rebudget-check, in CI, regenerates the sections into a
# scratch copy and fails on any difference from the committed constraints.
REBUDGET_DIR := runs/rebudget
REBUDGET_BASE := --base-max 400 --base-min 0 --margin-setup 50 --margin-hold 20
REBUDGET_TEST_BASE := --base-max 4000 --base-min 0 --margin-setup 50 --margin-hold 20
rebudget_instances = $(if $(filter ofe_lane,$(1)),u_lane0 u_lane1 u_lane2 u_lane3,u_hist)
rebudget_dir = $(REBUDGET_DIR)$(if $(filter-out func,$(1)),/$(1))
rebudget_args = --level $(1) --flat $(REBUDGET_DIR)/flat_port_slack_func.tsv --slow $(REBUDGET_DIR)/$(1)_SS.tsv \
  --fast $(REBUDGET_DIR)/$(1)_FF.tsv --instances $(call rebudget_instances,$(1)) $(REBUDGET_BASE) --source $(REBUDGET_DIR)
rebudget_test_args = --level $(1) --flat $(REBUDGET_DIR)/$(2)/flat_port_slack.tsv --slow $(REBUDGET_DIR)/$(2)/$(1)_SS.tsv \
  --fast $(REBUDGET_DIR)/$(2)/$(1)_FF.tsv --instances $(call rebudget_instances,$(1)) $(REBUDGET_TEST_BASE) \
  --source $(REBUDGET_DIR)/$(2)
rebudget_mode_args = $(if $(filter func,$(2)),$(call rebudget_args,$(1)),$(call rebudget_test_args,$(1),$(2)))
.PHONY: rebudget-inputs rebudget-test-inputs rebudget-sdc rebudget-check
rebudget-inputs:
	@if grep -q '^# BEGIN rebudget' $(foreach p,$(PARTITIONS),constraints/$(p).func.sdc); then \
	  echo "REBUDGET FAIL the budgets stand already: the rebudget is made once, from the tables in $(REBUDGET_DIR)"; exit 1; fi
	@$(MAKE) --no-print-directory flat-timing partition-port-slack
	@mkdir -p $(REBUDGET_DIR)
	@cp $(CHECKS)/flat/port_slack_func.tsv $(REBUDGET_DIR)/flat_port_slack_func.tsv
	@cp $(CHECKS)/flat/port_slack_shift.tsv $(REBUDGET_DIR)/flat_port_slack_shift.tsv
	@$(foreach p,$(PARTITIONS),cp $(PORT_SLACK)/$(p)_SS.tsv $(PORT_SLACK)/$(p)_FF.tsv $(REBUDGET_DIR)/ &&) true
	@echo "rebudget: input tables in $(REBUDGET_DIR)"

# Each partition's test mode constraints with the budget section cut out, so that it is timed under the
# starting budgets that REBUDGET_TEST_BASE names
REBUDGET_START := $(CHECKS)/rebudget_start
rebudget-test-inputs:
	@for mode in $(TEST_MODES); do \
	  if [ -e $(REBUDGET_DIR)/$$mode ]; then \
	    echo "REBUDGET FAIL the $$mode tables stand already: the rebudget is made once, from $(REBUDGET_DIR)/$$mode"; exit 1; fi; \
	done
	@$(MAKE) --no-print-directory flat-timing
	@rm -rf $(REBUDGET_START) && mkdir -p $(REBUDGET_START)
	@$(foreach p,$(PARTITIONS),$(foreach m,$(TEST_MODES),\
	  sed '/^# BEGIN rebudget/,/^# END rebudget/d' constraints/$(p).$(m).sdc > $(REBUDGET_START)/$(p).$(m).sdc && \
	  ! grep -q '_delay .*\[get_ports' $(REBUDGET_START)/$(p).$(m).sdc \
	    || { echo "REBUDGET FAIL $(REBUDGET_START)/$(p).$(m).sdc holds a port budget besides the starting ones"; exit 1; }; \
	  $(foreach c,SS FF,$(call port_slack_run,$(p),$(c),$(REBUDGET_START)/$(p).$(m).sdc,$(REBUDGET_START)/$(p)_$(m)_$(c))))) true
	@$(foreach m,$(TEST_MODES),mkdir -p $(REBUDGET_DIR)/$(m) && \
	  cp $(CHECKS)/flat/port_slack_$(m).tsv $(REBUDGET_DIR)/$(m)/flat_port_slack.tsv && \
	  $(foreach p,$(PARTITIONS),$(foreach c,SS FF,cp $(REBUDGET_START)/$(p)_$(m)_$(c).tsv $(REBUDGET_DIR)/$(m)/$(p)_$(c).tsv &&)) true;)
	@echo "rebudget: input tables of $(TEST_MODES) in $(foreach m,$(TEST_MODES),$(REBUDGET_DIR)/$(m))"

rebudget-sdc:
	@$(foreach p,$(PARTITIONS),$(foreach m,func $(TEST_MODES),python3 scripts/rebudget.py $(call rebudget_mode_args,$(p),$(m)) \
	  --sdc constraints/$(p).$(m).sdc --table $(call rebudget_dir,$(m))/$(p)_budgets.tsv || exit 1;))

rebudget-check:
	@rm -rf $(CHECKS)/rebudget_check && mkdir -p $(CHECKS)/rebudget_check
	@$(foreach p,$(PARTITIONS),$(foreach m,func $(TEST_MODES),cp constraints/$(p).$(m).sdc $(CHECKS)/rebudget_check/ && \
	  python3 scripts/rebudget.py $(call rebudget_mode_args,$(p),$(m)) \
	    --sdc $(CHECKS)/rebudget_check/$(p).$(m).sdc --table $(CHECKS)/rebudget_check/$(p)_$(m)_budgets.tsv \
	    > $(CHECKS)/rebudget_check/$(p).$(m).log || { cat $(CHECKS)/rebudget_check/$(p).$(m).log; exit 1; }; \
	  grep -q '^# BEGIN rebudget' constraints/$(p).$(m).sdc \
	    || { echo "REBUDGET_CHECK FAIL constraints/$(p).$(m).sdc has no budget section"; exit 1; }; \
	  cmp -s constraints/$(p).$(m).sdc $(CHECKS)/rebudget_check/$(p).$(m).sdc \
	    || { echo "REBUDGET_CHECK FAIL constraints/$(p).$(m).sdc differs from its budgets regenerated from $(call rebudget_dir,$(m))"; \
	         diff constraints/$(p).$(m).sdc $(CHECKS)/rebudget_check/$(p).$(m).sdc | head -5; exit 1; }; \
	  cmp -s $(call rebudget_dir,$(m))/$(p)_budgets.tsv $(CHECKS)/rebudget_check/$(p)_$(m)_budgets.tsv \
	    || { echo "REBUDGET_CHECK FAIL $(call rebudget_dir,$(m))/$(p)_budgets.tsv differs from the table regenerated"; exit 1; };))
	@echo "REBUDGET_CHECK PASS"

# The block's abstract and timing views read back into the timer with the block alone, at the slow and
# the fast corner, each in a session of its own, and its ports timed against the budgets of the limits
# from the budget reference recorded beside each view
BLOCK_VIEWS := $(CHECKS)/block_views
.PHONY: block-views
block-views: $(BLOCK_BUILD)/cartmel_ofe/cartmel_ofe.lef $(foreach corner,SS FF,$(BLOCK_BUILD)/cartmel_ofe/cartmel_ofe_$(corner).reference)
	@mkdir -p $(BLOCK_VIEWS)
	@$(foreach corner,SS FF,\
	  LEVEL=cartmel_ofe CORNER=$(corner) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" \
	    BLOCK_LEF=$(BLOCK_BUILD)/cartmel_ofe/cartmel_ofe.lef BLOCK_LIB=$(BLOCK_BUILD)/cartmel_ofe/cartmel_ofe_$(corner).lib \
	    BLOCK_REFERENCE=$(BLOCK_BUILD)/cartmel_ofe/cartmel_ofe_$(corner).reference SDC=$(call SDC_FUNC,cartmel_ofe) \
	    LIBS="$(call cell_libs,$(corner))" LIMITS=signoff/cartmel_ofe.limits.toml BLOCK_TOML=signoff/cartmel_ofe.toml \
	    OUT_DIR=$(BLOCK_VIEWS) OUT=$(BLOCK_VIEWS)/cartmel_ofe_$(corner).tsv THREADS=$(CHECK_THREADS) \
	    $(CHECK_PNR) -log $(BLOCK_VIEWS)/cartmel_ofe_$(corner).log scripts/check_block_views.tcl > /dev/null; \
	  status=$$?; \
	  grep -h '^block views:\|^BLOCK_VIEWS' $(BLOCK_VIEWS)/cartmel_ofe_$(corner).log; \
	  if [ $$status -ne 0 ]; then \
	    grep -q '^BLOCK_VIEWS' $(BLOCK_VIEWS)/cartmel_ofe_$(corner).log || echo "BLOCK_VIEWS FAIL $(corner) run, exit $$status"; \
	    exit 1; \
	  fi;) true

# Port slack and port pairs of the block's views against flat timing of the same layout, at every
# corner and in each mode of the views. It reads the netlists and parasitics that flat timing
# extracted, and the views in VIEWS_DIR, which a scratch run of the view writer can stand in for.
VIEWS_DIR ?= $(HANDOFF)/cartmel_ofe
VIEWS_VS_FLAT := $(CHECKS)/views_vs_flat
.PHONY: views-vs-flat
views-vs-flat:
	@status=0; \
	for mode in $(VIEW_MODES); do \
	  $(foreach c,$(CORNERS),LIBS_$(c)="$(call cell_libs,$(c)) $(SRAM_LIB)") PNR="$(CHECK_PNR)" THREADS=$(CHECK_THREADS) \
	    TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" LIMITS=signoff/cartmel_ofe.limits.toml BLOCK_TOML=signoff/cartmel_ofe.toml \
	    python3 scripts/views_vs_flat.py --views $(VIEWS_DIR) --flat $(CHECKS)/flat --out $(VIEWS_VS_FLAT)/$$mode \
	    --instances $(LANE_INSTANCES) --corners $(CORNERS) --mode $$mode --sdc constraints/cartmel_ofe.$$mode.sdc \
	    --flat-sdc $(HANDOFF)/constraints/cartmel_ofe.$$mode.{corner}.sdc || status=1; \
	done; \
	exit $$status

# Vote path stall probe: the throughput run with monitors bound onto the vote queues, the crossbar, the
# banks and each lane's result admission, outside sign-off. It writes the stall table of the run record
# Throughput on several seeds, a generated file, and fails when a lane takes no vote from slot 1 over a
# whole seed.
STALL_TABLE := runs/throughput_stalls.txt
.PHONY: stall-probe
stall-probe:
	@mkdir -p $(CHECKS)
	@echo "stall probe: throughput run with the vote path monitors, log $(CHECKS)/stall_probe.log"
	@$(call SIM_PROBE,cartmel_ofe_tb,$(RTL) model/fakeram_256x128.sv model/ofe_model_pkg.sv tb/block_tb.sv \
	  tests/vote_stall_probe.sv) +test=throughput > $(CHECKS)/stall_probe.log 2>&1 \
	  || { status=$$?; tail -20 $(CHECKS)/stall_probe.log; echo "STALL_PROBE FAIL simulator exit $$status"; exit 1; }
	@grep -q '^BENCH PASS' $(CHECKS)/stall_probe.log || { echo "STALL_PROBE FAIL the throughput run did not pass"; exit 1; }
	@measured=$$(grep -c -E '^(FIGURE pan_lane_mevents_per_s|seed [0-9]+: [0-9.]+ million)' $(CHECKS)/stall_probe.log); \
	  spans=$$(grep -c '^summary ' $(CHECKS)/stall_probe.log); \
	  if [ "$$spans" -eq 0 ] || [ "$$spans" -ne "$$measured" ]; then \
	    echo "STALL_PROBE FAIL $$spans probe summaries for $$measured measured figures"; exit 1; fi
	@{ echo "Generated by make stall-probe (tests/vote_stall_probe.sv in the throughput run), do not edit."; \
	  grep -E '^(head |stall |summary |seed [0-9]+: [0-9.]+ million|least |FIGURE )' $(CHECKS)/stall_probe.log; } > $(STALL_TABLE)
	@grep -E '^(stall |head |summary )' $(STALL_TABLE) | cut -c1-160
	@echo "stall probe: done, table in $(STALL_TABLE)"

# Workload run from reset on seeds 1 to 32, outside sign-off. It writes the table of the run record
# Throughput on several seeds, a generated file.
SEED_TABLE := runs/throughput_sweep.txt
.PHONY: seed-sweep
seed-sweep:
	@SIM="$(SIM_FOUR_STATE)" python3 scripts/seed_sweep.py --out $(CHECKS)/seed_sweep --table $(SEED_TABLE) \
	  --jobs 4 $(RTL) model/fakeram_256x128.sv model/ofe_model_pkg.sv tb/block_tb.sv

# Vote path of the histogram alone: four lane senders within their credits, out_ready held as each run
# needs, and every drained word, credit cycle and credit gap judged at the ports. The short_resets runs
# judge the histogram's own assertions across short core resets. They run in the block, because the
# partition's rst_n comes only from the top's reset stages. Each gives 60 pulses of rst_n at the block's
# pin, each inside one clk cycle or across one rising edge, with voting traffic in all four lanes, and
# checks the recovery and one window's histogram against the model after each pulse. Each run must end
# with BENCH PASS, and the simulator must exit 0, which it does not after a failed assertion.
HIST_VOTE_RUNS ?= latency pointer silent overtake merge window adjacent saturate random:1 random:2 random:3
HIST_VOTE_BENCH := $(RTL) model/fakeram_256x128.sv tests/ofe_hist_vote_tb.sv
HIST_RESET_SEEDS ?= 1 2 3
HIST_RESET_BENCH = $(BLOCK_RTL) model/fakeram_256x128.sv model/ofe_model_pkg.sv tests/short_reset_tb.sv
.PHONY: hist-vote-bench
hist-vote-bench:
	@mkdir -p $(CHECKS)/hist_vote_bench
	@failed=""; \
	for run in $(HIST_VOTE_RUNS) $(foreach seed,$(HIST_RESET_SEEDS),short_resets:$(seed)); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  log=$(CHECKS)/hist_vote_bench/$$(echo $$run | tr ':' '_').log; \
	  start=$$(date +%s.%N); \
	  case $$run in \
	    short_resets:*) $(call SIM_BENCH,short_reset_tb,$(HIST_RESET_BENCH)) +test=pulses +seed=$${run#*:} > $$log 2>&1;; \
	    *) $(call SIM_BENCH,ofe_hist_vote_tb,$(HIST_VOTE_BENCH)) $$plusargs > $$log 2>&1;; \
	  esac; \
	  status=$$?; \
	  seconds=$$(echo "$$start $$(date +%s.%N)" | awk '{printf "%.1f", $$2 - $$1}'); \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    grep -h '^short resets:' $$log; \
	    echo "hist vote bench: $$plusargs passed in $$seconds s"; \
	  else \
	    { grep -h '^check \|^BENCH' $$log; grep -h -A1 'ofe_hist\.sv:' $$log | grep -v '^--'; } | head -20; \
	    echo "hist vote bench: $$plusargs FAILED in $$seconds s, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "HIST_VOTE_BENCH FAIL$$failed"; exit 1; fi; \
	echo "HIST_VOTE_BENCH PASS $(words $(HIST_VOTE_RUNS) $(HIST_RESET_SEEDS)) runs"

# Idle output of one lane alone: each word judged from its acceptance to its credit, each vote word,
# the reset and initial clear, and the return to idle once the lane has gone quiet. The resets run
# also judges that no vote follows a short reset before a new item, the stall run that items just
# inside the stall rule are taken at once, and the wrap run that the scrub drops neighbours 2^16 ticks
# old. The busy_wrap run judges the same with event writes to another word of the same bank in every
# scrub pass. Each run must end with BENCH PASS.
LANE_IDLE_RUNS ?= single burst random:1 random:2 resets stall wrap busy_wrap
LANE_IDLE_BENCH := $(RTL) model/fakeram_256x128.sv tests/lane_idle_tb.sv
.PHONY: lane-idle-bench
lane-idle-bench:
	@mkdir -p $(CHECKS)/lane_idle_bench
	@failed=""; \
	for run in $(LANE_IDLE_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  log=$(CHECKS)/lane_idle_bench/$$(echo $$run | tr ':' '_').log; \
	  $(call SIM_BENCH,lane_idle_tb,$(LANE_IDLE_BENCH)) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "lane idle bench: $$plusargs passed"; \
	  else \
	    grep -h '^check \|^BENCH' $$log | head -20; \
	    echo "lane idle bench: $$plusargs FAILED, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "LANE_IDLE_BENCH FAIL$$failed"; exit 1; fi; \
	echo "LANE_IDLE_BENCH PASS $(words $(LANE_IDLE_RUNS)) runs"

# The same runs of the lane idle testbench against records of their outputs, cycle by cycle, from the
# frozen RTL (tests/traces, written by make lane-trace-record). A record judges the RTL's own cycle
# schedule, not the specification: it fails on any change of the lane that moves an output by a cycle,
# also one that the specification allows, and is then written again with the reason in the commit.
# Each run must end with BENCH PASS.
LANE_TRACE_DIR := tests/traces
.PHONY: lane-trace-bench lane-trace-record
lane-trace-bench:
	@mkdir -p $(CHECKS)/lane_trace_bench
	@failed=""; \
	for run in $(LANE_IDLE_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  name=$$(echo $$run | tr ':' '_'); \
	  log=$(CHECKS)/lane_trace_bench/$$name.log; \
	  record=$(LANE_TRACE_DIR)/lane_idle_$$name.trace; \
	  if [ ! -f $$record ]; then echo "lane trace bench: no record $$record"; failed="$$failed $$run"; continue; fi; \
	  $(call SIM_BENCH,lane_idle_tb,$(LANE_IDLE_BENCH)) $$plusargs +trace_read=$$record > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && grep -q '^lane idle bench: outputs equal the record' $$log; then \
	    echo "lane trace bench: $$plusargs equal to $$record"; \
	  else \
	    grep -h '^check \|^BENCH' $$log | head -20; \
	    echo "lane trace bench: $$plusargs FAILED, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "LANE_TRACE_BENCH FAIL$$failed"; exit 1; fi; \
	echo "LANE_TRACE_BENCH PASS $(words $(LANE_IDLE_RUNS)) runs"

lane-trace-record:
	@mkdir -p $(CHECKS)/lane_trace_bench $(LANE_TRACE_DIR)
	@for run in $(LANE_IDLE_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  name=$$(echo $$run | tr ':' '_'); \
	  log=$(CHECKS)/lane_trace_bench/record_$$name.log; \
	  $(call SIM_BENCH,lane_idle_tb,$(LANE_IDLE_BENCH)) $$plusargs +trace_write=$(LANE_TRACE_DIR)/lane_idle_$$name.trace > $$log 2>&1 \
	    && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || { echo "lane trace record: $$plusargs FAILED, log $$log"; exit 1; }; \
	  echo "lane trace record: $(LANE_TRACE_DIR)/lane_idle_$$name.trace"; \
	done

# Counters at their limits: EVENTS, DROPPED and WINDOWS read through the block's register port across
# their wrap from values deposited below it, and every counter of a histogram bank driven past 65,535
# and held there. The stalls runs read the three counters while the lanes are full: with hist_ready
# held low behind a window end and 200 pairs of words offered (an event of lane 0 with a reserved word,
# then with a filtered event), each read 8,000 cycles after the port stopped must hold every word
# taken, and reads at random times in mixed traffic with random hist_ready stalls must lie between the
# words taken before reg_req rose and those taken before reg_ack was seen. Each run must end with
# BENCH PASS.
COUNTER_RUNS ?= registers histogram stalls:1 stalls:2 stalls:3
COUNTER_BENCH = $(BLOCK_RTL) model/fakeram_256x128.sv tests/counter_limits_tb.sv
.PHONY: counter-bench
counter-bench:
	@mkdir -p $(CHECKS)/counter_bench
	@failed=""; \
	for run in $(COUNTER_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  log=$(CHECKS)/counter_bench/$$(echo $$run | tr ':' '_').log; \
	  $(call SIM_BENCH,counter_limits_tb,$(COUNTER_BENCH)) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    grep -h '^registers: [0-9]\|^registers: reads judged\|^histogram: [0-9]' $$log; \
	    echo "counter bench: $$plusargs passed"; \
	  else \
	    grep -h '^check \|^BENCH' $$log | head -20; \
	    echo "counter bench: $$plusargs FAILED, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "COUNTER_BENCH FAIL$$failed"; exit 1; fi; \
	echo "COUNTER_BENCH PASS $(words $(COUNTER_RUNS)) runs"

# Event router alone against the specification's items: every lane word in order with its map clears,
# the counters, the return to idle, and the reset values with port_open and ev_valid held high through
# each reset. Every taken word must show on its count output within two edges, also in the held run,
# where the lanes withhold their credits until the skid buffer and the decode register hold words.
# Each run must end with BENCH PASS.
ROUTER_RUNS ?= clear resets held random:1 random:2 random:3
ROUTER_BENCH = $(filter %/ofe_pkg.sv %/ev_router.sv,$(BLOCK_RTL)) tests/ev_router_tb.sv
.PHONY: router-bench
router-bench:
	@mkdir -p $(CHECKS)/router_bench
	@failed=""; \
	for run in $(ROUTER_RUNS); do \
	  plusargs="+test=$${run%%:*}"; \
	  case $$run in *:*) plusargs="$$plusargs +seed=$${run#*:}";; esac; \
	  log=$(CHECKS)/router_bench/$$(echo $$run | tr ':' '_').log; \
	  $(call SIM_BENCH,ev_router_tb,$(ROUTER_BENCH)) $$plusargs > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "router bench: $$plusargs passed"; \
	  else \
	    grep -h '^check \|^BENCH' $$log | head -20; \
	    echo "router bench: $$plusargs FAILED, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "ROUTER_BENCH FAIL$$failed"; exit 1; fi; \
	echo "ROUTER_BENCH PASS $(words $(ROUTER_RUNS)) runs"

# Register port of the block, with an acknowledged read held across short core resets that each fit
# inside one reg_clk cycle: reg_ack low until the core-alive level, its rise exactly two reg_clk edges
# after it, no fall while reg_req is high out of reset, and a new read served after them, at 200 MHz and
# with reg_clk at 50 MHz (slow),
# where a core reset can end between two reg_clk edges. The bring_up runs start from power-up with
# both clocks stopped, the core brought up 770 ns before the register port, whose reset is released 10 ns
# after reg_clk starts (late_port) or before its first rising edge (early_port). No access may reach the
# core before the first STATUS read, which must show CFG_REJECTED = 0, and CTRL must read 0. Seed 0 leaves
# every flop unknown at power-up, any other seed draws the flops' values. The split runs assert rst_n
# 1 ps before each reg_clk edge of a CTRL write and of a read, and apply every combination of old and
# new values of the reg_clk flops that take different values with rst_n 1 ps before and 1 ps after the
# edge. scripts/flop_list.py lists the flops from the RTL under test. Each run must end with BENCH PASS.
REG_PORT_SEEDS ?= 0 1 2 3 4 5 6 7 8
REG_PORT_RUNS ?= core_resets core_resets:slow port_resets split $(foreach order,late_port early_port,$(foreach seed,$(REG_PORT_SEEDS),bring_up:$(order):$(seed)))
REG_PORT_FLOPS = $(CHECKS)/reg_port_bench/dut_flops.sv
REG_PORT_BENCH = $(BLOCK_RTL) model/fakeram_256x128.sv $(REG_PORT_FLOPS) tests/reg_port_tb.sv
REG_PORT_SPLIT_BENCH = $(BLOCK_RTL) model/fakeram_256x128.sv $(REG_PORT_FLOPS) tests/reg_port_split_tb.sv
.PHONY: reg-port-bench
reg-port-bench:
	@mkdir -p $(CHECKS)/reg_port_bench
	@python3 scripts/flop_list.py --out $(REG_PORT_FLOPS) $(BLOCK_RTL) || { echo "REG_PORT_BENCH FAIL no flop list"; exit 1; }
	@failed=""; \
	for run in $(REG_PORT_RUNS); do \
	  log=$(CHECKS)/reg_port_bench/$$(echo $$run | tr ':' '_').log; \
	  case $$run in \
	    split) plusargs="+test=split"; $(call SIM_BENCH,reg_port_split_tb,$(REG_PORT_SPLIT_BENCH)) $$plusargs > $$log 2>&1;; \
	    bring_up:*) rest=$${run#*:}; plusargs="+test=bring_up +order=$${rest%%:*} +seed=$${rest#*:}"; \
	      $(call SIM_BENCH,reg_port_tb,$(REG_PORT_BENCH)) $$plusargs > $$log 2>&1;; \
	    core_resets:slow) plusargs="+test=core_resets +reg_half_ns=10"; \
	      $(call SIM_BENCH,reg_port_tb,$(REG_PORT_BENCH)) $$plusargs > $$log 2>&1;; \
	    *) plusargs="+test=$$run"; $(call SIM_BENCH,reg_port_tb,$(REG_PORT_BENCH)) $$plusargs > $$log 2>&1;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    grep -h '^register port split: .*combinations' $$log; \
	    echo "register port bench: $$plusargs passed"; \
	  else \
	    grep -h '^check \|^BENCH' $$log | head -20; \
	    echo "register port bench: $$plusargs FAILED, simulator exit $$status, log $$log"; \
	    failed="$$failed $$run"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "REG_PORT_BENCH FAIL$$failed"; exit 1; fi; \
	echo "REG_PORT_BENCH PASS $(words $(REG_PORT_RUNS)) runs"

# Sequential equivalence, with Yosys and ABC, of each mutant that no test can catch: the RTL against
# the RTL with the mutant's patch, from one arbitrary power-up state and a reset, in functional mode
# (scripts/seq_proof.sh). A patch with a lemma file beside it (the same name ending in .lemmas) is
# proved with those lemmas by property directed reachability, any other by ABC's dprove. A file of the
# same name ending in .assume holds the inputs that it names at 0 after a reset edge, as a sender that
# shares the reset does. Only a proof passes; a difference or no answer within SEQ_BUDGET seconds
# fails. SEQ_PROOFS lists level:patch.
SEQ_PROOFS ?= ofe_lane:tests/faults/mutant_ofe_lane_30.patch ofe_lane:tests/faults/mutant_ofe_lane_92.patch \
  ofe_hist:tests/faults/mutant_ofe_hist_96.patch ofe_lane:tests/faults/mutant_ofe_lane_8.patch \
  ofe_lane:tests/faults/mutant_ofe_lane_108.patch
SEQ_BUDGET ?= 3600
.PHONY: seq-proofs
seq-proofs:
	@failed=""; \
	for proof in $(SEQ_PROOFS); do \
	  level=$${proof%%:*}; patch=$${proof#*:}; name=$$(basename $$patch .patch); \
	  lemmas=$${patch%.patch}.lemmas; engine=dprove; [ -f "$$lemmas" ] && engine=pdr || lemmas=""; \
	  assume=$${patch%.patch}.assume; [ -f "$$assume" ] || assume=""; \
	  RTL="$(RTL)" SEQ_BUDGET=$(SEQ_BUDGET) SEQ_LEMMAS=$$lemmas SEQ_ASSUME=$$assume SEQ_ENGINE=$$engine \
	    scripts/seq_proof.sh $$level $$patch $(CHECKS)/seq_proofs/$${level}_$$name \
	    || failed="$$failed $${level}:$$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "SEQ_PROOFS FAIL$$failed"; exit 1; fi; \
	echo "SEQ_PROOFS PASS $(words $(SEQ_PROOFS)) proofs"

# Hand-off constraints by corner: each level's constraints of every mode in constraints/, read in one
# session a corner on the final layout after the clock tree, with each budget's clock reference written
# out as the register clock pin that the session resolved. No file of the sign-off command is needed
# to read them. The top's session reads its partitions by their Liberty views of that corner.
HANDOFF_CORNERS := SS TT FF
HANDOFF_SDC_CHECK := $(CHECKS)/handoff_sdc
HANDOFF_SDC_MADE_BY ?=
handoff_sdc_env = PNR="$(CHECK_PNR)" PNR_LINK_ERRORS='$(CHECK_PNR_LINK_ERRORS)' THREADS=$(CHECK_THREADS) \
  $(foreach c,$(HANDOFF_CORNERS),LIBS_$(c)="$(call cell_libs,$(c)) $(SRAM_LIB)")
.PHONY: handoff-sdc handoff-sdc-check
handoff-sdc:
	@$(handoff_sdc_env) python3 scripts/handoff_sdc.py generate --levels $(LEVELS) --partitions $(PARTITIONS) \
	  --corners $(HANDOFF_CORNERS) --build $(BLOCK_BUILD) --stages $(final_stages) --out $(HANDOFF)/constraints --logs $(HANDOFF_SDC_CHECK)/generate \
	  $(if $(HANDOFF_SDC_MADE_BY),--made-by $(HANDOFF_SDC_MADE_BY))

# Port slack of the hand-off against the project: at each corner and in each mode, the worst setup and
# hold slack through every port under the hand-off's constraints, in a session that refuses to source
# any file outside the hand-off, must equal that under the project's own constraints within 1 ps. Both
# sessions read the hand-off's netlist and parasitics, and at the top the partitions' Liberty views.
handoff-sdc-check:
	@$(handoff_sdc_env) python3 scripts/handoff_sdc.py check --levels $(LEVELS) --partitions $(PARTITIONS) \
	  --corners $(HANDOFF_CORNERS) --handoff $(HANDOFF) --out $(HANDOFF_SDC_CHECK)

# Table of a review draw: the windows and mutants of the sign-off runs with --seed DRAW_SEED, one
# folder a level (build/draw<seed>_<level>), written to a generated file.
DRAW_SEED ?= 11
DRAW_TABLE ?= runs/second_draw.txt
.PHONY: draw-record
draw-record:
	@python3 scripts/draw_record.py --seed $(DRAW_SEED) --table $(DRAW_TABLE) \
	  $(foreach level,ofe_lane ofe_hist cartmel_ofe,$(level)=build/draw$(DRAW_SEED)_$(level))

# The locked block testbench, unchanged, on the RTL and on the final netlists. Its runs that fail are
# listed in signoff/pending under locked_bench with their cause; any other failure, or a listed run
# that passes, fails the check.
.PHONY: locked-bench
locked-bench: $(foreach l,$(LEVELS),$(BUILD)/$(l)/9_eco.v)
	@SIM="$(SIM_FOUR_STATE)" LIBS="$(call cell_libs,SS)" python3 scripts/locked_bench.py --out $(CHECKS)/locked_bench \
	  --design design.json --bench model/ofe_model_pkg.sv tb/cartmel_ofe_tb.sv --rtl $(RTL) \
	  --netlists $(BUILD) --stage 9_eco --pending signoff/pending
