# Team tools

SYNTHESIS := gatesyn
PLACE_ROUTE := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# Compile and run a testbench in one call, with -f, --top, -G and plusargs
SIMULATE := $(SIMULATOR) sim

# Netlist simulation with the kit's cell models, without specify paths and timing checks
SIMULATE_NETLIST := $(SIMULATE) -nospecify --threads 4

# Slow-corner views, as synthesis reads them
KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,RVT LVT,$(foreach group,AO INVBUF OA SEQ SIMPLE,$(firstword $(wildcard $(KIT_LIBS)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*))))
MACRO_LIBS := $(KIT_LIBS)/fakeram_256x64.lib $(KIT_LIBS)/fakeram_256x128.lib

# Synthesis of one level: $(call synthesize,TOP,SDC,FOLDER)
define synthesize
	@echo "synthesis: $(1)"
	mkdir -p $(3)
	$(SYNTHESIS) tools/synth.tcl $(1) rtl $(2) $(3) > $(3)/synth.log 2>&1 || { tail -40 $(3)/synth.log; exit 1; }
	@grep -h "FLOW-040\|FLOW-042" $(3)/synth.log
endef

# One layout stage: $(call layout_stage,SCRIPT,LOG[,VARIABLES])
# The stage checks read the warnings that they accept from layout_hooks.tcl.
define layout_stage
	@echo "layout: $(1)"
	$(3) LAYOUT_HOOKS=tools/layout_hooks.tcl $(PLACE_ROUTE) -exit -no_splash $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
	@grep -h "^check: \|^scan: \|^place: \|^floorplan: done\|^use: \|^views: \|^groute: \|^worst slack\|^tns\|^cts\(_built\)\?: \|^groute_repaired: \|^route: \|^eco: \|^finish: " $(2)
endef

# Placed netlist against the RTL, with scan held off: $(call prove_placed,TOP,NETLIST,SYNTHESIS_FOLDER,FOLDER,CLOCKS)
# The checker refuses paths through a link and inputs beside its job, so it runs in
# the physical folder with its inputs one folder below.
define prove_placed
	@echo "equivalence: $(2) against the RTL of $(1)"
	rm -rf $(4)
	mkdir -p $(4)/in
	$(SYNTHESIS) ref --top $(1) --language 1364-2005 $(SLOW_LIBS:%=--lib %) $(MACRO_LIBS:%=--lib %) --remove-port scan_out --findings $(4)/in/findings.txt -o $(4)/in/ref.v -y rtl +libext+.v rtl/$(1).v > $(4)/ref.log 2>&1 || { tail -20 $(4)/ref.log; exit 1; }
	tclsh tools/remove_port.tcl scan_out $(2) $(4)/in/net.v
	cp -r $(3)/stages $(4)/in/stages
	sed -e "s|@TOP@|$(1)|g" -e "s|@CLOCKS@|$(5)|" -e "s|@LIBS@|$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS) $(MACRO_LIBS),'$(lib)'))|" tools/equiv_job.yaml > $(4)/job.yaml
	cd $(4) && cd "$$(pwd -P)" && { $(EQUIVALENCE) --config job.yaml > eqcheck.out 2>&1; status=$$?; grep -h "Verdict" eqcheck.out; exit $$status; }
endef
comma := ,
space := $() $()

# The top bench in the simulator starts from zero, because the miss-tag
# generation has no reset and is unknown in a four-state start
SIMULATE_BENCH := $(SIMULATE) --x-initial 0
