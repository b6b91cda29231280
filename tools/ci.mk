# TOOLS

.PHONY: tools-present
tools-present:
	@for tool in gatesyn laypnr poppy eqcheck signoff openroad verilator klayout; do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@gatesyn --version | head -1
	@laypnr -version 2>&1 | head -1
	@eqcheck --version | head -1

# PLACED NETLIST

# Equivalence in continuous integration proves the last netlist of the flow that it runs, which ends at placement.
EQCHECK_NETLIST ?= $(FLOW_WORK)/placed.v

$(FLOW_WORK)/placed.v: $(FLOW_RESULTS)/3_place.odb
	echo 'read_db $(abspath $<)' > $(FLOW_WORK)/write_placed_netlist.tcl
	echo 'write_verilog $(abspath $@)' >> $(FLOW_WORK)/write_placed_netlist.tcl
	laypnr -exit $(FLOW_WORK)/write_placed_netlist.tcl > $(FLOW_WORK)/write_placed_netlist.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/write_placed_netlist.log; exit 1; }
