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

all: synth-part synth-top place finish-part finish-top eco handoff

# Restricted kit views
kit: $(KIT_VIEWS)

$(KIT_DIR)/kit.md5: scripts/setup_kit.py $(KIT_SOURCES) FORCE
	$(call stamp,scripts/setup_kit.py $(KIT_SOURCES))

$(KIT_VIEWS) &: $(KIT_DIR)/kit.md5
	python3 scripts/setup_kit.py --kit $(KIT) --out $(KIT_DIR)

# Release 1.2: SRAMs idle in test mode
# The change is a patch on the RTL and testbench of release 1.1, which stay as
# they are and still rebuild the 1.1 layouts. make applies the patch to a copy
# under the build folder, which the configurations of the change read.
ECO = sram_idle
ECO_SRC = $(BUILD)/$(ECO)
ECO_PATCH = eco/$(ECO).patch
ECO_COPIED = $(sort $(wildcard rtl/*.sv)) tb/rata_bp_tb.sv
.PHONY: eco eco-rtl
eco-rtl: $(ECO_SRC)/patched

$(ECO_SRC)/source.md5: $(ECO_PATCH) $(ECO_COPIED) FORCE
	$(call stamp,$(ECO_PATCH) $(ECO_COPIED))

$(ECO_SRC)/patched: $(ECO_SRC)/source.md5
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb
	mkdir -p $(ECO_SRC)/rtl $(ECO_SRC)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(ECO_SRC)/rtl/
	cp tb/rata_bp_tb.sv $(ECO_SRC)/tb/
	patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --forward < $(ECO_PATCH)
	touch $@

# Release under check
# make signoff and the checks judge release 1.6 by default: configurations,
# design descriptions and the top's folder _reset_window, and the partition's
# folder of release 1.4 (_read_skip), whose partition it keeps. Releases 1.3,
# 1.4 and 1.5 name their own (signoff-1.3, signoff-1.4, signoff-1.5).
CHECKED ?= _reset_window
PART_CHECKED ?= $(patsubst _$(RWIN),_$(SKIP),$(patsubst _$(GRID),_$(SKIP),$(CHECKED)))
DESIGN_CHECKED ?= $(if $(filter _$(GRID),$(CHECKED)),$(PART_CHECKED),$(CHECKED))
DESIGN_GRADE ?= $(DESIGN_CHECKED)_133
CHECKED_SRC ?= $(BUILD)/reset_window
GRADE_CONFIG ?= $(CHECKED)_133
BENCH_FAULTS ?= tests/faults/reset_window_cos_gate.patch tests/faults/reset_window_no_half.patch
PORT_BUDGETS ?= runs/port_budgets_133$(if $(filter _$(RWIN),$(CHECKED)),$(CHECKED),$(PART_CHECKED)).txt
checked_folder = $(if $(filter bp_partition,$(1)),bp_partition$(PART_CHECKED),$(1)$(CHECKED))

# Sources and views of the changed levels
# Synthesis of the patched RTL gives the netlist that sign-off's equivalence
# check compares the changed layout with.
ECO_LEVELS = $(addsuffix _$(ECO),$(LEVELS))
$(addprefix $(ECO_SRC)/,$(ECO_COPIED)): $(ECO_SRC)/patched ;
$(foreach level,$(LEVELS),$(eval RTL_$(level)_$(ECO) = $(addprefix $(ECO_SRC)/,$(RTL_$(level)))))
$(foreach level,$(LEVELS),$(foreach name,DEFINES RESETS BLACKBOXES MACROS SDC SYNTH_LEFS,\
    $(eval $(name)_$(level)_$(ECO) = $($(name)_$(level)))))
SYNTH_LIBS_bp_partition_$(ECO) = $(SYNTH_LIBS_bp_partition)
SYNTH_LIBS_rata_bp_$(ECO) = $(SLOW_LIB) $(SRAM_LIBS_slow) $(BUILD)/bp_partition_$(ECO)/views/bp_partition_slow.lib

# Everything that the configurations of release 1.2 read
eco: eco-rtl eco-part eco-top $(foreach level,$(ECO_LEVELS),$(BUILD)/$(level)/synth.v)

# Release 1.4: view reads skipped when the word is already held
# The second patch applies to the copy after the first. Only the partition's
# layout changes. The top's folder takes the routed top of release 1.2 as it
# stands and merges it with the changed partition.
SKIP = read_skip
SKIP_SRC = $(BUILD)/$(SKIP)
SKIP_PATCH = eco/$(SKIP).patch
SKIP_LEVELS = $(addsuffix _$(SKIP),$(LEVELS))
.PHONY: skip skip-rtl
skip-rtl: $(SKIP_SRC)/patched

$(SKIP_SRC)/source.md5: $(ECO_PATCH) $(SKIP_PATCH) $(ECO_COPIED) FORCE
	$(call stamp,$(ECO_PATCH) $(SKIP_PATCH) $(ECO_COPIED))

$(SKIP_SRC)/patched: $(SKIP_SRC)/source.md5
	rm -rf $(SKIP_SRC)/rtl $(SKIP_SRC)/tb
	mkdir -p $(SKIP_SRC)/rtl $(SKIP_SRC)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(SKIP_SRC)/rtl/
	cp tb/rata_bp_tb.sv $(SKIP_SRC)/tb/
	patch -p1 -d $(SKIP_SRC) --no-backup-if-mismatch --forward < $(ECO_PATCH)
	patch -p1 -d $(SKIP_SRC) --no-backup-if-mismatch --forward < $(SKIP_PATCH)
	touch $@

$(addprefix $(SKIP_SRC)/,$(ECO_COPIED)): $(SKIP_SRC)/patched ;
$(foreach level,$(LEVELS),$(eval RTL_$(level)_$(SKIP) = $(addprefix $(SKIP_SRC)/,$(RTL_$(level)))))
$(foreach level,$(LEVELS),$(foreach name,DEFINES RESETS BLACKBOXES MACROS SDC SYNTH_LEFS,\
    $(eval $(name)_$(level)_$(SKIP) = $($(name)_$(level)))))
SYNTH_LIBS_bp_partition_$(SKIP) = $(SYNTH_LIBS_bp_partition)
SYNTH_LIBS_rata_bp_$(SKIP) = $(SLOW_LIB) $(SRAM_LIBS_slow) $(BUILD)/bp_partition_$(SKIP)/views/bp_partition_slow.lib

# Everything that the configurations of release 1.4 read
skip: skip-rtl skip-part skip-top $(foreach level,$(SKIP_LEVELS),$(BUILD)/$(level)/synth.v)

# Release 1.5: the top's supply straps brought to the outline and widened
# A metal-only ECO on the routed top of release 1.4 (flow/finish.mk). The
# partition of release 1.4 is not changed; its configurations judge it fed at
# the top's crossings. Sign-off's feed points of each level are written from
# the layouts by query (scripts/grid_sources.py) into build/grid_sources, which
# the configurations include:
# - _read_skip: release 1.4's layouts fed as their parents feed them, for the
#   figures before the ECO, and the top fed from the west ends alone;
# - _wide_grid: release 1.5's, whose straps must reach the outline.
# Each file set is written only after two bad inputs were rejected: the 1.4
# top's straps, which stop short of the outline, and the top's shapes with one
# TopVia2 array on a partition pin taken away.
GRID = wide_grid
GRID_LEVELS = $(addsuffix _$(GRID),$(LEVELS))
GRID_GRADE_LEVELS = $(addsuffix _133,$(GRID_LEVELS))
GRID_SOURCES_DIR = $(BUILD)/grid_sources
GRID_SOURCES = $(foreach change,_$(SKIP) _$(GRID),$(foreach level,$(LEVELS),$(GRID_SOURCES_DIR)/$(level)$(change).toml)) \
    $(GRID_SOURCES_DIR)/rata_bp_$(SKIP)_west.toml
SOURCES_RUN = python3 scripts/grid_sources.py
grid_query = ODB=$(1) OUT=$(2) $(PNR_RUN) scripts/grid_shapes.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; }
.PHONY: grid grid-sources
grid-sources: $(GRID_SOURCES)
grid: skip grid-top grid-sources

GRID_SOURCE_INPUTS = scripts/grid_shapes.tcl scripts/grid_sources.py $(BUILD)/bp_partition_$(SKIP)/8_final.odb \
    $(BUILD)/rata_bp_$(SKIP)/8_final.odb $(BUILD)/rata_bp_$(GRID)/8_final.odb
$(GRID_SOURCES_DIR)/sources.md5: $(GRID_SOURCE_INPUTS) FORCE
	$(call stamp,$(GRID_SOURCE_INPUTS))

$(GRID_SOURCES) &: $(GRID_SOURCES_DIR)/sources.md5
	$(foreach folder,bp_partition_$(SKIP) rata_bp_$(SKIP) rata_bp_$(GRID),\
	    $(call grid_query,$(BUILD)/$(folder)/8_final.odb,$(GRID_SOURCES_DIR)/$(folder).shapes);)
	@$(call expect_fail,$(SOURCES_RUN) --top-shapes $(GRID_SOURCES_DIR)/rata_bp_$(SKIP).shapes --outline,grid-sources (straps short of the outline))
	awk 'NR == FNR { if ($$1 == "ipin" && $$2 == "VSS" && $$3 == "TopMetal1" && $$9 == "u_part2") pins[++n] = $$4 " " $$5 " " $$6 " " $$7; next } \
	    !dropped && $$1 == "via" && $$7 == "TopVia2" && $$2 == "VSS" { \
	        for (i = 1; i <= n; i++) { split(pins[i], p, " "); if ($$3 >= p[1] && $$3 <= p[3] && $$4 >= p[2] && $$4 <= p[4]) { dropped = 1; next } } } \
	    { print } END { if (!dropped) exit 1 }' $(GRID_SOURCES_DIR)/rata_bp_$(GRID).shapes $(GRID_SOURCES_DIR)/rata_bp_$(GRID).shapes \
	    > $(GRID_SOURCES_DIR)/rata_bp_$(GRID)_missing_via.shapes
	@$(call expect_fail,$(SOURCES_RUN) --top-shapes $(GRID_SOURCES_DIR)/rata_bp_$(GRID)_missing_via.shapes --outline \
	    --part-out $(GRID_SOURCES_DIR)/missing_via.toml,grid-sources (a crossing without its via))
	$(SOURCES_RUN) --top-shapes $(GRID_SOURCES_DIR)/rata_bp_$(SKIP).shapes --part-shapes $(GRID_SOURCES_DIR)/bp_partition_$(SKIP).shapes \
	    --source $(BUILD)/rata_bp_$(SKIP)/8_final.odb --top-out $(GRID_SOURCES_DIR)/rata_bp_$(SKIP).toml \
	    --part-out $(GRID_SOURCES_DIR)/bp_partition_$(SKIP).toml
	$(SOURCES_RUN) --top-shapes $(GRID_SOURCES_DIR)/rata_bp_$(SKIP).shapes --ends west \
	    --source $(BUILD)/rata_bp_$(SKIP)/8_final.odb --top-out $(GRID_SOURCES_DIR)/rata_bp_$(SKIP)_west.toml
	$(SOURCES_RUN) --top-shapes $(GRID_SOURCES_DIR)/rata_bp_$(GRID).shapes --part-shapes $(GRID_SOURCES_DIR)/bp_partition_$(SKIP).shapes \
	    --outline --source $(BUILD)/rata_bp_$(GRID)/8_final.odb --top-out $(GRID_SOURCES_DIR)/rata_bp_$(GRID).toml \
	    --part-out $(GRID_SOURCES_DIR)/bp_partition_$(GRID).toml

# Release 1.6: no register takes a signal that a reset it does not share
# changes between clock edges
# The third patch applies to the copy after the first two. Only the top's
# logic changes: a functional ECO on the routed top of release 1.5 before fill
# (flow/finish.mk). The partition of release 1.4 is judged again inside the
# patched RTL's testbench.
RWIN = reset_window
RWIN_SRC = $(BUILD)/$(RWIN)
RWIN_PATCH = eco/$(RWIN).patch
RWIN_LEVELS = $(addsuffix _$(RWIN),$(LEVELS))
RWIN_GRADE_LEVELS = $(addsuffix _133,$(RWIN_LEVELS))
.PHONY: rwin rwin-rtl
rwin-rtl: $(RWIN_SRC)/patched

$(RWIN_SRC)/source.md5: $(ECO_PATCH) $(SKIP_PATCH) $(RWIN_PATCH) $(ECO_COPIED) FORCE
	$(call stamp,$(ECO_PATCH) $(SKIP_PATCH) $(RWIN_PATCH) $(ECO_COPIED))

$(RWIN_SRC)/patched: $(RWIN_SRC)/source.md5
	rm -rf $(RWIN_SRC)/rtl $(RWIN_SRC)/tb
	mkdir -p $(RWIN_SRC)/rtl $(RWIN_SRC)/tb
	cp $(sort $(wildcard rtl/*.sv)) $(RWIN_SRC)/rtl/
	cp tb/rata_bp_tb.sv $(RWIN_SRC)/tb/
	$(foreach patch,$(ECO_PATCH) $(SKIP_PATCH) $(RWIN_PATCH),patch -p1 -d $(RWIN_SRC) --no-backup-if-mismatch --forward < $(patch);)
	rm -rf $(RWIN_SRC)/released
	mkdir -p $(RWIN_SRC)/released
	cp -r $(RWIN_SRC)/rtl $(RWIN_SRC)/released/
	patch -R -p1 -d $(RWIN_SRC)/released --no-backup-if-mismatch < $(RWIN_PATCH)
	touch $@

$(addprefix $(RWIN_SRC)/,$(ECO_COPIED)): $(RWIN_SRC)/patched ;
RTL_rata_bp_$(RWIN) = $(addprefix $(RWIN_SRC)/,$(RTL_rata_bp))
$(foreach name,DEFINES RESETS BLACKBOXES MACROS SDC SYNTH_LEFS,$(eval $(name)_rata_bp_$(RWIN) = $($(name)_rata_bp)))
SYNTH_LIBS_rata_bp_$(RWIN) = $(SLOW_LIB) $(SRAM_LIBS_slow) $(BUILD)/bp_partition_$(SKIP)/views/bp_partition_slow.lib

# Everything that the configurations of release 1.6 read
rwin: grid rwin-rtl rwin-top $(BUILD)/rata_bp_$(RWIN)/synth.v

# The 133 MHz grade
# Release 1.3 judges the layouts of release 1.2 at 7.5 ns, on the same build
# files as the 125 MHz ones, and release 1.4 judges its own the same way.
GRADE = 133
GRADE_LEVELS = $(addsuffix _$(GRADE),$(LEVELS))
SKIP_GRADE_LEVELS = $(addsuffix _$(GRADE),$(SKIP_LEVELS))

# Synthesis
synth-part: $(BUILD)/bp_partition/synth.v
synth-top: $(BUILD)/rata_bp/synth.v

SYNTH_INPUTS = tools/synth.tcl scripts/check_cells.py $(RTL_$(1)) $(SDC_$(1)) $(SYNTH_LIBS_$(1)) $(SYNTH_LEFS_$(1))
SYNTH_SETTINGS = "defines $(DEFINES_$(1))" "blackboxes $(BLACKBOXES_$(1))" "resets $(RESETS_$(1))"

$(BUILD)/%/synth.md5: $$(call SYNTH_INPUTS,$$*) FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*),$(call SYNTH_SETTINGS,$*))

$(BUILD)/%/synth.v: $(BUILD)/%/synth.md5
	$(call synthesize,$*)
	python3 scripts/check_cells.py $@ --top $(call level_of,$*) --lib $(SLOW_LIB) $(addprefix --macro ,$(MACROS_$*)) \
	    $(addprefix --macro-lib ,$(SRAM_LIBS_slow) $(filter %/bp_partition_slow.lib,$(SYNTH_LIBS_$*))) \
	    --report $(BUILD)/$*/reports/synth_cells.txt
	tail -n 8 $(BUILD)/$*/reports/synth_cells.txt

# Placed netlists, for the checks
$(BUILD)/%/4_place.v: $(BUILD)/%/4_place.odb
	printf '%s\n' "read_db $<" "write_verilog $@" > $(BUILD)/$*/write_place_netlist.tcl
	$(PNR_RUN) $(BUILD)/$*/write_place_netlist.tcl

# Approved cells
# The bad netlist must be rejected before any real netlist can pass. Every
# netlist of release 1.2 is checked too: the patched RTL's synthesis and the
# changed layouts.
CHECK_STAGES ?= synth 4_place
ECO_CHECK_STAGES ?= synth final
CHECK_NETLISTS = $(foreach level,$(LEVELS),$(foreach stage,$(CHECK_STAGES),$(BUILD)/$(level)/$(stage).v) \
    $(foreach stage,$(ECO_CHECK_STAGES),$(BUILD)/$(level)_$(ECO)/$(stage).v $(BUILD)/$(level)_$(SKIP)/$(stage).v)) \
    $(foreach stage,$(ECO_CHECK_STAGES),$(BUILD)/rata_bp_$(RWIN)/$(stage).v)
check-cells: $(KIT_VIEWS) $(CHECK_NETLISTS)
	@echo "check-cells: tests/cases/cells_bad.v must fail"
	@if python3 scripts/check_cells.py tests/cases/cells_bad.v --lib $(SLOW_LIB) $(addprefix --macro ,$(SRAMS)); then \
	    echo "check-cells: FAIL, the bad netlist passed"; exit 1; fi
	@echo "check-cells: the bad netlist was rejected as it must be"
	@$(foreach netlist,$(CHECK_NETLISTS),\
	    python3 scripts/check_cells.py $(netlist) --top $(call level_of,$(notdir $(patsubst %/,%,$(dir $(netlist))))) \
	        --lib $(SLOW_LIB) $(addprefix --macro ,$(MACROS_$(notdir $(patsubst %/,%,$(dir $(netlist))))));)
	@echo "check-cells: PASS"

# Equivalence of the last netlist of each level with its RTL
EQUIV_STAGE ?= 4_place
EQUIV_ROOT = $(realpath $(BUILD))

$(addprefix equiv-,$(LEVELS)): equiv-%: $(BUILD)/%/$(EQUIV_STAGE).v $(BUILD)/%/synth.v
	$(call check-equivalence,$*,$(BUILD)/$*/$(EQUIV_STAGE).v)

# The changed layouts are compared with the patched RTL, with test_mode free.
# The released layout before the change must differ from the patched RTL
# first, at the SRAM enables, or the proof would not cover the change.
.PHONY: $(addprefix equiv-,$(ECO_LEVELS))
$(addprefix equiv-,$(ECO_LEVELS)): equiv-%: $(BUILD)/%/final.v $(BUILD)/%/synth.v $(BUILD)/$$(call level_of,$$*)/final.v
	$(call check-equivalence-differs,$*,$(BUILD)/$(call level_of,$*)/final.v)
	$(call check-equivalence,$*,$(BUILD)/$*/final.v)

# Release 1.4 changes the partition alone. Its netlist of release 1.2 must
# differ from the patched RTL, and the top's routed netlist of release 1.2 must
# still equal the patched RTL. The checker stops at the first difference, so a
# second proof cuts the four view SRAM enables in both designs (each A_MEN pin
# is driven from a new input) and must find the 1.2 netlist EQUIVALENT: the
# change reaches nothing else. Its bad input cuts only three, and must differ
# at the fourth.
VIEW_ENABLE_CUTS = $(foreach pair,0 1,$(foreach side,even odd,--cut-pin '\u_store.g_pair[$(pair)].u_$(side).u_macro/A_MEN'))
.PHONY: $(addprefix equiv-,$(SKIP_LEVELS))
equiv-bp_partition_$(SKIP): $(BUILD)/bp_partition_$(SKIP)/final.v $(BUILD)/bp_partition_$(SKIP)/synth.v \
    $(BUILD)/bp_partition_$(ECO)/final.v
	$(call check-equivalence-differs,bp_partition_$(SKIP),$(BUILD)/bp_partition_$(ECO)/final.v)
	$(call check-equivalence-differs,bp_partition_$(SKIP),$(BUILD)/bp_partition_$(ECO)/final.v,equiv_cut_bad,$(wordlist 1,6,$(VIEW_ENABLE_CUTS)))
	$(call equivalence-difference-at,bp_partition_$(SKIP),equiv_cut_bad,u_store.g_pair[1].u_odd.u_macro.A_MEN)
	$(call check-equivalence,bp_partition_$(SKIP),$(BUILD)/bp_partition_$(ECO)/final.v,equiv_cut,$(VIEW_ENABLE_CUTS))
	$(call check-equivalence,bp_partition_$(SKIP),$(BUILD)/bp_partition_$(SKIP)/final.v)

equiv-rata_bp_$(SKIP): $(BUILD)/rata_bp_$(SKIP)/final.v $(BUILD)/rata_bp_$(SKIP)/synth.v
	$(call check-equivalence,rata_bp_$(SKIP),$(BUILD)/rata_bp_$(SKIP)/final.v)

# Release 1.6 changes the top alone. The routed top of release 1.5 must differ
# from the patched RTL first.
.PHONY: equiv-rata_bp_$(RWIN)
equiv-rata_bp_$(RWIN): $(BUILD)/rata_bp_$(RWIN)/final.v $(BUILD)/rata_bp_$(RWIN)/synth.v $(BUILD)/rata_bp_$(GRID)/final.v
	$(call check-equivalence-differs,rata_bp_$(RWIN),$(BUILD)/rata_bp_$(GRID)/final.v)
	$(call check-equivalence,rata_bp_$(RWIN),$(BUILD)/rata_bp_$(RWIN)/final.v)

# Testbench on the RTL
bench:
	signoff run signoff/rata_bp.toml --only lock,design,bench --out $(BUILD)/signoff_bench

# Sign-off configurations
validate:
	$(foreach config,$(LEVELS) $(ECO_LEVELS) $(GRADE_LEVELS) $(SKIP_LEVELS) $(SKIP_GRADE_LEVELS),signoff validate signoff/$(config).toml &&) true
	$(MAKE) grid-sources
	$(foreach config,$(GRID_LEVELS) $(GRID_GRADE_LEVELS) $(GRID_BEFORE_CONFIGS) $(RWIN_LEVELS) $(RWIN_GRADE_LEVELS),\
	    signoff validate signoff/$(config).toml &&) true


# Project checks beside sign-off
# Each check must reject its bad input in tests/checks before its verdict on
# the design counts.
CHECKS_DIR = $(BUILD)/checks
SIGNOFF_DIR ?= $(BUILD)/signoff
PART_DIR = $(BUILD)/bp_partition$(PART_CHECKED)
TOP_DIR = $(BUILD)/rata_bp$(CHECKED)
PART_VIEW_LEF = $(PART_DIR)/views/bp_partition.lef
SCAN_RUN = python3 scripts/scan_shift_sim.py --simulator '$(SIM_BENCH)'
FOUR_STATE_RUN = python3 scripts/four_state_check.py --simulator '$(SIM_BENCH)'
expect_fail = if $(1); then echo "$(2): FAIL, the bad input passed"; exit 1; else echo "$(2): the bad input was rejected"; fi

.PHONY: ci checks check-scan check-four-state check-flat-timing check-hold check-targets check-model check-start \
    check-retention check-grade check-bench-grade check-read-count check-reset-window

checks: check-model check-cells check-start check-scan check-four-state check-flat-timing check-hold check-targets \
    check-handoff check-retention check-reset-window $(if $(CHECKED),check-grade) $(if $(filter _$(SKIP),$(PART_CHECKED)),check-read-count) \
    $(if $(filter _$(GRID),$(CHECKED)),check-package-digest)

# SRAM retention through scan test
# Release 1.1 lets scan shift and capture write every SRAM, so its netlists
# are the bad input. Every later release must keep every word.
RETENTION_RUN = python3 scripts/retention_sim.py --simulator '$(SIM_BENCH)' --top rata_bp --chains 8 --macros 21
check-retention: $(BUILD)/bp_partition/final.v $(BUILD)/rata_bp/final.v $(PART_DIR)/final.v $(TOP_DIR)/final.v
	@$(call expect_fail,$(RETENTION_RUN) $(BUILD)/rata_bp/final.v $(BUILD)/bp_partition/final.v \
	    --work $(CHECKS_DIR)/retention_1_1,check-retention)
	$(RETENTION_RUN) $(TOP_DIR)/final.v $(PART_DIR)/final.v --work $(CHECKS_DIR)/retention

# Start layouts of releases 1.2 and 1.4
# The 1.1 flow must still rebuild the layouts that were signed off as 1.1, the
# 1.2 ECO those of 1.2, and release 1.4 must keep the top of 1.2.
check-start: $(BUILD)/bp_partition/8_final.def $(BUILD)/rata_bp/8_final.def \
    $(BUILD)/bp_partition_$(ECO)/8_final.def $(BUILD)/rata_bp_$(ECO)/8_final.def $(BUILD)/rata_bp_$(SKIP)/8_final.def \
    $(BUILD)/rata_bp/final.v $(BUILD)/rata_bp_$(SKIP)/final.v
	@$(call expect_fail,sed 's#build/#$(BUILD)/#' tests/checks/start_bad.md5 | md5sum --check --quiet -,check-start)
	sed 's#build/#$(BUILD)/#' runs/start_1_1.md5 | md5sum --check -
	sed 's#build/#$(BUILD)/#' runs/start_1_2.md5 | md5sum --check -
	@$(call expect_fail,cmp -s $(BUILD)/rata_bp/final.v $(BUILD)/rata_bp_$(SKIP)/final.v,check-start (netlist of release 1.1))
	$(if $(wildcard $(BUILD)/rata_bp_$(GRID)/final.v),cmp $(BUILD)/rata_bp_$(GRID)/final.v $(BUILD)/rata_bp_$(SKIP)/final.v \
	    && echo "check-start: the grid ECO kept the top's netlist of release 1.4")

check-model:
	python3 model/rata_model.py --self-test
	python3 model/make_cases.py --check

# From release 1.6 on the top keeps table_ready off the chains, so that it is
# low in the first cycle after test mode (specification, section "Clocks,
# resets and test"); any other plain flip-flop still fails.
check-scan: $(PART_DIR)/final.v $(TOP_DIR)/final.v
	@$(call expect_fail,$(SCAN_RUN) tests/checks/scan_bad.v --top scan_bad --chains 4 --tie rst_n=1 --work $(CHECKS_DIR)/scan_bad,check-scan)
	$(SCAN_RUN) $(PART_DIR)/final.v --top bp_partition --chains 4 --design designs/bp_partition$(DESIGN_CHECKED).json --work $(CHECKS_DIR)/scan_part
	$(SCAN_RUN) $(TOP_DIR)/final.v $(PART_DIR)/final.v --top rata_bp --chains 8 --design designs/rata_bp$(DESIGN_CHECKED).json \
	    $(if $(filter _$(RWIN),$(CHECKED)),--unscanned 'u_index_gen.table_ready$$_DFF_P_') --work $(CHECKS_DIR)/scan_top

TOP_SYNTH = $(BUILD)/rata_bp$(DESIGN_CHECKED)/synth.v
check-four-state: $(PART_DIR)/synth.v $(TOP_SYNTH)
	@$(call expect_fail,$(FOUR_STATE_RUN) --rtl tests/checks/four_state_bad.sv --work $(CHECKS_DIR)/four_state_bad,check-four-state)
	$(FOUR_STATE_RUN) --design designs/rata_bp$(DESIGN_CHECKED).json --work $(CHECKS_DIR)/four_state_rtl
	$(FOUR_STATE_RUN) --design designs/rata_bp$(DESIGN_CHECKED).json --netlist $(TOP_SYNTH) --netlist $(PART_DIR)/synth.v --work $(CHECKS_DIR)/four_state_synth

FLAT_ENV = KIT_DIR=$(KIT_DIR) THREADS=$(THREADS) SDC_FUNC=constraints/rata_bp.func.sdc SDC_SHIFT=constraints/rata_bp.shift.sdc
# The figures step of each level writes the extraction that flat timing reads.
check-flat-timing: $(PART_DIR)/final.v $(TOP_DIR)/final.v \
    $(PART_DIR)/reports/8_final_figures.txt $(TOP_DIR)/reports/8_final_figures.txt
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,$(FLAT_ENV) SDC_FUNC=tests/checks/flat_timing_bad.func.sdc SDC_SHIFT=tests/checks/flat_timing_bad.shift.sdc \
	    TOP_NETLIST=tests/checks/flat_timing_top_bad.v PART_NETLIST=tests/checks/flat_timing_part_bad.v \
	    TOP_SPEF=tests/checks/flat_timing_top_bad.spef PART_SPEF=tests/checks/flat_timing_part_bad.spef \
	    REPORT=$(CHECKS_DIR)/flat_timing_bad.txt $(PNR_RUN) scripts/flat_timing.tcl > $(CHECKS_DIR)/flat_timing_bad.log 2>&1,check-flat-timing)
	$(FLAT_ENV) TOP_NETLIST=$(TOP_DIR)/final.v PART_NETLIST=$(PART_DIR)/final.v \
	    TOP_SPEF=$(TOP_DIR)/8_final.spef PART_SPEF=$(PART_DIR)/8_final.spef \
	    REPORT=$(TOP_DIR)/reports/flat_timing.txt $(PNR_RUN) scripts/flat_timing.tcl

HOLD_LEFS = $(addprefix --lef ,$(KIT_LEF) $(SRAM_LEFS) $(PART_VIEW_LEF))
check-hold: $(PART_DIR)/8_final.def $(TOP_DIR)/8_final.def
	@$(call expect_fail,python3 scripts/hold_buffers.py tests/checks/hold_bad.def --lef $(KIT_LEF),check-hold)
	python3 scripts/hold_buffers.py $(PART_DIR)/8_final.def $(HOLD_LEFS)
	python3 scripts/hold_buffers.py $(TOP_DIR)/8_final.def $(HOLD_LEFS)

TARGET_LEFS = $(addprefix --lef ,$(KIT_LEF) $(SRAM_LEFS) $(PART_VIEW_LEF))
check-targets: $(PART_DIR)/8_final.def $(TOP_DIR)/8_final.def \
    $(PART_DIR)/reports/8_final_figures.txt $(TOP_DIR)/reports/8_final_figures.txt
	@$(call expect_fail,python3 scripts/check_targets.py --top-def tests/checks/targets_top_bad.def --part-def tests/checks/targets_part_bad.def \
	    --lef $(KIT_LEF) $(addprefix --lef ,$(SRAM_LEFS)) --lef tests/checks/targets_partition.lef \
	    --top-report tests/checks/targets_top_bad.json --part-report tests/checks/targets_part_bad.json \
	    --top-clocks tests/checks/targets_clocks_bad.txt --part-clocks tests/checks/targets_clocks_bad.txt,check-targets)
	python3 scripts/check_targets.py --top-def $(TOP_DIR)/8_final.def --part-def $(PART_DIR)/8_final.def $(TARGET_LEFS) \
	    --top-report $(SIGNOFF_DIR)/rata_bp$(CHECKED)/report.json --part-report $(SIGNOFF_DIR)/bp_partition$(CHECKED)/report.json \
	    --top-clocks $(TOP_DIR)/reports/8_final_figures.txt --part-clocks $(PART_DIR)/reports/8_final_figures.txt

# Checks of the 133 MHz grade on the layouts under check
# Flat timing at 7.5 ns across every partition edge, the partition's budgets
# derived again from it, which must equal the committed derivation of the same
# layouts (runs/port_budgets_133.txt for 1.2, _read_skip for 1.4 and
# _reset_window for 1.6) and the
# grade's constraints, and the targets that read the grade's sign-off runs
# (power and static IR drop). The other targets do not depend on the grade,
# and the insertion delay is held to a third of the period, as at 125 MHz.
# The 125 MHz constraints serve as the bad budgets.
GRADE_FLAT_ENV = $(FLAT_ENV) SDC_FUNC=constraints/rata_bp_$(GRADE).func.sdc TOP_NETLIST=$(TOP_DIR)/final.v \
    PART_NETLIST=$(PART_DIR)/final.v TOP_SPEF=$(TOP_DIR)/8_final.spef PART_SPEF=$(PART_DIR)/8_final.spef
check-grade: $(PART_DIR)/final.v $(TOP_DIR)/final.v $(PART_DIR)/8_final.def $(TOP_DIR)/8_final.def \
    $(PART_DIR)/reports/8_final_figures.txt $(TOP_DIR)/reports/8_final_figures.txt check-bench-grade
	$(GRADE_FLAT_ENV) REPORT=$(TOP_DIR)/reports/flat_timing_$(GRADE).txt $(PNR_RUN) scripts/flat_timing.tcl
	$(GRADE_FLAT_ENV) REPORT=$(TOP_DIR)/reports/port_budgets_$(GRADE).txt $(PNR_RUN) scripts/port_budgets.tcl
	@$(call expect_fail,diff -q tests/checks/port_budgets_bad.txt $(TOP_DIR)/reports/port_budgets_$(GRADE).txt,check-grade)
	diff $(PORT_BUDGETS) $(TOP_DIR)/reports/port_budgets_$(GRADE).txt
	@$(call expect_fail,python3 scripts/check_budgets.py --report $(TOP_DIR)/reports/port_budgets_$(GRADE).txt \
	    --sdc constraints/bp_partition.func.sdc,check-grade)
	python3 scripts/check_budgets.py --report $(TOP_DIR)/reports/port_budgets_$(GRADE).txt \
	    --sdc constraints/bp_partition_$(GRADE).func.sdc
	python3 scripts/check_targets.py --top-def $(TOP_DIR)/8_final.def --part-def $(PART_DIR)/8_final.def $(TARGET_LEFS) \
	    --top-report $(SIGNOFF_DIR)/rata_bp$(GRADE_CONFIG)/report.json --part-report $(SIGNOFF_DIR)/bp_partition$(GRADE_CONFIG)/report.json \
	    --top-clocks $(TOP_DIR)/reports/8_final_figures.txt --part-clocks $(PART_DIR)/reports/8_final_figures.txt \
	    --max-insertion 2.5

# The testbench at 7.5 ns in the project's simulator
# It stands in for sign-off's runs of the core_reset run at this grade, whose
# simulator loses a falling edge of clk in it (runs/closure_1_3.rst). The
# release's planted faults must fail it first.
BENCH_RUN = python3 scripts/bench_runs.py --simulator '$(SIM_BENCH)' --design designs/rata_bp$(DESIGN_GRADE).json \
    --sources $(CHECKED_SRC)
check-bench-grade: $(CHECKED_SRC)/patched $(PART_DIR)/synth.v $(TOP_SYNTH) $(PART_DIR)/final.v $(TOP_DIR)/final.v
	@$(foreach fault,$(BENCH_FAULTS),$(call expect_fail,$(BENCH_RUN) --run test=core_reset --patch $(fault) \
	    --work $(CHECKS_DIR)/bench_$(GRADE)_fault_$(basename $(notdir $(fault))),check-bench-grade);)
	$(BENCH_RUN) --work $(CHECKS_DIR)/bench_$(GRADE)_rtl
	$(BENCH_RUN) --run test=core_reset --netlist $(TOP_SYNTH) --netlist $(PART_DIR)/synth.v \
	    --work $(CHECKS_DIR)/bench_$(GRADE)_synth
	$(BENCH_RUN) --run test=core_reset --netlist $(TOP_DIR)/final.v --netlist $(PART_DIR)/final.v \
	    --work $(CHECKS_DIR)/bench_$(GRADE)_final

# Reset window
# tb/reset_window_tb.sv asserts each reset 5 ps before and after the clock
# edge that takes an access, and fails where a register that the reset does
# not clear sees its input change in between. The top's RTL of release 1.5
# (the patched copy with eco/reset_window.patch taken out again) must fail
# first, and the RTL of release 1.6 must pass.
RESET_WINDOW_DIR = $(CHECKS_DIR)/reset_window
reset_window_files = $(addprefix $(SRAM_REF)/verilog/,RM_IHPSG13_1P_core_behavioral_bm_bist.v $(addsuffix .v,$(SRAMS))) \
    -v $(CELLS_REF)/verilog/sg13g2_udp.v -v $(CELLS_REF)/verilog/sg13g2_stdcell.v -y $(1) +libext+.sv $(1)/rata_bp.sv \
    tb/reset_window_tb.sv
reset_window_run = printf '%s\n' $(call reset_window_files,$(1)) > $(RESET_WINDOW_DIR)/$(2).f && \
    $(subst {top},reset_window_tb,$(subst {files},$(RESET_WINDOW_DIR)/$(2).f,$(SIM_BENCH))) > $(RESET_WINDOW_DIR)/$(2).log 2>&1; \
    tail -n 1 $(RESET_WINDOW_DIR)/$(2).log; tail -n 1 $(RESET_WINDOW_DIR)/$(2).log | grep -qx 'BENCH PASS'
.PHONY: check-reset-window
check-reset-window: $(RWIN_SRC)/patched tb/reset_window_tb.sv
	@mkdir -p $(RESET_WINDOW_DIR)
	@$(call expect_fail,$(call reset_window_run,$(RWIN_SRC)/released/rtl,released),check-reset-window (RTL of release 1.5))
	grep -c 'ERROR' $(RESET_WINDOW_DIR)/released.log
	$(call reset_window_run,$(RWIN_SRC)/rtl,patched)

# Share of view reads skipped on the workload
# The routed netlists of release 1.2 issue every read they are asked for, so
# they are the bad input. Release 1.4 must skip at least 65% at both grades.
READ_COUNT_RUN = python3 scripts/read_count.py --simulator '$(SIM_BENCH)' --sources $(SKIP_SRC)
check-read-count: $(SKIP_SRC)/patched $(BUILD)/rata_bp_$(ECO)/final.v $(BUILD)/bp_partition_$(ECO)/final.v \
    $(BUILD)/rata_bp_$(SKIP)/final.v $(BUILD)/bp_partition_$(SKIP)/final.v
	@$(call expect_fail,$(READ_COUNT_RUN) --design designs/rata_bp.json --netlist $(BUILD)/rata_bp_$(ECO)/final.v \
	    --netlist $(BUILD)/bp_partition_$(ECO)/final.v --work $(CHECKS_DIR)/read_count_1_2 \
	    --report $(CHECKS_DIR)/read_count_1_2.txt,check-read-count)
	$(READ_COUNT_RUN) --design designs/rata_bp_$(SKIP).json --netlist $(BUILD)/rata_bp_$(SKIP)/final.v \
	    --netlist $(BUILD)/bp_partition_$(SKIP)/final.v --work $(CHECKS_DIR)/read_count --report $(CHECKS_DIR)/read_count.txt
	$(READ_COUNT_RUN) --design designs/rata_bp_$(SKIP)_$(GRADE).json --netlist $(BUILD)/rata_bp_$(SKIP)/final.v \
	    --netlist $(BUILD)/bp_partition_$(SKIP)/final.v --work $(CHECKS_DIR)/read_count_$(GRADE) \
	    --report $(CHECKS_DIR)/read_count_$(GRADE).txt

# Power-grid current density
# Reads the supply current files that sign-off's ir check writes for the four
# configurations of release 1.4, and the supply wires and vias of the same
# layouts by query of sign-off's database, against the technology LEF's
# average current density limits. The partition's straps are bounded between
# the top's crossings at each grade. The two small cases in tests/cases are
# its bad inputs: a segment raised above its limit and a broken line.
LAYOUT_QUERY_RUN ?= openroad -no_init -no_splash -exit
FAST_SUPPLY = $(subst p,.,$(patsubst fast_%V_m40C,%,$(filter fast_%,$(CORNERS))))
# Releases 1.5 and 1.6 feed each level as its parent does: the top at its strap ends,
# the partition at the top's crossings, so that the partition's own solve
# carries its straps' current between crossings, and the seam needs no bound.
# Release 1.4's configurations (signoff-1.4) keep the bound.
GRID_CONFIGS ?= $(RWIN_LEVELS) $(RWIN_GRADE_LEVELS)
GRID_SEAMS ?=
GRID_ENDS ?= rata_bp_$(RWIN) rata_bp_$(RWIN)_$(GRADE)
GRID_DIR = $(CHECKS_DIR)/grid_current
GRID_RUN = python3 scripts/grid_current.py --lef $(TECH_LEF) --fast-supply $(FAST_SUPPLY)
RUN_NAME ?= at commit $(shell git describe --always --dirty 2>/dev/null)

# check-grid-current-cases runs the bad inputs alone, on the partition layout
# that GRID_CASE_ODB names (CI gives its own layout run's database).
GRID_CASE_ODB ?= $(SIGNOFF_DIR)/bp_partition$(CHECKED)/layout/final.odb
grid_shapes = ODB=$(1) OUT=$(2) $(LAYOUT_QUERY_RUN) scripts/grid_shapes.tcl > $(2).log 2>&1 || { cat $(2).log; exit 1; };

.PHONY: check-grid-current check-grid-current-cases
check-grid-current-cases:
	@mkdir -p $(GRID_DIR)
	$(call grid_shapes,$(GRID_CASE_ODB),$(GRID_DIR)/cases.shapes)
	@$(call expect_fail,$(GRID_RUN) --config bp_partition_$(SKIP):tests/cases/grid_current_over/ir:$(GRID_DIR)/cases.shapes \
	    --report $(GRID_DIR)/over.txt > $(GRID_DIR)/over.log,check-grid-current (segment above its limit))
	grep 'worst ratio 1.5000' $(GRID_DIR)/over.log
	@$(call expect_fail,$(GRID_RUN) --config bp_partition_$(SKIP):tests/cases/grid_current_broken/ir:$(GRID_DIR)/cases.shapes \
	    --report $(GRID_DIR)/broken.txt > $(GRID_DIR)/broken.log,check-grid-current (broken line))
	grep 'VSS.current.csv:22: line not understood' $(GRID_DIR)/broken.log

check-grid-current: check-grid-current-cases
	$(foreach config,$(GRID_CONFIGS),$(call grid_shapes,$(SIGNOFF_DIR)/$(config)/layout/final.odb,$(GRID_DIR)/$(config).shapes))
	$(GRID_RUN) $(foreach config,$(GRID_CONFIGS),--config $(config):$(SIGNOFF_DIR)/$(config)/ir:$(GRID_DIR)/$(config).shapes) \
	    $(addprefix --seam ,$(GRID_SEAMS)) $(addprefix --ends ,$(GRID_ENDS)) --title "Power-grid current density, $(RUN_NAME)" \
	    --report $(CHECKS_DIR)/grid_current.txt --json $(CHECKS_DIR)/grid_current.json | tail -n 8

# Documents
# Every reStructuredText file of the repository renders with docutils without
# an error or a warning. tests/checks/docs_bad.rst, with an undefined
# substitution, must fail first.
DOC_FILES = $(shell git ls-files '*.rst' 2>/dev/null || find . -name '*.rst' -not -path './build/*')
.PHONY: check-docs
check-docs:
	@$(call expect_fail,python3 scripts/check_docs.py tests/checks/docs_bad.rst,check-docs)
	python3 scripts/check_docs.py $(filter-out tests/checks/docs_bad.rst,$(DOC_FILES))

# Continuous integration and sign-off
# A failing check of the project's own passes the run only while signoff/pending
# names its key.
CI_DIR = $(BUILD)/ci
own_check = if $(2); then echo "$(1): passed"; elif grep -qs '^$(1)\b' signoff/pending; then \
    echo "$(1): failed, listed in signoff/pending"; else echo "$(1): FAILED"; exit 1; fi

.PHONY: signoff release

ci:
	@echo "ci: documents"
	$(MAKE) check-docs
	@echo "ci: model and vectors"
	$(MAKE) check-model
	@echo "ci: testbench, coverage and mutants on the RTL"
	signoff run signoff/bp_partition.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/bp_partition_function
	signoff run signoff/rata_bp.toml --only lock,design,bench,coverage,mutants --out $(CI_DIR)/rata_bp_function
	@echo "ci: lock and design of the partition's configurations of release 1.4"
	$(MAKE) skip-rtl
	signoff run signoff/bp_partition_$(SKIP).toml --only lock,design --out $(CI_DIR)/bp_partition_$(SKIP)_function
	signoff run signoff/bp_partition_$(SKIP)_$(GRADE).toml --only lock,design --out $(CI_DIR)/bp_partition_$(SKIP)_$(GRADE)_function
	@echo "ci: layout of both levels through detailed routing"
	$(MAKE) finish-part finish-top
	@$(call expect_fail,python3 scripts/flow_gate.py --build tests/checks/flow_gate_bad bp_partition,flow_gate)
	python3 scripts/flow_gate.py --build $(BUILD) bp_partition rata_bp
	@echo "ci: releases 1.2, 1.4, 1.5 and 1.6 on the routed layouts"
	$(MAKE) eco-part eco-top
	$(MAKE) skip-part skip-top
	$(MAKE) grid-top grid-sources
	$(MAKE) rwin-top
	@echo "ci: testbench of release 1.6 at both grades, whose configurations read the feed points"
	signoff run signoff/rata_bp_$(RWIN).toml --only lock,design,bench --out $(CI_DIR)/rata_bp_$(RWIN)_function
	signoff run signoff/rata_bp_$(RWIN)_$(GRADE).toml --only lock,design,bench --out $(CI_DIR)/rata_bp_$(RWIN)_$(GRADE)_function
	signoff run signoff/bp_partition_$(RWIN).toml --only lock,design --out $(CI_DIR)/bp_partition_$(RWIN)_function
	signoff run signoff/bp_partition_$(RWIN)_$(GRADE).toml --only lock,design --out $(CI_DIR)/bp_partition_$(RWIN)_$(GRADE)_function
	@echo "ci: constraints and layout checks"
	signoff run signoff/bp_partition.toml --early $(BUILD)/bp_partition/4_place.def --out $(CI_DIR)/bp_partition_early
	signoff run signoff/rata_bp.toml --early $(BUILD)/rata_bp/4_place.def --out $(CI_DIR)/rata_bp_early
	signoff run signoff/bp_partition_$(SKIP).toml --only placement,macros,grid,routing,frozen --out $(CI_DIR)/bp_partition_layout
	signoff run signoff/bp_partition_$(GRID).toml --only lock,design --out $(CI_DIR)/bp_partition_$(GRID)_function
	signoff run signoff/rata_bp_$(GRID).toml --only placement,macros,grid,routing,frozen --out $(CI_DIR)/rata_bp_$(GRID)_layout
	signoff run signoff/rata_bp_$(RWIN).toml --only placement,macros,grid,routing,frozen --out $(CI_DIR)/rata_bp_layout
	@echo "ci: bad inputs of the power-grid current density check"
	$(MAKE) check-grid-current-cases GRID_CASE_ODB=$(CI_DIR)/bp_partition_layout/layout/final.odb
	@echo "ci: approved cells and equivalence of the final netlists"
	$(MAKE) check-cells CHECK_STAGES="synth final"
	$(MAKE) equiv-bp_partition equiv-rata_bp EQUIV_STAGE=final
	$(MAKE) $(addprefix equiv-,$(ECO_LEVELS) $(SKIP_LEVELS) rata_bp_$(RWIN))
	@echo "ci: the project's own checks"
	$(MAKE) check-start check-scan check-four-state check-flat-timing check-handoff check-retention check-bench-grade check-read-count \
	    check-reset-window
	@$(call own_check,check-hold,$(MAKE) check-hold)
	@echo "ci: PASS"

# Give SIGNOFF_FLAGS=--record to renew runs/signoff.csv from the run. The top
# reads the partition's report of its grade, so the partition always runs
# first. Both grades of release 1.6 are judged by default. signoff-1.3 and
# release-1.3 judge the layouts of release 1.2 at both grades, as release 1.3
# did; give SIGNED="bp_partition rata_bp" CHECKED= to judge the 1.1 layouts.
SIGNOFF_FLAGS ?=
SIGNED ?= $(RWIN_LEVELS) $(RWIN_GRADE_LEVELS)
RELEASE_1_3 = SIGNED="$(ECO_LEVELS) $(GRADE_LEVELS)" CHECKED=_$(ECO) CHECKED_SRC=$(ECO_SRC) GRADE_CONFIG=_$(GRADE) \
    DESIGN_GRADE=_$(GRADE) BENCH_FAULTS=tests/faults/sram_idle_cos_gate.patch PORT_BUDGETS=runs/port_budgets_133.txt \
    GRID_CONFIGS="$(SKIP_LEVELS) $(SKIP_GRADE_LEVELS)" GRID_BEFORE=
RELEASE_1_4 = SIGNED="$(SKIP_LEVELS) $(SKIP_GRADE_LEVELS)" CHECKED=_$(SKIP) GRID_CONFIGS="$(SKIP_LEVELS) $(SKIP_GRADE_LEVELS)" \
    GRID_SEAMS="bp_partition_$(SKIP):rata_bp_$(SKIP) bp_partition_$(SKIP)_$(GRADE):rata_bp_$(SKIP)_$(GRADE)" GRID_ENDS= GRID_BEFORE= \
    CHECKED_SRC=$(SKIP_SRC) BENCH_FAULTS="tests/faults/read_skip_cos_gate.patch tests/faults/read_skip_no_half.patch"
RELEASE_1_5 = SIGNED="$(GRID_LEVELS) $(GRID_GRADE_LEVELS)" CHECKED=_$(GRID) GRID_CONFIGS="$(GRID_LEVELS) $(GRID_GRADE_LEVELS)" \
    GRID_ENDS="rata_bp_$(GRID) rata_bp_$(GRID)_$(GRADE)" GRID_BEFORE=grid-before \
    CHECKED_SRC=$(SKIP_SRC) BENCH_FAULTS="tests/faults/read_skip_cos_gate.patch tests/faults/read_skip_no_half.patch"

.PHONY: signoff-1.3 release-1.3 signoff-1.4 release-1.4 signoff-1.5 release-1.5
signoff-1.3:
	$(MAKE) signoff $(RELEASE_1_3)

release-1.3:
	$(MAKE) release $(RELEASE_1_3)

signoff-1.4:
	$(MAKE) signoff $(RELEASE_1_4)

release-1.4:
	$(MAKE) release $(RELEASE_1_4)

signoff-1.5:
	$(MAKE) signoff $(RELEASE_1_5)

release-1.5:
	$(MAKE) release $(RELEASE_1_5)

# Drop before the grid ECO
# Release 1.4's layouts, unchanged: as configured (every supply pin held at
# the supply), fed as their parents feed them (the top at its present strap
# ends, the partition at the top's crossings), and the top fed from its west
# ends alone, as information. Runs of power and ir alone, each with its own
# folder, four side by side; the partitions' runs go first into their own
# sign-off folders, since the top counts each partition with its own run's
# power, taken from a whole run (a partial run's power is not counted). The
# partition of release 1.4 is judged in them as in release 1.4 (PASS at 125
# MHz, OPEN on the 'tool:' rows at 133 MHz); grid-before does not judge their
# verdicts. The one-end runs are over the top's share by design, so no run's
# verdict is judged here: scripts/grid_feed.py reads every figure, fails on
# one missing (its bad input leaves a run out), and applies the rule for
# widening the straps to them.
GRID_BEFORE ?=
GRID_BEFORE_DIR = $(BUILD)/grid_before
GRID_BEFORE_TOPS = rata_bp_$(SKIP) rata_bp_$(SKIP)_$(GRADE)
GRID_BEFORE_CONFIGS = $(foreach grade,_ _$(GRADE)_,$(foreach level,$(LEVELS),$(level)_$(SKIP)$(grade)fed)) \
    rata_bp_$(SKIP)_fed_west rata_bp_$(SKIP)_$(GRADE)_fed_west
GRID_FEED_RUNS = $(foreach grade,_$(SKIP) _$(SKIP)_$(GRADE),bp_partition$(grade)=$(SIGNOFF_DIR)/bp_partition$(grade)) \
    $(foreach config,$(GRID_BEFORE_TOPS) $(GRID_BEFORE_CONFIGS),$(config)=$(GRID_BEFORE_DIR)/$(config)) \
    $(foreach config,$(GRID_LEVELS) $(GRID_GRADE_LEVELS),$(config)=$(SIGNOFF_DIR)/$(config))
GRID_FEED_RUN = python3 scripts/grid_feed.py --strap-width $(GRID_OLD_WIDTH) --new-width $(GRID_STRAP_WIDTH)
GRID_OLD_WIDTH = $(shell sed -n 's/^set top_strap_width //p' flow/settings_rata_bp.tcl)
before_run = { signoff run signoff/$(1).toml --only power,ir --out $(2) > $(2).log 2>&1 || true; }
partition_run = { signoff run signoff/$(1).toml --out $(SIGNOFF_DIR)/$(1) > $(GRID_BEFORE_DIR)/$(1).log 2>&1 || true; }
.PHONY: grid-before
grid-before: grid-sources
	@mkdir -p $(GRID_BEFORE_DIR)
	$(call partition_run,bp_partition_$(SKIP)) & $(call partition_run,bp_partition_$(SKIP)_$(GRADE)) & wait
	$(foreach config,$(GRID_BEFORE_TOPS) $(GRID_BEFORE_CONFIGS),$(call before_run,$(config),$(GRID_BEFORE_DIR)/$(config)) &) wait
	@$(call expect_fail,$(GRID_FEED_RUN) $(addprefix --run ,$(filter-out rata_bp_$(SKIP)_fed=%,$(GRID_FEED_RUNS))) \
	    --out $(CHECKS_DIR)/grid_feed_bad.rst > $(CHECKS_DIR)/grid_feed_bad.log,grid-before (a run left out))
	$(GRID_FEED_RUN) $(addprefix --run ,$(GRID_FEED_RUNS)) --title "Static drop by feed, $(RUN_NAME)" \
	    --out $(CHECKS_DIR)/grid_feed.rst

# Partition signals under the top's straps
# The partition is extracted without the top's TopMetal2 above it. The bound
# of each Metal5 net's capacitance to the straps over it
# (scripts/strap_coupling.py) is added at its driver, and flat timing runs at
# 7.5 ns on that extraction: scripts/flat_timing.tcl across the partition
# edges, as in check-flat-timing, and scripts/partition_slack.tcl to the
# registers and SRAM pins inside, with and without the load. Each fails on a
# negative slack.
COUPLING_DIR = $(CHECKS_DIR)/strap_coupling
.PHONY: strap-coupling
strap-coupling: grid-sources $(PART_DIR)/8_final.def $(PART_DIR)/reports/8_final_figures.txt $(TOP_DIR)/reports/8_final_figures.txt
	@mkdir -p $(COUPLING_DIR)
	python3 scripts/strap_coupling.py --lef $(TECH_LEF) --def $(PART_DIR)/8_final.def --spef $(PART_DIR)/8_final.spef \
	    --sources $(GRID_SOURCES_DIR)/bp_partition$(CHECKED).toml --strap-width $(GRID_STRAP_WIDTH) \
	    --write-spef $(COUPLING_DIR)/bp_partition_loaded.spef | tee $(COUPLING_DIR)/strap_coupling.txt
	$(GRADE_FLAT_ENV) PART_SPEF=$(COUPLING_DIR)/bp_partition_loaded.spef REPORT=$(COUPLING_DIR)/flat_timing_$(GRADE)_loaded.txt \
	    $(PNR_RUN) scripts/flat_timing.tcl > $(COUPLING_DIR)/flat_timing.log 2>&1 || { tail -20 $(COUPLING_DIR)/flat_timing.log; exit 1; }
	$(GRADE_FLAT_ENV) PART_SPEF=$(PART_DIR)/8_final.spef REPORT=$(COUPLING_DIR)/partition_slack_$(GRADE).txt \
	    $(PNR_RUN) scripts/partition_slack.tcl > $(COUPLING_DIR)/partition_slack.log 2>&1 || { tail -20 $(COUPLING_DIR)/partition_slack.log; exit 1; }
	$(GRADE_FLAT_ENV) PART_SPEF=$(COUPLING_DIR)/bp_partition_loaded.spef REPORT=$(COUPLING_DIR)/partition_slack_$(GRADE)_loaded.txt \
	    $(PNR_RUN) scripts/partition_slack.tcl > $(COUPLING_DIR)/partition_slack_loaded.log 2>&1 || { tail -20 $(COUPLING_DIR)/partition_slack_loaded.log; exit 1; }
	diff $(COUPLING_DIR)/partition_slack_$(GRADE).txt $(COUPLING_DIR)/partition_slack_$(GRADE)_loaded.txt || true

signoff: finish-part finish-top eco skip grid rwin
	status=0; \
	$(foreach config,$(SIGNED),signoff run signoff/$(config).toml $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/$(config) || status=1;) \
	$(MAKE) checks || status=1; \
	$(if $(filter-out $(SIGNED),$(GRID_CONFIGS)),echo "check-grid-current: not run; it judges the sign-off runs of $(GRID_CONFIGS)";, \
	    $(MAKE) check-grid-current || status=1;) \
	$(MAKE) flow-vs-signoff || status=1; \
	$(MAKE) clock-edge-probe || status=1; \
	$(if $(GRID_BEFORE),$(MAKE) $(GRID_BEFORE) strap-coupling || status=1;) \
	exit $$status

# Clock edge probe in sign-off's simulator
# Sign-off's simulator loses a falling edge of clk in core_reset at 7.5 ns.
# The probe rebuilds the bench with the options of the 133 MHz partition run,
# shows the edges around the lost one and the writes it costs, and runs the
# same probe at 7.6 ns and in the project's simulator for comparison.
.PHONY: clock-edge-probe
clock-edge-probe: $(CHECKED_SRC)/patched
	python3 scripts/clock_edge_probe.py --simulator '$(SIM_BENCH)' --sources $(CHECKED_SRC) \
	    --signoff $(SIGNOFF_DIR)/bp_partition$(GRADE_CONFIG) --work $(CHECKS_DIR)/clock_edge_probe \
	    --report $(CHECKS_DIR)/clock_edge_probe.txt

# Flow against sign-off on the same layouts
# The flow's timer runs once more on sign-off's own extraction, which splits
# each gap into the extraction's share and the timer's.
.PHONY: flow-vs-signoff
flow-vs-signoff: $(foreach level,$(LEVELS),$(CHECKS_DIR)/flow_vs_signoff_$(level)$(CHECKED).rst)

# The partition's configurations of releases 1.5 and 1.6 judge the layout in its 1.4 folder.
config_folder = $(if $(filter bp_partition_$(GRID)% bp_partition_$(RWIN)%,$(1)),bp_partition_$(SKIP),$(1))
$(CHECKS_DIR)/flow_vs_signoff_%.rst: $$(BUILD)/$$(call config_folder,$$*)/reports/8_final_figures.txt \
        $(SIGNOFF_DIR)/%/report.json scripts/clock_report.tcl scripts/flow_vs_signoff.py
	@mkdir -p $(CHECKS_DIR)
	$(call finish_stage,$(call config_folder,$*),8_final_signoff_wires,scripts/clock_report.tcl,STAGE=8_final \
	    SIGNOFF_SPEF_DIR=$(SIGNOFF_DIR)/$*/parasitics REPORT=$(BUILD)/$(call config_folder,$*)/reports/8_final_signoff_wires.txt)
	python3 scripts/flow_vs_signoff.py --level $* --run "$(RUN_NAME)" \
	    --flow $(BUILD)/$(call config_folder,$*)/reports/8_final_figures.txt \
	    --flow-signoff-wires $(BUILD)/$(call config_folder,$*)/reports/8_final_signoff_wires.txt \
	    --signoff $(SIGNOFF_DIR)/$*/report.json --out $@

# Release bars at both levels, on the build that make signoff judged
# Every configuration runs, and the target fails if any of them does.
release: finish-part finish-top eco skip grid rwin
	status=0; \
	$(foreach config,$(SIGNED),signoff run signoff/$(config).toml --release --out $(SIGNOFF_DIR)/$(config) || status=1;) \
	exit $$status

# Pictures for the documents
# The README's pictures are made here from the routed layouts and committed.
.PHONY: pictures
pictures: $(PART_DIR)/reports/8_final.png $(TOP_DIR)/reports/8_final.png
	mkdir -p doc/images
	convert $(TOP_DIR)/reports/8_final.png -resize 800x -colors 32 doc/images/rata_bp.png
	convert $(PART_DIR)/reports/8_final.png -resize 300x -colors 32 doc/images/bp_partition.png

# Worst paths of each routed level
# One session a corner: setup paths at the slow corner, hold paths at the fast.
.PHONY: report-paths
PATH_REPORTS = $(foreach level,$(LEVELS),$(foreach corner,slow fast,$(BUILD)/$(call checked_folder,$(level))/reports/worst_paths_$(corner).txt))
report-paths: $(PATH_REPORTS)

$(BUILD)/%/reports/worst_paths_slow.txt $(BUILD)/%/reports/worst_paths_fast.txt &: scripts/worst_paths.tcl \
    $(BUILD)/%/reports/8_final_figures.txt $$(call part_finish,$$*)
	$(call finish_stage,$*,worst_paths_slow,scripts/worst_paths.tcl,CORNER=slow REPORT=$(BUILD)/$*/reports/worst_paths_slow.txt)
	$(call finish_stage,$*,worst_paths_fast,scripts/worst_paths.tcl,CORNER=fast REPORT=$(BUILD)/$*/reports/worst_paths_fast.txt)

# Layout stages
-include flow/flow.mk
-include flow/finish.mk

# Hand-off views of both levels
# The top's timing views come from the same script as the partition's, one
# session for each corner.
HANDOFF_DIR = $(BUILD)/handoff

.PHONY: views-top handoff check-handoff check-package-digest

views-top: $(call view_files,rata_bp$(CHECKED))

# Package of each level
# Files are renamed after their level, and the package holds only the scaled
# extraction of each corner.
HANDOFF_SPEFS = $(foreach corner,slow typ fast,$(BUILD)/$(call checked_folder,$(1))/views/$(1)_$(corner)_rc.spef)
HANDOFF_VIEWS = $(call view_files,$(call checked_folder,$(1))) $(call HANDOFF_SPEFS,$(1))
HANDOFF_COPIED = $(BUILD)/$(call checked_folder,$(1))/final.gds $(BUILD)/$(call checked_folder,$(1))/final.v $(call HANDOFF_VIEWS,$(1))
HANDOFF_LEVEL = $(addprefix $(HANDOFF_DIR)/$(1)/,$(1).gds $(1).v $(notdir $(call HANDOFF_VIEWS,$(1))))
HANDOFF_SDCS = $(foreach name,$(1) $(1)_$(GRADE),$(HANDOFF_DIR)/$(1)/$(name).func.sdc $(HANDOFF_DIR)/$(1)/$(name).shift.sdc)
HANDOFF_SDC_INPUTS = flow/handoff_sdc.tcl $(call FINISH_COMMON,$(call checked_folder,$(1))) $(BUILD)/$(call checked_folder,$(1))/8_final.odb \
    $(call HANDOFF_SPEFS,$(1)) constraints/$(1)_$(GRADE).func.sdc
HANDOFF_TOOLS = scripts/setup_kit.py scripts/check_cells.py
HANDOFF_DOCS = integration.rst interface.rst
HANDOFF_FILES = $(HANDOFF_DIR)/README.rst $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_DOCS) $(HANDOFF_TOOLS)) \
    $(foreach level,$(LEVELS),$(call HANDOFF_LEVEL,$(level)) $(call HANDOFF_SDCS,$(level)))

