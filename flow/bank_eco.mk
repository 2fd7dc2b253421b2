# Bank ECO on the released routed bank

BANK_ECO := $(BANK_BUILD)/eco
BANK_ECO_VIEWS := $(BANK_ECO)/views
BANK_ECO_LEF ?= $(BANK_ECO_VIEWS)/clb_bank.lef
BANK_ECO_CONSTRAINTS := constraints/clb_bank.sdc constraints/clb_bank_shift.sdc constraints/clb_bank_eco.sdc constraints/clb_bank_eco_shift.sdc constraints/clb_bank_budgets.toml constraints/port_budgets.tcl

.PHONY: bank-eco bank-eco-views bank-eco-final bank-eco-lef-check

# Threshold swaps and buffers on the late paths, the route of the changed
# nets, and the extraction
$(eval $(call content_stamp,bank_eco,$(BANK_ECO_CONSTRAINTS) flow/clb_bank/config.tcl flow/clb_bank/6_eco.tcl $(FLOW_COMMON)))
$(BANK_ECO)/6_eco.odb $(BANK_ECO)/clb_bank.def $(BANK_ECO)/clb_bank.v $(BANK_ECO)/clb_bank.spef &: $(BANK_BUILD)/4_route.odb $(BANK_FINAL)/clb_bank.spef $(STAMPS)/bank_eco
	mkdir -p $(BANK_ECO)
	$(call layout_stage,flow/clb_bank/6_eco.tcl,$(BANK_ECO)/6_eco.log)

# Abstract and timing views of the ECO'd bank, one session a corner
$(eval $(call content_stamp,bank_eco_views,$(BANK_ECO_CONSTRAINTS) flow/clb_bank/config.tcl flow/clb_bank/eco_views.tcl $(FLOW_COMMON)))
BANK_ECO_VIEW_INPUTS := $(BANK_ECO)/6_eco.odb $(BANK_ECO)/clb_bank.spef $(STAMPS)/bank_eco_views

$(BANK_ECO_VIEWS)/clb_bank.lef $(BANK_ECO_VIEWS)/clb_bank_slow.lib &: $(BANK_ECO_VIEW_INPUTS)
	mkdir -p $(BANK_ECO_VIEWS)
	$(call layout_stage,flow/clb_bank/eco_views.tcl,$(BANK_ECO_VIEWS)/slow.log,VIEW_CORNER=slow)

$(BANK_ECO_VIEWS)/clb_bank_%.lib: $(BANK_ECO_VIEW_INPUTS)
	mkdir -p $(BANK_ECO_VIEWS)
	$(call layout_stage,flow/clb_bank/eco_views.tcl,$(BANK_ECO_VIEWS)/$*.log,VIEW_CORNER=$*)

# GDS of the ECO'd bank, streamed as the released one
$(BANK_ECO)/clb_bank.gds: $(BANK_ECO)/clb_bank.def $(STAMPS)/gds
	@echo "gds: $@"
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(BANK_LEFS)" -rd libraries="$(BANK_CELL_GDS)" -rd empty=fakeram_256x64 > $(BANK_ECO)/6_gds.log 2>&1 || { tail -20 $(BANK_ECO)/6_gds.log; exit 1; }
	@grep -h "^gds: " $(BANK_ECO)/6_gds.log

bank-eco: $(BANK_ECO)/6_eco.odb
bank-eco-views: $(BANK_ECO_VIEWS)/clb_bank.lef $(BANK_ECO_VIEWS)/clb_bank_slow.lib $(BANK_ECO_VIEWS)/clb_bank_fast.lib $(BANK_ECO_VIEWS)/clb_bank_typical.lib
bank-eco-final: bank-eco bank-eco-views $(BANK_ECO)/clb_bank.gds

# The ECO must leave the abstract as released, so that the top keeps its
# floorplan. Give BANK_ECO_LEF another file to see the check refuse it.
bank-eco-lef-check: $(BANK_ECO_LEF) $(BANK_VIEWS)/clb_bank.lef
	@if ! cmp -s $(BANK_VIEWS)/clb_bank.lef $(BANK_ECO_LEF); then \
		diff $(BANK_VIEWS)/clb_bank.lef $(BANK_ECO_LEF) | head -20; \
		echo "lef: $(BANK_ECO_LEF) differs from the released abstract"; exit 1; fi
	@echo "lef: $(BANK_ECO_LEF) equals the released abstract"
