FLOW_HOME ?= /opt/orfs/flow
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT_WORK := $(CURDIR)/build/flow
LAYOUT_NETLIST := build/synth/rmm.v
LAYOUT_SDC := build/synth/rmm.sdc
LAYOUT_DONT_USE := build/approved/dont_use.txt build/approved/flow_dont_use.txt

# The layout scripts source LAYOUT_STEPS for the router's commands that OpenROAD lacks, and CTS_ARGS in
# flow/config.mk ends with the tree builder's own bounds.
export LAYOUT_STEPS := $(CURDIR)/tools/router_steps.tcl
LAYOUT_CTS_ARGS := -max_sink_slew 60 -max_skew 25

# The flow scripts' own dependencies would redo every step on each call, so
# each step runs by its do- target and the project's rules decide what is
# out of date. The do- targets of one step depend on each other's files
# without saying so (do-3_place copies what do-3_5_place_dp writes), so the
# flow's make runs them one after another (-j1) even under make -j.
layout_step = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(LAYOUT_WORK) \
	RMM_OUTLINE=$(LAYOUT_WORK)/outline.mk \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=8 \
	SYNTH_NETLIST_FILES=$(abspath $(LAYOUT_NETLIST)) SDC_FILE=$(abspath $(LAYOUT_SDC)) \
	DONT_USE_CELLS="$(shell cat $(LAYOUT_DONT_USE))" LAYOUT_CTS_ARGS="$(LAYOUT_CTS_ARGS)" \
	$(1)

# The router's databases open only in the router, so layouts leave it as DEF.
layout_def = ODB_FILE=$(abspath $(1)) DEF_FILE=$(abspath $(2)) \
	$(LAYOUT_EXE) -exit $(FLOW_HOME)/scripts/write_def.tcl
