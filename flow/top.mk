# Top flow

TOP_MK_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
ifndef BANK_BUILD
include $(TOP_MK_DIR)/flow.mk
endif

# Sources and settings
TOP_RTL = $(PROJECT_DIR)/rtl/sfw_pkg.sv \
          $(filter-out $(BANK_RTL),$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
TOP_FLOW_SDC = $(PROJECT_DIR)/constraints/almond_sfw.flow.sdc
TOP_FROZEN_SDC = $(PROJECT_DIR)/constraints/almond_sfw.frozen.sdc
TOP_CONFIG = $(PROJECT_DIR)/flow/almond_sfw/config.mk
TOP_HOOKS = $(PROJECT_DIR)/flow/scripts
ASAP7_NLDM = $(ASAP7)/lib/NLDM
TOP_MACRO_LEFS = $(ASAP7)/lef/fakeram7_128x64.lef $(ASAP7)/lef/fakeram7_64x256.lef
TOP_MACRO_LIBS = $(ASAP7_NLDM)/fakeram7_128x64.lib $(ASAP7_NLDM)/fakeram7_64x256.lib

# Bank views
# The bank flow writes them once the bank is routed. Until then the top reads
# views written here from the bank's placed database, which carry no clock
# tree, so every figure that rests on them is an estimate.
TOP_PROVISIONAL_VIEWS = $(PROJECT_DIR)/build/top_flow/views
TOP_BANK_ODB ?= $(BANK_RESULTS)/3_place.odb
TOP_BANK_VIEWS ?= $(if $(wildcard $(BANK_BUILD)/views/sfw_bank.lef),$(BANK_BUILD)/views,$(TOP_PROVISIONAL_VIEWS))
TOP_BANK_LEF = $(TOP_BANK_VIEWS)/sfw_bank.lef
TOP_BANK_LIB_SLOW = $(TOP_BANK_VIEWS)/sfw_bank_slow.lib
TOP_BANK_LIB_FAST = $(TOP_BANK_VIEWS)/sfw_bank_fast.lib

# Standard cells of one corner (SS, FF or TT), every Vt
corner_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(ASAP7_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_$(1)_nldm_211120.lib.gz INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)_$(1)_nldm_220123.lib SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz))

# Build folders
TOP_BUILD = $(PROJECT_DIR)/build/almond_sfw
TOP_STAMPS = $(TOP_BUILD)/stamps
TOP_SYNTH_DIR = $(TOP_BUILD)/synth
TOP_SYNTH_NETLIST = $(TOP_SYNTH_DIR)/almond_sfw.v
TOP_FLOORPLAN = $(TOP_BUILD)/floorplan
TOP_WORK = $(TOP_BUILD)/orfs
TOP_RESULTS = $(TOP_WORK)/results/asap7/almond_sfw/base
TOP_REPORTS = $(TOP_BUILD)/reports

# The open flow for the top
# The platform sets its own lists of excluded cells and fillers, so both go on
# the command line. The fillers leave out the decap cells, whose M1 shapes
# would break spacing to wires that are already routed.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
TOP_FILL_CELLS = $(foreach vt,R L SL,FILLERxp5_ASAP7_75t_$(vt) FILLER_ASAP7_75t_$(vt))
TOP_BANK_GDS = $(BANK_BUILD)/final/sfw_bank.gds
# The open flow's goals of one call run in order (-j1), also under make -j:
# in parallel, its floorplan started before the netlist was read.
TOP_FLOW = timeout $(STAGE_TIMEOUT) $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) TOP_FLOORPLAN=$(TOP_FLOORPLAN) \
  TOP_BANK_VIEWS=$(TOP_BANK_VIEWS) TOP_BANK_GDS=$(TOP_BANK_GDS) NUM_CORES=8 \
  DONT_USE_CELLS='$(TOP_DONT_USE)' FILL_CELLS='$(TOP_FILL_CELLS)' $(call pnr_vars,$(TOP_SYNTH_NETLIST))

.PHONY: top-bank-views synth-top floorplan-top place-top check-floorplan-top early-top \
  cts-top grt-top route-top gds-top picture-top

