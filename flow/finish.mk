# Layout stages after placement

# Stage scripts take the environment of flow.mk, with the hardened
# partition's views named by PART_LEF and PART_LIB at the top.
PART_VIEW_DIR = $(BUILD)/bp_partition/views
view_files = $(BUILD)/$(1)/views/$(call level_of,$(1)).lef $(foreach corner,slow typ fast,$(BUILD)/$(1)/views/$(call level_of,$(1))_$(corner).lib)
PART_VIEW_FILES = $(call view_files,bp_partition)
part_folder = bp_partition$(call part_change,$(1))
part_gds = $(if $(filter rata_bp,$(call level_of,$(1))),$(BUILD)/$(call part_folder,$(1))/final.gds)
part_finish = $(if $(filter rata_bp,$(call level_of,$(1))),$(call view_files,$(call part_folder,$(1))))
FINISH_COMMON = $(call FLOW_COMMON,$(1)) constraints/$(call level_of,$(1)).func.sdc constraints/$(call level_of,$(1)).shift.sdc \
    $(call part_finish,$(1))
ROUTE_SLACK_FLOOR ?= -0.3

# Run stage $(2) of level $(1) with the script $(3) and the settings $(4)
define finish_stage
	@mkdir -p $(BUILD)/$(1)/reports
	start=$$(date +%s); \
	$(4) $(FLOW_ENV) $(PNR_RUN) $(3) 2>&1 | tee $(BUILD)/$(1)/reports/$(2).log; \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(BUILD)/$(1)/reports/runtimes.txt
endef

.PHONY: finish-part finish-top views-part
FIGURE_STAGES = 5_cts 6_grt 7_route 7_eco 8_final
FINISH_TARGETS = 8_final.odb final.gds reports/8_final.png $(foreach stage,$(FIGURE_STAGES),reports/$(stage)_figures.txt)
finish-part: $(addprefix $(BUILD)/bp_partition/,$(FINISH_TARGETS)) $(PART_VIEW_FILES)
finish-top: $(addprefix $(BUILD)/rata_bp/,$(FINISH_TARGETS))

# Release 1.2 on the routed layouts of release 1.1
.PHONY: eco-part eco-top skip-part skip-top
ECO_TARGETS = 8_final.odb final.gds reports/8_final.png reports/8_final_figures.txt
eco-part: $(addprefix $(BUILD)/bp_partition_$(ECO)/,$(ECO_TARGETS)) $(call view_files,bp_partition_$(ECO))
eco-top: $(addprefix $(BUILD)/rata_bp_$(ECO)/,$(ECO_TARGETS))

# Release 1.4 on the routed partition of release 1.2
skip-part: $(addprefix $(BUILD)/bp_partition_$(SKIP)/,$(ECO_TARGETS)) $(call view_files,bp_partition_$(SKIP))
skip-top: $(addprefix $(BUILD)/rata_bp_$(SKIP)/,$(ECO_TARGETS))

# Release 1.6 on the routed top of release 1.5
.PHONY: rwin-top
rwin-top: $(addprefix $(BUILD)/rata_bp_$(RWIN)/,$(ECO_TARGETS)) $(call view_files,rata_bp_$(RWIN))

# Release 1.5 on the routed top of release 1.4
.PHONY: grid-top
grid-top: $(addprefix $(BUILD)/rata_bp_$(GRID)/,$(ECO_TARGETS)) $(call view_files,rata_bp_$(GRID))
views-part: $(PART_VIEW_FILES)

# Clock tree
CTS_INPUTS = flow/cts.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/4_place.odb

$(BUILD)/%/5_cts.md5: $$(call CTS_INPUTS,$$*) FORCE
	$(call stamp,$(call CTS_INPUTS,$*))

$(BUILD)/%/5_cts.odb: $(BUILD)/%/5_cts.md5
	$(call finish_stage,$*,5_cts,flow/cts.tcl)

