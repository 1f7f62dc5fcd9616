# Tool commands

SYNTH ?= gatesyn
PNR   ?= laypnr
SIM   ?= poppy
EQUIV ?= eqcheck

# Place and route: $(PNR_RUN) SCRIPT runs one OpenROAD script and exits
PNR_RUN = $(PNR) -no_init -no_splash -threads $(THREADS) -exit

# Simulation
SIM_RUN = $(SIM) sim

# Synthesis into build folder $(1), whose level names the top
# The estimate notes of the run are copied next to the reports, because the
# worst slack that they give includes the wire and clock tree estimate.
define synthesize
	@mkdir -p $(BUILD)/$(1)/reports
	rm -rf $(BUILD)/$(1)/synth_stages
	OUT_DIR=$(BUILD)/$(1) THREADS=$(THREADS) \
	LIB_FILES="$(SYNTH_LIBS_$(1))" LEF_FILES="$(SYNTH_LEFS_$(1))" \
	RTL_FILES="$(RTL_$(1))" RTL_DEFINES="$(DEFINES_$(1))" BLACKBOXES="$(BLACKBOXES_$(1))" \
	RESET_PORTS="$(RESETS_$(1))" SDC_FILE="$(SDC_$(1))" SDC_DIR="$(SDC_DIR)" \
	$(SYNTH) --run-record $(BUILD)/$(1)/reports/synth.run.json tools/synth.tcl $(call level_of,$(1)) \
	    2>&1 | tee $(BUILD)/$(1)/reports/synth.log
	grep -h -e 'FLOW-040' -e 'FLOW-042' -e 'FLOW-046' -e 'PROOF-001' \
	    $(BUILD)/$(1)/reports/synth.log > $(BUILD)/$(1)/reports/synth_timing.txt
	cat $(BUILD)/$(1)/reports/synth_results.txt >> $(BUILD)/$(1)/reports/synth_timing.txt
endef

# Equivalence of netlist $(2) of build folder $(1) with its RTL
# The checker refuses symbolic links and inputs in its working folder, so it
# runs in the real build folder with its inputs one folder below. The scan
# outputs are taken off the reference by synthesis and off a copy of the
# netlist by scripts/equiv_netlist.py, and scan_en is held at 0, because scan
# exists only in the netlist. Where the reference holds x (a read past the end
# of an array, say), an x of the RTL may take any value in the netlist.
EQUIV_BUDGET_S ?= 3600
EQUIV_CLOCKS_bp_partition = clk
EQUIV_CLOCKS_rata_bp = clk apb_pclk

# The top has two clocks and its registers settle only after the reset
# synchronisers have run, so it is compared from reset. test_mode is left
# free at both levels, so that the proof covers the test-mode gates of the
# SRAM enables.
EQUIV_CONSTANTS_bp_partition = scan_en: 0
EQUIV_CONSTANTS_rata_bp = scan_en: 0
# The top's chain segments drive the partitions' scan inputs in the layout, and
# the top's scan ports do in the RTL. With scan_en at 0 they reach only
# deselected scan data pins, so both designs tie them to 0.
EQUIV_TIE_rata_bp = partition_scan_inputs
EQUIV_EXTRA_rata_bp = "control_rule: off" "reset: {rst_n: 0, apb_presetn: 0}" "reset_cycles: 4"