# The scaled extraction of a corner is written with that corner's timing view.
$(foreach level,$(LEVELS),$(call HANDOFF_SPEFS,$(level))): $(BUILD)/%_rc.spef: $(BUILD)/%.lib ;

# The stand-alone constraints name the reference pin that the working ones
# pick with all three corners' extraction loaded.
define handoff_rules
$(BUILD)/$(call checked_folder,$(1))/handoff.md5: $(call HANDOFF_COPIED,$(1)) FORCE
	$$(call stamp,$(call HANDOFF_COPIED,$(1)))

$(call HANDOFF_LEVEL,$(1)) &: $(BUILD)/$(call checked_folder,$(1))/handoff.md5
	mkdir -p $(HANDOFF_DIR)/$(1)
	cp $(BUILD)/$(call checked_folder,$(1))/final.gds $(HANDOFF_DIR)/$(1)/$(1).gds
	cp $(BUILD)/$(call checked_folder,$(1))/final.v $(HANDOFF_DIR)/$(1)/$(1).v
	cp $(call HANDOFF_VIEWS,$(1)) $(HANDOFF_DIR)/$(1)/

$(BUILD)/$(call checked_folder,$(1))/handoff_sdc.md5: $(call HANDOFF_SDC_INPUTS,$(1)) FORCE
	$$(call stamp,$(call HANDOFF_SDC_INPUTS,$(1)))

