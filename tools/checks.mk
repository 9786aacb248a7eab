# Simulator commands for the project's own checks (scripts/checks/checks.mk).
# The layout scripts of the checks run through PNR_RUN of tools/tools.mk.

SIM_TOOL ?= poppy

# Compile and run in four states: $(call sim_run,TOP,FILE_LIST,OPTIONS)
sim_run = $(SIM_TOOL) sim --threads 2 --build-threads 2 -f $(2) --top $(1) $(3)

# Gate netlists run with the cells' timing checks and delays off
SIM_NETLIST = -nospecify

# Plusargs from a file
sim_arguments = -f $(1)

# A run cut off at TO (ps) that writes SAIF of one scope from FROM on:
# $(call sim_window,TOP,FILE_LIST,OPTIONS,SAIF,SCOPE,FROM,TO)
# poppy exits 1 when its time-out ends a run, so the status file decides
# whether the run was cut off there. Its time is that of the last event
# before TO.
sim_window = { $(call sim_run,$(1),$(2),$(3) --activity $(4) --activity-scope $(5) --activity-from $(6) \
  -timeout $(7) --status $(4).status --status-ended); grep -q '^timeout ' $(4).status; }