# Provisional bank views, one corner a session
# They are written only when missing, or when asked for by top-bank-views. The
# bank's database is never a prerequisite here, so the top never starts the
# bank's own flow.
define bank_view
	@echo "top-bank-views: $(1) corner"
	@TOP_VIEW_CORNER=$(1) TOP_VIEW_LIBS="$(call corner_libs,$(2)) $(BANK_MACRO_LIB)" TOP_VIEW_WRITE_LEF=$(3) \
	  TOP_VIEW_ODB=$(TOP_BANK_ODB) TOP_VIEW_SDC=$(TOP_PROVISIONAL_VIEWS)/sfw_bank.views.sdc \
	  TOP_VIEW_DIR=$(TOP_PROVISIONAL_VIEWS) TOP_VIEW_PLATFORM=$(ASAP7) \
	  timeout 900 $(PNR_EXE) -exit -threads 8 $(TOP_HOOKS)/top_bank_views.tcl \
	  > $(TOP_PROVISIONAL_VIEWS)/views_$(1).log 2>&1 || (tail -20 $(TOP_PROVISIONAL_VIEWS)/views_$(1).log; exit 1)
endef

define bank_views
	@echo "top-bank-views: abstract and timing views of $(TOP_BANK_ODB)"
	test -s $(TOP_BANK_ODB) || (echo "top-bank-views: $(TOP_BANK_ODB) is missing, place the bank first"; exit 1)
	mkdir -p $(TOP_PROVISIONAL_VIEWS)
	sed '/set_driving_cell/d' $(BANK_FLOW_SDC) > $(TOP_PROVISIONAL_VIEWS)/sfw_bank.views.sdc
	$(call bank_view,slow,SS,1)
	$(call bank_view,fast,FF,0)
	$(call bank_view,typical,TT,0)
endef

top-bank-views:
	$(bank_views)

$(TOP_PROVISIONAL_VIEWS)/sfw_bank.lef $(TOP_PROVISIONAL_VIEWS)/sfw_bank_slow.lib \
$(TOP_PROVISIONAL_VIEWS)/sfw_bank_fast.lib $(TOP_PROVISIONAL_VIEWS)/sfw_bank_typical.lib &:
	$(bank_views)

# Synthesis, with the bank as a black box given by its timing view
synth-top: $(TOP_SYNTH_NETLIST)

# Registers that take no clock gate: the L2 output register and skid buffer
# in the east strip. Their clock arrivals must lie within the port register
# skew limit of the mean, and behind gates they sat on subtrees that the tree
# builder does not balance against the rest: the skid registers spanned 83 ps
# at SS on top-signoff-17. Ungated, they hang on the balanced register tree.
# Ungating the request port's registers as well took the top past its size
# check (60,180 cells).
TOP_UNGATED = u_l2_out.out_q* u_l2_out.skid_q*

# The bank flow's own views are never prerequisites here, so the top never
# starts the bank's flow. A missing view stops the stamp instead.
TOP_VIEW_PREREQUISITE = $(if $(filter $(TOP_PROVISIONAL_VIEWS),$(TOP_BANK_VIEWS)),$(TOP_BANK_LIB_SLOW))

$(TOP_STAMPS)/synth: $(TOP_VIEW_PREREQUISITE) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_FLOW_SDC) $(TOP_BANK_LIB_SLOW) $(PROJECT_DIR)/tools/synth.tcl \
	  $(PROJECT_DIR)/flow/top.mk

$(TOP_SYNTH_NETLIST): $(TOP_STAMPS)/synth
	@echo "synth-top: synthesizing almond_sfw"
	rm -rf $(TOP_SYNTH_DIR) && mkdir -p $(TOP_SYNTH_DIR)
	timeout $(STAGE_TIMEOUT) $(SYNTH) almond_sfw $(TOP_FLOW_SDC) $(TOP_SYNTH_DIR) \
	  $(addprefix -macro_lib ,$(TOP_MACRO_LIBS) $(TOP_BANK_LIB_SLOW)) $(addprefix -ungated ,$(TOP_UNGATED)) \
	  $(TOP_RTL) > $(TOP_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(TOP_SYNTH_DIR)/synth.log; exit 1)
	$(PYTHON) $(PROJECT_DIR)/scripts/netlist_stats.py $@ --json $(TOP_SYNTH_DIR)/cells.json

# Floorplan, pins, memories, banks, scan flops and grid
floorplan-top: $(TOP_REPORTS)/floorplan/verdict

$(TOP_STAMPS)/outline: $(TOP_SYNTH_NETLIST) FORCE
	@$(STAMP) $@ $(TOP_SYNTH_NETLIST) $(TOP_BANK_LEF) $(PROJECT_DIR)/rtl/sfw_pkg.sv $(PROJECT_DIR)/scripts/top_floorplan.py \
	  $(PROJECT_DIR)/scripts/layout_files.py

