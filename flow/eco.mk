# Word-enable ECO

ifndef TOP_BUILD
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/top.mk
endif

# The frozen design's sources, scripts and databases stay as they are. The
# patch is applied to a copy of the RTL and testbench, and the change is made
# in metal on the routed bank. The top takes the changed bank as it is.
ECO_BUILD = $(PROJECT_DIR)/build/eco
ECO_STAMPS = $(ECO_BUILD)/stamps
ECO_PATCH = $(PROJECT_DIR)/eco/word_enable.patch
ECO_SRC = $(ECO_BUILD)/src
ECO_BANK_RTL = $(subst $(PROJECT_DIR)/rtl/,$(ECO_SRC)/rtl/,$(BANK_RTL))
ECO_BANK = $(ECO_BUILD)/sfw_bank
ECO_BANK_SYNTH = $(ECO_BANK)/synth/sfw_bank.v
ECO_BANK_RESULTS = $(BANK_WORK)/results/asap7/sfw_bank/eco
ECO_BANK_FINAL = $(ECO_BANK)/final
ECO_BANK_VIEWS = $(ECO_BANK)/views
ECO_TOP = $(ECO_BUILD)/almond_sfw
ECO_TOP_RESULTS = $(TOP_WORK)/results/asap7/almond_sfw/eco
ECO_TOP_FINAL = $(ECO_TOP)/final

.PHONY: eco-src eco-synth-bank eco-bank eco-views-bank eco-top eco picture-eco-bank

eco: eco-synth-bank eco-bank eco-views-bank eco-top

# Patched copy of the RTL and testbench
eco-src: $(ECO_SRC)/patched

