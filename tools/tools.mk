SYNTH := gatesyn
PNR := laypnr
SIM := poppy
EQUIV := eqcheck

FLOW_THREADS ?= 8
FLOW_CPUS ?= 0-7

# A run uses exactly FLOW_THREADS threads on the cores FLOW_CPUS, so that results repeat.
PIN := taskset -c $(FLOW_CPUS)
SYNTH_RUN = $(PIN) $(SYNTH) tools/synth.tcl
PNR_RUN = $(PIN) $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit
# The flow's steps that use the router's own commands (sourced by flow/session.tcl).
export PNR_HOOKS := $(CURDIR)/tools/pnr_hooks.tcl

# Simulator call for the own checks: $(1) threads, $(2) top module; the file list follows.
sim_command = $(SIM) sim --threads $(1) --build-threads $(1) -nospecify --top $(2) -f