$(TOP_FLOORPLAN)/floorplan.tcl $(TOP_FLOORPLAN)/outline.mk &: $(TOP_STAMPS)/outline
	mkdir -p $(TOP_FLOORPLAN)
	$(PYTHON) $(PROJECT_DIR)/scripts/top_floorplan.py $(TOP_SYNTH_NETLIST) --bank-lef $(TOP_BANK_LEF) \
	  --package $(PROJECT_DIR)/rtl/sfw_pkg.sv \
	  $(addprefix --lef ,$(BANK_LEFS) $(TOP_MACRO_LEFS)) \
	  -o $(TOP_FLOORPLAN)/floorplan.tcl --make $(TOP_FLOORPLAN)/outline.mk

$(TOP_STAMPS)/floorplan: $(TOP_FLOORPLAN)/floorplan.tcl FORCE
	@$(STAMP) $@ $(TOP_SYNTH_NETLIST) $(TOP_FLOORPLAN)/floorplan.tcl $(TOP_FLOORPLAN)/outline.mk $(TOP_FLOW_SDC) \
	  $(TOP_BANK_LEF) $(TOP_BANK_LIB_SLOW) $(TOP_BANK_LIB_FAST) \
	  $(addprefix $(TOP_HOOKS)/,top_dont_use.tcl top_pins.tcl scan_swap.tcl top_macros.tcl top_regions.tcl top_pdn.tcl top_pdn_check.tcl) \
	  --config $(TOP_CONFIG):Design,Banks\ and\ memories,Corners,Floorplan,Routing

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@echo "floorplan-top: outline, pins, banks, memories, regions, scan flops and grid"
	$(TOP_FLOW) do-yosys do-1_synth do-floorplan

# Report one stage in one mode: stage, database, mode, and for a built tree
# the wires timed (placement, global_routing or extracted). Without a tree
# the slow corner alone is timed, on wires estimated from the placement.
define top_report
	@echo "$(1)-top: $(3) mode"
	@TOP_REPORT_ODB=$(2) TOP_REPORT_MODE=$(3) TOP_REPORT_SDC="$(PROJECT_DIR)/constraints/almond_sfw.$(3).sdc $(TOP_FROZEN_SDC)" \
	  TOP_REPORT_DIR=$(TOP_REPORTS)/$(1) TOP_REPORT_STAGE=$(1) TOP_REPORT_PLATFORM=$(ASAP7) \
	  TOP_REPORT_LIBS="$(call corner_libs,SS) $(TOP_MACRO_LIBS) $(TOP_BANK_LIB_SLOW)" \
	  $(if $(4),TOP_REPORT_FAST_LIBS="$(call corner_libs,FF) $(TOP_MACRO_LIBS) $(TOP_BANK_LIB_FAST)" \
	  TOP_REPORT_PARASITICS=$(4) TOP_REPORT_RCX=$(ASAP7)/rcx_patterns.rules \
	  TOP_REPORT_BANK_VIEW_SLOW=$(TOP_BANK_LIB_SLOW) TOP_REPORT_BANK_VIEW_FAST=$(TOP_BANK_LIB_FAST) \
	  TOP_REPORT_CONGESTION=$(TOP_WORK)/reports/asap7/almond_sfw/base/congestion_post_recover_power.rpt \
	  TOP_REPORT_DRC=$(TOP_WORK)/reports/asap7/almond_sfw/base/5_route_drc.rpt) \
	  timeout $(STAGE_TIMEOUT) $(PNR_EXE) -exit -threads 8 $(TOP_HOOKS)/top_report.tcl > $(TOP_REPORTS)/$(1)/$(3).log 2>&1
endef

# Hold the layout to the floorplan and scan targets: DEF, then more options
define top_floorplan_check
	$(PYTHON) $(PROJECT_DIR)/scripts/check_top_floorplan.py $(1) --config $(TOP_CONFIG) \
	  $(addprefix --lef ,$(BANK_LEFS) $(TOP_BANK_LEF) $(TOP_MACRO_LEFS)) $(2)
endef
TOP_CHAIN_OPTIONS = --chains $(TOP_WORK)/reports/asap7/almond_sfw/base/scan_chains.txt \
  --package $(PROJECT_DIR)/rtl/sfw_pkg.sv

$(TOP_REPORTS)/floorplan/verdict: $(TOP_RESULTS)/2_floorplan.odb $(TOP_HOOKS)/top_report.tcl $(TOP_HOOKS)/stage_checks.tcl \
    $(PROJECT_DIR)/scripts/check_top_floorplan.py
	rm -rf $(TOP_REPORTS)/floorplan && mkdir -p $(TOP_REPORTS)/floorplan
	$(call top_report,floorplan,$(TOP_RESULTS)/2_floorplan.odb,func)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(TOP_REPORTS)/floorplan func --unmatched '$(PNR_UNMATCHED)'
	@echo "floorplan-top: floorplan targets"
	$(call top_floorplan_check,$(TOP_REPORTS)/floorplan/almond_sfw.def)
	@echo pass > $@

