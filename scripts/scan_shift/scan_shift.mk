# Scan shift simulation

SCAN_SHIFT_OUT := build/scan_shift
SCAN_SHIFT_BANK := build/clb_bank/eco/clb_bank.v
SCAN_SHIFT_BANK_LOG := build/clb_bank/2_place.log
SCAN_SHIFT_TOP_ROUTED := build/clb_top/eco/final/clb_top.v
SCAN_SHIFT_TOP_DEF := build/clb_top/placed.def
SCAN_SHIFT_TOP_LOG := build/clb_top/2_place.log
SCAN_SHIFT_RUN = SIM="$(SIMULATE_NETLIST)" scripts/scan_shift/run.sh

.PHONY: scan-shift-bank scan-shift-top scan-shift-selftest

# The netlists are read where the layout left them, so that a check never
# starts a layout run.
scan-shift-bank:
	$(SCAN_SHIFT_RUN) --out $(SCAN_SHIFT_OUT)/clb_bank --top clb_bank --stitch-log clb_bank=$(SCAN_SHIFT_BANK_LOG) \
		--hold rst_n=1 $(SCAN_SHIFT_BANK)

# Take the routed top once it exists, and otherwise write a netlist from the placed top
scan-shift-top:
	mkdir -p $(SCAN_SHIFT_OUT)/clb_top
	@if [ -f $(SCAN_SHIFT_TOP_ROUTED) ]; then \
		echo "scan: routed top $(SCAN_SHIFT_TOP_ROUTED)"; \
		cp $(SCAN_SHIFT_TOP_ROUTED) $(SCAN_SHIFT_OUT)/clb_top/clb_top.v; \
	else \
		echo "scan: no routed top, netlist of $(SCAN_SHIFT_TOP_DEF)"; \
		test -f $(SCAN_SHIFT_TOP_DEF) || { echo "scan: FAIL, no $(SCAN_SHIFT_TOP_DEF)"; exit 1; }; \
		NETLIST_DEF=$(SCAN_SHIFT_TOP_DEF) NETLIST_OUT=$(SCAN_SHIFT_OUT)/clb_top/clb_top.v \
		NETLIST_LEFS="$(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef build/clb_bank/views/clb_bank.lef" \
		openroad -exit -no_init -no_splash scripts/scan_shift/def_netlist.tcl > $(SCAN_SHIFT_OUT)/clb_top/netlist.log 2>&1 || \
			{ tail -20 $(SCAN_SHIFT_OUT)/clb_top/netlist.log; echo "scan: FAIL, no netlist of the placed top"; exit 1; }; \
		grep "^netlist: " $(SCAN_SHIFT_OUT)/clb_top/netlist.log; \
	fi
	$(SCAN_SHIFT_RUN) --out $(SCAN_SHIFT_OUT)/clb_top --top clb_top \
		--stitch-log clb_top=$(SCAN_SHIFT_TOP_LOG) --stitch-log clb_bank=$(SCAN_SHIFT_BANK_LOG) \
		--hold rst_n=1 --hold axil_rst_n=1 $(SCAN_SHIFT_OUT)/clb_top/clb_top.v $(SCAN_SHIFT_BANK)

# The same check on two broken copies of the bank, which it must refuse: one
# flop cut from its chain (caught by the tracer) and one flop without scan
# enable (caught by the simulation)
SCAN_SHIFT_CASES := cut:is_tied_to no_enable:simulated_stream_differs

scan-shift-selftest:
	mkdir -p $(SCAN_SHIFT_OUT)/selftest
	@for entry in $(SCAN_SHIFT_CASES); do \
		name=$${entry%%:*}; reason=$$(echo $${entry#*:} | tr _ ' '); \
		netlist=$(SCAN_SHIFT_OUT)/selftest/$$name.v; \
		sed -f tests/cases/scan_shift_$$name.sed $(SCAN_SHIFT_BANK) > $$netlist || exit 1; \
		changed=$$(diff $(SCAN_SHIFT_BANK) $$netlist | grep -c '^>'); \
		if [ "$$changed" != 1 ]; then \
			echo "selftest: tests/cases/scan_shift_$$name.sed changed $$changed lines of the bank, not 1"; exit 1; fi; \
		echo "selftest: $$name"; \
		if $(SCAN_SHIFT_RUN) --out $(SCAN_SHIFT_OUT)/selftest/$$name --top clb_bank \
			--stitch-log clb_bank=$(SCAN_SHIFT_BANK_LOG) --hold rst_n=1 $$netlist > $(SCAN_SHIFT_OUT)/selftest/$$name.log 2>&1; then \
			echo "selftest: the $$name bank passed the scan shift check"; exit 1; fi; \
		$(EXPECT_REFUSAL) $(SCAN_SHIFT_OUT)/selftest/$$name.log "^scan: FAIL.*$$reason" "the $$name bank" || exit 1; \
	done
	@echo "selftest: both broken banks were refused"