# Global route
# The stage fails when setup slack on the global routes is below the floor,
# so that detailed routing never starts on a design that cannot close.
GRT_INPUTS = flow/route.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/5_cts.odb

$(BUILD)/%/6_grt.md5: $$(call GRT_INPUTS,$$*) FORCE
	$(call stamp,$(call GRT_INPUTS,$*),"floor $(ROUTE_SLACK_FLOOR)")

$(BUILD)/%/6_grt.odb: $(BUILD)/%/6_grt.md5
	$(call finish_stage,$*,6_grt,flow/route.tcl,ROUTE_STEP=global ROUTE_SLACK_FLOOR=$(ROUTE_SLACK_FLOOR))

# Detailed route
DRT_INPUTS = flow/route.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/6_grt.odb

$(BUILD)/%/7_route.md5: $$(call DRT_INPUTS,$$*) FORCE
	$(call stamp,$(call DRT_INPUTS,$*))

$(BUILD)/%/7_route.odb: $(BUILD)/%/7_route.md5
	$(call finish_stage,$*,7_route,flow/route.tcl,ROUTE_STEP=detailed)

$(BUILD)/%/7_route.def: $(BUILD)/%/7_route.odb ;

# Timing ECO on the routed design
ECO_INPUTS = flow/eco.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/7_route.odb

$(BUILD)/%/7_eco.md5: $$(call ECO_INPUTS,$$*) FORCE
	$(call stamp,$(call ECO_INPUTS,$*))

$(BUILD)/%/7_eco.odb: $(BUILD)/%/7_eco.md5
	$(call finish_stage,$*,7_eco,flow/eco.tcl)

# SRAMs idle in test mode
# Release 1.2 gates each SRAM's memory enable with test_mode, as a functional
# ECO on the routed 1.1 layout of each level before fill. The stage writes
# that start as start.def for sign-off's frozen check.
SRAM_COUNT_bp_partition = 4
SRAM_COUNT_rata_bp = 5
SRAM_IDLE_INPUTS = flow/sram_idle.tcl $(call FINISH_COMMON,$(1)_$(ECO)) $(BUILD)/$(1)/7_eco.odb

$(BUILD)/%_$(ECO)/7_$(ECO).md5: $$(call SRAM_IDLE_INPUTS,$$*) FORCE
	$(call stamp,$(call SRAM_IDLE_INPUTS,$*),"macros $(SRAM_COUNT_$*)")

$(BUILD)/%_$(ECO)/7_$(ECO).odb $(BUILD)/%_$(ECO)/start.def &: $(BUILD)/%_$(ECO)/7_$(ECO).md5
	$(call finish_stage,$*_$(ECO),7_$(ECO),flow/sram_idle.tcl,START_DB=$(BUILD)/$*/7_eco.odb SRAM_COUNT=$(SRAM_COUNT_$*))

# View reads skipped when the word is already held
# Release 1.4 adds each view SRAM's skip register and compare to the routed
# partition of release 1.2 before fill, and writes that start as start.def.
SKIP_START = $(BUILD)/bp_partition_$(ECO)/7_$(ECO).odb
SKIP_INPUTS = flow/read_skip.tcl $(call FINISH_COMMON,bp_partition_$(SKIP)) $(SKIP_START)

$(BUILD)/bp_partition_$(SKIP)/7_$(SKIP).md5: $(SKIP_INPUTS) FORCE
	$(call stamp,$(SKIP_INPUTS),"macros $(SRAM_COUNT_bp_partition)")

$(BUILD)/bp_partition_$(SKIP)/7_$(SKIP).odb $(BUILD)/bp_partition_$(SKIP)/start.def &: $(BUILD)/bp_partition_$(SKIP)/7_$(SKIP).md5
	$(call finish_stage,bp_partition_$(SKIP),7_$(SKIP),flow/read_skip.tcl,START_DB=$(SKIP_START) \
	    SRAM_COUNT=$(SRAM_COUNT_bp_partition))

