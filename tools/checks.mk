# Tool commands of the project's own checks

CHECK_THREADS ?= 4

# Four-state simulation from an unknown start, every file in one run
SIM_FOUR_STATE = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)

# Place and route tool for the timing and clock checks, at the checks' thread count
CHECK_PNR = laypnr -threads $(CHECK_THREADS) -no_splash -exit

# Testbench with monitors bound in, for the stall probe
SIM_PROBE = poppy sim --timescale 1ns/1ps --threads $(CHECK_THREADS)
