# Drop split of the ECO'd top's sign-off IR run

IR_SPLIT_SCRIPT := scripts/ir_split/split_drop.py
IR_SPLIT_RUN := build/signoff/clb_top_eco/ir
IR_SPLIT_OUT := build/ir_split
IR_SPLIT_INPUTS = --def $(TOP_ECO_FINAL)/clb_top.def \
	--tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--lef $(BANK_ECO_VIEWS)/clb_bank.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: ir-split ir-split-selftest

# Both rails, worst bank node and worst cell node of each
ir-split: $(IR_SPLIT_SCRIPT)
	mkdir -p $(IR_SPLIT_OUT)
	python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_RUN) $(IR_SPLIT_INPUTS) | tee $(IR_SPLIT_OUT)/split.txt; exit $${PIPESTATUS[0]}

# Three bad inputs that the split must refuse: a run folder without its files,
# a current file cut off in the middle of its last line, and a current file
# without the pieces of the worst VSS bank node (the bank pin's M6 pieces from
# the node to its neighbours), whose drop the split must then miss
IR_SPLIT_SELFTEST := $(IR_SPLIT_OUT)/selftest

ir-split-selftest: $(IR_SPLIT_SCRIPT)
	rm -rf $(IR_SPLIT_SELFTEST)
	mkdir -p $(IR_SPLIT_SELFTEST)/empty $(IR_SPLIT_SELFTEST)/cut $(IR_SPLIT_SELFTEST)/gap
	@if python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_SELFTEST)/empty $(IR_SPLIT_INPUTS) --net VDD > $(IR_SPLIT_SELFTEST)/empty.log 2>&1; then \
		echo "selftest: the split passed without its input files"; exit 1; fi
	@$(EXPECT_REFUSAL) $(IR_SPLIT_SELFTEST)/empty.log "^split: FAIL cannot read .*VDD.log" "the missing files"
	cp $(IR_SPLIT_RUN)/VDD.log $(IR_SPLIT_RUN)/VDD.voltage.csv $(IR_SPLIT_SELFTEST)/cut/
	head -c -20 $(IR_SPLIT_RUN)/VDD.current.csv > $(IR_SPLIT_SELFTEST)/cut/VDD.current.csv
	@if python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_SELFTEST)/cut $(IR_SPLIT_INPUTS) --net VDD > $(IR_SPLIT_SELFTEST)/cut.log 2>&1; then \
		echo "selftest: the split passed on a cut current file"; exit 1; fi
	@$(EXPECT_REFUSAL) $(IR_SPLIT_SELFTEST)/cut.log "^split: FAIL .*VDD.current.csv:[0-9]*: " "the cut current file"
	cp $(IR_SPLIT_RUN)/VSS.log $(IR_SPLIT_RUN)/VSS.voltage.csv $(IR_SPLIT_SELFTEST)/gap/
	@node=$$(awk -F, '$$1 ~ /^u_bank[0-9]$$/ && (m == "" || $$6 > m) { m = $$6; n = "M6," $$4 "," $$5 "," } END { print n }' $(IR_SPLIT_RUN)/VSS.voltage.csv); \
		test -n "$$node" || { echo "selftest: no bank node in VSS.voltage.csv"; exit 1; }; \
		grep -v -F "$$node" $(IR_SPLIT_RUN)/VSS.current.csv > $(IR_SPLIT_SELFTEST)/gap/VSS.current.csv; \
		removed=$$(( $$(wc -l < $(IR_SPLIT_RUN)/VSS.current.csv) - $$(wc -l < $(IR_SPLIT_SELFTEST)/gap/VSS.current.csv) )); \
		echo "selftest: removed the $$removed pieces of the bank node $$node from VSS.current.csv"; \
		test $$removed -gt 0 || { echo "selftest: the bank node has no pieces to remove"; exit 1; }
	@if python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_SELFTEST)/gap $(IR_SPLIT_INPUTS) --net VSS > $(IR_SPLIT_SELFTEST)/gap.log 2>&1; then \
		echo "selftest: the split passed without the bank node's pieces"; exit 1; fi
	@$(EXPECT_REFUSAL) $(IR_SPLIT_SELFTEST)/gap.log "^split: FAIL VSS bank split sums to " "the current file without the bank node's pieces"
	@echo "selftest: the missing files, the cut current file and the missing bank pieces were refused"