# Placement, scan stitching and checks
place-top: $(TOP_REPORTS)/place/verdict

$(TOP_STAMPS)/place: $(TOP_RESULTS)/2_floorplan.odb FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/floorplan $(TOP_HOOKS)/top_scan_stitch.tcl $(TOP_HOOKS)/scan_chains.tcl $(TOP_HOOKS)/top_dont_use.tcl \
	  --config $(TOP_CONFIG):Placement

$(TOP_RESULTS)/3_place.odb: $(TOP_STAMPS)/place
	@echo "place-top: global placement, scan chains, repair and legalization"
	$(TOP_FLOW) do-place

# Repair setup and hold on the placed design, with ideal clocks
$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_RESULTS)/3_place.odb
	@echo "place-top: timing repair of the placed design"
	$(TOP_FLOW) do-3_6_place_repair_timing

$(TOP_REPORTS)/place/verdict: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_HOOKS)/top_report.tcl $(TOP_HOOKS)/stage_checks.tcl $(TOP_HOOKS)/top_picture.tcl \
    $(PROJECT_DIR)/scripts/check_top_floorplan.py
	rm -rf $(TOP_REPORTS)/place && mkdir -p $(TOP_REPORTS)/place
	$(call top_report,place,$(TOP_RESULTS)/3_6_place_repair_timing.odb,func)
	$(call top_report,place,$(TOP_RESULTS)/3_6_place_repair_timing.odb,shift)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(TOP_REPORTS)/place func shift --unmatched '$(PNR_UNMATCHED)'
	@echo "place-top: floorplan and scan targets"
	$(call top_floorplan_check,$(TOP_REPORTS)/place/almond_sfw.def,$(TOP_CHAIN_OPTIONS))
	@echo "place-top: layout picture"
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_REPORTS)/place/almond_sfw.def \
	  TOP_PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(BANK_LEFS) $(TOP_MACRO_LEFS) $(TOP_BANK_LEF)" \
	  TOP_PICTURE=$(TOP_REPORTS)/place/almond_sfw_place.png \
	  timeout 600 openroad -no_init -exit $(TOP_HOOKS)/top_picture.tcl > $(TOP_REPORTS)/place/picture.log 2>&1
	test -s $(TOP_REPORTS)/place/almond_sfw_place.png
	@echo pass > $@

# Floorplan and scan targets of the placed top
check-floorplan-top: $(TOP_REPORTS)/place/verdict
	$(call top_floorplan_check,$(TOP_REPORTS)/place/almond_sfw.def,$(TOP_CHAIN_OPTIONS))

# Constraints and taps of the placed top, as sign-off reads them
early-top: $(TOP_REPORTS)/place/verdict
	cd $(PROJECT_DIR) && signoff run signoff/almond_sfw.toml --early $(TOP_REPORTS)/place/almond_sfw.def

# Clock tree and repair
cts-top: $(TOP_REPORTS)/cts/verdict

$(TOP_STAMPS)/cts: $(TOP_RESULTS)/3_6_place_repair_timing.odb FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/place $(addprefix $(TOP_HOOKS)/,top_cts_prepare.tcl top_cts_repair.tcl) \
	  --config $(TOP_CONFIG):Clock\ tree

# The tree step reads 3_place.odb, which the open flow copies from the
# placement before its timing repair. The repaired database takes its place
# with its time kept, so that make does not run that repair again.
$(TOP_RESULTS)/4_cts.odb: $(TOP_STAMPS)/cts
	@echo "cts-top: clock tree, memory clocks and repair"
	cp -p $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW) do-cts

$(TOP_REPORTS)/cts/verdict: $(TOP_RESULTS)/4_cts.odb $(TOP_HOOKS)/top_report.tcl $(TOP_HOOKS)/stage_checks.tcl $(PROJECT_DIR)/scripts/stage_verdict.py
	rm -rf $(TOP_REPORTS)/cts && mkdir -p $(TOP_REPORTS)/cts
	$(call top_report,cts,$(TOP_RESULTS)/4_cts.odb,func,placement)
	$(call top_report,cts,$(TOP_RESULTS)/4_cts.odb,shift,placement)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(TOP_REPORTS)/cts func shift --unmatched '$(PNR_UNMATCHED)'
	@echo pass > $@

# Global route and repair on its wires
grt-top: $(TOP_REPORTS)/grt/verdict

