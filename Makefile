# Rata-BP build

SHELL := /bin/bash
.SHELLFLAGS := -e -o pipefail -c
.DEFAULT_GOAL := all
.SECONDARY:
.SECONDEXPANSION:
.DELETE_ON_ERROR:

THREADS ?= 8
BUILD ?= build
LEVELS = bp_partition rata_bp

comma := ,
empty :=
space := $(empty) $(empty)

ifeq ($(PDK_ROOT),)
$(error PDK_ROOT is not set; it must name the folder that holds ihp-sg13g2)
endif

# Kit views
KIT = $(PDK_ROOT)/ihp-sg13g2
CELLS_REF = $(KIT)/libs.ref/sg13g2_stdcell
SRAM_REF = $(KIT)/libs.ref/sg13g2_sram
TECH_LEF = $(CELLS_REF)/lef/sg13g2_tech.lef
CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
SRAMS = RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

KIT_DIR = $(BUILD)/kit
KIT_SOURCES = $(foreach corner,$(CORNERS),$(CELLS_REF)/lib/sg13g2_stdcell_$(corner).lib) \
              $(CELLS_REF)/lef/sg13g2_stdcell.lef
KIT_LIBS = $(foreach corner,$(CORNERS),$(KIT_DIR)/sg13g2_stdcell_$(corner).lib)
KIT_LEF = $(KIT_DIR)/sg13g2_stdcell.lef
KIT_VIEWS = $(KIT_LIBS) $(KIT_LEF)
SLOW_LIB = $(KIT_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBS_slow = $(foreach sram,$(SRAMS),$(SRAM_REF)/lib/$(sram)_slow_1p08V_125C.lib)
SRAM_LEFS = $(foreach sram,$(SRAMS),$(SRAM_REF)/lef/$(sram).lef)

# Sources of each level, as the design descriptions list them
design_files = $(shell python3 -c 'import glob, json, sys; print(" ".join(path for entry in json.load(open(sys.argv[1]))["files"] for path in sorted(glob.glob(entry)) or [entry]))' designs/$(1).json)
RTL_bp_partition := $(call design_files,bp_partition)
RTL_rata_bp := $(call design_files,rata_bp)
DEFINES_bp_partition =
DEFINES_rata_bp =
RESETS_bp_partition = rst_n
RESETS_rata_bp = rst_n apb_presetn

# The top reads each partition as a black box with the partition's own timing
# view, which the layout stages name as PART_LIB. The view also keeps the
# parameters of the RTL instances out of the netlist, which the router and the
# equivalence checker refuse on a box.
PARTITION_LIB ?= $(PART_LIB)
BLACKBOXES_bp_partition =
BLACKBOXES_rata_bp = bp_partition
MACROS_bp_partition = $(SRAMS)
MACROS_rata_bp = $(SRAMS) bp_partition

# Constraints
SDC_bp_partition ?= constraints/bp_partition.func.sdc
SDC_rata_bp ?= constraints/rata_bp.func.sdc
# The SDC files source the sign-off command's port budget helper, so
# synthesis may read in that command's own folder.
SIGNOFF_HOME := $(or $(SIGNOFF_HOME),$(abspath $(dir $(realpath $(shell command -v signoff)))..))
SDC_DIR ?= $(or $(SIGNOFF_HOME),constraints)

# Synthesis inputs
SYNTH_LIBS_bp_partition = $(SLOW_LIB) $(SRAM_LIBS_slow)
SYNTH_LIBS_rata_bp = $(SLOW_LIB) $(SRAM_LIBS_slow) $(PARTITION_LIB)
SYNTH_LEFS_bp_partition = $(TECH_LEF) $(KIT_LEF) $(SRAM_LEFS)
SYNTH_LEFS_rata_bp = $(TECH_LEF) $(KIT_LEF) $(SRAM_LEFS)

include tools/tools.mk

# Content stamps
# A stamp holds the md5 sums of a stage's inputs and its settings, and is
# rewritten only when they change. Stages depend on stamps, never on the
# sources themselves, so a stage reruns on a change of content and not on a
# newer date.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); printf '%s\n' $(2); } > $@.new
	@if cmp -s $@ $@.new; then rm -f $@.new; else mv -f $@.new $@; echo "stamp: $@ renewed"; fi
endef

.PHONY: all kit synth-part synth-top check-cells bench validate FORCE \
        $(addprefix equiv-,$(LEVELS))
FORCE:

all: synth-part synth-top place finish-part finish-top handoff

# Restricted kit views
kit: $(KIT_VIEWS)

$(KIT_DIR)/kit.md5: scripts/setup_kit.py $(KIT_SOURCES) FORCE
	$(call stamp,scripts/setup_kit.py $(KIT_SOURCES))

$(KIT_VIEWS) &: $(KIT_DIR)/kit.md5
	python3 scripts/setup_kit.py --kit $(KIT) --out $(KIT_DIR)

# Synthesis
synth-part: $(BUILD)/bp_partition/synth.v
synth-top: $(BUILD)/rata_bp/synth.v

SYNTH_INPUTS = tools/synth.tcl scripts/check_cells.py $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_LIBS_$(1)) $(SYNTH_LEFS_$(1))
SYNTH_SETTINGS = "defines $(DEFINES_$(1))" "blackboxes $(BLACKBOXES_$(1))" "resets $(RESETS_$(1))"

