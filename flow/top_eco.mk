# Fixes after routing on the routed top: clock delays, hold and threshold swaps

TOP_ECO := $(TOP_BUILD)/eco
TOP_ECO_FINAL := $(TOP_ECO)/final
TOP_ECO_VARIABLES := ECO_BANK_VIEWS=$(BANK_ECO_VIEWS) ECO_CLOCK_PLAN=$(TOP_ECO)/clock_windows.txt ECO_HOLD_OFFSETS=$(TOP_ECO)/hold_offsets_fast.txt

.PHONY: top-eco-final top-eco-picture

# Content of the ECO'd bank's views and files as the top's ECO reads them
$(STAMPS)/bank_eco_content: $(BANK_ECO_VIEWS)/clb_bank.lef $(BANK_ECO_VIEWS)/clb_bank_slow.lib $(BANK_ECO_VIEWS)/clb_bank_fast.lib $(BANK_ECO)/clb_bank.v $(BANK_ECO)/clb_bank.spef stamp-always
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: ECO'd bank changed"; fi

$(STAMPS)/bank_eco_gds_content: $(BANK_ECO)/clb_bank.gds stamp-always
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: ECO'd bank GDS changed"; fi

# Clock arrivals of the top's registers at both corners on the routed top's
# extraction, each with the reference that its port group or bank pins hold
# it to
$(eval $(call content_stamp,top_clock_plan,flow/top_eco.mk flow/eco/clock_plan.tcl flow/eco/budget_use.tcl flow/common/read_kit.tcl constraints/clb_top.sdc constraints/clb_bank_budgets.toml constraints/port_budgets.tcl))
$(TOP_ECO)/clock_ref_%.txt $(TOP_ECO)/hold_offsets_%.txt: $(TOP_FINAL)/clb_top.v $(TOP_FINAL)/clb_top.spef $(STAMPS)/bank_eco_content $(STAMPS)/top_clock_plan
	mkdir -p $(TOP_ECO)
	@echo "clock plan: $*"
	PLAN_CORNER=$* PLAN_TOP_NETLIST=$(TOP_FINAL)/clb_top.v PLAN_TOP_SPEF=$(TOP_FINAL)/clb_top.spef \
		PLAN_BANK_NETLIST=$(BANK_ECO)/clb_bank.v PLAN_BANK_SPEF=$(BANK_ECO)/clb_bank.spef PLAN_OUT=$(TOP_ECO)/clock_ref_$*.txt PLAN_HOLD_OFFSETS=$(TOP_ECO)/hold_offsets_$*.txt PLAN_PORT_GROUPS="l2 sch pass" \
		$(PLACE_ROUTE) -exit -no_splash flow/eco/clock_plan.tcl > $(TOP_ECO)/clock_ref_$*.log 2>&1 || { tail -20 $(TOP_ECO)/clock_ref_$*.log; exit 1; }
	@grep -h "^plan: [0-9]" $(TOP_ECO)/clock_ref_$*.log

# Windows of the registers that a leaf delay can move into both corners'
# windows
$(eval $(call content_stamp,top_clock_windows,flow/eco/clock_windows.py flow/top_eco.mk))
$(TOP_ECO)/clock_windows.txt: $(TOP_ECO)/clock_ref_slow.txt $(TOP_ECO)/clock_ref_fast.txt $(STAMPS)/top_clock_windows
	python3 flow/eco/clock_windows.py --slow $(TOP_ECO)/clock_ref_slow.txt --fast $(TOP_ECO)/clock_ref_fast.txt \
		--out $(TOP_ECO)/clock_windows.txt | tee $(TOP_ECO)/clock_windows.log