# The top of release 1.2, unchanged
# Its routed database, DEF, netlist and constraints are copied, and the
# stages after them read the partition of release 1.4. The frozen check
# starts from the routed 1.2 database before fill, since sign-off refuses a
# start that equals the final layout.
SKIP_TOP_FILES = 8_final.odb 8_final.def final.v final.sdc
SKIP_TOP_INPUTS = flow/start_def.tcl $(addprefix $(BUILD)/rata_bp_$(ECO)/,$(SKIP_TOP_FILES) 7_$(ECO).odb)
$(BUILD)/rata_bp_$(SKIP)/copy.md5: $(SKIP_TOP_INPUTS) FORCE
	$(call stamp,$(SKIP_TOP_INPUTS))

$(addprefix $(BUILD)/rata_bp_$(SKIP)/,$(SKIP_TOP_FILES) start.def) &: $(BUILD)/rata_bp_$(SKIP)/copy.md5
	mkdir -p $(BUILD)/rata_bp_$(SKIP)/reports
	cp $(addprefix $(BUILD)/rata_bp_$(ECO)/,$(SKIP_TOP_FILES)) $(BUILD)/rata_bp_$(SKIP)/
	START_DB=$(BUILD)/rata_bp_$(ECO)/7_$(ECO).odb START_DEF=$(BUILD)/rata_bp_$(SKIP)/start.def $(PNR_RUN) flow/start_def.tcl \
	    > $(BUILD)/rata_bp_$(SKIP)/reports/start_def.log 2>&1

# The top's supply straps brought to the outline and widened
# Release 1.5 redraws the top's TopMetal2 straps, their pins and their TopVia2
# arrays on the routed top of release 1.4 before fill (release 1.2's routed
# top, which release 1.4 kept). The width is derived in runs/grid_feed.rst
# from the drop measured on the layouts of release 1.4.
GRID_STRAP_WIDTH = 4.00
GRID_START = $(BUILD)/rata_bp_$(ECO)/7_$(ECO).odb
GRID_INPUTS = flow/wide_grid.tcl $(GRID_START)

$(BUILD)/rata_bp_$(GRID)/7_$(GRID).md5: $(GRID_INPUTS) FORCE
	$(call stamp,$(GRID_INPUTS),"width $(GRID_STRAP_WIDTH)")

$(BUILD)/rata_bp_$(GRID)/7_$(GRID).odb: $(BUILD)/rata_bp_$(GRID)/7_$(GRID).md5
	$(call finish_stage,rata_bp_$(GRID),7_$(GRID),flow/wide_grid.tcl,START_DB=$(GRID_START) STRAP_WIDTH=$(GRID_STRAP_WIDTH))

# No register takes a signal that a reset it does not share changes between
# clock edges
# Release 1.6 rebuilds the inputs of the registers that the patch changes, and
# adds its new registers, on the routed top of release 1.5 before fill.
# scripts/eco_plan.py takes each register's input cone from the synthesis of
# the patched RTL, down to registers, ports and macro pins of the start, and
# flow/reset_window.tcl builds it beside the register, removes the logic
# that no longer drives anything and routes the touched nets again. Each new
# register takes the clock, scan enable and chain position of its neighbour.
# table_ready stays off the chains.
RWIN_START = $(BUILD)/rata_bp_$(GRID)/7_$(GRID).odb
RWIN_TARGETS = u_apb_regs.u_slave.request u_apb_regs.u_slave.request_* u_apb_regs.u_slave.state* \
    u_apb_regs.u_slave.ready u_apb_regs.u_slave.apb_p* u_apb_regs.u_slave.apb_live u_apb_regs.u_slave.core_live \
    u_apb_regs.u_slave.u_acknowledge_sync.* u_apb_regs.u_core.response_* u_index_gen.cos_pending \
    u_index_gen.cos_armed u_index_gen.cos_delay* u_index_gen.cos_req_held u_index_gen.port_* \
    u_index_gen.table_ready u_index_gen.u_table.request_*
