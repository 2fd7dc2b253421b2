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
	@if SIM="$(SIMULATE)" SEEDS=1 RTL_DIR=$(FOUR_STATE_BAD)/rtl BUILD_DIR=$(FOUR_STATE_BAD) tests/four_state/run.sh > $(FOUR_STATE_BAD)/run.log 2>&1; then \
		echo "selftest: RTL without the miss valid reset passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(FOUR_STATE_BAD)/run.log "^four-state: FAIL (0 seeds passed, 1 failed" "the four-state run of RTL without the miss valid reset"
	@$(EXPECT_REFUSAL) $(FOUR_STATE_BAD)/seed1.log "^violation: .*sch_miss_valid = 1'bx" "the unknown sch_miss_valid"
	@echo "selftest: the unknown sch_miss_valid was refused"
