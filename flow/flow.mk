# Bank flow

PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifeq ($(filter %/tools/tools.mk tools/tools.mk,$(MAKEFILE_LIST)),)
include $(PROJECT_DIR)/tools/tools.mk
endif

# Pass the open flow's location on, since the synthesis script reads it too
export FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
ASAP7 = $(FLOW_HOME)/platforms/asap7
STAGE_TIMEOUT ?= 5400

# Sources and settings
# Leave BANK_WAYS empty to build the RTL's own default, as the top instantiates it.
BANK_WAYS ?=
BANK_PARAMS = $(if $(BANK_WAYS),WAYS=$(BANK_WAYS))
BANK_RTL = $(addprefix $(PROJECT_DIR)/,$(shell $(PYTHON) -c \
  'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/designs/sfw_bank.json"))["files"]))'))
BANK_FLOW_SDC = $(PROJECT_DIR)/constraints/sfw_bank.flow.sdc
BANK_CONFIG = $(PROJECT_DIR)/flow/sfw_bank/config.mk
BANK_HOOKS = $(PROJECT_DIR)/flow/scripts
BANK_MACRO_LIB = $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
BANK_LEFS = $(addprefix $(ASAP7)/lef/,asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_L_1x_220121a.lef \
              asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)
BANK_LIBS = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7)/lib/NLDM/asap7sc7p5t_, \
              INVBUF_$(vt)_SS_nldm_220122.lib.gz SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
              AO_$(vt)_SS_nldm_211120.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
            $(BANK_MACRO_LIB)

# Build folders
BANK_BUILD = $(PROJECT_DIR)/build/sfw_bank
BANK_STAMPS = $(BANK_BUILD)/stamps
BANK_SYNTH_DIR = $(BANK_BUILD)/synth
BANK_SYNTH = $(BANK_SYNTH_DIR)/sfw_bank.v
BANK_OUTLINE = $(BANK_BUILD)/outline.mk
BANK_WORK = $(BANK_BUILD)/orfs
BANK_RESULTS = $(BANK_WORK)/results/asap7/sfw_bank/base
BANK_REPORTS = $(BANK_BUILD)/reports
BANK_PLACED_DEF = $(BANK_REPORTS)/place/sfw_bank.def

# The open flow for the bank
# The platform sets its own DONT_USE_CELLS and FILL_CELLS, so the lists go on
# the command line. DFFHQx4 has no scan twin, and scan flops come in by script.
# The fillers leave out the platform's decap cells, whose M1 shapes would
# break spacing to wires that are already routed.
BANK_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
BANK_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
# The open flow's goals of one call run in order (-j1), also under make -j:
# in parallel, its floorplan started before the netlist was read.
BANK_FLOW = timeout $(STAGE_TIMEOUT) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(BANK_CONFIG) WORK_HOME=$(BANK_WORK) BANK_OUTLINE=$(BANK_OUTLINE) \
  NUM_CORES=8 DONT_USE_CELLS='$(BANK_DONT_USE)' FILL_CELLS='$(BANK_FILL_CELLS)' $(call pnr_vars,$(BANK_SYNTH))

STAMP = $(PYTHON) $(PROJECT_DIR)/scripts/stamp.py
FORCE:

.PHONY: synth-bank floorplan-bank place-bank check-floorplan-bank cts-bank grt-bank route-bank gds-bank views-bank \
  picture-bank equiv-bank early-bank FORCE

# Synthesis
synth-bank: $(BANK_SYNTH)