$(BUILD)/%/synth.md5: $$(call SYNTH_INPUTS,$$*) FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*),$(call SYNTH_SETTINGS,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call synthesize,$*)
	python3 scripts/check_cells.py $@ --top $* --lib $(SLOW_LIB) $(addprefix --macro ,$(MACROS_$*)) \
	    $(addprefix --macro-lib ,$(SRAM_LIBS_slow) $(if $(filter rata_bp,$*),$(PARTITION_LIB))) --report $(BUILD)/$*/reports/synth_cells.txt
	tail -n 8 $(BUILD)/$*/reports/synth_cells.txt

# Placed netlists, for the checks
$(BUILD)/%/4_place.v: $(BUILD)/%/4_place.odb
	printf '%s\n' "read_db $<" "write_verilog $@" > $(BUILD)/$*/write_place_netlist.tcl
	$(PNR_RUN) $(BUILD)/$*/write_place_netlist.tcl

# Approved cells
# The bad netlist must be rejected before any real netlist can pass.
CHECK_STAGES ?= synth 4_place
check-cells: $(KIT_VIEWS) $(foreach level,$(LEVELS),$(foreach stage,$(CHECK_STAGES),$(BUILD)/$(level)/$(stage).v))
	@echo "check-cells: tests/cases/cells_bad.v must fail"
	@if python3 scripts/check_cells.py tests/cases/cells_bad.v --lib $(SLOW_LIB) $(addprefix --macro ,$(SRAMS)); then \
	    echo "check-cells: FAIL, the bad netlist passed"; exit 1; fi
	@echo "check-cells: the bad netlist was rejected as it must be"
	@$(foreach level,$(LEVELS),$(foreach stage,$(CHECK_STAGES),\
	    python3 scripts/check_cells.py $(BUILD)/$(level)/$(stage).v --top $(level) --lib $(SLOW_LIB) \
	        $(addprefix --macro ,$(MACROS_$(level)));))
	@echo "check-cells: PASS"

# Equivalence of the last netlist of each level with its RTL
EQUIV_STAGE ?= 4_place
EQUIV_ROOT = $(realpath $(BUILD))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(EQUIV_STAGE).v $(BUILD)/%/synth.v
	$(call check-equivalence,$*,$(BUILD)/$*/$(EQUIV_STAGE).v)

# Testbench on the RTL
bench:
	signoff run signoff/rata_bp.toml --only lock,design,bench --out $(BUILD)/signoff_bench

# Sign-off configurations
validate:
	signoff validate signoff/bp_partition.toml
	signoff validate signoff/rata_bp.toml


# Project checks beside sign-off
# Each check must reject its bad input in tests/checks before its verdict on
# the design counts.
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR ?= $(BUILD)/signoff
PART_VIEW_LEF = $(BUILD)/bp_partition/views/bp_partition.lef
SCAN_RUN = python3 scripts/scan_shift_sim.py --simulator '$(SIM_BENCH)'
FOUR_STATE_RUN = python3 scripts/four_state_check.py --simulator '$(SIM_BENCH)'
expect_fail = if $(1); then echo "$(2): FAIL, the bad input passed"; exit 1; else echo "$(2): the bad input was rejected"; fi

.PHONY: ci checks check-scan check-four-state check-flat-timing check-hold check-targets check-model ci

checks: check-model check-cells check-scan check-four-state check-flat-timing check-hold check-targets check-handoff

check-model:
	python3 model/rata_model.py --self-test
	python3 model/make_cases.py --check

