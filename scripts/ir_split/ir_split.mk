# Drop split of the top's sign-off IR run

IR_SPLIT_SCRIPT := scripts/ir_split/split_drop.py
IR_SPLIT_RUN := build/signoff/clb_top/ir
IR_SPLIT_OUT := build/ir_split
IR_SPLIT_INPUTS = --def build/clb_top/final/clb_top.def \
	--tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	--lef build/clb_bank/views/clb_bank.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef

.PHONY: ir-split ir-split-selftest

# Both rails, worst bank node and worst cell node of each
ir-split: $(IR_SPLIT_SCRIPT)
	mkdir -p $(IR_SPLIT_OUT)
	python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_RUN) $(IR_SPLIT_INPUTS) | tee $(IR_SPLIT_OUT)/split.txt; exit $${PIPESTATUS[0]}

# Two bad inputs that the split must refuse: a run folder without its files,
# and a current file cut off in the middle of its last line
IR_SPLIT_SELFTEST := $(IR_SPLIT_OUT)/selftest

ir-split-selftest: $(IR_SPLIT_SCRIPT)
	rm -rf $(IR_SPLIT_SELFTEST)
	mkdir -p $(IR_SPLIT_SELFTEST)/empty $(IR_SPLIT_SELFTEST)/cut
	@if python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_SELFTEST)/empty $(IR_SPLIT_INPUTS) --net VDD > $(IR_SPLIT_SELFTEST)/empty.log 2>&1; then \
		echo "selftest: the split passed without its input files"; exit 1; fi
	@grep "^split: FAIL cannot read .*VDD.log" $(IR_SPLIT_SELFTEST)/empty.log || { \
		echo "selftest: the missing files failed for another reason"; tail -5 $(IR_SPLIT_SELFTEST)/empty.log; exit 1; }
	cp $(IR_SPLIT_RUN)/VDD.log $(IR_SPLIT_RUN)/VDD.voltage.csv $(IR_SPLIT_SELFTEST)/cut/
	head -c -20 $(IR_SPLIT_RUN)/VDD.current.csv > $(IR_SPLIT_SELFTEST)/cut/VDD.current.csv
	@if python3 $(IR_SPLIT_SCRIPT) --ir $(IR_SPLIT_SELFTEST)/cut $(IR_SPLIT_INPUTS) --net VDD > $(IR_SPLIT_SELFTEST)/cut.log 2>&1; then \
		echo "selftest: the split passed on a cut current file"; exit 1; fi
	@grep "^split: FAIL .*VDD.current.csv:[0-9]*: " $(IR_SPLIT_SELFTEST)/cut.log || { \
		echo "selftest: the cut current file failed for another reason"; tail -5 $(IR_SPLIT_SELFTEST)/cut.log; exit 1; }
	@echo "selftest: the missing files and the cut current file were refused"