define equivalence-job
	rm -rf $(EQUIV_ROOT)/$(1)/$(3)
	mkdir -p $(EQUIV_ROOT)/$(1)/$(3)/in
	$(SYNTH) ref --top $(call level_of,$(1)) $(addprefix --lib ,$(realpath $(SYNTH_LIBS_$(1)))) \
	    $(addprefix --blackbox ,$(BLACKBOXES_$(1))) $(addprefix -D,$(DEFINES_$(1))) \
	    --remove-port scan_out --findings $(EQUIV_ROOT)/$(1)/$(3)/in/ref.found \
	    -o $(EQUIV_ROOT)/$(1)/$(3)/in/ref.v $(RTL_$(1))
	python3 scripts/equiv_netlist.py $(2) -o $(EQUIV_ROOT)/$(1)/$(3)/in/net.v \
	    --top $(call level_of,$(1)) --remove-output scan_out $(if $(EQUIV_TIE_$(call level_of,$(1))),--tie-partition-scan-inputs) $(4)
	$(if $(EQUIV_TIE_$(call level_of,$(1))),python3 scripts/equiv_netlist.py $(EQUIV_ROOT)/$(1)/$(3)/in/ref.v --tie-partition-scan-inputs)
	$(if $(4),python3 scripts/equiv_netlist.py $(EQUIV_ROOT)/$(1)/$(3)/in/ref.v --top $(call level_of,$(1)) $(4))
	cp -r $(BUILD)/$(1)/synth_stages $(EQUIV_ROOT)/$(1)/$(3)/in/stages
	printf '%s\n' \
	    "input_paths:" \
	    "  - ['in/ref.v', 'in/ref.v.boxes']" \
	    "  - ['in/net.v', 'in/ref.v.boxes']" \
	    "verilog_design1_top: '$(call level_of,$(1))'" \
	    "verilog_design2_top: '$(call level_of,$(1))'" \
	    "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(realpath $(SYNTH_LIBS_$(1))),'$(lib)'))]" \
	    "mode: replace" \
	    "golden_x: $$(grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQUIV_ROOT)/$(1)/$(3)/in/ref.found && echo dont_care || echo free)" \
	    "coarse_cells: true" \
	    "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS_$(call level_of,$(1))))]" \
	    "constants: {$(EQUIV_CONSTANTS_$(call level_of,$(1)))}" \
	    "hints: ['in/stages']" \
	    "threads: $(THREADS)" \
	    "budget_wall_s: $(EQUIV_BUDGET_S)" \
	    "report_json: report.json" \
	    "log_file: equiv.log" \
	    $(EQUIV_EXTRA_$(call level_of,$(1))) \
	    > $(EQUIV_ROOT)/$(1)/$(3)/job.yaml
endef

# Equivalence of netlist $(2) of build folder $(1) with its RTL
# An optional job name $(3) and netlist edits $(4), which both designs get
# alike (--cut-pin drives a pin from a new input in both), follow.
define check-equivalence
	$(call equivalence-job,$(1),$(2),$(or $(3),equiv),$(4))
	cd $(EQUIV_ROOT)/$(1)/$(or $(3),equiv) && $(EQUIV) --config job.yaml
endef

# The same proof on a netlist $(2) that must differ from the RTL of build
# folder $(1): it passes only on the checker's verdict of a difference (exit 1),
# never on a run that ends without an answer.
define check-equivalence-differs
	$(call equivalence-job,$(1),$(2),$(or $(3),equiv_bad),$(4))
	cd $(EQUIV_ROOT)/$(1)/$(or $(3),equiv_bad) && status=0 && { $(EQUIV) --config job.yaml > run.log 2>&1 || status=$$?; }; \
	grep -h 'Verdict' equiv.log | tail -n 1; \
	if [ $$status -eq 1 ] && grep -q 'Verdict: NOT-EQUIVALENT' equiv.log; then \
	    echo "$(1): $(2) differs from the RTL, as it must"; \
	else echo "$(1): FAIL, $(2) was not found to differ (exit $$status)"; exit 1; fi
endef

# The first difference that job $(2) of build folder $(1) reports must be at
# compare point $(3)
define equivalence-difference-at
	grep -qF 'difference for PO: $(3) ' $(EQUIV_ROOT)/$(1)/$(2)/equiv.log || \
	    { echo "$(1): FAIL, job $(2) reports no difference at $(3)"; exit 1; }
	@echo "$(1): job $(2) differs at $(3), as it must"
endef

# Simulation of a file list, for the project's own checks
SIM_BENCH = $(SIM_RUN) --threads $(THREADS) --build-threads $(THREADS) -f {files} --top {top}
