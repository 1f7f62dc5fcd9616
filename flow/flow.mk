# Layout stages

# The top places the partition by the views of its routed layout.
PART_LEF ?= $(BUILD)/bp_partition/views/bp_partition.lef
PART_LIB ?= $(BUILD)/bp_partition/views/bp_partition_slow.lib

# Build folders of releases 1.2, 1.4 and 1.5
# Their layouts are made in folders named after the level and the change
# (bp_partition_sram_idle, bp_partition_read_skip), and each top reads the
# views of the partition of its own change.
# Release 1.5 changes the top alone, whose folder (rata_bp_wide_grid) reads the
# partition of release 1.4.
level_of = $(patsubst %_$(RWIN),%,$(patsubst %_$(GRID),%,$(patsubst %_$(SKIP),%,$(patsubst %_$(ECO),%,$(1)))))
change_of = $(patsubst $(call level_of,$(1))%,%,$(1))
part_change = $(patsubst _$(RWIN),_$(SKIP),$(patsubst _$(GRID),_$(SKIP),$(call change_of,$(1))))
part_lef = $(if $(call change_of,$(1)),$(BUILD)/bp_partition$(call part_change,$(1))/views/bp_partition.lef,$(PART_LEF))
part_lib = $(if $(call change_of,$(1)),$(BUILD)/bp_partition$(call part_change,$(1))/views/bp_partition_slow.lib,$(PART_LIB))
part_views = $(if $(filter rata_bp,$(call level_of,$(1))),$(call part_lef,$(1)) $(call part_lib,$(1)))

PICTURE_RUN ?= openroad -no_init -no_splash -exit

FLOW_COMMON = flow/views.tcl flow/wire_rc.tcl flow/settings_$(call level_of,$(1)).tcl $(KIT_VIEWS) $(call part_views,$(1))
FLOW_ENV = FLOW_DIR=flow LEVEL=$(call level_of,$(1)) RESULTS=$(BUILD)/$(1) THREADS=$(THREADS) KIT_DIR=$(KIT_DIR) \
    SDC_FUNC=constraints/$(call level_of,$(1)).func.sdc SDC_SHIFT=constraints/$(call level_of,$(1)).shift.sdc \
    PART_LEF=$(call part_lef,$(1)) PART_LIB=$(call part_lib,$(1))

# Run stage $(2) of level $(1)
define flow_stage
	@mkdir -p $(BUILD)/$(1)/reports
	$(4) $(FLOW_ENV) $(PNR_RUN) flow/$(2).tcl 2>&1 | tee $(BUILD)/$(1)/reports/$(3).log
endef

.PHONY: floorplan place place-part place-top

all: place
floorplan: $(BUILD)/bp_partition/1_floorplan.odb $(BUILD)/rata_bp/1_floorplan.odb
place-part: $(BUILD)/bp_partition/reports/4_place.done
place-top: $(BUILD)/rata_bp/reports/4_place.done
place: place-part place-top

# Floorplan
FLOORPLAN_INPUTS = flow/floorplan.tcl $(call FLOW_COMMON,$(1)) $(BUILD)/$(1)/synth.v constraints/$(1).func.sdc

$(BUILD)/%/1_floorplan.md5: $$(call FLOORPLAN_INPUTS,$$*) FORCE
	$(call stamp,$(call FLOORPLAN_INPUTS,$*))

$(BUILD)/%/1_floorplan.odb $(BUILD)/%/1_floorplan.def &: $(BUILD)/%/1_floorplan.md5
	$(call flow_stage,$*,floorplan,1_floorplan)

# Scan flip-flops
SCAN_INPUTS = flow/scan_swap.tcl $(call FLOW_COMMON,$(1)) $(BUILD)/$(1)/1_floorplan.odb

$(BUILD)/%/2_scan.md5: $$(call SCAN_INPUTS,$$*) FORCE
	$(call stamp,$(call SCAN_INPUTS,$*))

$(BUILD)/%/2_scan.odb $(BUILD)/%/2_scan.def &: $(BUILD)/%/2_scan.md5
	$(call flow_stage,$*,scan_swap,2_scan)

# Power grid
PDN_INPUTS = flow/pdn.tcl $(call FLOW_COMMON,$(1)) $(BUILD)/$(1)/2_scan.odb

$(BUILD)/%/3_pdn.md5: $$(call PDN_INPUTS,$$*) FORCE
	$(call stamp,$(call PDN_INPUTS,$*))

$(BUILD)/%/3_pdn.odb $(BUILD)/%/3_pdn.def &: $(BUILD)/%/3_pdn.md5
	$(call flow_stage,$*,pdn,3_pdn)

# Placement, with the partition's views for the top
PLACE_INPUTS = flow/place.tcl flow/scan_stitch.tcl $(call FLOW_COMMON,$(1)) $(BUILD)/$(1)/3_pdn.odb \
    constraints/$(1).func.sdc
PLACE_OUTPUTS_bp_partition = $(BUILD)/bp_partition/4_place.lef $(BUILD)/bp_partition/4_place.lib

$(BUILD)/%/4_place.md5: $$(call PLACE_INPUTS,$$*) FORCE
	$(call stamp,$(call PLACE_INPUTS,$*))

$(BUILD)/bp_partition/4_place.odb $(BUILD)/bp_partition/4_place.def $(PLACE_OUTPUTS_bp_partition) &: \
        $(BUILD)/bp_partition/4_place.md5
	$(call flow_stage,bp_partition,place,4_place)

$(BUILD)/rata_bp/4_place.odb $(BUILD)/rata_bp/4_place.def &: $(BUILD)/rata_bp/4_place.md5
	$(call flow_stage,rata_bp,place,4_place)

# Reports after placement: timing in both modes, the floorplan check and a picture
REPORT_INPUTS = flow/report_timing.tcl flow/picture.tcl scripts/check_floorplan.py $(call FLOW_COMMON,$(1)) \
    $(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def constraints/$(1).func.sdc constraints/$(1).shift.sdc

$(BUILD)/%/reports/4_place.md5: $$(call REPORT_INPUTS,$$*) FORCE
	$(call stamp,$(call REPORT_INPUTS,$*))

$(BUILD)/%/reports/4_place.done: $(BUILD)/%/reports/4_place.md5
	$(call flow_stage,$*,report_timing,4_place_func_report,MODE=func STAGE=4_place)
	$(call flow_stage,$*,report_timing,4_place_shift_report,MODE=shift STAGE=4_place)
	python3 scripts/check_floorplan.py --level $* --def $(BUILD)/$*/4_place.def --settings flow/settings_$*.tcl \
	    --limits signoff/$*.limits.toml $(addprefix --lef ,$(KIT_LEF) $(SRAM_LEFS) $(if $(filter rata_bp,$*),$(PART_LEF))) \
	    --self-test | tee $(BUILD)/$*/reports/check_floorplan.txt
	$(call FLOW_ENV,$*) PICTURE_DEF=$(BUILD)/$*/4_place.def PICTURE=$(BUILD)/$*/reports/4_place.png QT_QPA_PLATFORM=offscreen \
	    $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/reports/4_place_picture.log 2>&1
	touch $@
