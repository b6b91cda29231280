# The netlist to prove. The layout include, read first, may point it at the flow's last netlist.
EQCHECK_NETLIST ?= $(SYNTH_DIR)/rmm.v
EQCHECK_DIR := build/eqcheck
EQCHECK_WALL_S ?= 3600

# Layout may size cells into any flavour, so the checker reads all three.
EQCHECK_LIBS := $(call cell_libs,R L SL) $(SYNTH_MACRO_LIBS)

.PHONY: equivalence
equivalence: $(EQCHECK_DIR)/pass

$(EQCHECK_DIR)/inputs.sha: $(EQCHECK_NETLIST) $(SYNTH_DIR)/rmm.v FORCE
	$(call stamp,$(EQCHECK_NETLIST) $(RTL_FILES) $(SYNTH_DIR)/rmm.v tools/eqcheck.yaml $(EQCHECK_LIBS),$(EQCHECK_WALL_S))

# The scan outputs exist only once the chains are stitched, so they leave the reference and a copy of the netlist.
$(EQCHECK_DIR)/pass: $(EQCHECK_DIR)/inputs.sha
	rm -rf $(EQCHECK_DIR)/in $@
	mkdir -p $(EQCHECK_DIR)/in
	gatesyn ref --top rmm $(addprefix --lib ,$(EQCHECK_LIBS)) --remove-port scan_out \
	  --findings $(EQCHECK_DIR)/in/ref.findings -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES)
	perl -0777 -pe 's/(module\s+rmm\s*\()([^;]*?)\)\s*;/$$1 . join(",", grep { !m{^\s*scan_out\s*$$} } split(m{,}, $$2)) . ");"/e; s/\boutput(\s+\[15:0\])?\s+scan_out\s*;/wire$$1 scan_out;/' \
	  $(EQCHECK_NETLIST) > $(EQCHECK_DIR)/in/net.v
	cp -r $(SYNTH_DIR)/stages $(EQCHECK_DIR)/in/stages
	sed -e 's|@LIBERTY@|$(foreach lib,$(EQCHECK_LIBS),'"'"'$(lib)'"'"',)|; s|,\]|]|' \
	  -e 's|@WALL@|$(EQCHECK_WALL_S)|' tools/eqcheck.yaml > $(EQCHECK_DIR)/job.yaml
	cd $$(realpath $(EQCHECK_DIR)) && eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  tail -3 eqcheck.out; test $$status -eq 0
	touch $@
