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

all: synth-part synth-top place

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

# Layout stages
-include flow/flow.mk
-include flow/finish.mk
