# Command lines of the simulator for the scan and reset checks

SIMULATION_THREADS ?= 4

# Gate-level scan shift: cell path delays off, so only the models' own delays act
SCAN_SIMULATOR = poppy sim -nospecify --timescale 1ns/1ps --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --top scan_shift_bench

# Four-state run of the RTL from power-up
RESET_SIMULATOR = poppy sim --timescale 1ns/1ps --threads $(SIMULATION_THREADS) --build-threads $(SIMULATION_THREADS) --top htg_reset_x_bench

SIMULATOR_VERSION = poppy --version
