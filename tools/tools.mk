# Tool commands

# Synthesis
# Words: level, constraints, output folder, then -param, -macro_lib and sources.
SYNTH = gatesyn $(PROJECT_DIR)/tools/synth.tcl

# Place and route
# The open flow's make runs on this router, starting from the synthesized netlist.
PNR_EXE = /usr/local/bin/laypnr
PNR_SETTINGS_TCL = $(PROJECT_DIR)/tools/router_settings.tcl
pnr_vars = OPENROAD_EXE=$(PNR_EXE) SYNTH_NETLIST_FILES=$(1) PNR_SETTINGS_TCL=$(PNR_SETTINGS_TCL)

# Log lines of the router's timer for a constraint that names nothing
PNR_UNMATCHED = WARNING STA-[0-9]+\].*(not found\.|does nothing)

# Simulation
SIM = poppy sim

# Equivalence of a netlist with the RTL
# Arguments: work folder, top, RTL sources, netlist, libraries, synthesis hints,
# parameters of the top (NAME=VALUE).
# The checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with the inputs one folder below. Scan is held off
# and the scan outputs, which the RTL ties low, are taken off both designs.
EQUIV_BUDGET_S = 1800
define run_equiv
	rm -rf $(1) && mkdir -p $(1)/in
	gatesyn ref --top $(2) $(addprefix -G ,$(7)) $(addprefix --lib ,$(5)) --remove-port scan_out -o $(1)/in/ref.v $(3)
	$(PYTHON) $(PROJECT_DIR)/scripts/strip_ports.py scan_out $(4) $(1)/in/net.v
	cp -r $(6) $(1)/in/hints
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: $(2)" \
	  "verilog_design2_top: $(2)" \
	  "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(5),'$(lib)'))]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['clk']" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/hints']" \
	  "threads: 8" \
	  "budget_wall_s: $(EQUIV_BUDGET_S)" \
	  "report_json: report.json" \
	  "log_file: equiv.log" > $(1)/job.yaml
	cd $$(realpath $(1)) && eqcheck --config job.yaml
endef
comma := ,
space := $(subst x,,x x)

# Four-state simulation of a file list
# Arguments: file list, top module, seed. Exits nonzero on an error or a failed assertion.
sim_run = poppy sim -f $(1) --top $(2) --seed $(3) --threads 4

# Zero-delay simulation of gate netlists with the kit's cell models
# Arguments: file list, top module, parameters of the top (NAME=VALUE), macros
# (NAME or NAME=VALUE), plusargs of the testbench. Timing checks and specify
# paths are off, so only the function of the cells is simulated.
sim_netlist = poppy sim -f $(1) --top $(2) -nospecify --threads 4 $(addprefix -G ,$(3)) $(addprefix -D ,$(4)) $(5)
