# Simulator command for the scan shift (Poppy, four states)

SCAN_SIM_THREADS ?= 4

# Compile and run the shift bench: $(call scan_sim,FILELIST,PLUSARGS)
scan_sim = poppy sim -f $(1) --top scan_tb --seed 1 --threads $(SCAN_SIM_THREADS) $(2)
