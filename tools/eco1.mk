# ECO 1 SYNTHESIS

# The patched RTL is synthesized as the base is, into $(ECO_SYNTH_DIR). Its netlist is what equivalence compares
# the ECO layout with.

.PHONY: eco-synth
eco-synth: $(ECO_SYNTH_DIR)/synth.done

$(ECO_SYNTH_DIR)/inputs.sha: $(ECO_DIR)/rtl.done $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) FORCE
	$(call stamp,$(call synth_inputs,$(ECO_RTL_FILES)),$(SYNTH_VT) $(SYNTH_LATE_DERATE))

$(ECO_SYNTH_DIR)/synth.done: $(ECO_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(ECO_SYNTH_DIR),$(ECO_RTL_FILES))

$(ECO_SYNTH_DIR)/rmm.v: $(ECO_SYNTH_DIR)/synth.done
	@test -f $@

# ECO 1 EQUIVALENCE

# The routed netlist of the ECO against the patched RTL, with the hints of the patched RTL's synthesis.
ECO_EQCHECK_DIR := build/eco1/eqcheck
ECO_NETLIST := $(ECO_RESULTS)/6_final.v

.PHONY: eco-equivalence
eco-equivalence: $(ECO_EQCHECK_DIR)/pass

$(ECO_EQCHECK_DIR)/inputs.sha: $(ECO_NETLIST) $(ECO_SYNTH_DIR)/rmm.v FORCE
	$(call stamp,$(ECO_NETLIST) $(ECO_RTL_FILES) $(ECO_SYNTH_DIR)/rmm.v tools/eqcheck.yaml $(EQCHECK_LIBS),$(EQCHECK_WALL_S))

$(ECO_EQCHECK_DIR)/pass: $(ECO_EQCHECK_DIR)/inputs.sha
	$(call prove_equivalence,$(ECO_EQCHECK_DIR),$(ECO_NETLIST),$(ECO_RTL_FILES),$(ECO_SYNTH_DIR))
