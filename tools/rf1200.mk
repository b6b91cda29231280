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
