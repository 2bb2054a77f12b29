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