$(BANK_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(BANK_RTL) $(BANK_FLOW_SDC) $(PROJECT_DIR)/tools/synth.tcl --value "$(BANK_PARAMS)"

$(BANK_SYNTH): $(BANK_STAMPS)/synth
	@echo "synth-bank: synthesizing sfw_bank $(or $(BANK_PARAMS),with the RTL's parameters)"
	rm -rf $(BANK_SYNTH_DIR) && mkdir -p $(BANK_SYNTH_DIR)
	timeout $(STAGE_TIMEOUT) $(SYNTH) sfw_bank $(BANK_FLOW_SDC) $(BANK_SYNTH_DIR) $(addprefix -param ,$(BANK_PARAMS)) \
	  -macro_lib $(BANK_MACRO_LIB) $(BANK_RTL) > $(BANK_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(BANK_SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) $(PROJECT_DIR)/scripts/netlist_stats.py $@ --json $(BANK_SYNTH_DIR)/cells.json

# Floorplan, macros, pins, scan swap and power grid
floorplan-bank: $(BANK_RESULTS)/2_floorplan.odb

# Placement adds port and repair buffers of about 3.5% of the cell area, and the
# clock tree and hold repair (mostly on scan paths) about 11% of the placed cell
# area (bank-signoff-3: 4,802 um2 of cells placed, 5,312 routed). The outline
# leaves room for both, so that the routed bank lands on 54%.
$(BANK_OUTLINE): $(BANK_SYNTH) $(PROJECT_DIR)/scripts/bank_outline.py $(PROJECT_DIR)/scripts/layout_files.py $(PROJECT_DIR)/flow/flow.mk
	$(PYTHON) $(PROJECT_DIR)/scripts/bank_outline.py $(BANK_SYNTH) $(addprefix --lef ,$(BANK_LEFS)) \
	  --utilization 0.54 --growth 0.035 --later-growth 0.11 -o $@

$(BANK_STAMPS)/floorplan: $(BANK_SYNTH) $(BANK_OUTLINE) FORCE
	@$(STAMP) $@ $(BANK_SYNTH) $(BANK_OUTLINE) $(BANK_FLOW_SDC) \
	  $(addprefix $(BANK_HOOKS)/,bank_pins.tcl scan_swap.tcl bank_macros.tcl bank_pdn.tcl bank_macro_vias.tcl) \
	  --config $(BANK_CONFIG):Design,Data\ macros,Corners,Floorplan

$(BANK_RESULTS)/2_floorplan.odb: $(BANK_STAMPS)/floorplan
	@echo "floorplan-bank: floorplan, macros, pins, scan flops and grid"
	$(BANK_FLOW) do-yosys do-1_synth do-floorplan

# Placement, scan stitching and checks
place-bank: $(BANK_REPORTS)/place/verdict

$(BANK_STAMPS)/place: $(BANK_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/floorplan $(BANK_HOOKS)/scan_stitch.tcl $(BANK_HOOKS)/scan_chains.tcl $(BANK_HOOKS)/bank_spares.tcl --config $(BANK_CONFIG):Placement

$(BANK_RESULTS)/3_place.odb: $(BANK_STAMPS)/place
	@echo "place-bank: global placement, scan chains, repair and legalization"
	$(BANK_FLOW) do-place

# Report one stage in one mode: stage, database, mode, built tree (0 or 1),
# and the wires timed (placement, global_routing or extracted; placement if left out)
define bank_report
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_HOOKS)/bank_report.tcl RUN_LOG_NAME_STEM=report_$(1)_$(3) \
	  BANK_REPORT_ODB=$(2) BANK_REPORT_SDC=$(PROJECT_DIR)/constraints/sfw_bank.$(3).sdc \
	  BANK_REPORT_MODE=$(3) BANK_REPORT_TREE=$(4) BANK_REPORT_DIR=$(BANK_REPORTS)/$(1) \
	  BANK_REPORT_PARASITICS=$(or $(5),placement) \
	  BANK_REPORT_CONGESTION=$(BANK_WORK)/reports/asap7/sfw_bank/base/congestion_post_recover_power.rpt \
	  BANK_REPORT_DRC=$(BANK_WORK)/reports/asap7/sfw_bank/base/5_route_drc.rpt > $(BANK_REPORTS)/$(1)/$(3).log 2>&1
endef

BANK_REPORT_INPUTS = $(BANK_HOOKS)/bank_report.tcl $(BANK_HOOKS)/stage_checks.tcl $(PROJECT_DIR)/scripts/stage_verdict.py \
  $(PROJECT_DIR)/constraints/sfw_bank.func.sdc $(PROJECT_DIR)/constraints/sfw_bank.shift.sdc

$(BANK_REPORTS)/place/verdict: $(BANK_RESULTS)/3_place.odb $(BANK_REPORT_INPUTS)
	rm -rf $(BANK_REPORTS)/place && mkdir -p $(BANK_REPORTS)/place
	@echo "place-bank: timing, constraints, macros and supplies"
	$(call bank_report,place,$(BANK_RESULTS)/3_place.odb,func,0)
	$(call bank_report,place,$(BANK_RESULTS)/3_place.odb,shift,0)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(BANK_REPORTS)/place func shift --unmatched '$(PNR_UNMATCHED)'
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_HOOKS)/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_place \
	  BANK_NETLIST_ODB=$(BANK_RESULTS)/3_place.odb BANK_NETLIST=$(BANK_REPORTS)/place/sfw_bank.v \
	  > $(BANK_REPORTS)/place/netlist.log 2>&1
	test -s $(BANK_REPORTS)/place/sfw_bank.v
	@echo pass > $@

# Floorplan and scan targets of the placed bank
# The kept bad case, one pin moved east, must fail the same check.
BANK_PIN_CASE = $(PROJECT_DIR)/tests/cases/sfw_bank_pin_moved
check-floorplan-bank: $(BANK_REPORTS)/place/verdict
	$(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(BANK_PLACED_DEF) \
	  --config $(BANK_CONFIG) --outline $(BANK_OUTLINE) $(addprefix --lef ,$(BANK_LEFS))
	@echo "check-floorplan-bank: the moved pin of $(notdir $(BANK_PIN_CASE)).def must fail"
	! $(PYTHON) $(PROJECT_DIR)/scripts/check_floorplan.py $(BANK_PIN_CASE).def --checks pins \
	  --config $(BANK_CONFIG) --outline $(BANK_PIN_CASE).outline.mk $(addprefix --lef ,$(BANK_LEFS))

# Constraints and taps of the placed bank, as sign-off reads them
early-bank: $(BANK_REPORTS)/place/verdict
	cd $(PROJECT_DIR) && signoff run signoff/sfw_bank.toml --early $(BANK_PLACED_DEF)

# Clock tree and repair
cts-bank: $(BANK_REPORTS)/cts/verdict

$(BANK_STAMPS)/cts: $(BANK_RESULTS)/3_place.odb FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/place $(BANK_HOOKS)/cts_prepare.tcl $(BANK_HOOKS)/cts_repair.tcl \
	  --config $(BANK_CONFIG):Clock\ tree

$(BANK_RESULTS)/4_cts.odb: $(BANK_STAMPS)/cts
	@echo "cts-bank: clock tree, macro clocks and repair"
	$(BANK_FLOW) do-cts

$(BANK_REPORTS)/cts/verdict: $(BANK_RESULTS)/4_cts.odb $(BANK_REPORT_INPUTS)
	rm -rf $(BANK_REPORTS)/cts && mkdir -p $(BANK_REPORTS)/cts
	$(call bank_report,cts,$(BANK_RESULTS)/4_cts.odb,func,1)
	$(call bank_report,cts,$(BANK_RESULTS)/4_cts.odb,shift,1)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(BANK_REPORTS)/cts func shift --unmatched '$(PNR_UNMATCHED)'
	$(BANK_FLOW) run RUN_SCRIPT=$(BANK_HOOKS)/write_netlist.tcl RUN_LOG_NAME_STEM=netlist_cts \
	  BANK_NETLIST_ODB=$(BANK_RESULTS)/4_cts.odb BANK_NETLIST=$(BANK_REPORTS)/cts/sfw_bank.v \
	  > $(BANK_REPORTS)/cts/netlist.log 2>&1
	test -s $(BANK_REPORTS)/cts/sfw_bank.v
	@echo pass > $@

# Equivalence of a stage's netlist with the RTL
# CI proves the placed netlist, and BANK_EQUIV_STAGE=cts the one after the tree.
BANK_EQUIV_STAGE ?= place
equiv-bank: $(BANK_REPORTS)/$(BANK_EQUIV_STAGE)/verdict
	@echo "equiv-bank: $(BANK_EQUIV_STAGE) netlist against the RTL"
	$(call run_equiv,$(BANK_BUILD)/equiv,sfw_bank,$(BANK_RTL),$(BANK_REPORTS)/$(BANK_EQUIV_STAGE)/sfw_bank.v,$(BANK_LIBS),$(BANK_SYNTH_DIR)/hints,$(BANK_PARAMS))

# Global route and repair on its wires
grt-bank: $(BANK_REPORTS)/grt/verdict

$(BANK_STAMPS)/grt: $(BANK_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/cts $(BANK_HOOKS)/bank_route_keepouts.tcl --config $(BANK_CONFIG):Routing

# The congestion reports of an earlier run go first, so that the report
# below never reads a stale one.
$(BANK_RESULTS)/5_1_grt.odb: $(BANK_STAMPS)/grt
	@echo "grt-bank: global route, repair and antenna repair on M2 to M5"
	rm -f $(BANK_WORK)/reports/asap7/sfw_bank/base/congestion*.rpt
	$(BANK_FLOW) do-5_1_grt

$(BANK_REPORTS)/grt/verdict: $(BANK_RESULTS)/5_1_grt.odb $(BANK_REPORT_INPUTS)
	rm -rf $(BANK_REPORTS)/grt && mkdir -p $(BANK_REPORTS)/grt
	$(call bank_report,grt,$(BANK_RESULTS)/5_1_grt.odb,func,1,global_routing)
	$(call bank_report,grt,$(BANK_RESULTS)/5_1_grt.odb,shift,1,global_routing)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(BANK_REPORTS)/grt func shift --unmatched '$(PNR_UNMATCHED)'
	@echo pass > $@

# Detailed route, antenna repair and fillers
route-bank: $(BANK_REPORTS)/grt/verdict $(BANK_REPORTS)/route/verdict

$(BANK_STAMPS)/route: $(BANK_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/grt --value "$(BANK_FILL_CELLS)"

$(BANK_RESULTS)/5_route.odb: $(BANK_STAMPS)/route
	@echo "route-bank: detailed route, antenna repair and fillers"
	$(BANK_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(BANK_REPORTS)/route/verdict: $(BANK_RESULTS)/5_route.odb $(BANK_REPORT_INPUTS)
	rm -rf $(BANK_REPORTS)/route && mkdir -p $(BANK_REPORTS)/route
	@echo "route-bank: timing on extracted wires, antennas and router markers"
	$(call bank_report,route,$(BANK_RESULTS)/5_route.odb,func,1,extracted)
	$(call bank_report,route,$(BANK_RESULTS)/5_route.odb,shift,1,extracted)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(BANK_REPORTS)/route func shift --unmatched '$(PNR_UNMATCHED)'
	@echo pass > $@

# Final database, netlist, parasitics and GDS
# The data macros have no GDS in the kit, so they stay empty cells (GDS_ALLOW_EMPTY).
BANK_FINAL = $(BANK_BUILD)/final
gds-bank: $(BANK_FINAL)/sfw_bank.gds

$(BANK_STAMPS)/final: $(BANK_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/route

$(BANK_RESULTS)/6_final.gds: $(BANK_STAMPS)/final
	@echo "gds-bank: final database, extraction and GDS"
	$(BANK_FLOW) do-finish do-gds

$(BANK_FINAL)/sfw_bank.gds: $(BANK_RESULTS)/6_final.gds
	rm -rf $(BANK_FINAL) && mkdir -p $(BANK_FINAL)
	cp $(BANK_RESULTS)/6_final.def $(BANK_FINAL)/sfw_bank.def
	cp $(BANK_RESULTS)/6_final.v $(BANK_FINAL)/sfw_bank.v
	cp $(BANK_RESULTS)/6_final.spef $(BANK_FINAL)/sfw_bank.spef
	cp $< $@
	@echo "gds-bank: wrote $(BANK_FINAL)"

# Hand-off views for the top
# Each Liberty view is written in a session that loads only its corner,
# because with several loaded every view takes the slow clock-to-output. The
# constraints lose set_driving_cell, which the timing model would otherwise
# count into every arc.
BANK_VIEWS = $(BANK_BUILD)/views
BANK_VIEW_CORNERS = slow fast typical
views-bank: $(BANK_VIEWS)/sfw_bank.lef

$(BANK_VIEWS)/sfw_bank.lef: $(BANK_FINAL)/sfw_bank.gds $(BANK_HOOKS)/bank_views.tcl $(BANK_FLOW_SDC)
	rm -rf $(BANK_VIEWS) && mkdir -p $(BANK_VIEWS)
	sed '/set_driving_cell/d' $(BANK_FLOW_SDC) > $(BANK_VIEWS)/sfw_bank.views.sdc
	@for corner in $(BANK_VIEW_CORNERS); do \
	  echo "views-bank: $$corner timing view"; \
	  $(BANK_FLOW) run RUN_SCRIPT=$(BANK_HOOKS)/bank_views.tcl RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner \
	    BANK_VIEW_ODB=$(BANK_RESULTS)/6_final.odb BANK_VIEW_SPEF=$(BANK_FINAL)/sfw_bank.spef \
	    BANK_VIEW_SDC=$(BANK_VIEWS)/sfw_bank.views.sdc BANK_VIEW_DIR=$(BANK_VIEWS) \
	    > $(BANK_VIEWS)/$$corner.log 2>&1 || { tail -20 $(BANK_VIEWS)/$$corner.log; exit 1; }; \
	  test -s $(BANK_VIEWS)/sfw_bank_$$corner.lib || exit 1; \
	done
	cp $(BANK_FINAL)/sfw_bank.v $(BANK_FINAL)/sfw_bank.spef $(BANK_FINAL)/sfw_bank.gds $(BANK_VIEWS)/
	cp $(PROJECT_DIR)/constraints/sfw_bank.func.sdc $(PROJECT_DIR)/constraints/sfw_bank.shift.sdc $(BANK_VIEWS)/
	test -s $(BANK_VIEWS)/sfw_bank.abstract.lef
	mv $(BANK_VIEWS)/sfw_bank.abstract.lef $@
	@echo "views-bank: wrote $(BANK_VIEWS)"

# Picture of the routed bank for the documents
picture-bank: $(BANK_FINAL)/sfw_bank.png

$(BANK_FINAL)/sfw_bank.png: $(BANK_FINAL)/sfw_bank.gds $(BANK_HOOKS)/bank_picture.tcl
	QT_QPA_PLATFORM=offscreen BANK_PICTURE_DEF=$(BANK_FINAL)/sfw_bank.def BANK_PICTURE=$@ \
	  BANK_PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(BANK_LEFS)" \
	  timeout 600 openroad -no_init -exit $(BANK_HOOKS)/bank_picture.tcl > $(BANK_FINAL)/picture.log 2>&1
	test -s $@
	@echo "picture-bank: wrote $@ (copy it to doc/images to publish it)"