RWIN_NEIGHBOURS = 'u_apb_regs\.u_slave\.(apb_live|core_live|request_held)=u_apb_regs.u_slave.state[0]' \
    'u_apb_regs\.u_core\.response_held=u_apb_regs.u_core.response_error' \
    'u_index_gen\.cos_req_held=u_apb_regs.u_core.cos_req' \
    'u_index_gen\.(port_cos|table_ready)=u_index_gen.u_table.request_men' \
    'u_index_gen\.port_write=u_index_gen.u_table.request_wen' \
    'u_index_gen\.port_addr(.*)=u_index_gen.u_table.request_addr\1' \
    'u_index_gen\.port_data(.*)=u_index_gen.u_table.request_din\1'
RWIN_PLAN_ARGS = $(foreach target,$(RWIN_TARGETS),--target '$(target)') --port apb_pready \
    --alias u_apb_regs.u_slave.ready=u_apb_regs.u_slave.apb_pready $(addprefix --buddy ,$(RWIN_NEIGHBOURS)) \
    --unscanned u_index_gen.table_ready --prefix eco_rw_
RWIN_INPUTS = flow/reset_window.tcl scripts/eco_plan.py $(call FINISH_COMMON,rata_bp_$(RWIN)) $(RWIN_START) \
    $(BUILD)/rata_bp_$(RWIN)/synth.v

$(BUILD)/rata_bp_$(RWIN)/7_$(RWIN).md5: $(RWIN_INPUTS) FORCE
	$(call stamp,$(RWIN_INPUTS),"plan $(RWIN_PLAN_ARGS)")

$(BUILD)/rata_bp_$(RWIN)/7_$(RWIN).odb $(BUILD)/rata_bp_$(RWIN)/start.def &: $(BUILD)/rata_bp_$(RWIN)/7_$(RWIN).md5
	@mkdir -p $(BUILD)/rata_bp_$(RWIN)/reports
	printf '%s\n' "read_db $(RWIN_START)" "write_verilog $(BUILD)/rata_bp_$(RWIN)/start.v" > $(BUILD)/rata_bp_$(RWIN)/write_start_netlist.tcl
	$(PNR_RUN) $(BUILD)/rata_bp_$(RWIN)/write_start_netlist.tcl > $(BUILD)/rata_bp_$(RWIN)/reports/start_netlist.log 2>&1
	python3 scripts/eco_plan.py --new $(BUILD)/rata_bp_$(RWIN)/synth.v --start $(BUILD)/rata_bp_$(RWIN)/start.v \
	    $(RWIN_PLAN_ARGS) --out $(BUILD)/rata_bp_$(RWIN)/plan.tcl | tee $(BUILD)/rata_bp_$(RWIN)/reports/plan.log
	$(call finish_stage,rata_bp_$(RWIN),7_$(RWIN),flow/reset_window.tcl,START_DB=$(RWIN_START) PLAN=$(BUILD)/rata_bp_$(RWIN)/plan.tcl)

# Fill and final views
routed_stage = $(if $(call change_of,$(1)),7$(call change_of,$(1)),7_eco)
FINAL_INPUTS = flow/finish.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/$(call routed_stage,$(1)).odb

$(BUILD)/%/8_final.md5: $$(call FINAL_INPUTS,$$*) FORCE
	$(call stamp,$(call FINAL_INPUTS,$*))

# The DEF, netlist and SDC are written in the same session as the database.
$(BUILD)/%/8_final.odb: $(BUILD)/%/8_final.md5
	$(call finish_stage,$*,8_final,flow/finish.tcl,FINISH_FROM=$(call routed_stage,$*))

$(BUILD)/%/8_final.def $(BUILD)/%/final.v $(BUILD)/%/final.sdc: $(BUILD)/%/8_final.odb ;

