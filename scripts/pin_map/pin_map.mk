# Passing bus bit order on the final top's edges

PIN_MAP_BUILD := build/pin_map
PIN_MAP := python3 scripts/pin_map/pin_map.py

.PHONY: pin-map-compare pin-map-compare-selftest

# Every pass_out bit at the x and on the layer of the same pass_in bit
pin-map-compare: $(TOP_ECO_FINAL)/clb_top.def
	mkdir -p $(PIN_MAP_BUILD)
	$(PIN_MAP) $< --compare pass_in pass_out > $(PIN_MAP_BUILD)/pin_map.rst

# The same check on a copy with one pass_out bit moved by two M5 tracks,
# which it must refuse
pin-map-compare-selftest: $(TOP_ECO_FINAL)/clb_top.def tests/cases/pin_moved.py
	mkdir -p $(PIN_MAP_BUILD)
	python3 tests/cases/pin_moved.py $< $(PIN_MAP_BUILD)/moved.def 'pass_out[7]' 96
	@if $(PIN_MAP) $(PIN_MAP_BUILD)/moved.def --compare pass_in pass_out > /dev/null 2> $(PIN_MAP_BUILD)/moved.log; then \
		echo "selftest: a passing bus with one bit moved passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(PIN_MAP_BUILD)/moved.log "FAIL pass_in and pass_out differ" "the moved bit"
	@echo "selftest: the moved bit was refused"