# Clock delays, hold, threshold swaps and the route of the changed nets
$(eval $(call content_stamp,top_eco_stage,constraints/clb_top.sdc flow/clb_top/8_eco.tcl $(wildcard flow/eco/*.tcl) $(TOP_SCRIPTS)))
$(TOP_ECO)/8_eco_routed.odb $(TOP_ECO)/start_lengths.txt &: $(TOP_BUILD)/6_eco.odb $(TOP_ECO)/clock_windows.txt $(TOP_ECO)/hold_offsets_fast.txt $(STAMPS)/bank_eco_content $(STAMPS)/top_eco_stage
	$(call layout_stage,flow/clb_top/8_eco.tcl,$(TOP_ECO)/8_eco.log,$(TOP_ECO_VARIABLES))

# The route closed round its violations, timing swaps and the slew swaps, in
# a session of its own
$(eval $(call content_stamp,top_eco_close,constraints/clb_top.sdc flow/clb_top/8_eco_close.tcl flow/clb_top/slew_patch.txt $(wildcard flow/eco/*.tcl) $(TOP_SCRIPTS)))
$(TOP_ECO)/8_eco.odb $(TOP_ECO)/8_eco.v $(TOP_ECO)/8_eco.spef &: $(TOP_ECO)/8_eco_routed.odb $(TOP_ECO)/start_lengths.txt $(STAMPS)/bank_eco_content $(STAMPS)/top_eco_close
	$(call layout_stage,flow/clb_top/8_eco_close.tcl,$(TOP_ECO)/8_eco_close.log,$(TOP_ECO_VARIABLES))

# Threshold swaps for the bank pin groups' budgets: flat timing of the
# second stage's layout with the four banks chooses them, the late side at
# the slow corner and the early side at the fast one, keeping 5 ps inside
# each budget
$(eval $(call content_stamp,top_budget_swaps,flow/eco/budget_swaps.tcl flow/eco/budget_use.tcl flow/common/read_kit.tcl constraints/clb_top.sdc constraints/clb_bank_budgets.toml constraints/port_budgets.tcl))
$(TOP_ECO)/budget_swaps_%.txt: $(TOP_ECO)/8_eco.v $(TOP_ECO)/8_eco.spef $(STAMPS)/bank_eco_content $(STAMPS)/top_budget_swaps
	@echo "budget swaps: $*"
	SWAP_CORNER=$* SWAP_TOP_NETLIST=$(TOP_ECO)/8_eco.v SWAP_TOP_SPEF=$(TOP_ECO)/8_eco.spef \
		SWAP_BANK_NETLIST=$(BANK_ECO)/clb_bank.v SWAP_BANK_SPEF=$(BANK_ECO)/clb_bank.spef SWAP_OUT=$@ SWAP_MARGIN=5 \
		$(PLACE_ROUTE) -exit -no_splash flow/eco/budget_swaps.tcl > $(TOP_ECO)/budget_swaps_$*.log 2>&1 || { tail -20 $(TOP_ECO)/budget_swaps_$*.log; exit 1; }
	@grep -h "^budgets: " $(TOP_ECO)/budget_swaps_$*.log

# The budget swaps, in place
$(eval $(call content_stamp,top_eco_budgets,constraints/clb_top.sdc flow/clb_top/8_eco_budgets.tcl $(TOP_SCRIPTS)))
$(TOP_ECO)/8_eco_budgets.odb: $(TOP_ECO)/8_eco.odb $(TOP_ECO)/budget_swaps_slow.txt $(TOP_ECO)/budget_swaps_fast.txt $(STAMPS)/bank_eco_content $(STAMPS)/top_eco_budgets
	$(call layout_stage,flow/clb_top/8_eco_budgets.tcl,$(TOP_ECO)/8_eco_budgets.log,$(TOP_ECO_VARIABLES))

# Final database, layout, netlist and parasitics of the ECO'd top
$(eval $(call content_stamp,top_eco_finish,constraints/clb_top.sdc flow/clb_top/9_eco_finish.tcl $(TOP_SCRIPTS)))
$(TOP_ECO_FINAL)/clb_top.odb $(TOP_ECO_FINAL)/clb_top.def $(TOP_ECO_FINAL)/clb_top.v $(TOP_ECO_FINAL)/clb_top.spef &: $(TOP_ECO)/8_eco_budgets.odb $(STAMPS)/top_eco_finish
	$(call layout_stage,flow/clb_top/9_eco_finish.tcl,$(TOP_ECO)/9_finish.log,$(TOP_ECO_VARIABLES))

# GDS of the ECO'd top with the ECO'd bank merged into its four instances
TOP_ECO_LEFS := $(BANK_LEFS:%fakeram_256x64.lef=%fakeram_256x128.lef) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(BANK_ECO_VIEWS)/clb_bank.lef)

$(TOP_ECO_FINAL)/clb_top.gds: $(TOP_ECO_FINAL)/clb_top.def $(STAMPS)/bank_eco_gds_content $(STAMPS)/gds
	@echo "gds: $@"
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_ECO_LEFS)" -rd libraries="$(TOP_CELL_GDS)" -rd empty="fakeram_256x128 clb_bank" -rd blocks=$(abspath $(BANK_ECO)/clb_bank.gds) > $(TOP_ECO)/9_gds.log 2>&1 || { tail -20 $(TOP_ECO)/9_gds.log; exit 1; }
	@grep -h "^gds: " $(TOP_ECO)/9_gds.log

top-eco-final: $(addprefix $(TOP_ECO_FINAL)/clb_top,.odb .def .v .spef .gds)

# Picture of the ECO'd top, scaled to 800 pixels tall
top-eco-picture: $(TOP_ECO_FINAL)/clb_top.def $(BANK_ECO_VIEWS)/clb_bank.lef
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS=fakeram_256x128 PICTURE_LEFS=$(BANK_ECO_VIEWS)/clb_bank.lef PICTURE_DEF=$< PICTURE_RESOLUTION=0.13 PICTURE_PNG=$(TOP_ECO)/routed.png openroad -exit -no_init -no_splash flow/common/picture.tcl
	magick $(TOP_ECO)/routed.png -resize x800 $(TOP_ECO)/routed.png

# Clock paths at the bank pins of the ECO'd layouts, stage by stage at both
# corners
CLOCK_STAGES := build/clock_stages
STAGES_INPUTS := $(TOP_ECO_FINAL)/clb_top.v $(TOP_ECO_FINAL)/clb_top.spef $(BANK_ECO)/clb_bank.v $(BANK_ECO)/clb_bank.spef

.PHONY: clock-stages
$(CLOCK_STAGES)/%.txt: $(STAGES_INPUTS) flow/eco/clock_stages.tcl
	mkdir -p $(CLOCK_STAGES)
	@echo "clock stages: $*"
	STAGES_CORNER=$* STAGES_TOP_NETLIST=$(TOP_ECO_FINAL)/clb_top.v STAGES_TOP_SPEF=$(TOP_ECO_FINAL)/clb_top.spef \
		STAGES_BANK_NETLIST=$(BANK_ECO)/clb_bank.v STAGES_BANK_SPEF=$(BANK_ECO)/clb_bank.spef STAGES_OUT=$@ \
		$(PLACE_ROUTE) -exit -no_splash flow/eco/clock_stages.tcl > $(CLOCK_STAGES)/$*.log 2>&1 || { tail -20 $(CLOCK_STAGES)/$*.log; exit 1; }

clock-stages: $(CLOCK_STAGES)/slow.txt $(CLOCK_STAGES)/fast.txt flow/eco/clock_stages.py
	python3 flow/eco/clock_stages.py --slow $(CLOCK_STAGES)/slow.txt --fast $(CLOCK_STAGES)/fast.txt --out $(CLOCK_STAGES)/stages.txt | grep "^u_bank\|swing"
