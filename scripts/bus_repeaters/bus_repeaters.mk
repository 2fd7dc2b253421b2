# Repeaters of the top's buses in the final layout

BUS_REPEATERS_SCRIPT := scripts/bus_repeaters/bus_repeaters.py
BUS_REPEATERS_OUT := build/bus_repeaters

.PHONY: bus-repeaters bus-repeaters-selftest

bus-repeaters: $(BUS_REPEATERS_SCRIPT)
	mkdir -p $(BUS_REPEATERS_OUT)
	python3 $(BUS_REPEATERS_SCRIPT) --netlist build/clb_top/final/clb_top.v --def build/clb_top/final/clb_top.def | tee $(BUS_REPEATERS_OUT)/repeaters.txt; exit $${PIPESTATUS[0]}

# A DEF cut off before its placement, which the count must refuse
bus-repeaters-selftest: $(BUS_REPEATERS_SCRIPT)
	mkdir -p $(BUS_REPEATERS_OUT)
	sed '/^COMPONENTS /,$$d' build/clb_top/final/clb_top.def > $(BUS_REPEATERS_OUT)/cut.def
	@if python3 $(BUS_REPEATERS_SCRIPT) --netlist build/clb_top/final/clb_top.v --def $(BUS_REPEATERS_OUT)/cut.def > $(BUS_REPEATERS_OUT)/cut.log 2>&1; then \
		echo "selftest: a DEF without placement passed"; exit 1; fi
	@grep "^repeaters: FAIL .*no placed components or pins" $(BUS_REPEATERS_OUT)/cut.log || { \
		echo "selftest: the cut DEF failed for another reason"; tail -5 $(BUS_REPEATERS_OUT)/cut.log; exit 1; }
	@echo "selftest: the DEF without placement was refused"
