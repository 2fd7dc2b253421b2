# Handoff of the bank and the top, from the ECO'd layouts

HANDOFF := build/handoff
HANDOFF_CORNERS := slow fast typical
BANK_HANDOFF := $(HANDOFF)/clb_bank
TOP_HANDOFF := $(HANDOFF)/clb_top

.PHONY: handoff handoff-selftest handoff-spef-selftest

# Top abstract and timing views of the final top, one session a corner, each
# against the bank's view of its own corner
TOP_VIEWS := $(HANDOFF)/clb_top_views
$(eval $(call content_stamp,top_views,constraints/clb_top.sdc flow/handoff/top_views.tcl $(TOP_SCRIPTS)))
TOP_VIEW_INPUTS := $(TOP_ECO_FINAL)/clb_top.odb $(TOP_ECO_FINAL)/clb_top.spef $(STAMPS)/top_views
TOP_VIEW_VARIABLES = VIEW_CORNER=$(1) VIEW_DIR=$(TOP_VIEWS) VIEW_DB=$(TOP_ECO_FINAL)/clb_top.odb VIEW_SPEF=$(TOP_ECO_FINAL)/clb_top.spef VIEW_BANK_LIB=$(BANK_ECO_VIEWS)/clb_bank_slow.lib

$(TOP_VIEWS)/clb_top.lef $(TOP_VIEWS)/clb_top_slow.lib &: $(TOP_VIEW_INPUTS) $(BANK_ECO_VIEWS)/clb_bank_slow.lib
	mkdir -p $(TOP_VIEWS)
	$(call layout_stage,flow/handoff/top_views.tcl,$(TOP_VIEWS)/slow.log,$(call TOP_VIEW_VARIABLES,slow))

$(TOP_VIEWS)/clb_top_%.lib: $(TOP_VIEW_INPUTS) $(BANK_ECO_VIEWS)/clb_bank_%.lib
	mkdir -p $(TOP_VIEWS)
	$(call layout_stage,flow/handoff/top_views.tcl,$(TOP_VIEWS)/$*.log,$(call TOP_VIEW_VARIABLES,$*))

# Bank layout, netlist, parasitics, views, constraints and database. The
# extraction rules hold one model, so one SPEF serves every corner.
BANK_FROM_FINAL := $(addprefix $(BANK_HANDOFF)/clb_bank,.gds .v .spef)
BANK_FROM_VIEWS := $(addprefix $(BANK_HANDOFF)/clb_bank,.lef $(HANDOFF_CORNERS:%=_%.lib))
BANK_HANDOFF_FILES := $(BANK_FROM_FINAL) $(BANK_FROM_VIEWS) $(addprefix $(BANK_HANDOFF)/clb_bank,_func.sdc _shift.sdc _budgets.toml .odb)
handoff_copy = mkdir -p $(@D) && cp $< $@

$(BANK_FROM_FINAL): $(BANK_HANDOFF)/%: $(BANK_ECO)/%
	$(handoff_copy)

$(BANK_FROM_VIEWS): $(BANK_HANDOFF)/%: $(BANK_ECO_VIEWS)/%
	$(handoff_copy)

# The ECO's constraints with the files that they source written in, beside
# the budget file that they read
$(BANK_HANDOFF)/clb_bank_func.sdc: constraints/clb_bank_eco.sdc constraints/clb_bank.sdc constraints/port_budgets.tcl flow/handoff/inline_sdc.py
	mkdir -p $(@D)
	python3 flow/handoff/inline_sdc.py --budgets clb_bank_budgets.toml $< > $@

$(BANK_HANDOFF)/clb_bank_shift.sdc: constraints/clb_bank_eco_shift.sdc constraints/clb_bank_shift.sdc constraints/port_budgets.tcl flow/handoff/inline_sdc.py
	mkdir -p $(@D)
	python3 flow/handoff/inline_sdc.py --budgets clb_bank_budgets.toml $< > $@

$(BANK_HANDOFF)/clb_bank_budgets.toml: constraints/clb_bank_budgets.toml
	$(handoff_copy)

$(BANK_HANDOFF)/clb_bank.odb: $(BANK_ECO)/6_eco.odb
	$(handoff_copy)

# The same for the top
TOP_FROM_FINAL := $(addprefix $(TOP_HANDOFF)/clb_top,.gds .v .spef .odb)
TOP_FROM_VIEWS := $(addprefix $(TOP_HANDOFF)/clb_top,.lef $(HANDOFF_CORNERS:%=_%.lib))
TOP_HANDOFF_FILES := $(TOP_FROM_FINAL) $(TOP_FROM_VIEWS) $(addprefix $(TOP_HANDOFF)/clb_top,_func.sdc _shift.sdc)

$(TOP_FROM_FINAL): $(TOP_HANDOFF)/%: $(TOP_ECO_FINAL)/%
	$(handoff_copy)

$(TOP_FROM_VIEWS): $(TOP_HANDOFF)/%: $(TOP_VIEWS)/%
	$(handoff_copy)

$(TOP_HANDOFF)/clb_top_func.sdc: constraints/clb_top.sdc
	$(handoff_copy)

