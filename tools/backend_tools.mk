# Router options for the stages from the clock tree to GDS, in flow/backend.mk

export PNR_HOOKS = $(abspath tools/backend_hooks.tcl)