check-scan: $(BUILD)/bp_partition/final.v $(BUILD)/rata_bp/final.v
	@$(call expect_fail,$(SCAN_RUN) tests/checks/scan_bad.v --top scan_bad --chains 4 --tie rst_n=1 --work $(CHECKS_DIR)/scan_bad,check-scan)
	$(SCAN_RUN) $(BUILD)/bp_partition/final.v --top bp_partition --chains 4 --design designs/bp_partition.json --work $(CHECKS_DIR)/scan_part
	$(SCAN_RUN) $(BUILD)/rata_bp/final.v $(BUILD)/bp_partition/final.v --top rata_bp --chains 8 --design designs/rata_bp.json --work $(CHECKS_DIR)/scan_top

check-four-state: $(BUILD)/bp_partition/synth.v $(BUILD)/rata_bp/synth.v
	@$(call expect_fail,$(FOUR_STATE_RUN) --rtl tests/checks/four_state_bad.sv --work $(CHECKS_DIR)/four_state_bad,check-four-state)
	$(FOUR_STATE_RUN) --design designs/rata_bp.json --work $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_RUN) --design designs/rata_bp.json --netlist $(BUILD)/rata_bp/synth.v --netlist $(BUILD)/bp_partition/synth.v --work $(CHECKS_DIR)/four_state_synth

FLAT_ENV = KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) SDC_FUNC=constraints/rata_bp.func.sdc SDC_SHIFT=constraints/rata_bp.shift.sdc
# The figures step of each level writes the extraction that flat timing reads.
check-flat-timing: $(BUILD)/bp_partition/final.v $(BUILD)/rata_bp/final.v \
    $(BUILD)/bp_partition/reports/8_final_figures.txt $(BUILD)/rata_bp/reports/8_final_figures.txt
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,$(FLAT_ENV) SDC_FUNC=tests/checks/flat_timing_bad.func.sdc SDC_SHIFT=tests/checks/flat_timing_bad.shift.sdc \
	    TOP_NETLIST=tests/checks/flat_timing_top_bad.v PART_NETLIST=tests/checks/flat_timing_part_bad.v \
	    TOP_SPEF=tests/checks/flat_timing_top_bad.spef PART_SPEF=tests/checks/flat_timing_part_bad.spef \
	    REPORT=$(CHECKS_DIR)/flat_timing_bad.txt $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_bad.log 2>&1,check-flat-timing)
	$(FLAT_ENV) TOP_NETLIST=$(BUILD)/rata_bp/final.v PART_NETLIST=$(BUILD)/bp_partition/final.v \
	    TOP_SPEF=$(BUILD)/rata_bp/8_final.spef PART_SPEF=$(BUILD)/bp_partition/8_final.spef \
	    REPORT=$(BUILD)/rata_bp/reports/flat_timing.txt $(PNR_RUN) scripts/flat_timing.tcl

HOLD_LEFS = $(addprefix --lef ,$(KIT_LEF) $(SRAM_LEFS) $(PART_VIEW_LEF))
check-hold: $(BUILD)/bp_partition/8_final.def $(BUILD)/rata_bp/8_final.def
	@$(call expect_fail,python3 scripts/hold_buffers.py tests/checks/hold_bad.def --lef $(KIT_LEF),check-hold)
	python3 scripts/hold_buffers.py $(BUILD)/bp_partition/8_final.def $(HOLD_LEFS)
	python3 scripts/hold_buffers.py $(BUILD)/rata_bp/8_final.def $(HOLD_LEFS)

TARGET_LEFS = $(addprefix --lef ,$(KIT_LEF) $(SRAM_LEFS) $(PART_VIEW_LEF))
check-targets: $(BUILD)/bp_partition/8_final.def $(BUILD)/rata_bp/8_final.def \
    $(BUILD)/bp_partition/reports/8_final_figures.txt $(BUILD)/rata_bp/reports/8_final_figures.txt
	@$(call expect_fail,python3 scripts/check_targets.py --top-def tests/checks/targets_top_bad.def --part-def tests/checks/targets_part_bad.def \
	    --lef $(KIT_LEF) $(addprefix --lef ,$(SRAM_LEFS)) --lef tests/checks/targets_partition.lef \
	    --top-report tests/checks/targets_top_bad.json --part-report tests/checks/targets_part_bad.json \
	    --top-clocks tests/checks/targets_clocks_bad.txt --part-clocks tests/checks/targets_clocks_bad.txt,check-targets)
	python3 scripts/check_targets.py --top-def $(BUILD)/rata_bp/8_final.def --part-def $(BUILD)/bp_partition/8_final.def $(TARGET_LEFS) \
	    --top-report $(SIGNOFF_DIR)/rata_bp/report.json --part-report $(SIGNOFF_DIR)/bp_partition/report.json \
	    --top-clocks $(BUILD)/rata_bp/reports/8_final_figures.txt --part-clocks $(BUILD)/bp_partition/reports/8_final_figures.txt