$(TOP_HANDOFF)/clb_top_shift.sdc: constraints/clb_top_shift.sdc
	$(handoff_copy)

# Every file with its size and commit. The manifest is written afresh on each
# call, because the commit can change while the files stay.
handoff: $(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES) flow/handoff/manifest.py
	python3 flow/handoff/manifest.py --corners "$(HANDOFF_CORNERS)" $(HANDOFF)/MANIFEST.tsv $(BANK_HANDOFF_FILES) $(TOP_HANDOFF_FILES)

# The manifest on a missing GDS and on an empty Liberty, which it must refuse
HANDOFF_SELFTEST := $(HANDOFF)/selftest

handoff-selftest: flow/handoff/manifest.py
	rm -rf $(HANDOFF_SELFTEST)
	mkdir -p $(HANDOFF_SELFTEST)
	echo "VERSION 5.8 ;" > $(HANDOFF_SELFTEST)/block.lef
	touch $(HANDOFF_SELFTEST)/block_slow.lib
	@if python3 flow/handoff/manifest.py --corners slow $(HANDOFF_SELFTEST)/MANIFEST.tsv $(HANDOFF_SELFTEST)/block.lef $(HANDOFF_SELFTEST)/block.gds > $(HANDOFF_SELFTEST)/missing.log 2>&1; then \
		echo "selftest: a missing GDS passed the manifest"; exit 1; fi
	@$(EXPECT_REFUSAL) $(HANDOFF_SELFTEST)/missing.log "^manifest: missing .*/block.gds$$" "the missing GDS"
	@if python3 flow/handoff/manifest.py --corners slow $(HANDOFF_SELFTEST)/MANIFEST.tsv $(HANDOFF_SELFTEST)/block.lef $(HANDOFF_SELFTEST)/block_slow.lib > $(HANDOFF_SELFTEST)/empty.log 2>&1; then \
		echo "selftest: an empty Liberty passed the manifest"; exit 1; fi
	@$(EXPECT_REFUSAL) $(HANDOFF_SELFTEST)/empty.log "^manifest: empty .*/block_slow.lib$$" "the empty Liberty"
	@if [ -e $(HANDOFF_SELFTEST)/MANIFEST.tsv ]; then \
		echo "selftest: a refused handoff left a manifest"; exit 1; fi
	python3 flow/handoff/manifest.py --corners slow $(HANDOFF_SELFTEST)/MANIFEST.tsv $(HANDOFF_SELFTEST)/block.lef
	@echo "selftest: the missing and the empty file were refused"

# The fast view of the final top on two bad SPEFs, which must stop it: one
# that gives the bank clock root its name from before the finish's renaming,
# and one without that net's parasitics. The same session on the SPEF as
# written must pass.
SPEF_SELFTEST := $(HANDOFF)/spef_selftest
spef_selftest_view = LAYOUT_HOOKS=tools/layout_hooks.tcl $(call TOP_VIEW_VARIABLES,fast) VIEW_DIR=$(SPEF_SELFTEST)/$(1) VIEW_SPEF=$(2) \
	$(PLACE_ROUTE) -exit -no_splash flow/handoff/top_views.tcl > $(SPEF_SELFTEST)/$(1).log 2>&1

handoff-spef-selftest: $(TOP_VIEW_INPUTS) $(BANK_ECO_VIEWS)/clb_bank_fast.lib flow/handoff/bad_spef.py
	rm -rf $(SPEF_SELFTEST)
	mkdir -p $(SPEF_SELFTEST)
	python3 flow/handoff/bad_spef.py rename $(TOP_ECO_FINAL)/clb_top.spef $(SPEF_SELFTEST)/renamed.spef bank_clock_root_net bank_clock_root
	@if $(call spef_selftest_view,renamed,$(SPEF_SELFTEST)/renamed.spef); then \
		echo "selftest: a SPEF with a renamed net passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(SPEF_SELFTEST)/renamed.log "parasitics: nets of $(SPEF_SELFTEST)/renamed.spef not in the design: 1 of [0-9]*, first bank_clock_root$$" "the renamed net"
	@echo "selftest: the renamed net was refused"
	python3 flow/handoff/bad_spef.py drop $(TOP_ECO_FINAL)/clb_top.spef $(SPEF_SELFTEST)/dropped.spef bank_clock_root_net
	@if $(call spef_selftest_view,dropped,$(SPEF_SELFTEST)/dropped.spef); then \
		echo "selftest: a SPEF without a routed net passed"; exit 1; fi
	@$(EXPECT_REFUSAL) $(SPEF_SELFTEST)/dropped.log "parasitics: routed nets without full parasitics: 1, first unannotated bank_clock_root_net$$" "the dropped net"
	@echo "selftest: the net without parasitics was refused"
	@$(call spef_selftest_view,good,$(TOP_ECO_FINAL)/clb_top.spef) || { \
		echo "selftest: the SPEF as written failed"; tail -20 $(SPEF_SELFTEST)/good.log; exit 1; }
	@grep "^check: all [0-9]* nets of .* found in the design$$\|^check: every routed net annotated" $(SPEF_SELFTEST)/good.log
	@echo "selftest: the SPEF as written passed"
