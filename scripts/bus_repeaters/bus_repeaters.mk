# Repeaters of the top's buses in the ECO'd layout

BUS_REPEATERS_SCRIPT := scripts/bus_repeaters/bus_repeaters.py
BUS_REPEATERS_OUT := build/bus_repeaters
BUS_REPEATERS_TOP := $(TOP_ECO_FINAL)/clb_top
BUS_REPEATERS_LEF := $(foreach vt,R L SL,--lef $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(BANK_ECO_VIEWS)/clb_bank.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef
BUS_REPEATERS_RUN = python3 $(BUS_REPEATERS_SCRIPT) $(BUS_REPEATERS_LEF)

.PHONY: bus-repeaters bus-repeaters-selftest

bus-repeaters: $(BUS_REPEATERS_SCRIPT)
	mkdir -p $(BUS_REPEATERS_OUT)
	$(BUS_REPEATERS_RUN) --netlist $(BUS_REPEATERS_TOP).v --def $(BUS_REPEATERS_TOP).def | tee $(BUS_REPEATERS_OUT)/repeaters.txt; exit $${PIPESTATUS[0]}

# Three bad inputs that the count must refuse: a DEF cut off before its
# placement; a netlist whose first repeater behind pass_in[0] has lost its load
# with the DEF left as it was, so that the two disagree; and the same cut in
# both, so that the repeater drives nothing and the bit reaches no far end
bus-repeaters-selftest: $(BUS_REPEATERS_SCRIPT)
	mkdir -p $(BUS_REPEATERS_OUT)
	sed '/^COMPONENTS /,$$d' $(BUS_REPEATERS_TOP).def > $(BUS_REPEATERS_OUT)/cut.def
	@if $(BUS_REPEATERS_RUN) --netlist $(BUS_REPEATERS_TOP).v --def $(BUS_REPEATERS_OUT)/cut.def > $(BUS_REPEATERS_OUT)/cut.log 2>&1; then \
		echo "selftest: a DEF without placement passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BUS_REPEATERS_OUT)/cut.log "^repeaters: FAIL .*no placed components or pins" "the cut DEF"
	sed -f tests/cases/bus_repeaters_open_netlist.sed $(BUS_REPEATERS_TOP).v > $(BUS_REPEATERS_OUT)/open.v
	sed -f tests/cases/bus_repeaters_open_def.sed $(BUS_REPEATERS_TOP).def > $(BUS_REPEATERS_OUT)/open.def
	@if cmp -s $(BUS_REPEATERS_TOP).v $(BUS_REPEATERS_OUT)/open.v || cmp -s $(BUS_REPEATERS_TOP).def $(BUS_REPEATERS_OUT)/open.def; then \
		echo "selftest: the open cases no longer match the layout"; exit 1; fi
	@if $(BUS_REPEATERS_RUN) --netlist $(BUS_REPEATERS_OUT)/open.v --def $(BUS_REPEATERS_TOP).def > $(BUS_REPEATERS_OUT)/mismatch.log 2>&1; then \
		echo "selftest: a netlist that differs from the DEF passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BUS_REPEATERS_OUT)/mismatch.log "^repeaters: FAIL net net1677 joins other pins in the netlist and the DEF" "the netlist that differs from the DEF"
	@if $(BUS_REPEATERS_RUN) --netlist $(BUS_REPEATERS_OUT)/open.v --def $(BUS_REPEATERS_OUT)/open.def > $(BUS_REPEATERS_OUT)/open.log 2>&1; then \
		echo "selftest: a bus bit that reaches no far end passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(BUS_REPEATERS_OUT)/open.log "^repeaters: FAIL repeater rebuffer1677 drives net net1677, which has no load" "the open bus bit"
	@echo "selftest: the DEF without placement, the netlist that differs from the DEF and the open bus bit were refused"
