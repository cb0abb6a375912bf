# Tool commands, included by the Makefile. Other make files use only these variables.
SIM          ?= poppy sim
SIM_THREADS  ?= 4
