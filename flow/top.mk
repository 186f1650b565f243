# rmu_top flow

TOP_BUILD ?= build/rmu_top
TOP_RTL ?= rtl/rmu_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/mem/*.sv)) \
  $(sort $(wildcard rtl/rail/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SDC_FUNC = constraints/rmu_top.func.sdc
TOP_SDC_SHIFT = constraints/rmu_top.shift.sdc
TOP_SRAMS = fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64
TOP_VT = LVT RVT SLVT
TOP_SYNTH_VT = LVT RVT
TOP_CORNER = SS

# Partition views
# The rail flow's abstract and slow timing view are used once they exist. Until then a stub is written from
# the partition's floorplan: its outline and pins, with the port budgets of its constraints as timing arcs.
TOP_RAIL_ABSTRACT = $(wildcard $(RAIL_BUILD)/abstract/rmu_rail.lef $(RAIL_BUILD)/abstract/rmu_rail_$(TOP_CORNER).lib)
ifeq ($(words $(TOP_RAIL_ABSTRACT)),2)
TOP_RAIL_LEF = $(RAIL_BUILD)/abstract/rmu_rail.lef
TOP_RAIL_LIB = $(RAIL_BUILD)/abstract/rmu_rail_$(TOP_CORNER).lib
else
TOP_RAIL_LEF = $(TOP_BUILD)/rail_stub/rmu_rail.lef
TOP_RAIL_LIB = $(TOP_BUILD)/rail_stub/rmu_rail_stub.lib
endif
TOP_RAIL_FLOORPLAN ?= $(RAIL_BUILD)/2_3_pdn.odb

# Synthesis
# The partition is hardened and the SRAMs are macros, so all stay black boxes. ABC aims as for the partition.
$(TOP_BUILD)/%: SYNTH_TOP = rmu_top
$(TOP_BUILD)/%: SYNTH_FILES = $(TOP_RTL)
$(TOP_BUILD)/%: SYNTH_PARAMS =
$(TOP_BUILD)/%: SYNTH_BLACKBOXES = rmu_rail $(TOP_SRAMS)
$(TOP_BUILD)/%: SYNTH_LIBS = $(call asap7_libs,SS,$(TOP_VT))
$(TOP_BUILD)/%: SYNTH_ABC_LIBS = $(call asap7_libs,SS,$(TOP_SYNTH_VT))
$(TOP_BUILD)/%: SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
$(TOP_BUILD)/%: SYNTH_ABC_DELAY = 800
$(TOP_BUILD)/%: SYNTH_NETLIST = $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/%: SYNTH_REPORTS = $(TOP_BUILD)/reports

$(TOP_BUILD)/stamps/1_synth.stamp: FORCE
	$(call write_stamp,$@,$(SYNTH_FILES) flow/yosys/synth.tcl,$(SYNTH_VARS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.stamp
	$(call run_yosys,flow/yosys/synth.tcl,$(TOP_BUILD)/logs/1_synth.log,$(SYNTH_VARS))
	@grep -E 'Number of cells|Chip area' $(TOP_BUILD)/reports/synth_stat.txt | tail -n 2

# Partition stub
TOP_STUB_VARS = FLOW_LEFS FLOW_LIBS FLOW_INPUT STUB_DIR
$(TOP_BUILD)/rail_stub/%: FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))
$(TOP_BUILD)/rail_stub/%: FLOW_LIBS =
$(TOP_BUILD)/rail_stub/%: FLOW_INPUT = $(TOP_RAIL_FLOORPLAN)
$(TOP_BUILD)/rail_stub/%: STUB_DIR = $(TOP_BUILD)/rail_stub

$(TOP_BUILD)/rail_stub/rmu_rail_stub.lib: $(TOP_RAIL_FLOORPLAN) flow/top/rail_stub.tcl
	$(call run_openroad,flow/top/rail_stub.tcl,$(TOP_BUILD)/logs/rail_stub.log,$(TOP_STUB_VARS))

$(TOP_BUILD)/rail_stub/rmu_rail.lef: $(TOP_BUILD)/rail_stub/rmu_rail_stub.lib

# Physical stages
# Every stage reads the kit at the slow corner, the SRAMs and the partition views, and the functional constraints.
# The top routes on M2 to M7.
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_STAGE_VARS = FLOW_DESIGN FLOW_LEFS FLOW_LIBS FLOW_SDC FLOW_INPUT FLOW_OUTPUT FLOW_REPORTS FLOW_MIN_LAYER FLOW_MAX_LAYER
TOP_VIEWS = $(TOP_RAIL_LEF) $(TOP_RAIL_LIB)
$(TOP_BUILD)/%: FLOW_DESIGN = rmu_top
$(TOP_BUILD)/%: FLOW_LEFS = $(call asap7_lefs,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LEF_DIR)/$(sram).lef) $(TOP_RAIL_LEF)
$(TOP_BUILD)/%: FLOW_LIBS = $(call asap7_libs,$(TOP_CORNER),$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB)
$(TOP_BUILD)/%: FLOW_SDC = $(TOP_SDC_FUNC)
$(TOP_BUILD)/%: FLOW_REPORTS = $(TOP_BUILD)/reports
$(TOP_BUILD)/%: FLOW_MIN_LAYER = M2
$(TOP_BUILD)/%: FLOW_MAX_LAYER = M7
TOP_TCL_COMMON = flow/common/load.tcl

# Floorplan
# The core is sized from the partitions' outlines, the SRAMs, 1.25 times the top's synthesized cell area and one
# hold buffer per SRAM input, at 52% utilisation.
TOP_FLOORPLAN_VARS = $(TOP_STAGE_VARS) TOP_PARTITION TOP_BANK_RAM TOP_WAY_RAM TOP_EPOCH_RAM TOP_UTILISATION TOP_GROWTH \
  TOP_HOLD_BUFFER TOP_CHANNEL TOP_STRIP TOP_EAST TOP_MARGIN TOP_MIN_ROW_WIDTH \
  TOP_MACRO_HALO TOP_TAP_CELL TAP_DISTANCE
$(TOP_BUILD)/%: TOP_PARTITION = rmu_rail
$(TOP_BUILD)/%: TOP_BANK_RAM = fakeregfile_128x64
$(TOP_BUILD)/%: TOP_WAY_RAM = fakeram_256x64
$(TOP_BUILD)/%: TOP_EPOCH_RAM = fakeregfile_64x64
$(TOP_BUILD)/%: TOP_UTILISATION = 52
$(TOP_BUILD)/%: TOP_GROWTH = 1.25
$(TOP_BUILD)/%: TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_R
$(TOP_BUILD)/%: TOP_CHANNEL = 8
$(TOP_BUILD)/%: TOP_STRIP = 10
$(TOP_BUILD)/%: TOP_EAST = 60
$(TOP_BUILD)/%: TOP_MARGIN = 1.08
$(TOP_BUILD)/%: TOP_MIN_ROW_WIDTH = 14
$(TOP_BUILD)/%: TOP_MACRO_HALO = 2
$(TOP_BUILD)/%: TOP_TAP_CELL = TAPCELL_ASAP7_75t_R
$(TOP_BUILD)/%: TAP_DISTANCE = 24

$(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/stamps/2_1_floorplan.stamp: FLOW_INPUT = $(TOP_NETLIST)
$(TOP_BUILD)/2_1_floorplan.odb $(TOP_BUILD)/stamps/2_1_floorplan.stamp: FLOW_OUTPUT = $(TOP_BUILD)/2_1_floorplan.odb

$(TOP_BUILD)/stamps/2_1_floorplan.stamp: $(TOP_NETLIST) $(TOP_VIEWS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(TOP_VIEWS) flow/top/floorplan.tcl flow/common/scan_flops.tcl $(TOP_TCL_COMMON),$(TOP_FLOORPLAN_VARS))

$(TOP_BUILD)/2_1_floorplan.odb: $(TOP_BUILD)/stamps/2_1_floorplan.stamp
	$(call run_openroad,flow/top/floorplan.tcl,$(TOP_BUILD)/logs/2_1_floorplan.log,$(TOP_FLOORPLAN_VARS))
	@cat $(TOP_BUILD)/reports/floorplan.txt

# Pins
# Every pin is on the south edge in the order of the top's port list, each rail's group under its partition.
TOP_PINS_VARS = $(TOP_STAGE_VARS) TOP_PARTITION TOP_PORT_LIST TOP_PIN_LAYER TOP_PIN_PITCH
$(TOP_BUILD)/%: TOP_PORT_LIST = rtl/top/rmu_top.sv
$(TOP_BUILD)/%: TOP_PIN_LAYER = M5
$(TOP_BUILD)/%: TOP_PIN_PITCH = 3

$(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/stamps/2_2_pins.stamp: FLOW_INPUT = $(TOP_BUILD)/2_1_floorplan.odb
$(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/stamps/2_2_pins.stamp: FLOW_OUTPUT = $(TOP_BUILD)/2_2_pins.odb

$(TOP_BUILD)/stamps/2_2_pins.stamp: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(TOP_PORT_LIST) flow/top/pins.tcl $(TOP_TCL_COMMON),$(TOP_PINS_VARS))

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/stamps/2_2_pins.stamp
	$(call run_openroad,flow/top/pins.tcl,$(TOP_BUILD)/logs/2_2_pins.log,$(TOP_PINS_VARS))

# Power grid
# VDD and VSS bumps each stand on their own 40 um grid, offset by half a pitch. The source points under them are
# written for the sign-off configuration's power.sources.
TOP_PDN_VARS = $(TOP_STAGE_VARS) TOP_PARTITION TOP_BUMP_PITCH TOP_SOURCES
$(TOP_BUILD)/%: TOP_BUMP_PITCH = 40
$(TOP_BUILD)/%: TOP_SOURCES = $(TOP_BUILD)/power_sources.toml

$(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/stamps/2_3_pdn.stamp: FLOW_INPUT = $(TOP_BUILD)/2_2_pins.odb
$(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/stamps/2_3_pdn.stamp: FLOW_OUTPUT = $(TOP_BUILD)/2_3_pdn.odb

$(TOP_BUILD)/stamps/2_3_pdn.stamp: $(TOP_BUILD)/2_2_pins.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/pdn.tcl $(TOP_TCL_COMMON),$(TOP_PDN_VARS))

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/stamps/2_3_pdn.stamp
	$(call run_openroad,flow/top/pdn.tcl,$(TOP_BUILD)/logs/2_3_pdn.log,$(TOP_PDN_VARS))

# Global placement
TOP_PLACE_VARS = $(TOP_STAGE_VARS) PLACE_DENSITY
$(TOP_BUILD)/%: PLACE_DENSITY = 0.60

$(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/stamps/3_1_global_place.stamp: FLOW_INPUT = $(TOP_BUILD)/2_3_pdn.odb
$(TOP_BUILD)/3_1_global_place.odb $(TOP_BUILD)/stamps/3_1_global_place.stamp: FLOW_OUTPUT = $(TOP_BUILD)/3_1_global_place.odb

$(TOP_BUILD)/stamps/3_1_global_place.stamp: $(TOP_BUILD)/2_3_pdn.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/top/global_place.tcl $(TOP_TCL_COMMON),$(TOP_PLACE_VARS))

$(TOP_BUILD)/3_1_global_place.odb: $(TOP_BUILD)/stamps/3_1_global_place.stamp
	$(call run_openroad,flow/top/global_place.tcl,$(TOP_BUILD)/logs/3_1_global_place.log,$(TOP_PLACE_VARS))

# Repair, detailed placement, timing and a global route of the crossbar band
$(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/stamps/3_2_place.stamp: FLOW_INPUT = $(TOP_BUILD)/3_1_global_place.odb
$(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/stamps/3_2_place.stamp: FLOW_OUTPUT = $(TOP_BUILD)/3_2_place.odb

$(TOP_BUILD)/stamps/3_2_place.stamp: $(TOP_BUILD)/3_1_global_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/top/place.tcl flow/common/reports.tcl $(TOP_TCL_COMMON),$(TOP_PLACE_VARS))

$(TOP_BUILD)/3_2_place.odb: $(TOP_BUILD)/stamps/3_2_place.stamp
	$(call run_openroad,flow/top/place.tcl,$(TOP_BUILD)/logs/3_2_place.log,$(TOP_PLACE_VARS))

# Layout picture of the placed top
TOP_PICTURE_VARS = FLOW_LEFS PICTURE_DEF PICTURE_PNG PICTURE_PARTITION PICTURE_WIDTH
$(TOP_BUILD)/rmu_top_placed.png: PICTURE_DEF = $(TOP_BUILD)/3_2_place.def
$(TOP_BUILD)/rmu_top_placed.png: PICTURE_PNG = $(TOP_BUILD)/rmu_top_placed.png
$(TOP_BUILD)/rmu_top_placed.png: PICTURE_PARTITION = rmu_rail
$(TOP_BUILD)/rmu_top_placed.png: PICTURE_WIDTH = 1400

$(TOP_BUILD)/rmu_top_placed.png: $(TOP_BUILD)/3_2_place.odb flow/top/picture.py
	@echo "klayout picture.py > $@"
	@env $(call stage_env,$(TOP_PICTURE_VARS)) klayout -zz -r flow/top/picture.py > $(TOP_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/picture.log; exit 1; }

# Targets
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/rmu_top_placed.png

.PHONY: top-synth top-floorplan top-place
