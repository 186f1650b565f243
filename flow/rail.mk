# rmu_rail partition flow

RAIL_BUILD ?= build/rmu_rail
RAIL_RTL ?= rtl/rmu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/rail/*.sv))
RAIL_SDC_FUNC = constraints/rmu_rail.func.sdc
RAIL_SDC_SHIFT = constraints/rmu_rail.shift.sdc

# Cell flavours
# LVT gives the flops and the logic that ABC needs fast, RVT the rest. SLVT is left to timing repair, which keeps it
# far below the 28% ceiling.
RAIL_SYNTH_VT = LVT RVT
RAIL_VT = LVT RVT SLVT
RAIL_CORNER = SS

# Synthesis
# ABC aims at the 1,000 ps period less about 60 ps of clock-to-output, 30 ps of setup, 30 ps of uncertainty,
# 5% derate and some wire.
$(RAIL_BUILD)/%: SYNTH_TOP = rmu_rail
$(RAIL_BUILD)/%: SYNTH_FILES = $(RAIL_RTL)
$(RAIL_BUILD)/%: SYNTH_PARAMS =
$(RAIL_BUILD)/%: SYNTH_LIBS = $(call asap7_libs,SS,$(RAIL_VT))
$(RAIL_BUILD)/%: SYNTH_ABC_LIBS = $(call asap7_libs,SS,$(RAIL_SYNTH_VT))
$(RAIL_BUILD)/%: SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
$(RAIL_BUILD)/%: SYNTH_ABC_DELAY = 800
$(RAIL_BUILD)/%: SYNTH_NETLIST = $(RAIL_BUILD)/1_synth.v
$(RAIL_BUILD)/%: SYNTH_REPORTS = $(RAIL_BUILD)/reports

$(RAIL_BUILD)/stamps/1_synth.stamp: FORCE
	$(call write_stamp,$@,$(SYNTH_FILES) flow/yosys/synth.tcl,$(SYNTH_VARS))

$(RAIL_BUILD)/1_synth.v: $(RAIL_BUILD)/stamps/1_synth.stamp
	$(call run_yosys,flow/yosys/synth.tcl,$(RAIL_BUILD)/logs/1_synth.log,$(SYNTH_VARS))

# Physical stages
# Every stage reads the kit at one corner and the functional constraints.
# M1 carries only cell pins and rails.
RAIL_STAGE_VARS = FLOW_DESIGN FLOW_LEFS FLOW_LIBS FLOW_SDC FLOW_INPUT FLOW_OUTPUT FLOW_REPORTS FLOW_MIN_LAYER FLOW_MAX_LAYER
$(RAIL_BUILD)/%: FLOW_DESIGN = rmu_rail
$(RAIL_BUILD)/%: FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))
$(RAIL_BUILD)/%: FLOW_LIBS = $(call asap7_libs,$(RAIL_CORNER),$(RAIL_VT))
$(RAIL_BUILD)/%: FLOW_SDC = $(RAIL_SDC_FUNC)
$(RAIL_BUILD)/%: FLOW_REPORTS = $(RAIL_BUILD)/reports
$(RAIL_BUILD)/%: FLOW_MIN_LAYER = M2
$(RAIL_BUILD)/%: FLOW_MAX_LAYER = M6
RAIL_TCL_COMMON = flow/common/load.tcl

# Floorplan
# The outline holds 1.25 times the synthesized cell area at 58% utilisation, since scan, the clock tree, repair
# and hold buffers grow the netlist by that much before routing. The height follows the plan's 72 x 98 um tile.
RAIL_FLOORPLAN_VARS = $(RAIL_STAGE_VARS) FLOOR_UTILISATION FLOOR_GROWTH FLOOR_ASPECT FLOOR_MARGIN TAP_DISTANCE
$(RAIL_BUILD)/%: FLOOR_UTILISATION = 58
$(RAIL_BUILD)/%: FLOOR_GROWTH = 1.25
$(RAIL_BUILD)/%: FLOOR_ASPECT = 1.36
$(RAIL_BUILD)/%: FLOOR_MARGIN = 1.08
$(RAIL_BUILD)/%: TAP_DISTANCE = 24

$(RAIL_BUILD)/2_1_floorplan.odb $(RAIL_BUILD)/stamps/2_1_floorplan.stamp: FLOW_INPUT = $(RAIL_BUILD)/1_synth.v
$(RAIL_BUILD)/2_1_floorplan.odb $(RAIL_BUILD)/stamps/2_1_floorplan.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/2_1_floorplan.odb

$(RAIL_BUILD)/stamps/2_1_floorplan.stamp: $(RAIL_BUILD)/1_synth.v FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/rail/floorplan.tcl flow/common/scan_flops.tcl $(RAIL_TCL_COMMON),$(RAIL_FLOORPLAN_VARS))

$(RAIL_BUILD)/2_1_floorplan.odb: $(RAIL_BUILD)/stamps/2_1_floorplan.stamp
	$(call run_openroad,flow/rail/floorplan.tcl,$(RAIL_BUILD)/logs/2_1_floorplan.log,$(RAIL_FLOORPLAN_VARS))

# Pins
$(RAIL_BUILD)/2_2_pins.odb $(RAIL_BUILD)/stamps/2_2_pins.stamp: FLOW_INPUT = $(RAIL_BUILD)/2_1_floorplan.odb
$(RAIL_BUILD)/2_2_pins.odb $(RAIL_BUILD)/stamps/2_2_pins.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/2_2_pins.odb

$(RAIL_BUILD)/stamps/2_2_pins.stamp: $(RAIL_BUILD)/2_1_floorplan.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/rail/pins.tcl $(RAIL_TCL_COMMON),$(RAIL_STAGE_VARS))

$(RAIL_BUILD)/2_2_pins.odb: $(RAIL_BUILD)/stamps/2_2_pins.stamp
	$(call run_openroad,flow/rail/pins.tcl,$(RAIL_BUILD)/logs/2_2_pins.log,$(RAIL_STAGE_VARS))

# Power grid
$(RAIL_BUILD)/2_3_pdn.odb $(RAIL_BUILD)/stamps/2_3_pdn.stamp: FLOW_INPUT = $(RAIL_BUILD)/2_2_pins.odb
$(RAIL_BUILD)/2_3_pdn.odb $(RAIL_BUILD)/stamps/2_3_pdn.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/2_3_pdn.odb

$(RAIL_BUILD)/stamps/2_3_pdn.stamp: $(RAIL_BUILD)/2_2_pins.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/rail/pdn.tcl $(RAIL_TCL_COMMON),$(RAIL_STAGE_VARS))

$(RAIL_BUILD)/2_3_pdn.odb: $(RAIL_BUILD)/stamps/2_3_pdn.stamp
	$(call run_openroad,flow/rail/pdn.tcl,$(RAIL_BUILD)/logs/2_3_pdn.log,$(RAIL_STAGE_VARS))

# Global placement
RAIL_PLACE_VARS = $(RAIL_STAGE_VARS) PLACE_DENSITY
$(RAIL_BUILD)/%: PLACE_DENSITY = 0.62

$(RAIL_BUILD)/3_1_global_place.odb $(RAIL_BUILD)/stamps/3_1_global_place.stamp: FLOW_INPUT = $(RAIL_BUILD)/2_3_pdn.odb
$(RAIL_BUILD)/3_1_global_place.odb $(RAIL_BUILD)/stamps/3_1_global_place.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/3_1_global_place.odb

$(RAIL_BUILD)/stamps/3_1_global_place.stamp: $(RAIL_BUILD)/2_3_pdn.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/global_place.tcl $(RAIL_TCL_COMMON),$(RAIL_PLACE_VARS))

$(RAIL_BUILD)/3_1_global_place.odb: $(RAIL_BUILD)/stamps/3_1_global_place.stamp
	$(call run_openroad,flow/common/global_place.tcl,$(RAIL_BUILD)/logs/3_1_global_place.log,$(RAIL_PLACE_VARS))

# Repair and detailed placement
$(RAIL_BUILD)/3_2_place.odb $(RAIL_BUILD)/stamps/3_2_place.stamp: FLOW_INPUT = $(RAIL_BUILD)/3_1_global_place.odb
$(RAIL_BUILD)/3_2_place.odb $(RAIL_BUILD)/stamps/3_2_place.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/3_2_place.odb

$(RAIL_BUILD)/stamps/3_2_place.stamp: $(RAIL_BUILD)/3_1_global_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/place.tcl flow/common/reports.tcl $(RAIL_TCL_COMMON),$(RAIL_PLACE_VARS))

$(RAIL_BUILD)/3_2_place.odb: $(RAIL_BUILD)/stamps/3_2_place.stamp
	$(call run_openroad,flow/common/place.tcl,$(RAIL_BUILD)/logs/3_2_place.log,$(RAIL_PLACE_VARS))

# Views for the top
# Each corner's timing model is written in a session of its own, so that no corner borrows another's delays.
RAIL_VIEW_VARS = $(RAIL_STAGE_VARS) VIEW_CORNER VIEW_DIR
RAIL_VIEW_CORNERS = SS TT FF
RAIL_VIEWS = $(RAIL_BUILD)/abstract/rmu_rail.lef $(foreach corner,$(RAIL_VIEW_CORNERS),$(RAIL_BUILD)/abstract/rmu_rail_$(corner).lib)
$(RAIL_BUILD)/%: VIEW_DIR = $(RAIL_BUILD)/abstract

$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_INPUT = $(RAIL_BUILD)/3_2_place.odb
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/abstract/rmu_rail_$*.lib
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: VIEW_CORNER = $*
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_LIBS = $(call asap7_libs,$*,$(RAIL_VT))

$(RAIL_BUILD)/stamps/view_%.stamp: $(RAIL_BUILD)/3_2_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/abstract.tcl $(RAIL_TCL_COMMON),$(RAIL_VIEW_VARS))

$(RAIL_BUILD)/abstract/rmu_rail_%.lib: $(RAIL_BUILD)/stamps/view_%.stamp
	$(call run_openroad,flow/common/abstract.tcl,$(RAIL_BUILD)/logs/view_$*.log,$(RAIL_VIEW_VARS))

# Keep the views' stamps, which pattern rules would otherwise delete
.PRECIOUS: $(RAIL_BUILD)/stamps/view_%.stamp

# The LEF abstract comes with the slow view.
$(RAIL_BUILD)/abstract/rmu_rail.lef: $(RAIL_BUILD)/abstract/rmu_rail_SS.lib

# Flow checks
# Each mode's constraints are read on the globally placed design, and the checks stop the run on any miss.
RAIL_CHECK_VARS = $(RAIL_STAGE_VARS) CHECK_MODE CHECK_OPEN_GATES
RAIL_MODES = func shift

$(RAIL_BUILD)/reports/checks_%.txt: FLOW_INPUT = $(RAIL_BUILD)/3_1_global_place.odb
$(RAIL_BUILD)/reports/checks_%.txt: FLOW_OUTPUT = $(RAIL_BUILD)/reports/checks_$*.txt
$(RAIL_BUILD)/reports/checks_%.txt: FLOW_SDC = constraints/rmu_rail.$*.sdc
$(RAIL_BUILD)/reports/checks_%.txt: CHECK_MODE = $*
$(RAIL_BUILD)/reports/checks_%.txt: CHECK_OPEN_GATES = 0
$(RAIL_BUILD)/reports/checks_shift.txt: CHECK_OPEN_GATES = 1

$(RAIL_BUILD)/reports/checks_%.txt: $(RAIL_BUILD)/3_1_global_place.odb constraints/rmu_rail.%.sdc flow/common/checks.tcl FORCE
	$(call run_openroad,flow/common/checks.tcl,$(RAIL_BUILD)/logs/checks_$*.log,$(RAIL_CHECK_VARS))

# Floorplan and scan targets
RAIL_TARGETS = flow/rail/targets.tcl
CHECK_FLOORPLAN_VARS = FLOW_DESIGN FLOW_LEFS FLOW_INPUT CHECK_TARGETS CHECK_SETTINGS

rail-check-floorplan: FLOW_DESIGN = rmu_rail
rail-check-floorplan: FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))
rail-check-floorplan: CHECK_TARGETS = $(RAIL_TARGETS)
rail-check-floorplan: FLOW_INPUT = $(RAIL_BUILD)/3_1_global_place.odb
rail-check-floorplan: CHECK_SETTINGS = utilisation=58 min_layer=M2 max_layer=M6
rail-check-floorplan: $(RAIL_BUILD)/3_1_global_place.odb
	$(call run_openroad,scripts/check_floorplan.tcl,$(RAIL_BUILD)/logs/check_floorplan.log,$(CHECK_FLOORPLAN_VARS))
	@grep -E '^(check|PASS|FAIL)' $(RAIL_BUILD)/logs/check_floorplan.log

# Targets
rail-synth: $(RAIL_BUILD)/1_synth.v
rail-floorplan: $(RAIL_BUILD)/2_3_pdn.odb
rail-place: $(RAIL_BUILD)/3_2_place.odb
rail-abstract: $(RAIL_VIEWS)

ci-rail: $(foreach mode,$(RAIL_MODES),$(RAIL_BUILD)/reports/checks_$(mode).txt) rail-check-floorplan
	@echo "ci-rail: synthesis through global placement passed its checks"

.PHONY: rail-synth rail-floorplan rail-place rail-abstract rail-check-floorplan ci-rail