$(call HANDOFF_SDCS,$(1)) &: $(BUILD)/$(call checked_folder,$(1))/handoff_sdc.md5
	$$(call finish_stage,$(call checked_folder,$(1)),handoff_sdc_func,flow/handoff_sdc.tcl,MODE=func HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).func.sdc)
	$$(call finish_stage,$(call checked_folder,$(1)),handoff_sdc_shift,flow/handoff_sdc.tcl,MODE=shift HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1).shift.sdc)
	$$(call finish_stage,$(call checked_folder,$(1)),handoff_sdc_func_$(GRADE),flow/handoff_sdc.tcl,MODE=func \
	    HANDOFF_SOURCE=constraints/$(1)_$(GRADE).func.sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(GRADE).func.sdc)
	$$(call finish_stage,$(call checked_folder,$(1)),handoff_sdc_shift_$(GRADE),flow/handoff_sdc.tcl,MODE=shift \
	    HANDOFF_SOURCE=constraints/$(1).shift.sdc HANDOFF_SDC=$(HANDOFF_DIR)/$(1)/$(1)_$(GRADE).shift.sdc)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_rules,$(level))))

# Documents and cell-list scripts
# Each document is a copy of its source under a line that names it.
HANDOFF_SOURCES = doc/handoff.rst $(addprefix doc/,$(HANDOFF_DOCS)) $(HANDOFF_TOOLS)

