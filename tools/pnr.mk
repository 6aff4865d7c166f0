# Place and route: the router's command line
# FLOW_HOOKS points the flow at the pnr_*.tcl files here, which hold the settings that only this router takes.
# The thread count is fixed here rather than taken from the environment, so that every run of the flow, in CI
# too, uses the same one.
PNR_THREADS := 4
PNR = FLOW_HOOKS=tools laypnr -threads $(PNR_THREADS) -no_splash -exit

# A stage's hook is one of its inputs, so that a changed setting redoes the stage
flow_hooks = $(wildcard tools/pnr_$(1).tcl)
