# Hand-off views of the final layout

# The views are taken from the final files as the flow left them, and no
# stage is rebuilt from here. A missing input fails the target.
HANDOFF_DIR ?= build/handoff
HANDOFF_CORNERS := ss ff
HANDOFF_FAULT_DIR ?= $(HANDOFF_DIR)-fault
HANDOFF_NETLIST ?= $(FINAL_DB:.odb=.v)
HANDOFF_SPEF ?= $(FINAL_DB:.odb=.spef)
HANDOFF_INPUTS = $(FINAL_DB) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(GDS) $(KIT_FILES)
HANDOFF_OPENROAD = INPUT_DB=$(FINAL_DB) INPUT_SPEF=$(HANDOFF_SPEF) STAGE_DIR=$(HANDOFF_DIR) $(OPENROAD)

HANDOFF_READBACK = $(PYTHON) scripts/handoff_readback.py views --dir $(1) --design $(DESIGN) \
    --corners $(HANDOFF_CORNERS) --sdc $(notdir $(SDC_FUNC) $(SDC_SHIFT)) --tech-lef $(notdir $(TECH_LEF)) \
    --pin-layers $(PIN_LAYER_NS) $(PIN_LAYER_WE) --liberty $(LIBS_SS) $(MACRO_LIBS) \
    --kit $(TECH_LEF_SOURCE) $(LYT_SOURCE) $(LYP_SOURCE) --openroad '$(OPENROAD)' \
    --sta '$(RUN) sta -no_init -no_splash -threads $(THREADS) -exit' --klayout-python '$(RUN) $(KLAYOUT_PYTHON)'

.PHONY: handoff handoff-readback handoff-readback-fault
handoff:
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: $$file is missing"; exit 1; }; done
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/log $(HANDOFF_DIR)/kit
	cp $(GDS) $(HANDOFF_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_DIR)/
	cp flow/kit.py $(KIT_FILES) $(HANDOFF_DIR)/kit/
	for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_CORNER=$$corner $(HANDOFF_OPENROAD) flow/handoff.tcl > $(HANDOFF_DIR)/log/$$corner.txt 2>&1 || \
	    { tail -5 $(HANDOFF_DIR)/log/$$corner.txt; exit 1; }; done
	for sdc in $(SDC_FUNC) $(SDC_SHIFT); do \
	    log=$(HANDOFF_DIR)/log/$$(basename $$sdc .sdc).txt; \
	    HANDOFF_SDC=$$sdc HANDOFF_OUT=$(HANDOFF_DIR)/$$(basename $$sdc) $(HANDOFF_OPENROAD) scripts/handoff_sdc.tcl \
	        > $$log 2>&1 || { tail -5 $$log; exit 1; }; done
	$(call HANDOFF_READBACK,$(HANDOFF_DIR))

handoff-readback:
	$(call HANDOFF_READBACK,$(HANDOFF_DIR))

# Links to every view of the hand-off folder, one of them replaced by a copy to break
define handoff_fault_copy
	rm -rf $(HANDOFF_FAULT_DIR)/$(1)
	mkdir -p $(HANDOFF_FAULT_DIR)/$(1)
	for view in $(abspath $(HANDOFF_DIR))/*; do \
	    test "$$(basename $$view)" = log || ln -s $$view $(HANDOFF_FAULT_DIR)/$(1)/; done
	rm $(HANDOFF_FAULT_DIR)/$(1)/$(2)
endef

HANDOFF_SDC_FAULT_RUN = $(call HANDOFF_READBACK,$(HANDOFF_FAULT_DIR)/sdc)
HANDOFF_LEF_FAULT_RUN = $(call HANDOFF_READBACK,$(HANDOFF_FAULT_DIR)/lef)

# The functional SDC with one more port budget on a port the block does not
# have, and the abstract LEF cut off halfway, must each fail the readback of
# that view and of no other.
handoff-readback-fault:
	$(call handoff_fault_copy,sdc,$(notdir $(SDC_FUNC)))
	{ cat $(HANDOFF_DIR)/$(notdir $(SDC_FUNC)); \
	  echo "set_input_delay 100 -clock [get_clocks core_clk] [get_ports no_such_port]"; } \
	    > $(HANDOFF_FAULT_DIR)/sdc/$(notdir $(SDC_FUNC))
	$(call expect_failure,$(HANDOFF_SDC_FAULT_RUN),$(HANDOFF_FAULT_DIR)/sdc.log,a missing port,^FAIL sdc_func: .*no_such_port.*not found)
	$(call handoff_fault_copy,lef,$(DESIGN).lef)
	head -c $$(( $$(stat -c %s $(HANDOFF_DIR)/$(DESIGN).lef) / 2 )) $(HANDOFF_DIR)/$(DESIGN).lef \
	    > $(HANDOFF_FAULT_DIR)/lef/$(DESIGN).lef
	$(call expect_failure,$(HANDOFF_LEF_FAULT_RUN),$(HANDOFF_FAULT_DIR)/lef.log,a cut LEF,^FAIL lef: )
	@echo "the readback failed on the broken SDC and on the cut LEF, as it should"