$(BUILD)/handoff.md5: $(HANDOFF_SOURCES) FORCE
	$(call stamp,$(HANDOFF_SOURCES))

$(HANDOFF_DIR)/README.rst $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_DOCS) $(HANDOFF_TOOLS)) &: $(BUILD)/handoff.md5
	mkdir -p $(HANDOFF_DIR)/scripts
	for pair in handoff.rst:README.rst $(foreach doc,$(HANDOFF_DOCS),$(doc):$(doc)); do \
	    { printf '%s\n\n' ".. Generated by the handoff target of the Makefile from doc/$${pair%%:*}"; cat doc/$${pair%%:*}; } \
	        > $(HANDOFF_DIR)/$${pair#*:}; \
	done
	cp $(HANDOFF_TOOLS) $(HANDOFF_DIR)/scripts/

# Remove what an earlier package held and this one does not
handoff: $(HANDOFF_FILES)
	@find $(HANDOFF_DIR) -type f | while read -r file; do \
	    case " $(HANDOFF_FILES) " in *" $$file "*) ;; \
	        *) echo "handoff: removing $$file, which the package does not list"; rm -f "$$file";; esac; \
	done
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF_DIR)"
	@cd $(HANDOFF_DIR) && ls -l README.rst $(HANDOFF_DOCS) scripts $(LEVELS)

