# Tool command lines

# Synthesis
run_synth = gatesyn $(TOOLS_DIR)/synth.tcl > $(1) 2>&1

# Place and route, one Tcl script a call
run_pnr = laypnr -no_init -no_splash -threads $(THREADS) -exit -log $(2) $(1) > /dev/null

# Equivalence of a level's netlist ($(2)/$(3)) with its RTL, scan held off and the scan outputs left out.
# Where the RTL leaves a value open (an x, such as a read past the end of an array), the job takes it as a
# don't-care and lists it, because any fixed choice of the netlist would otherwise count as a difference.
# eqcheck refuses links and inputs in its working folder, so it runs in the real folder with them one below.
EQ_LIBS = $(PNR_LIBS) $(RAM_LIB)
define check_equivalence
	rm -rf $(2)/eqcheck
	mkdir -p $(2)/eqcheck/in
	cp $(2)/$(3) $(2)/eqcheck/in/net.v
	cp -r $(2)/stages $(2)/eqcheck/in/stages
	gatesyn ref --top $(1) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(foreach box,$(4),--blackbox $(box)) \
	  --remove-port scan_out --threads $(THREADS) \
	  --findings $(2)/eqcheck/in/ref.findings -o $(2)/eqcheck/in/ref.v $(RTL_FILES) > $(2)/eqcheck/ref.log 2>&1
	golden_x=free; \
	if grep -qE '^(x|undriven|full_case|parallel_case) ' $(2)/eqcheck/in/ref.findings; then \
	  golden_x=dont_care; echo "equivalence: the RTL leaves these values open, so any netlist value passes there:"; \
	  grep -E '^(x|undriven|full_case|parallel_case) ' $(2)/eqcheck/in/ref.findings | sed 's/^/  /'; \
	fi; \
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: '$(1)'" \
	  "verilog_design2_top: '$(1)'" \
	  "liberty_files: [$(subst $(space),$(comma) ,$(strip $(EQ_LIBS)))]" \
	  "mode: replace" \
	  "golden_x: $$golden_x" \
	  "coarse_cells: true" \
	  "clock: [$(subst $(space),$(comma) ,$(strip $(5)))]" \
	  "hints: ['in/stages']" \
	  "constants: {scan_en: 0}" \
	  "control_rule: off" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 900" \
	  "report_json: report.json" > $(2)/eqcheck/job.yaml
	cd $$(realpath $(2)/eqcheck) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  tail -5 eqcheck.log; echo "eqcheck exit $$status"; exit $$status
endef
comma := ,
space := $(subst ,, )

# Simulation
SIM      = poppy sim
VERILATE = poppy verilate

# Stage hooks for settings of the router's own
HOOK_FLOORPLAN =
HOOK_GLOBAL    =
HOOK_PLACE     =
HOOK_CTS       =
HOOK_GROUTE    =
HOOK_ROUTE     =
HOOK_ECO       =

# Router in batch, for the sign-off scripts' own Tcl; each script adds its threads and log
ROUTER = laypnr -no_init -no_splash -exit
