# The netlist to prove. The layout include, read first, may point it at the flow's last netlist.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/rmm.v
EQCHECK_DIR := build/eqcheck
EQCHECK_WALL_S ?= 3600

# Layout may size cells into any flavour, so the checker reads all three.
EQCHECK_LIBS := $(call cell_libs,R L SL) $(SYNTH_MACRO_LIBS)

# The scan outputs exist only once the chains are stitched, so they leave the reference and a copy of the netlist.
# $(1) folder, $(2) netlist, $(3) RTL files, $(4) synthesis folder whose stages give the hints.
define prove_equivalence
	rm -rf $(1)/in $(1)/pass
	mkdir -p $(1)/in
	gatesyn ref --top rmm $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(1)/in/ref.findings -o $(1)/in/ref.v $(3)
	perl -0777 -pe 's/(module\s+rmm\s*\()([^;]*?)\)\s*;/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/e; s/\boutput(\s+\[15:0\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(2) > $(1)/in/net.v
	cp -r $(4)/stages $(1)/in/stages
	sed -e 's|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
	  -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; test $$status -eq 0
	touch $(1)/pass
endef

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/pass

$(EQCHECK_DIR)/inputs.sha: $(EQCHECK_NETLIST) $(SYNTH_DIR)/rmm.v FORCE
	$(call stamp,$(EQCHECK_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/rmm.v tools/eqcheck.yaml $(EQCHECK_LIBS),$(EQCHECK_WALL_S))

$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha
	$(call prove_equivalence,$(EQCHECK_DIR),$(EQCHECK_NETLIST),$(RTL_FILES),$(SYNTH_DIR))