$(TOP_STAMPS)/grt: $(TOP_RESULTS)/4_cts.odb FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/cts $(TOP_HOOKS)/top_grt_prepare.tcl $(TOP_HOOKS)/top_grt_clock.tcl $(PNR_SETTINGS_TCL) --config $(TOP_CONFIG):Routing

# The congestion reports of an earlier run go first, so that the report
# below never reads a stale one.
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_STAMPS)/grt
	@echo "grt-top: global route and repair on M2 to M7"
	rm -f $(TOP_WORK)/reports/asap7/almond_sfw/base/congestion*.rpt
	$(TOP_FLOW) do-5_1_grt

$(TOP_REPORTS)/grt/verdict: $(TOP_RESULTS)/5_1_grt.odb $(TOP_HOOKS)/top_report.tcl $(TOP_HOOKS)/stage_checks.tcl $(PROJECT_DIR)/scripts/stage_verdict.py
	rm -rf $(TOP_REPORTS)/grt && mkdir -p $(TOP_REPORTS)/grt
	$(call top_report,grt,$(TOP_RESULTS)/5_1_grt.odb,func,global_routing)
	$(call top_report,grt,$(TOP_RESULTS)/5_1_grt.odb,shift,global_routing)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(TOP_REPORTS)/grt func shift --unmatched '$(PNR_UNMATCHED)'
	@echo pass > $@

# Detailed route and fillers
route-top: $(TOP_REPORTS)/cts/verdict $(TOP_REPORTS)/grt/verdict $(TOP_REPORTS)/route/verdict

$(TOP_STAMPS)/route: $(TOP_RESULTS)/5_1_grt.odb FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/grt --value "$(TOP_FILL_CELLS)"

$(TOP_RESULTS)/5_route.odb: $(TOP_STAMPS)/route
	@echo "route-top: detailed route and fillers"
	$(TOP_FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_REPORTS)/route/verdict: $(TOP_RESULTS)/5_route.odb $(TOP_HOOKS)/top_report.tcl $(TOP_HOOKS)/stage_checks.tcl $(PROJECT_DIR)/scripts/stage_verdict.py
	rm -rf $(TOP_REPORTS)/route && mkdir -p $(TOP_REPORTS)/route
	$(call top_report,route,$(TOP_RESULTS)/5_route.odb,func,extracted)
	$(call top_report,route,$(TOP_RESULTS)/5_route.odb,shift,extracted)
	$(PYTHON) $(PROJECT_DIR)/scripts/stage_verdict.py $(TOP_REPORTS)/route func shift --unmatched '$(PNR_UNMATCHED)'
	@echo pass > $@

# Final database, netlist, parasitics and GDS with the banks merged
# The memories have no GDS in the kit, so they stay empty cells
# (GDS_ALLOW_EMPTY). The bank's GDS is no make prerequisite, so that the top
# never starts the bank's flow. A missing one stops the stamp instead.
TOP_FINAL = $(TOP_BUILD)/final
gds-top: $(TOP_REPORTS)/route/verdict $(TOP_FINAL)/almond_sfw.gds

$(TOP_STAMPS)/final: $(TOP_RESULTS)/5_route.odb FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/route $(TOP_BANK_GDS) $(TOP_HOOKS)/top_final_prepare.tcl --config $(TOP_CONFIG):Final

$(TOP_RESULTS)/6_final.gds: $(TOP_STAMPS)/final
	@echo "gds-top: final database, extraction and GDS"
	$(TOP_FLOW) do-finish do-gds

$(TOP_FINAL)/almond_sfw.gds: $(TOP_RESULTS)/6_final.gds
	rm -rf $(TOP_FINAL) && mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/almond_sfw.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/almond_sfw.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/almond_sfw.spef
	cp $< $@
	@echo "gds-top: wrote $(TOP_FINAL)"

# Picture of the routed top for the documents
picture-top: $(TOP_FINAL)/almond_sfw.png

$(TOP_FINAL)/almond_sfw.png: $(TOP_FINAL)/almond_sfw.gds $(TOP_HOOKS)/top_picture.tcl
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DEF=$(TOP_FINAL)/almond_sfw.def TOP_PICTURE=$@ TOP_PICTURE_RESOLUTION=0.64 \
	  TOP_PICTURE_LEFS="$(ASAP7)/lef/asap7_tech_1x_201209.lef $(BANK_LEFS) $(TOP_MACRO_LEFS) $(TOP_BANK_LEF)" \
	  timeout 600 openroad -no_init -exit $(TOP_HOOKS)/top_picture.tcl > $(TOP_FINAL)/picture.log 2>&1
	test -s $@
	@echo "picture-top: wrote $@ (copy it to doc/images to publish it)"
