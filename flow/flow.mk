# Layout flow and its checks

BANK_BUILD := build/clb_bank
BANK_VIEWS := $(BANK_BUILD)/views
BANK_FINAL := $(BANK_BUILD)/final
TOP_BUILD := build/clb_top
FLOW_COMMON := $(wildcard flow/common/*.tcl)
RTL_SOURCES := $(wildcard rtl/*.v)
BANK_SIGNOFF ?= signoff/clb_bank.toml
TOP_SIGNOFF ?= signoff/clb_top.toml
CHECK_FLOORPLAN = CHECK_DEF=$(1) CHECK_SETTINGS=flow/clb_bank/config.tcl CHECK_LIMITS=signoff/clb_bank.limits.toml openroad -exit -no_init -no_splash scripts/check_floorplan.tcl

.PHONY: bank-synth bank-floorplan bank-place bank-cts bank-route bank-final bank-views bank-equiv bank-equiv-final bank-early bank-picture bank-picture-routed check-floorplan check-floorplan-selftest top-synth top-floorplan top-place top-groute top-cts top-clock-delays top-route top-eco top-final top-early top-early-synth top-picture top-picture-routed flow-ci

# Bank synthesis
$(eval $(call content_stamp,bank_synth,$(RTL_SOURCES) constraints/clb_bank.sdc tools/synth.tcl))
$(BANK_BUILD)/synth/clb_bank.v: $(STAMPS)/bank_synth
	$(call synthesize,clb_bank,constraints/clb_bank.sdc,$(BANK_BUILD)/synth)

# Bank floorplan, power grid and scan flops
$(eval $(call content_stamp,bank_floorplan,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/1_floorplan.tcl $(FLOW_COMMON)))
$(BANK_BUILD)/1_floorplan.odb: $(BANK_BUILD)/synth/clb_bank.v $(STAMPS)/bank_floorplan
	$(call layout_stage,flow/clb_bank/1_floorplan.tcl,$(BANK_BUILD)/1_floorplan.log)

# Bank placement, chains and repair
$(eval $(call content_stamp,bank_place,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/2_place.tcl $(FLOW_COMMON)))
$(BANK_BUILD)/2_place.odb $(BANK_BUILD)/placed.def $(BANK_BUILD)/placed.v &: $(BANK_BUILD)/1_floorplan.odb $(STAMPS)/bank_place
	$(call layout_stage,flow/clb_bank/2_place.tcl,$(BANK_BUILD)/2_place.log)

bank-synth: $(BANK_BUILD)/synth/clb_bank.v
bank-floorplan: $(BANK_BUILD)/1_floorplan.odb
bank-place: $(BANK_BUILD)/2_place.odb

# Placed bank netlist against the RTL
bank-equiv: $(BANK_BUILD)/placed.v
	$(call prove_placed,clb_bank,$(BANK_BUILD)/placed.v,$(BANK_BUILD)/synth,$(BANK_BUILD)/equiv,'clk')

# Floorplan and scan targets on the placed bank
check-floorplan: $(BANK_BUILD)/placed.def
	$(call CHECK_FLOORPLAN,$<)

# The same check on a copy with one SRAM turned, which it must refuse
check-floorplan-selftest: $(BANK_BUILD)/placed.def
	mkdir -p build/flow/selftest
	sed -e '0,/fakeram_256x64 + FIXED \(.*\) FN ;/s//fakeram_256x64 + FIXED \1 N ;/' $< > build/flow/selftest/turned.def
	@if $(call CHECK_FLOORPLAN,build/flow/selftest/turned.def) > build/flow/selftest/turned.log 2>&1; then \
		echo "selftest: a turned SRAM passed the floorplan check"; exit 1; fi
	@$(EXPECT_REFUSAL) build/flow/selftest/turned.log "FAIL macro_orientation" "the turned SRAM"
	@echo "selftest: the turned SRAM was refused"

# Early sign-off on the placed bank
bank-early: $(BANK_BUILD)/placed.def
	signoff run $(BANK_SIGNOFF) --early $<

# Bank picture, drawn finely enough to show the cells and scaled to 800 pixels tall
bank-picture: $(BANK_BUILD)/placed.def
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS=fakeram_256x64 PICTURE_DEF=$< PICTURE_RESOLUTION=0.08 PICTURE_PNG=$(BANK_BUILD)/placed.png openroad -exit -no_init -no_splash flow/common/picture.tcl
	magick $(BANK_BUILD)/placed.png -resize x800 $(BANK_BUILD)/placed.png

# Bank clock tree, repair and detailed placement
$(eval $(call content_stamp,bank_cts,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/3_cts.tcl $(FLOW_COMMON)))
$(BANK_BUILD)/3_cts.odb: $(BANK_BUILD)/2_place.odb $(STAMPS)/bank_cts
	$(call layout_stage,flow/clb_bank/3_cts.tcl,$(BANK_BUILD)/3_cts.log)

# Bank global route, repair, detailed route and fill
$(eval $(call content_stamp,bank_route,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/4_route.tcl $(FLOW_COMMON)))
$(BANK_BUILD)/4_route.odb: $(BANK_BUILD)/3_cts.odb $(STAMPS)/bank_route
	$(call layout_stage,flow/clb_bank/4_route.tcl,$(BANK_BUILD)/4_route.log)

# Bank final layout, netlist and parasitics
$(eval $(call content_stamp,bank_finish,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/5_finish.tcl $(FLOW_COMMON)))
$(BANK_FINAL)/clb_bank.def $(BANK_FINAL)/clb_bank.v $(BANK_FINAL)/clb_bank.spef &: $(BANK_BUILD)/4_route.odb $(STAMPS)/bank_finish
	$(call layout_stage,flow/clb_bank/5_finish.tcl,$(BANK_BUILD)/5_finish.log)

# Bank GDS: the kit's cells as instances, the data SRAMs as empty cells
KIT := $(FLOW_HOME)/platforms/asap7
BANK_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT)/lef/fakeram_256x64.lef
BANK_CELL_GDS := $(KIT)/gds/asap7sc7p5t_28_R_220121a.gds $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds

$(eval $(call content_stamp,gds,flow/common/stream_gds.py))
$(BANK_FINAL)/clb_bank.gds: $(BANK_FINAL)/clb_bank.def $(STAMPS)/gds
	@echo "gds: $@"
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(BANK_LEFS)" -rd libraries="$(BANK_CELL_GDS)" -rd empty=fakeram_256x64 > $(BANK_BUILD)/5_gds.log 2>&1 || { tail -20 $(BANK_BUILD)/5_gds.log; exit 1; }
	@grep -h "^gds: " $(BANK_BUILD)/5_gds.log

bank-cts: $(BANK_BUILD)/3_cts.odb
bank-route: $(BANK_BUILD)/4_route.odb
bank-final: $(BANK_FINAL)/clb_bank.def $(BANK_FINAL)/clb_bank.v $(BANK_FINAL)/clb_bank.gds

# Routed bank netlist against the RTL
bank-equiv-final: $(BANK_FINAL)/clb_bank.v
	$(call prove_placed,clb_bank,$(BANK_FINAL)/clb_bank.v,$(BANK_BUILD)/synth,$(BANK_BUILD)/equiv_final,'clk')

# Routed bank picture, scaled to 800 pixels tall
bank-picture-routed: $(BANK_FINAL)/clb_bank.def
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS=fakeram_256x64 PICTURE_DEF=$< PICTURE_RESOLUTION=0.08 PICTURE_PNG=$(BANK_BUILD)/routed.png openroad -exit -no_init -no_splash flow/common/picture.tcl
	magick $(BANK_BUILD)/routed.png -resize x800 $(BANK_BUILD)/routed.png

# Bank abstract and timing views of the routed bank, one session a corner
$(eval $(call content_stamp,bank_views,constraints/clb_bank.sdc flow/clb_bank/config.tcl flow/clb_bank/final_views.tcl $(FLOW_COMMON)))
BANK_VIEW_INPUTS := $(BANK_BUILD)/4_route.odb $(BANK_FINAL)/clb_bank.spef $(STAMPS)/bank_views

$(BANK_VIEWS)/clb_bank.lef $(BANK_VIEWS)/clb_bank_slow.lib &: $(BANK_VIEW_INPUTS)
	mkdir -p $(BANK_VIEWS)
	$(call layout_stage,flow/clb_bank/final_views.tcl,$(BANK_VIEWS)/slow.log,VIEW_CORNER=slow)

$(BANK_VIEWS)/clb_bank_%.lib: $(BANK_VIEW_INPUTS)
	mkdir -p $(BANK_VIEWS)
	$(call layout_stage,flow/clb_bank/final_views.tcl,$(BANK_VIEWS)/$*.log,VIEW_CORNER=$*)

bank-views: $(BANK_VIEWS)/clb_bank.lef $(BANK_VIEWS)/clb_bank_slow.lib $(BANK_VIEWS)/clb_bank_fast.lib $(BANK_VIEWS)/clb_bank_typical.lib

# Content of the bank's views and GDS as the top reads them. A bank laid out
# again to the same result leaves the top as it is.
$(STAMPS)/bank_view_content: $(BANK_VIEWS)/clb_bank.lef $(BANK_VIEWS)/clb_bank_slow.lib $(BANK_VIEWS)/clb_bank_fast.lib stamp-always
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: bank views changed"; fi

$(STAMPS)/bank_gds_content: $(BANK_FINAL)/clb_bank.gds $(BANK_VIEWS)/clb_bank.lef stamp-always
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out stamp-always,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: bank GDS changed"; fi

# Top synthesis with the bank as a black box
$(eval $(call content_stamp,top_synth,$(RTL_SOURCES) constraints/clb_top.sdc tools/synth.tcl))
$(TOP_BUILD)/synth/clb_top.v: $(STAMPS)/top_synth
	$(call synthesize,clb_top,constraints/clb_top.sdc,$(TOP_BUILD)/synth)

top-synth: $(TOP_BUILD)/synth/clb_top.v

# Top floorplan: banks, tag SRAMs, grid, pins, scan flops and register anchors
TOP_SCRIPTS := flow/clb_top/config.tcl flow/clb_top/outline.tcl flow/clb_top/anchors.tcl flow/clb_top/basins.tcl flow/clb_top/pass_pins.tcl flow/clb_top/bank_clocks.tcl $(FLOW_COMMON)

$(eval $(call content_stamp,top_floorplan,constraints/clb_top.sdc flow/clb_top/1_floorplan.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/1_floorplan.odb: $(TOP_BUILD)/synth/clb_top.v $(STAMPS)/bank_eco_content $(STAMPS)/top_floorplan
	$(call layout_stage,flow/clb_top/1_floorplan.tcl,$(TOP_BUILD)/1_floorplan.log)

# Top placement, chains and repair
$(eval $(call content_stamp,top_place,constraints/clb_top.sdc flow/clb_top/2_place.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/2_place.odb $(TOP_BUILD)/placed.def $(TOP_BUILD)/placed.v &: $(TOP_BUILD)/1_floorplan.odb $(STAMPS)/top_place
	$(call layout_stage,flow/clb_top/2_place.tcl,$(TOP_BUILD)/2_place.log)

# Top global route, with track use by region and the handshake paths
$(eval $(call content_stamp,top_groute,constraints/clb_top.sdc flow/clb_top/3_groute.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/3_groute.odb: $(TOP_BUILD)/2_place.odb $(STAMPS)/top_groute
	$(call layout_stage,flow/clb_top/3_groute.tcl,$(TOP_BUILD)/3_groute.log)

# Top clock trees, with the tag SRAMs on the register tree, then repair at both corners
$(eval $(call content_stamp,top_cts,constraints/clb_top.sdc flow/clb_top/4_cts.tcl flow/eco/clock_delays.tcl tools/layout_hooks.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/4_cts.odb $(TOP_BUILD)/4_cts.v $(TOP_BUILD)/4_cts_slow.spef $(TOP_BUILD)/4_cts_fast.spef &: $(TOP_BUILD)/3_groute.odb $(STAMPS)/bank_eco_content $(STAMPS)/top_cts
	$(call layout_stage,flow/clb_top/4_cts.tcl,$(TOP_BUILD)/4_cts.log)

# Clock arrivals of the tree's registers at both corners, by flat timing of
# the tree's netlist on its estimated parasitics with the ECO'd bank's netlist
# and parasitics, each with the reference that its port group or bank pins
# hold it to
TREE_PLAN := $(TOP_BUILD)/tree_plan
$(TREE_PLAN)/clock_ref_%.txt $(TREE_PLAN)/hold_offsets_%.txt: $(TOP_BUILD)/4_cts.v $(TOP_BUILD)/4_cts_%.spef $(STAMPS)/bank_eco_content $(STAMPS)/top_clock_plan
	mkdir -p $(TREE_PLAN)
	@echo "clock plan: tree, $*"
	PLAN_CORNER=$* PLAN_TOP_NETLIST=$(TOP_BUILD)/4_cts.v PLAN_TOP_SPEF=$(TOP_BUILD)/4_cts_$*.spef \
		PLAN_BANK_NETLIST=$(BANK_ECO)/clb_bank.v PLAN_BANK_SPEF=$(BANK_ECO)/clb_bank.spef PLAN_OUT=$(TREE_PLAN)/clock_ref_$*.txt PLAN_HOLD_OFFSETS=$(TREE_PLAN)/hold_offsets_$*.txt PLAN_PORT_GROUPS="l2 sch pass" \
		$(PLACE_ROUTE) -exit -no_splash flow/eco/clock_plan.tcl > $(TREE_PLAN)/clock_ref_$*.log 2>&1 || { tail -20 $(TREE_PLAN)/clock_ref_$*.log; exit 1; }
	@grep -h "^plan: [0-9]" $(TREE_PLAN)/clock_ref_$*.log

# Top clock delays before routing: each bank's clock until no top register at
# its pins is late, then the early registers at the ports and bank pins
$(eval $(call content_stamp,top_clock_delays,constraints/clb_top.sdc flow/clb_top/4b_clock_delays.tcl flow/eco/clock_delays.tcl flow/eco/clock_windows.py tools/layout_hooks.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/4b_clock_delays.odb $(TOP_BUILD)/4b_clock_delays.v $(TOP_BUILD)/4b_clock_delays_slow.spef $(TOP_BUILD)/4b_clock_delays_fast.spef &: $(TOP_BUILD)/4_cts.odb $(TREE_PLAN)/clock_ref_slow.txt $(TREE_PLAN)/clock_ref_fast.txt $(TREE_PLAN)/hold_offsets_fast.txt $(STAMPS)/bank_eco_content $(STAMPS)/top_clock_delays
	$(call layout_stage,flow/clb_top/4b_clock_delays.tcl,$(TOP_BUILD)/4b_clock_delays.log,TREE_PLAN_DIR=$(TREE_PLAN))

# Top global route after the tree, repair, detailed route and fill
$(eval $(call content_stamp,top_route,constraints/clb_top.sdc flow/clb_top/5_route.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/5_route.odb: $(TOP_BUILD)/4b_clock_delays.odb $(STAMPS)/bank_eco_content $(STAMPS)/top_route
	$(call layout_stage,flow/clb_top/5_route.tcl,$(TOP_BUILD)/5_route.log)

# Top ECO on the routed layout: slew and capacitance on the extracted wires
$(eval $(call content_stamp,top_eco,constraints/clb_top.sdc flow/clb_top/6_eco.tcl $(TOP_SCRIPTS)))
$(TOP_BUILD)/6_eco.odb: $(TOP_BUILD)/5_route.odb $(STAMPS)/bank_eco_content $(STAMPS)/top_eco
	$(call layout_stage,flow/clb_top/6_eco.tcl,$(TOP_BUILD)/6_eco.log)

# Top final layout, netlist and parasitics
TOP_FINAL := $(TOP_BUILD)/final
$(eval $(call content_stamp,top_finish,constraints/clb_top.sdc flow/clb_top/7_finish.tcl $(TOP_SCRIPTS)))

$(TOP_FINAL)/clb_top.def $(TOP_FINAL)/clb_top.v $(TOP_FINAL)/clb_top.spef &: $(TOP_BUILD)/6_eco.odb $(STAMPS)/top_finish
	$(call layout_stage,flow/clb_top/7_finish.tcl,$(TOP_BUILD)/7_finish.log)

# Top GDS: the kit's cells as instances, the tag SRAMs as empty cells and the
# bank's GDS merged into its four instances. The LEFs go by full path.
TOP_LEFS := $(BANK_LEFS:%fakeram_256x64.lef=%fakeram_256x128.lef) $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(abspath $(BANK_ECO_VIEWS)/clb_bank.lef)
TOP_CELL_GDS := $(BANK_CELL_GDS) $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds

$(TOP_FINAL)/clb_top.gds: $(TOP_FINAL)/clb_top.def $(STAMPS)/bank_eco_gds_content $(STAMPS)/gds
	@echo "gds: $@"
	klayout -zz -r flow/common/stream_gds.py -rd def_file=$< -rd gds_file=$@ -rd tech=$(KIT)/KLayout/asap7.lyt -rd lefs="$(TOP_LEFS)" -rd libraries="$(TOP_CELL_GDS)" -rd empty="fakeram_256x128 clb_bank" -rd blocks=$(abspath $(BANK_ECO)/clb_bank.gds) > $(TOP_BUILD)/7_gds.log 2>&1 || { tail -20 $(TOP_BUILD)/7_gds.log; exit 1; }
	@grep -h "^gds: " $(TOP_BUILD)/7_gds.log

top-floorplan: $(TOP_BUILD)/1_floorplan.odb
top-place: $(TOP_BUILD)/2_place.odb
top-groute: $(TOP_BUILD)/3_groute.odb
top-cts: $(TOP_BUILD)/4_cts.odb
top-clock-delays: $(TOP_BUILD)/4b_clock_delays.odb
top-route: $(TOP_BUILD)/5_route.odb
top-eco: $(TOP_BUILD)/6_eco.odb
top-final: $(TOP_FINAL)/clb_top.def $(TOP_FINAL)/clb_top.v $(TOP_FINAL)/clb_top.spef $(TOP_FINAL)/clb_top.gds

# Early sign-off on the placed top
top-early: $(TOP_BUILD)/placed.def bank-views
	signoff run $(TOP_SIGNOFF) --early $<

# Top picture, drawn finely enough to show the cells and scaled to 800 pixels tall
top-picture: $(TOP_BUILD)/placed.def $(BANK_VIEWS)/clb_bank.lef
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS=fakeram_256x128 PICTURE_LEFS=$(BANK_VIEWS)/clb_bank.lef PICTURE_DEF=$< PICTURE_RESOLUTION=0.13 PICTURE_PNG=$(TOP_BUILD)/placed.png openroad -exit -no_init -no_splash flow/common/picture.tcl
	magick $(TOP_BUILD)/placed.png -resize x800 $(TOP_BUILD)/placed.png

# Routed top picture, scaled to 800 pixels tall
top-picture-routed: $(TOP_FINAL)/clb_top.def $(BANK_VIEWS)/clb_bank.lef
	QT_QPA_PLATFORM=offscreen PICTURE_MACROS=fakeram_256x128 PICTURE_LEFS=$(BANK_VIEWS)/clb_bank.lef PICTURE_DEF=$< PICTURE_RESOLUTION=0.13 PICTURE_PNG=$(TOP_BUILD)/routed.png openroad -exit -no_init -no_splash flow/common/picture.tcl
	magick $(TOP_BUILD)/routed.png -resize x800 $(TOP_BUILD)/routed.png

# Early sign-off on the synthesized top, which CI does not place
top-early-synth: $(TOP_BUILD)/synth/clb_top.v
	signoff run $(TOP_SIGNOFF) --early $< --out build/signoff/clb_top.early_synth

# Continuous integration
flow-ci: bank-place check-floorplan check-floorplan-selftest bank-equiv bank-early top-early-synth
