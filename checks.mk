# Project checks beside sign-off

include tools/checks.mk

CHECKS := build/checks
LATEST_DB = $(firstword $(wildcard $(foreach stage,9_eco 8_final 7_route 6_groute 5_cts,$(BUILD)/$(1)/$(stage).odb)))
LATEST_SPEF = $(if $(filter %9_eco.odb %8_final.odb,$(call LATEST_DB,$(1))),$(patsubst %.odb,%.spef,$(call LATEST_DB,$(1))))
LANE_INSTANCES := u_lane0=ofe_lane u_lane1=ofe_lane u_lane2=ofe_lane u_lane3=ofe_lane u_hist=ofe_hist

.PHONY: own-checks reset-sim slvt-share clock-report flat-timing ir-split column-density floorplan-final

# Run every check and report each verdict, failing at the end if any failed
own-checks:
	@failed=""; \
	for check in reset-sim slvt-share clock-report flat-timing ir-split column-density floorplan-final; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN_CHECKS FAIL$$failed"; exit 1; fi; \
	echo "OWN_CHECKS PASS"

# Four-state simulation of the block from an unknown start through both resets
reset-sim:
	@SIM_FOUR_STATE="$(SIM_FOUR_STATE)" python3 scripts/reset_xcheck.py --log $(CHECKS)/reset_sim.log \
	  $(RTL) model/fakeram_256x128.sv tests/reset_xcheck_tb.sv

# SLVT share of the latest placed or routed layout of each level
slvt-share:
	@python3 scripts/slvt_share.py --build $(BUILD) --top cartmel_ofe --partitions $(PARTITIONS)

# Clock insertion and link skew: each partition's own latencies first, then the top
clock-report:
	@mkdir -p $(CHECKS)/clock
	@for level in $(PARTITIONS) cartmel_ofe; do \
	  case $$level in \
	    ofe_lane) db="$(call LATEST_DB,ofe_lane)"; spef="$(call LATEST_SPEF,ofe_lane)"; libs="$(ofe_lane_LIBS)"; fast="$(ofe_lane_LIBS_FAST)"; parts="";; \
	    ofe_hist) db="$(call LATEST_DB,ofe_hist)"; spef="$(call LATEST_SPEF,ofe_hist)"; libs="$(ofe_hist_LIBS)"; fast="$(ofe_hist_LIBS_FAST)"; parts="";; \
	    *) db="$(call LATEST_DB,cartmel_ofe)"; spef="$(call LATEST_SPEF,cartmel_ofe)"; libs="$(cartmel_ofe_LIBS)"; fast="$(cartmel_ofe_LIBS_FAST)"; parts="$(PARTITIONS)";; \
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
	@PNR="$(CHECK_PNR)" THREADS=$(CHECK_THREADS) KIT_RCX=$(KIT_RCX) KIT_RC=$(KIT_RC) \
	  LIBS="$(call cell_libs,SS) $(SRAM_LIB)" LIBS_FAST="$(call cell_libs,FF) $(SRAM_LIB)" \
	  python3 scripts/flat_timing.py --build $(BUILD) --out $(CHECKS)/flat --top cartmel_ofe --instances $(LANE_INSTANCES)

# IR drop shared between the top and the partitions
ir-split:
	@python3 scripts/ir_split.py --signoff build/signoff --top cartmel_ofe --partitions $(PARTITIONS)

# Placed density of the histogram's logic columns and the overflow of its global routing (DR-9)
column-density: $(BUILD)/ofe_hist/4_place.def
	@python3 scripts/column_density.py --def $(BUILD)/ofe_hist/4_place.def --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) \
	  --congestion $(BUILD)/ofe_hist/reports/6_groute_congestion.rpt

# Floorplan, pin sides, channels and utilization of the final layouts against the plan
floorplan-final: $(foreach l,$(LEVELS),$(BUILD)/$(l)/6_final.gds)
	@for level in $(PARTITIONS); do \
	  python3 scripts/check_floorplan.py --final --level $$level --def $(BUILD)/$$level/6_final.def \
	    --settings flow/settings.mk --chains 0 --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) || exit 1; \
	done
	@python3 scripts/check_floorplan.py --final --level cartmel_ofe --def $(BUILD)/cartmel_ofe/6_final.def \
	  --settings flow/settings.mk --chains 0 --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PARTITION_LEFS)
