# Four-state check of the top's outputs

FOUR_STATE_OUT := build/four_state
FOUR_STATE_BAD := $(FOUR_STATE_OUT)/selftest

.PHONY: four-state four-state-selftest

four-state:
	SIM="$(SIMULATE)" BUILD_DIR=$(FOUR_STATE_OUT) tests/four_state/run.sh

# The same check on RTL whose miss valid register has no reset, which it must refuse
four-state-selftest:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	sed -f tests/cases/miss_valid_no_reset.sed rtl/miss_table.v > $(FOUR_STATE_BAD)/rtl/miss_table.v
	@if cmp -s rtl/miss_table.v $(FOUR_STATE_BAD)/rtl/miss_table.v; then \
		echo "selftest: the edit left miss_table.v unchanged"; exit 1; fi
	@if SIM="$(SIMULATE)" SEEDS=1 RTL_DIR=$(FOUR_STATE_BAD)/rtl BUILD_DIR=$(FOUR_STATE_BAD) tests/four_state/run.sh; then \
		echo "selftest: RTL without the miss valid reset passed"; exit 1; fi
	@grep -q "^violation: .*sch_miss_valid = 1'bx" $(FOUR_STATE_BAD)/seed1.log || { \
		echo "selftest: the run failed without reporting sch_miss_valid unknown"; exit 1; }
	@echo "selftest: the unknown sch_miss_valid was refused"