$(ECO_STAMPS)/src: FORCE
	@$(STAMP) $@ $(ECO_PATCH) $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv $(PROJECT_DIR)/rtl/models/*.sv $(PROJECT_DIR)/tb/*.sv))

$(ECO_SRC)/patched: $(ECO_STAMPS)/src
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(PROJECT_DIR)/rtl $(PROJECT_DIR)/tb $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	echo "$(notdir $(ECO_PATCH)) applied to rtl/ and tb/" > $@

# Synthesis of the changed RTL, which the equivalence check compares with
eco-synth-bank: $(ECO_BANK_SYNTH)

$(ECO_STAMPS)/synth: $(ECO_SRC)/patched FORCE
	@$(STAMP) $@ $(ECO_BANK_RTL) $(BANK_FLOW_SDC) $(PROJECT_DIR)/tools/synth.tcl --value "$(BANK_PARAMS)"

$(ECO_BANK_SYNTH): $(ECO_STAMPS)/synth
	@echo "eco-synth-bank: synthesizing the changed sfw_bank"
	rm -rf $(@D) && mkdir -p $(@D)
	timeout $(STAGE_TIMEOUT) $(SYNTH) sfw_bank $(BANK_FLOW_SDC) $(@D) $(addprefix -param ,$(BANK_PARAMS)) \
	  -macro_lib $(BANK_MACRO_LIB) $(ECO_BANK_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	$(PYTHON) $(PROJECT_DIR)/scripts/netlist_stats.py $@ --json $(@D)/cells.json

# Metal change on the routed bank
# The script writes the filled stage of the open flow's eco variant, whose
# final report and GDS steps then run as for the frozen bank.
eco-bank: $(ECO_BANK_FINAL)/sfw_bank.gds

$(ECO_STAMPS)/bank: $(BANK_RESULTS)/6_final.gds FORCE
	@$(STAMP) $@ $(BANK_STAMPS)/final $(BANK_HOOKS)/bank_eco.tcl

$(ECO_BANK_RESULTS)/6_final.gds: $(ECO_STAMPS)/bank
	@echo "eco-bank: word enables from the written bits on $(BANK_RESULTS)/6_final.odb"
	rm -rf $(ECO_BANK_RESULTS) && mkdir -p $(ECO_BANK_RESULTS)
	cp $(BANK_RESULTS)/5_route.sdc $(ECO_BANK_RESULTS)/5_route.sdc
	$(BANK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(BANK_HOOKS)/bank_eco.tcl RUN_LOG_NAME_STEM=eco \
	  BANK_ECO_ODB=$(BANK_RESULTS)/6_final.odb BANK_ECO_SDC=$(BANK_RESULTS)/6_final.sdc \
	  > $(ECO_BUILD)/bank_eco.log 2>&1 || { tail -20 $(ECO_BUILD)/bank_eco.log; exit 1; }
	@grep '^bank_eco:' $(ECO_BUILD)/bank_eco.log
	test -s $(ECO_BANK_RESULTS)/6_1_fill.odb
	$(BANK_FLOW) FLOW_VARIANT=eco do-6_final.sdc do-6_report do-gds

$(ECO_BANK_FINAL)/sfw_bank.gds: $(ECO_BANK_RESULTS)/6_final.gds
	rm -rf $(ECO_BANK_FINAL) && mkdir -p $(ECO_BANK_FINAL)
	cp $(ECO_BANK_RESULTS)/6_final.def $(ECO_BANK_FINAL)/sfw_bank.def
	cp $(ECO_BANK_RESULTS)/6_final.v $(ECO_BANK_FINAL)/sfw_bank.v
	cp $(ECO_BANK_RESULTS)/6_final.spef $(ECO_BANK_FINAL)/sfw_bank.spef
	cp $< $@
	@echo "eco-bank: wrote $(ECO_BANK_FINAL)"

# Timing views of the changed bank, one corner a session
# The abstract must equal the frozen bank's, since outline and pins stay.
eco-views-bank: $(ECO_BANK_VIEWS)/sfw_bank.lef

$(ECO_BANK_VIEWS)/sfw_bank.lef: $(ECO_BANK_FINAL)/sfw_bank.gds $(BANK_HOOKS)/bank_views.tcl $(BANK_FLOW_SDC) \
                                $(BANK_VIEWS)/sfw_bank.lef
	rm -rf $(ECO_BANK_VIEWS) && mkdir -p $(ECO_BANK_VIEWS)
	sed '/set_driving_cell/d' $(BANK_FLOW_SDC) > $(ECO_BANK_VIEWS)/sfw_bank.views.sdc
	@for corner in $(BANK_VIEW_CORNERS); do \
	  echo "eco-views-bank: $$corner timing view"; \
	  $(BANK_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(BANK_HOOKS)/bank_views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner BANK_VIEW_ODB=$(ECO_BANK_RESULTS)/6_final.odb BANK_VIEW_SPEF=$(ECO_BANK_FINAL)/sfw_bank.spef \
	    BANK_VIEW_SDC=$(ECO_BANK_VIEWS)/sfw_bank.views.sdc BANK_VIEW_DIR=$(ECO_BANK_VIEWS) \
	    > $(ECO_BANK_VIEWS)/$$corner.log 2>&1 || { tail -20 $(ECO_BANK_VIEWS)/$$corner.log; exit 1; }; \
	  test -s $(ECO_BANK_VIEWS)/sfw_bank_$$corner.lib || exit 1; \
	done
	cp $(ECO_BANK_FINAL)/sfw_bank.v $(ECO_BANK_FINAL)/sfw_bank.spef $(ECO_BANK_FINAL)/sfw_bank.gds $(ECO_BANK_VIEWS)/
	cp $(PROJECT_DIR)/constraints/sfw_bank.func.sdc $(PROJECT_DIR)/constraints/sfw_bank.shift.sdc $(ECO_BANK_VIEWS)/
	@echo "eco-views-bank: the abstract must equal the frozen bank's"
	cmp $(ECO_BANK_VIEWS)/sfw_bank.abstract.lef $(BANK_VIEWS)/sfw_bank.lef
	mv $(ECO_BANK_VIEWS)/sfw_bank.abstract.lef $@
	@echo "eco-views-bank: wrote $(ECO_BANK_VIEWS)"

# Top with the changed banks
# The top's routed database is taken as it is. Its final report reads the
# changed bank's timing views, and the GDS merge takes the changed bank. The
# route constraints lose the frozen bank's case analysis on evc_word_en, so
# that the report times the path from that pin to the word-enable registers.
eco-top: $(ECO_TOP_FINAL)/almond_sfw.gds

$(ECO_STAMPS)/top: $(TOP_RESULTS)/6_final.gds $(ECO_BANK_VIEWS)/sfw_bank.lef FORCE
	@$(STAMP) $@ $(TOP_STAMPS)/final $(ECO_BANK_FINAL)/sfw_bank.gds \
	  $(ECO_BANK_VIEWS)/sfw_bank_slow.lib $(ECO_BANK_VIEWS)/sfw_bank_fast.lib $(PROJECT_DIR)/flow/eco.mk

$(ECO_TOP_RESULTS)/6_final.gds: $(ECO_STAMPS)/top
	@echo "eco-top: final report and GDS of the top with the changed banks"
	rm -rf $(ECO_TOP_RESULTS) && mkdir -p $(ECO_TOP_RESULTS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(ECO_TOP_RESULTS)/
	for sdc in 5_route.sdc 6_1_fill.sdc; do \
	  grep -v '^set_case_analysis 1 .*evc_word_en' $(TOP_RESULTS)/$$sdc > $(ECO_TOP_RESULTS)/$$sdc; \
	  grep -q '^set_case_analysis 1 .*evc_word_en' $(TOP_RESULTS)/$$sdc \
	    || { echo "eco-top: FAIL, $$sdc has no case analysis on evc_word_en to drop"; exit 1; }; \
	  ! grep -q 'evc_word_en' $(ECO_TOP_RESULTS)/$$sdc \
	    || { echo "eco-top: FAIL, $$sdc still names evc_word_en"; exit 1; }; \
	done
	$(TOP_FLOW) FLOW_VARIANT=eco TOP_BANK_VIEWS=$(ECO_BANK_VIEWS) TOP_BANK_GDS=$(ECO_BANK_FINAL)/sfw_bank.gds \
	  do-6_final.sdc do-6_report do-gds

$(ECO_TOP_FINAL)/almond_sfw.gds: $(ECO_TOP_RESULTS)/6_final.gds
	rm -rf $(ECO_TOP_FINAL) && mkdir -p $(ECO_TOP_FINAL)
	cp $(ECO_TOP_RESULTS)/6_final.def $(ECO_TOP_FINAL)/almond_sfw.def
	cp $(ECO_TOP_RESULTS)/6_final.v $(ECO_TOP_FINAL)/almond_sfw.v
	cp $(ECO_TOP_RESULTS)/6_final.spef $(ECO_TOP_FINAL)/almond_sfw.spef
	cp $< $@
	@echo "eco-top: the top's layout must be the frozen one"
	cmp $(ECO_TOP_FINAL)/almond_sfw.def $(TOP_FINAL)/almond_sfw.def
	@echo "eco-top: wrote $(ECO_TOP_FINAL)"

# Testbench on the changed RTL
# The changed testbench must also fail on the frozen RTL, whose enables stay high.
ECO_BENCH_RTL = $(subst rtl/,$(ECO_SRC)/rtl/,$(BENCH_RTL))
ECO_BENCH_SOURCES = $(subst tb/,$(ECO_SRC)/tb/,$(BENCH_SOURCES))

.PHONY: bench-eco
bench-eco: eco-src
	@echo "bench-eco: the changed RTL and testbench"
	$(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/tb BENCH_RTL="$(ECO_BENCH_RTL)" \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)"
	@echo "bench-eco: the changed testbench on the frozen RTL must fail"
	! $(MAKE) --no-print-directory bench BENCH_BUILD=$(ECO_BUILD)/tb-frozen BENCH_RUNS=test=flush \
	  BENCH_SOURCES="$(ECO_BENCH_SOURCES)" > $(ECO_BUILD)/bench_frozen.log 2>&1
	@grep -m1 'word enable' $(ECO_BUILD)/bench_frozen.log
	@echo "bench-eco: PASS"
