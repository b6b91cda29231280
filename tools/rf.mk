# DERIVATIVE SYNTHESIS

# The derivative's RTL is synthesized as the base is, into $(RF_SYNTH_DIR). The layout of the derivative starts
# from this netlist, and equivalence compares its placed and routed netlists with the derivative's RTL.

.PHONY: rf-synth
rf-synth: $(RF_SYNTH_DIR)/synth.done

$(RF_SYNTH_DIR)/inputs.sha: $(RF_DIR)/rtl.done $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) FORCE
	$(call stamp,$(call synth_inputs,$(RF_RTL_FILES)),$(SYNTH_VT) $(SYNTH_LATE_DERATE))

$(RF_SYNTH_DIR)/synth.done: $(RF_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(RF_SYNTH_DIR),$(RF_RTL_FILES))

$(RF_SYNTH_DIR)/rmm.v $(RF_SYNTH_DIR)/rmm.sdc: $(RF_SYNTH_DIR)/synth.done
	@test -f $@

# DERIVATIVE EQUIVALENCE

# RF_EQUIVALENCE_NETLIST names the netlist to prove: the placed one in continuous integration, the routed one at sign-off.
RF_EQUIVALENCE_NETLIST ?= $(RF_RESULTS)/6_final.v
RF_EQCHECK_DIR := $(RF_DIR)/eqcheck

.PHONY: rf-equivalence
rf-equivalence: $(RF_EQCHECK_DIR)/pass

$(RF_EQCHECK_DIR)/inputs.sha: $(RF_EQUIVALENCE_NETLIST) $(RF_SYNTH_DIR)/rmm.v FORCE
	$(call stamp,$(RF_EQUIVALENCE_NETLIST) $(RF_RTL_FILES) $(RF_SYNTH_DIR)/rmm.v tools/eqcheck.yaml $(EQCHECK_LIBS),$(EQCHECK_WALL_S))

$(RF_EQCHECK_DIR)/pass: $(RF_EQCHECK_DIR)/inputs.sha
	$(call prove_equivalence,$(RF_EQCHECK_DIR),$(RF_EQUIVALENCE_NETLIST),$(RF_RTL_FILES),$(RF_SYNTH_DIR))