# Check the package from its own files and the kit alone, and its timing
# views against the routed layouts
# The bad constraints must be rejected first, and so must a view of the top
# written with the platform's via resistance, as release 1.0's were. That view
# must fail on its differences alone (status 3), so that a session that cannot
# run is not taken for a rejection. A package without its integration notes
# must be rejected for that alone. The package's cell-list scripts then run
# from inside it, as its README shows.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
HANDOFF_CHECK = python3 scripts/check_handoff.py --package $(HANDOFF_DIR) --kit $(KIT) --pnr '$(PNR_RUN)' --threads $(THREADS) \
    --layout $(BUILD) --folder-suffix '$(CHECKED)' --part-folder-suffix '$(PART_CHECKED)' --rules $(PLATFORM_DIR)/rcx_patterns.rules
HANDOFF_KIT = $(abspath $(CHECKS_DIR))/handoff_kit
HANDOFF_BAD_VIEW = $(CHECKS_DIR)/handoff_bad_view/rata_bp_slow.lib
HANDOFF_BAD_DOCS = $(CHECKS_DIR)/handoff_bad_docs

check-handoff: handoff
	@mkdir -p $(CHECKS_DIR)
	@$(call expect_fail,$(HANDOFF_CHECK) --only sdc --level bp_partition --grade 125 --mode func --sdc tests/checks/handoff_bad.func.sdc \
	    --work $(CHECKS_DIR)/handoff_bad,check-handoff)
	@$(call expect_fail,$(HANDOFF_CHECK) --only sdc --level bp_partition --grade 125 --mode func --sdc tests/checks/handoff_bad_pin.func.sdc \
	    --work $(CHECKS_DIR)/handoff_bad_pin,check-handoff)
	$(HANDOFF_CHECK) --level rata_bp --corner slow --platform-rc $(PLATFORM_DIR)/setRC.tcl --write-view $(HANDOFF_BAD_VIEW) \
	    --work $(CHECKS_DIR)/handoff_bad_view
	@$(call expect_fail,$(HANDOFF_CHECK) --only views --level rata_bp --corner slow --liberty $(HANDOFF_BAD_VIEW) \
	    --work $(CHECKS_DIR)/handoff_bad_view; test $$? -ne 3,check-handoff)
	rm -rf $(HANDOFF_BAD_DOCS) && mkdir -p $(HANDOFF_BAD_DOCS) && cp -al $(HANDOFF_DIR) $(HANDOFF_BAD_DOCS)/package
	rm $(HANDOFF_BAD_DOCS)/package/integration.rst
	@$(call expect_fail,( $(HANDOFF_CHECK) --only files --package $(HANDOFF_BAD_DOCS)/package --work $(HANDOFF_BAD_DOCS)/work \
	    > $(HANDOFF_BAD_DOCS)/check.log; status=$$?; cat $(HANDOFF_BAD_DOCS)/check.log; \
	    grep -qx 'check_handoff: the package has no integration.rst' $(HANDOFF_BAD_DOCS)/check.log && exit $$status; exit 0 ),check-handoff)
	$(HANDOFF_CHECK) --work $(CHECKS_DIR)/handoff --report $(CHECKS_DIR)/handoff/slack.txt
	cd $(HANDOFF_DIR) && python3 scripts/setup_kit.py --kit $(KIT) --out $(HANDOFF_KIT)
	cd $(HANDOFF_DIR) && python3 scripts/check_cells.py rata_bp/rata_bp.v --top rata_bp \
	    --lib $(HANDOFF_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --macro ,$(MACROS_rata_bp))
	cd $(HANDOFF_DIR) && python3 scripts/check_cells.py bp_partition/bp_partition.v --top bp_partition \
	    --lib $(HANDOFF_KIT)/sg13g2_stdcell_slow_1p08V_125C.lib $(addprefix --macro ,$(MACROS_bp_partition))
	@echo "check-handoff: PASS"

# Package files against release 1.5
# The GDS writer stamps the clock's time, so each GDS is compared with its
# dates blanked. The 1.4 top's GDS in place of the package's must fail.
PACKAGE_DIGEST = runs/handoff_1_5.digest
PACKAGE_BAD = $(CHECKS_DIR)/package_digest_bad

check-package-digest: handoff $(BUILD)/rata_bp$(PART_CHECKED)/final.gds
	rm -rf $(PACKAGE_BAD) && mkdir -p $(PACKAGE_BAD) && cp -al $(HANDOFF_DIR) $(PACKAGE_BAD)/package
	rm $(PACKAGE_BAD)/package/rata_bp/rata_bp.gds && cp $(BUILD)/rata_bp$(PART_CHECKED)/final.gds $(PACKAGE_BAD)/package/rata_bp/rata_bp.gds
	@$(call expect_fail,python3 scripts/package_digest.py $(PACKAGE_BAD)/package --against $(PACKAGE_DIGEST),check-package-digest)
	python3 scripts/package_digest.py $(HANDOFF_DIR) --against $(PACKAGE_DIGEST)