# Continuous integration and sign-off
# A failing check of the project's own passes the run only while signoff/pending
# names its key.
CI_DIR = $(BUILD)/ci
own_check = if $(2); then echo "$(1): passed"; elif grep -qs '^$(1)\b' signoff/pending; then \
    echo "$(1): failed, listed in signoff/pending"; else echo "$(1): FAILED"; exit 1; fi

.PHONY: signoff release

ci:
	@echo "ci: model and vectors"
	$(MAKE) check-model
	@echo "ci: testbench, coverage and mutants on the RTL"
	signoff run signoff/bp_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bp_partition_function
	signoff run signoff/rata_bp.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rata_bp_function
	@echo "ci: layout of both levels through detailed routing"
	$(MAKE) finish-part finish-top
	@$(call expect_fail,python3 scripts/flow_gate.py --build tests/checks/flow_gate_bad bp_partition,flow_gate)
	python3 scripts/flow_gate.py --build $(BUILD) bp_partition rata_bp
	@echo "ci: constraints and layout checks"
	signoff run signoff/bp_partition.toml --early $(BUILD)/bp_partition/4_place.def --out $(CI_DIR)/bp_partition_early
	signoff run signoff/rata_bp.toml --early $(BUILD)/rata_bp/4_place.def --out $(CI_DIR)/rata_bp_early
	signoff run signoff/bp_partition.toml --only placement,macros,grid,routing --out $(CI_DIR)/bp_partition_layout
	signoff run signoff/rata_bp.toml --only placement,macros,grid,routing --out $(CI_DIR)/rata_bp_layout
	@echo "ci: approved cells and equivalence of the final netlists"
	$(MAKE) check-cells CHECK_STAGES="synth final"
	$(MAKE) equiv-bp_partition equiv-rata_bp EQUIV_STAGE=final
	@echo "ci: the project's own checks"
	$(MAKE) check-scan check-four-state check-flat-timing check-handoff
	@$(call own_check,check-hold,$(MAKE) check-hold)
	@echo "ci: PASS"

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv from the run. The top
# reads the partition's report, so the partition always runs first.
SIGNOFF_FLAGS ?=

signoff: finish-part finish-top
	status=0; \
	signoff run signoff/bp_partition.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/bp_partition || status=1; \
	signoff run signoff/rata_bp.toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/rata_bp || status=1; \
	$(MAKE) checks || status=1; \
	$(MAKE) flow-vs-signoff || status=1; \
	exit $$status

# Flow against sign-off on the same layouts
# The flow's timer runs once more on sign-off's own extraction, which splits
# each gap into the extraction's share and the timer's.
.PHONY: flow-vs-signoff
RUN_NAME ?= at commit $(shell git describe --always --dirty 2>/dev/null)
flow-vs-signoff: $(foreach level,$(LEVELS),$(CHECKS_DIR)/flow_vs_signoff_$(level).rst)

$(CHECKS_DIR)/flow_vs_signoff_%.rst: $(BUILD)/%/reports/8_final_figures.txt $(SIGNOFF_DIR)/%/report.json \
        scripts/clock_report.tcl scripts/flow_vs_signoff.py
	@mkdir -p $(CHECKS_DIR)
	$(call finish_stage,$*,8_final_signoff_wires,scripts/clock_report.tcl,STAGE=8_final \
	    SIGNOFF_SPEF_DIR=$(SIGNOFF_DIR)/$*/parasitics REPORT=$(BUILD)/$*/reports/8_final_signoff_wires.txt)
	python3 scripts/flow_vs_signoff.py --level $* --run "$(RUN_NAME)" --flow $(BUILD)/$*/reports/8_final_figures.txt \
	    --flow-signoff-wires $(BUILD)/$*/reports/8_final_signoff_wires.txt --signoff $(SIGNOFF_DIR)/$*/report.json --out $@

# Release bars at both levels, on the build that make signoff judged
release: finish-part finish-top
	signoff run signoff/bp_partition.toml --release --out $(SIGNOFF_DIR)/bp_partition
	signoff run signoff/rata_bp.toml --release --out $(SIGNOFF_DIR)/rata_bp

