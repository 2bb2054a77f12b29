# Tool commands of the project's own checks

CHECK_THREADS ?= 4

# Four-state simulation from an unknown start, every file in one run; {top} and {files} are filled in
# by the check
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top {top} {files}

# Place and route tool for the timing and clock checks, at the checks' thread count
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Log lines of the place and route tool that show a cell or module left unlinked in flat timing
CHECK_PNR_LINK_ERRORS = STA-0198|neither a module nor a library cell|STA-\d+\] .*not found

# Testbench with monitors bound in, for the stall probe: $(call SIM_PROBE,TOP,FILES)
SIM_PROBE = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) $(2)

# Stand-alone testbench of a partition, run once for each set of plusargs put after it:
# $(call SIM_BENCH,TOP,FILES)
SIM_BENCH = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top $(1) $(2)

# Equivalence after reset of each mutant that no test can catch, level and patch for each, in the
# mutant's own folder. Only a proof counts: a difference, an undecided search or a time-out fails.
MUTANT_PROOFS ?= ofe_lane:tests/faults/mutant_ofe_lane_30.patch ofe_lane:tests/faults/mutant_ofe_lane_92.patch \
  ofe_hist:tests/faults/mutant_ofe_hist_96.patch
PROOF_BUDGET ?= 600
.PHONY: mutant-proofs
mutant-proofs:
	@failed=""; \
	for proof in $(MUTANT_PROOFS); do \
	  level=$${proof%%:*}; patch=$${proof#*:}; name=$$(basename $$patch .patch); \
	  case $$level in \
	    ofe_lane) libs="$(ofe_lane_LIBS)";; ofe_hist) libs="$(ofe_hist_LIBS)";; *) libs="$(cartmel_ofe_LIBS)";; \
	  esac; \
	  RTL="$(RTL)" SRAM_LIB=$(SRAM_LIB) LIBS="$$libs" SDC=$(call SDC_FUNC,$$level) DONT_USE="$(DONT_USE)" \
	    THREADS=$(CHECK_THREADS) PROOF_BUDGET=$(PROOF_BUDGET) \
	    tools/mutant_proof.sh $$level $$patch $(CHECKS)/mutant_proofs/$$name || failed="$$failed $$name"; \
	done; \
	if [ -n "$$failed" ]; then echo "MUTANT_PROOFS FAIL$$failed"; exit 1; fi; \
	echo "MUTANT_PROOFS PASS $(words $(MUTANT_PROOFS)) proofs"
