# SYNTHESIS OF THE 1.2 GHZ GRADE

# The grade's RTL is synthesized as the derivative's is, against the grade's functional constraints, into
# $(G_SYNTH_DIR).

.PHONY: g-synth
g-synth: $(G_SYNTH_DIR)/synth.done

$(G_SYNTH_DIR)/inputs.sha: $(G_DIR)/rtl.done $(APPROVED_LIST) $(FLOW_DONT_USE_LIST) FORCE
	$(call stamp,$(call synth_inputs,$(G_RTL_FILES)) $(G_SDC) constraints/shift_1200.sdc,$(SYNTH_VT) $(SYNTH_LATE_DERATE))

$(G_SYNTH_DIR)/synth.done: $(G_SYNTH_DIR)/inputs.sha
	$(call synthesize,$(G_SYNTH_DIR),$(G_RTL_FILES),$(G_SDC))

$(G_SYNTH_DIR)/rmm.v $(G_SYNTH_DIR)/rmm.sdc: $(G_SYNTH_DIR)/synth.done
	@test -f $@

# EQUIVALENCE OF THE GRADE

# G_EQUIVALENCE_NETLIST names the netlist to prove: the placed one in continuous integration, the routed one at sign-off.
G_EQUIVALENCE_NETLIST ?= $(G_RESULTS)/6_final.v
G_EQCHECK_DIR := $(G_DIR)/eqcheck

.PHONY: g-equivalence
g-equivalence: $(G_EQCHECK_DIR)/pass

$(G_EQCHECK_DIR)/inputs.sha: $(G_EQUIVALENCE_NETLIST) $(G_SYNTH_DIR)/rmm.v FORCE
	$(call stamp,$(G_EQUIVALENCE_NETLIST) $(G_RTL_FILES) $(G_SYNTH_DIR)/rmm.v tools/eqcheck.yaml $(EQCHECK_LIBS),$(EQCHECK_WALL_S))

$(G_EQCHECK_DIR)/pass: $(G_EQCHECK_DIR)/inputs.sha
	$(call prove_equivalence,$(G_EQCHECK_DIR),$(G_EQUIVALENCE_NETLIST),$(G_RTL_FILES),$(G_SYNTH_DIR))
