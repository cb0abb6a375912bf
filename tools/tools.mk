# Tool commands, included by the Makefile. Other make files use only these variables.
SIM          ?= poppy sim
SIM_THREADS  ?= 4

# SYNTHESIS
SYNTH          ?= gatesyn
SYNTH_SCRIPT   ?= tools/synth.tcl
SYNTH_THREADS  ?= 8
SYNTH_REF      ?= gatesyn ref
SYNTH_LINT     ?= tools/lint.sh
SYNTH_PORT_PATHS ?= $(SYNTH) tools/port_paths.tcl

# PLACE AND ROUTE
PNR          ?= laypnr -exit -no_splash
PNR_THREADS  ?= 8

# EQUIVALENCE
EQCHECK          ?= eqcheck
EQCHECK_THREADS  ?= 8
EQCHECK_WALL_S   ?= 900
EQUIV            ?= tools/equiv.sh