# Pictures for the documents
# The README's pictures are made here from the routed layouts and committed.
.PHONY: pictures
pictures: $(BUILD)/bp_partition/reports/8_final.png $(BUILD)/rata_bp/reports/8_final.png
	mkdir -p doc/images
	convert $(BUILD)/rata_bp/reports/8_final.png -resize 800x -colors 32 doc/images/rata_bp.png
	convert $(BUILD)/bp_partition/reports/8_final.png -resize 300x -colors 32 doc/images/bp_partition.png

# Worst paths of each routed level
# One session a corner: setup paths at the slow corner, hold paths at the fast.
.PHONY: report-paths
PATH_REPORTS = $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(BUILD)/$(level)/reports/worst_paths_$(corner).txt))
report-paths: $(PATH_REPORTS)

$(BUILD)/%/reports/worst_paths_slow.txt $(BUILD)/%/reports/worst_paths_fast.txt &: scripts/worst_paths.tcl \
    $(BUILD)/%/reports/8_final_figures.txt $(PART_VIEW_FILES)
	$(call finish_stage,$*,worst_paths_slow,scripts/worst_paths.tcl,CORNER=slow REPORT=$(BUILD)/$*/reports/worst_paths_slow.txt)
	$(call finish_stage,$*,worst_paths_fast,scripts/worst_paths.tcl,CORNER=fast REPORT=$(BUILD)/$*/reports/worst_paths_fast.txt)

# Layout stages
-include flow/flow.mk
-include flow/finish.mk

# Hand-off views of both levels
# The top's timing views come from the same script as the partition's, one
# session for each corner.
TOP_VIEW_DIR = $(BUILD)/rata_bp/views
TOP_VIEW_FILES = $(TOP_VIEW_DIR)/rata_bp.lef $(foreach corner,slow typ fast,$(TOP_VIEW_DIR)/rata_bp_$(corner).lib)
TOP_VIEW_INPUTS = flow/abstract.tcl $(call FINISH_COMMON,rata_bp) $(BUILD)/rata_bp/8_final.odb
HANDOFF_DIR = $(BUILD)/handoff

.PHONY: views-top handoff check-handoff

views-top: $(TOP_VIEW_FILES)

$(TOP_VIEW_DIR)/views.md5: $(TOP_VIEW_INPUTS) FORCE
	$(call stamp,$(TOP_VIEW_INPUTS))

$(TOP_VIEW_FILES) &: $(TOP_VIEW_DIR)/views.md5
	$(call finish_stage,rata_bp,views_slow,flow/abstract.tcl,CORNER=slow)
	$(call finish_stage,rata_bp,views_typ,flow/abstract.tcl,CORNER=typ)
	$(call finish_stage,rata_bp,views_fast,flow/abstract.tcl,CORNER=fast)

# Package of each level
# Files are renamed after their level, and the package holds only the scaled
# extraction of each corner.
HANDOFF_SPEFS = $(foreach corner,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(corner)_rc.spef)
HANDOFF_VIEWS = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
    $(call HANDOFF_SPEFS,$(1))
HANDOFF_COPIED = $(BUILD)/$(1)/final.gds $(BUILD)/$(1)/final.v $(call HANDOFF_VIEWS,$(1))
HANDOFF_LEVEL = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v $(notdir $(call HANDOFF_VIEWS,$(1))))
HANDOFF_SDCS = $(HANDOFF_DIR)/$(1)/$(1).func.sdc $(HANDOFF_DIR)/$(1)/$(1).shift.sdc
HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/8_final.odb $(call HANDOFF_SPEFS,$(1))
HANDOFF_TOOLS = scripts/setup_kit.py scripts/check_cells.py
HANDOFF_FILES = $(HANDOFF_DIR)/README.rst $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOOLS)) \
    $(foreach level,$(LEVELS),$(call HANDOFF_LEVEL,$(level)) $(call HANDOFF_SDCS,$(level)))

# The scaled extraction of a corner is written with that corner's timing view.
$(foreach level,$(LEVELS),$(call HANDOFF_SPEFS,$(level))): $(BUILD)/%_rc.spef: $(BUILD)/%.lib ;

# The stand-alone constraints name the reference pin that the working ones
# pick with all three corners' extraction loaded.
define handoff_rules
$(BUILD)/$(1)/handoff.md5: $(call HANDOFF_COPIED,$(1)) FORCE
	$$(call stamp,$(call HANDOFF_COPIED,$(1)))

