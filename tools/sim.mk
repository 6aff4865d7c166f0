# Simulator commands (Poppy) for the testbench targets in tb/tb.mk

SIM_THREADS ?= 3

# Two-state build of a bench into a program DIR/sim: $(call sim_build,TOP,FILELIST,DIR)
sim_build = poppy verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style \
  -j $(SIM_THREADS) --build-jobs $(SIM_THREADS) --top-module $(1) -f $(2) -Mdir $(3) -o sim

# Four-state compile and run: $(call sim_four_state,TOP,FILELIST,PLUSARGS)
sim_four_state = poppy sim -f $(2) --top $(1) --seed 1 --threads 1 $(3)