# GDS merge
KLAYOUT_MAP = $(KIT)/libs.tech/klayout/tech/sg13g2.map
GDS_LEFS = $(TECH_LEF) $(KIT_LEF) $(SRAM_LEFS) $(if $(filter rata_bp,$(call level_of,$(1))),$(call part_lef,$(1)))
GDS_CELLS = $(CELLS_REF)/gds/sg13g2_stdcell.gds $(foreach sram,$(SRAMS),$(SRAM_REF)/gds/$(sram).gds) $(call part_gds,$(1))
GDS_INPUTS = flow/gds.py $(BUILD)/$(1)/8_final.def $(call GDS_LEFS,$(1)) $(call GDS_CELLS,$(1)) $(KLAYOUT_MAP)

$(BUILD)/%/final.gds.md5: $$(call GDS_INPUTS,$$*) FORCE
	$(call stamp,$(call GDS_INPUTS,$*))

$(BUILD)/%/final.gds: $(BUILD)/%/final.gds.md5
	python3 flow/gds.py --def $(BUILD)/$*/8_final.def $(addprefix --lef ,$(call GDS_LEFS,$*)) \
	    $(addprefix --gds ,$(call GDS_CELLS,$*)) --map $(KLAYOUT_MAP) --out $@ \
	    2>&1 | tee $(BUILD)/$*/reports/final_gds.log

# Timing views of a level, one session for each corner
# The partition's are read by the top's layout, and the package takes both
# levels' views.
VIEW_INPUTS = flow/abstract.tcl $(call FINISH_COMMON,$(1)) $(BUILD)/$(1)/8_final.odb
define views_rules
$(BUILD)/$(1)/views/views.md5: $(call VIEW_INPUTS,$(1)) FORCE
	$$(call stamp,$(call VIEW_INPUTS,$(1)))

$(call view_files,$(1)) &: $(BUILD)/$(1)/views/views.md5
	$$(call finish_stage,$(1),views_slow,flow/abstract.tcl,CORNER=slow)
	$$(call finish_stage,$(1),views_typ,flow/abstract.tcl,CORNER=typ)
	$$(call finish_stage,$(1),views_fast,flow/abstract.tcl,CORNER=fast)
endef
$(foreach folder,$(LEVELS) $(addsuffix _$(ECO),$(LEVELS)) $(addsuffix _$(SKIP),$(LEVELS)) rata_bp_$(GRID) rata_bp_$(RWIN),\
    $(eval $(call views_rules,$(folder))))

# Figures and clock arrivals of every stage
define figures_rule
$(BUILD)/%/reports/$(1)_figures.md5: scripts/clock_report.tcl $$$$(call FINISH_COMMON,$$$$*) $(BUILD)/%/$(1).odb FORCE
	$$(call stamp,scripts/clock_report.tcl $$(call FINISH_COMMON,$$*) $(BUILD)/$$*/$(1).odb)

$(BUILD)/%/reports/$(1)_figures.txt: $(BUILD)/%/reports/$(1)_figures.md5
	$$(call finish_stage,$$*,$(1)_figures,scripts/clock_report.tcl,STAGE=$(1))
endef
$(foreach stage,$(FIGURE_STAGES),$(eval $(call figures_rule,$(stage))))

# Picture of the routed level
PICTURE_INPUTS = flow/picture.tcl $(call FLOW_COMMON,$(1)) $(BUILD)/$(1)/8_final.def

$(BUILD)/%/reports/8_final_picture.md5: $$(call PICTURE_INPUTS,$$*) FORCE
	$(call stamp,$(call PICTURE_INPUTS,$*))

$(BUILD)/%/reports/8_final.png: $(BUILD)/%/reports/8_final_picture.md5
	$(call FLOW_ENV,$*) PICTURE_DEF=$(BUILD)/$*/8_final.def PICTURE=$(BUILD)/$*/reports/8_final_full.png \
	    QT_QPA_PLATFORM=offscreen $(PICTURE_RUN) flow/picture.tcl > $(BUILD)/$*/reports/8_final_picture.log 2>&1
	convert $(BUILD)/$*/reports/8_final_full.png -resize 800x800 -colors 64 $@
	rm -f $(BUILD)/$*/reports/8_final_full.png