$(call HANDOFF_LEVEL,$(1)) &: $(BUILD)/$(1)/handoff.md5
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(1)/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(1)/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(call HANDOFF_VIEWS,$(1)) $(HANDOFF_DIR)/$(1)/

$(BUILD)/$(1)/handoff_sdc.md5: $(call HANDOFF_SDC_INPUTS,$(1)) FORCE
	$$(call stamp,$(call HANDOFF_SDC_INPUTS,$(1)))

$(call HANDOFF_SDCS,$(1)) &: $(BUILD)/$(1)/handoff_sdc.md5
	$$(call finish_stage,$(1),handoff_sdc_func,flow/handoff_sdc.tcl,MODE=func HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc)
	$$(call finish_stage,$(1),handoff_sdc_shift,flow/handoff_sdc.tcl,MODE=shift HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).shift.sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# README and cell-list scripts
$(BUILD)/handoff.md5: doc/handoff.rst $(HANDOFF_TOOLS) FORCE
	$(call stamp,doc/handoff.rst $(HANDOFF_TOOLS))

$(HANDOFF_DIR)/README.rst $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_TOOLS)) &: $(BUILD)/handoff.md5
	mkdir -p $(HANDOFF_DIR)/scripts
	{ printf '%s\n\n' '.. Generated by the handoff target of the Makefile from doc/handoff.rst'; cat doc/handoff.rst; } \
	    > $(HANDOFF_DIR)/README.rst
	cp $(HANDOFF_TOOLS) $(HANDOFF_DIR)/scripts/

# Remove what an earlier package held and this one does not
handoff: $(HANDOFF_FILES)
	@find $(HANDOFF_DIR) -type f | while read -r file; do \
	    case " $(HANDOFF_FILES) " in *" $$file "*) ;; \
	        *) echo "handoff: removing $$file, which the package does not list"; rm -f "$$file";; esac; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l README.rst scripts $(LEVELS)

# Check the package from its own files and the kit alone, and its timing
# views against the routed layouts
# The bad constraints must be rejected first, and so must a view of the top
# written with the platform's via resistance, as release 1.0's were. That view
# must fail on its differences alone (status 3), so that a session that cannot
# run is not taken for a rejection. The package's cell-list scripts then run
# from inside it, as its README shows.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CHECK = python3 scripts/check_handoff.py --package $(HANDOFF_DIR) --kit $(KIT) --pnr '$(PNR_RUN)' --threads $(THREADS) \
    --layout $(BUILD) --rules $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_KIT = $(abspath $(CHECKS_DIR))/handoff_kit
HANDOFF_BAD_VIEW = $(CHECKS_DIR)/handoff_bad_view/rata_bp_slow.lib

check-handoff: handoff
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,$(HANDOFF_CHECK) --only sdc --level bp_partition --mode func --sdc tests/checks/handoff_bad.func.sdc \
	    --work $(CHECKS_DIR)/handoff_bad,check-handoff)
	@$(call expect_fail,$(HANDOFF_CHECK) --only sdc --level bp_partition --mode func --sdc tests/checks/handoff_bad_pin.func.sdc \
	    --work $(CHECKS_DIR)/handoff_bad_pin,check-handoff)
	$(HANDOFF_CHECK) --level rata_bp --corner slow --platform-rc $(PLATFORM_DIR)/setRC.tcl --write-view $(HANDOFF_BAD_VIEW) \
	    --work $(CHECKS_DIR)/handoff_bad_view
	@$(call expect_fail,$(HANDOFF_CHECK) --only views --level rata_bp --corner slow --liberty $(HANDOFF_BAD_VIEW) \
	    --work $(CHECKS_DIR)/handoff_bad_view; test $$? -ne 3,check-handoff)
	$(HANDOFF_CHECK) --work $(CHECKS_DIR)/handoff --report $(CHECKS_DIR)/handoff/slack.txt
	cd $(HANDOFF_DIR) && python3 scripts/setup_kit.py --kit $(KIT) --out $(HANDOFF_KIT)
	cd $(HANDOFF_DIR) && python3 scripts/check_cells.py rata_bp/rata_bp.v --top rata_bp \
	    --lib $(HANDOFF_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --macro ,$(MACROS_rata_bp))
	cd $(HANDOFF_DIR) && python3 scripts/check_cells.py bp_partition/bp_partition.v --top bp_partition \
	    --lib $(HANDOFF_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --macro ,$(MACROS_bp_partition))
	@echo "check-handoff: PASS"
