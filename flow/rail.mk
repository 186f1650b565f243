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
# The outline is the one fixed at RTL freeze: 1.30 times the synthesized cell area of then (1,946.6 um2) at 58%
# utilisation, since scan, port buffers, the clock trees, repair and hold buffers grow the netlist by that much
# before routing, at the aspect of the plan's 72 x 98 um tile, snapped to whole sites and an even number of rows.
# A later RTL change fills it further rather than moving the outline, which the top's floorplan and the
# specification's die area of at most 4,670 um2 are built on.
RAIL_FLOORPLAN_VARS = $(RAIL_STAGE_VARS) FLOOR_CORE_WIDTH FLOOR_CORE_HEIGHT FLOOR_MARGIN TAP_DISTANCE
$(RAIL_BUILD)/%: FLOOR_CORE_WIDTH = 56.646
$(RAIL_BUILD)/%: FLOOR_CORE_HEIGHT = 77.220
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
# Each cell keeps one free site a side, because rows of abutting scan flops left the detailed router 5,600 spacing
# faults and shorts on M2 and M3 after its first pass with M2 at a 0.5 adjustment.
RAIL_PLACE_VARS = $(RAIL_STAGE_VARS) PLACE_DENSITY PLACE_PADDING
$(RAIL_BUILD)/%: PLACE_DENSITY = 0.62
$(RAIL_BUILD)/%: PLACE_PADDING = 1

$(RAIL_BUILD)/3_1_global_place.odb $(RAIL_BUILD)/stamps/3_1_global_place.stamp: FLOW_INPUT = $(RAIL_BUILD)/2_3_pdn.odb
$(RAIL_BUILD)/3_1_global_place.odb $(RAIL_BUILD)/stamps/3_1_global_place.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/3_1_global_place.odb

$(RAIL_BUILD)/stamps/3_1_global_place.stamp: $(RAIL_BUILD)/2_3_pdn.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/global_place.tcl flow/common/port_registers.tcl \
	  $(RAIL_TCL_COMMON),$(RAIL_PLACE_VARS))

$(RAIL_BUILD)/3_1_global_place.odb: $(RAIL_BUILD)/stamps/3_1_global_place.stamp
	$(call run_openroad,flow/common/global_place.tcl,$(RAIL_BUILD)/logs/3_1_global_place.log,$(RAIL_PLACE_VARS))

# Repair and detailed placement
$(RAIL_BUILD)/3_2_place.odb $(RAIL_BUILD)/stamps/3_2_place.stamp: FLOW_INPUT = $(RAIL_BUILD)/3_1_global_place.odb
$(RAIL_BUILD)/3_2_place.odb $(RAIL_BUILD)/stamps/3_2_place.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/3_2_place.odb

$(RAIL_BUILD)/stamps/3_2_place.stamp: $(RAIL_BUILD)/3_1_global_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/place.tcl flow/common/reports.tcl $(RAIL_TCL_COMMON),$(RAIL_PLACE_VARS))

$(RAIL_BUILD)/3_2_place.odb: $(RAIL_BUILD)/stamps/3_2_place.stamp
	$(call run_openroad,flow/common/place.tcl,$(RAIL_BUILD)/logs/3_2_place.log,$(RAIL_PLACE_VARS))

# Scan chains
# Chain 0 takes the rx_clk registers and chain 1 the core_clk ones, so no chain changes clock.
RAIL_SCAN_VARS = $(RAIL_STAGE_VARS) PLACE_PADDING SCAN_CHAINS SCAN_SYNC_FIRST SCAN_STRIP_UM SCAN_NETLIST
$(RAIL_BUILD)/%: SCAN_CHAINS = 0 rx_clk 1 core_clk
$(RAIL_BUILD)/%: SCAN_SYNC_FIRST = *_sync.meta*
$(RAIL_BUILD)/%: SCAN_STRIP_UM = 4
$(RAIL_BUILD)/%: SCAN_NETLIST = $(RAIL_BUILD)/3_3_scan.v

$(RAIL_BUILD)/3_3_scan.odb $(RAIL_BUILD)/stamps/3_3_scan.stamp: FLOW_INPUT = $(RAIL_BUILD)/3_2_place.odb
$(RAIL_BUILD)/3_3_scan.odb $(RAIL_BUILD)/stamps/3_3_scan.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/3_3_scan.odb

$(RAIL_BUILD)/stamps/3_3_scan.stamp: $(RAIL_BUILD)/3_2_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/scan_stitch.tcl flow/common/scan_order.tcl $(RAIL_TCL_COMMON),\
	  $(RAIL_SCAN_VARS))

$(RAIL_BUILD)/3_3_scan.odb: $(RAIL_BUILD)/stamps/3_3_scan.stamp
	$(call run_openroad,flow/common/scan_stitch.tcl,$(RAIL_BUILD)/logs/3_3_scan.log,$(RAIL_SCAN_VARS))

# Stages after the tree
# Repair and reports see the slow and the fast corner together.
RAIL_CORNER_VARS = $(RAIL_STAGE_VARS) FLOW_CORNERS FLOW_LIBS_SS FLOW_LIBS_FF
$(RAIL_BUILD)/%: FLOW_CORNERS = SS FF
$(RAIL_BUILD)/%: FLOW_LIBS_SS = $(call asap7_libs,SS,$(RAIL_VT))
$(RAIL_BUILD)/%: FLOW_LIBS_FF = $(call asap7_libs,FF,$(RAIL_VT))

# Clock trees
# The core_clk sinks are planned about 300 ps below the partition pin, and rx_clk is matched to it, so a tree
# that comes out faster is lengthened at its root. Hold is repaired with 4 ps in hand, about what flat timing of a
# block loses. Each 10 ps of margin costs some 3,000 hold buffers on the scan links, which would take the outline
# past 58%.
RAIL_CTS_VARS = $(RAIL_CORNER_VARS) PLACE_PADDING SCAN_CHAINS SCAN_SYNC_FIRST SCAN_STRIP_UM CTS_BUFFERS CTS_ROOT_BUFFER \
  CTS_CLOCK_LAYER CTS_CORE_LATENCY CTS_RX_LATENCY CTS_DELAY_BUFFER \
  REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER
$(RAIL_BUILD)/%: CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(RAIL_BUILD)/%: CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
$(RAIL_BUILD)/%: CTS_CLOCK_LAYER = M5
$(RAIL_BUILD)/%: CTS_CORE_LATENCY = 300
$(RAIL_BUILD)/%: CTS_RX_LATENCY = 300
$(RAIL_BUILD)/%: CTS_DELAY_BUFFER = BUFx4_ASAP7_75t_L
$(RAIL_BUILD)/%: REPAIR_SETUP_MARGIN = 10
$(RAIL_BUILD)/%: REPAIR_HOLD_MARGIN = 4
$(RAIL_BUILD)/%: HOLD_BUFFER = BUFx2_ASAP7_75t_R

$(RAIL_BUILD)/4_1_cts.odb $(RAIL_BUILD)/stamps/4_1_cts.stamp: FLOW_INPUT = $(RAIL_BUILD)/3_3_scan.odb
$(RAIL_BUILD)/4_1_cts.odb $(RAIL_BUILD)/stamps/4_1_cts.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/4_1_cts.odb

$(RAIL_BUILD)/stamps/4_1_cts.stamp: $(RAIL_BUILD)/3_3_scan.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/rail/cts.tcl flow/common/scan_order.tcl flow/common/hold_mend.tcl \
	  flow/common/reports.tcl \
	  $(RAIL_TCL_COMMON),$(RAIL_CTS_VARS))

$(RAIL_BUILD)/4_1_cts.odb: $(RAIL_BUILD)/stamps/4_1_cts.stamp
	$(call run_openroad,flow/rail/cts.tcl,$(RAIL_BUILD)/logs/4_1_cts.log,$(RAIL_CTS_VARS))

# Global route
RAIL_GRT_VARS = $(RAIL_CORNER_VARS) PLACE_PADDING CTS_CLOCK_LAYER REPAIR_SETUP_MARGIN REPAIR_HOLD_MARGIN HOLD_BUFFER ROUTE_ADJUSTMENT \
  ROUTE_HOLD_MARGIN
# Hold is repaired at global route with 10 ps in hand: rail-05, repaired with 4, missed hold by 0.6 ps at the fast
# corner after extraction, and flat timing reads a block's hold a few ps worse than the block alone.
$(RAIL_BUILD)/%: ROUTE_HOLD_MARGIN = 10
# M2 carries the cell rails and most pin access, and at 0.25 the detailed router was left with 4,700 shorts and
# spacing faults there and on M3 after two passes, while M5 and M6 stayed almost empty. Upper layers give less.
$(RAIL_BUILD)/%: ROUTE_ADJUSTMENT = M2 0.5 M3 0.35 M4 0.2 M5 0.1 M6 0.1

$(RAIL_BUILD)/5_1_grt.odb $(RAIL_BUILD)/stamps/5_1_grt.stamp: FLOW_INPUT = $(RAIL_BUILD)/4_1_cts.odb
$(RAIL_BUILD)/5_1_grt.odb $(RAIL_BUILD)/stamps/5_1_grt.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/5_1_grt.odb

$(RAIL_BUILD)/stamps/5_1_grt.stamp: $(RAIL_BUILD)/4_1_cts.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/global_route.tcl flow/common/hold_mend.tcl \
	  flow/common/reports.tcl $(RAIL_TCL_COMMON),$(RAIL_GRT_VARS))

$(RAIL_BUILD)/5_1_grt.odb: $(RAIL_BUILD)/stamps/5_1_grt.stamp
	$(call run_openroad,flow/common/global_route.tcl,$(RAIL_BUILD)/logs/5_1_grt.log,$(RAIL_GRT_VARS))

# Hold in scan shift
# Shift runs at 10 ns, so hold is repaired with 15 ps in hand at no cost in setup: rail-05, repaired with 4, missed
# by 5.8 ps at the slow corner after extraction.
RAIL_HOLD_SHIFT_VARS = $(RAIL_CORNER_VARS) PLACE_PADDING CTS_CLOCK_LAYER SHIFT_HOLD_MARGIN HOLD_SDC
$(RAIL_BUILD)/%: HOLD_SDC = $(RAIL_SDC_SHIFT)
$(RAIL_BUILD)/%: SHIFT_HOLD_MARGIN = 15

$(RAIL_BUILD)/5_2_hold_shift.odb $(RAIL_BUILD)/stamps/5_2_hold_shift.stamp: FLOW_INPUT = $(RAIL_BUILD)/5_1_grt.odb
$(RAIL_BUILD)/5_2_hold_shift.odb $(RAIL_BUILD)/stamps/5_2_hold_shift.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/5_2_hold_shift.odb

$(RAIL_BUILD)/stamps/5_2_hold_shift.stamp: $(RAIL_BUILD)/5_1_grt.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(HOLD_SDC) flow/common/hold_shift.tcl flow/common/reports.tcl $(RAIL_TCL_COMMON),\
	  $(RAIL_HOLD_SHIFT_VARS))

$(RAIL_BUILD)/5_2_hold_shift.odb: $(RAIL_BUILD)/stamps/5_2_hold_shift.stamp
	$(call run_openroad,flow/common/hold_shift.tcl,$(RAIL_BUILD)/logs/5_2_hold_shift.log,$(RAIL_HOLD_SHIFT_VARS))

# Detailed route
RAIL_ROUTE_VARS = $(RAIL_STAGE_VARS)

$(RAIL_BUILD)/5_3_route.odb $(RAIL_BUILD)/stamps/5_3_route.stamp: FLOW_INPUT = $(RAIL_BUILD)/5_2_hold_shift.odb
$(RAIL_BUILD)/5_3_route.odb $(RAIL_BUILD)/stamps/5_3_route.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/5_3_route.odb

$(RAIL_BUILD)/stamps/5_3_route.stamp: $(RAIL_BUILD)/5_2_hold_shift.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/common/detail_route.tcl $(RAIL_TCL_COMMON),$(RAIL_ROUTE_VARS))

# Detailed routing runs on eight threads, and always on eight, since its result depends on the count.
$(RAIL_BUILD)/5_3_route.odb: private override NUM_THREADS = 8
$(RAIL_BUILD)/5_3_route.odb: $(RAIL_BUILD)/stamps/5_3_route.stamp
	$(call run_openroad,flow/common/detail_route.tcl,$(RAIL_BUILD)/logs/5_3_route.log,$(RAIL_ROUTE_VARS))

# Hold ECO
# rail-06 routed with every hold repair met at global route, yet extraction left the placement FIFO's Gray read
# pointer 4.6 ps short of hold into its synchroniser in shift, where scan_clk drives both trees. The ECO times
# shift on the extracted parasitics and buffers each register input that misses, and the router lays the
# signal wires again. Only misses are buffered, since functional setup is timed in the other mode. The miss was
# at the synchroniser flop's D input, which sign-off times in shift through the scan flop's unconditional hold
# arc and the flow's timer drops while scan_en is held at 1, so the ECO leaves scan_en free.
RAIL_ECO_VARS = $(RAIL_CORNER_VARS) FINAL_RCX_RULES HOLD_BUFFER ECO_SDC ECO_SPEF ECO_HOLD_MARGIN ECO_SETUP_ROOM \
  ECO_FREE_PORTS
$(RAIL_BUILD)/%: ECO_FREE_PORTS = scan_en
$(RAIL_BUILD)/%: ECO_SDC = $(RAIL_SDC_SHIFT)
$(RAIL_BUILD)/%: ECO_SPEF = $(RAIL_BUILD)/5_4_eco_input.spef
$(RAIL_BUILD)/%: ECO_HOLD_MARGIN = 0
$(RAIL_BUILD)/%: ECO_SETUP_ROOM = 60

$(RAIL_BUILD)/5_4_eco.odb $(RAIL_BUILD)/stamps/5_4_eco.stamp: FLOW_INPUT = $(RAIL_BUILD)/5_3_route.odb
$(RAIL_BUILD)/5_4_eco.odb $(RAIL_BUILD)/stamps/5_4_eco.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/5_4_eco.odb

$(RAIL_BUILD)/stamps/5_4_eco.stamp: $(RAIL_BUILD)/5_3_route.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_SDC) flow/common/hold_eco.tcl flow/common/reports.tcl $(RAIL_TCL_COMMON),$(RAIL_ECO_VARS))

$(RAIL_BUILD)/5_4_eco.odb: private override NUM_THREADS = 8
$(RAIL_BUILD)/5_4_eco.odb: $(RAIL_BUILD)/stamps/5_4_eco.stamp
	$(call run_openroad,flow/common/hold_eco.tcl,$(RAIL_BUILD)/logs/5_4_eco.log,$(RAIL_ECO_VARS))
	@grep '^eco:' $(RAIL_BUILD)/logs/5_4_eco.log

# Fill
# Plain fill only: decap cells placed after routing can break spacing to the wires above them.
RAIL_FILL_VARS = $(RAIL_STAGE_VARS) FILL_CELLS
$(RAIL_BUILD)/%: FILL_CELLS = $(foreach vt,$(call vt_suffix,$(RAIL_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(RAIL_BUILD)/5_5_fill.odb $(RAIL_BUILD)/stamps/5_5_fill.stamp: FLOW_INPUT = $(RAIL_BUILD)/5_4_eco.odb
$(RAIL_BUILD)/5_5_fill.odb $(RAIL_BUILD)/stamps/5_5_fill.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/5_5_fill.odb

$(RAIL_BUILD)/stamps/5_5_fill.stamp: $(RAIL_BUILD)/5_4_eco.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/common/fill.tcl $(RAIL_TCL_COMMON),$(RAIL_FILL_VARS))

$(RAIL_BUILD)/5_5_fill.odb: $(RAIL_BUILD)/stamps/5_5_fill.stamp
	$(call run_openroad,flow/common/fill.tcl,$(RAIL_BUILD)/logs/5_5_fill.log,$(RAIL_FILL_VARS))

# Extraction and final reports
# The kit has one set of extraction rules, so both corners read the same SPEF.
RAIL_FINAL_VARS = $(RAIL_CORNER_VARS) FINAL_RCX_RULES FINAL_SPEF FINAL_DEF FINAL_NETLIST
$(RAIL_BUILD)/%: FINAL_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(RAIL_BUILD)/%: FINAL_SPEF = $(RAIL_BUILD)/6_final.spef
$(RAIL_BUILD)/%: FINAL_DEF = $(RAIL_BUILD)/6_final.def
$(RAIL_BUILD)/%: FINAL_NETLIST = $(RAIL_BUILD)/6_final.v

$(RAIL_BUILD)/6_final.odb $(RAIL_BUILD)/stamps/6_final.stamp: FLOW_INPUT = $(RAIL_BUILD)/5_5_fill.odb
$(RAIL_BUILD)/6_final.odb $(RAIL_BUILD)/stamps/6_final.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/6_final.odb

$(RAIL_BUILD)/stamps/6_final.stamp: $(RAIL_BUILD)/5_5_fill.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/common/final.tcl flow/common/reports.tcl $(RAIL_TCL_COMMON),$(RAIL_FINAL_VARS))

$(RAIL_BUILD)/6_final.odb: $(RAIL_BUILD)/stamps/6_final.stamp
	$(call run_openroad,flow/common/final.tcl,$(RAIL_BUILD)/logs/6_final.log,$(RAIL_FINAL_VARS))

$(RAIL_BUILD)/6_final.def $(RAIL_BUILD)/6_final.spef $(RAIL_BUILD)/6_final.v: $(RAIL_BUILD)/6_final.odb

# GDS
# KLayout reads the technology file with the kit's LEFs named in full, because the file's own paths count from
# the DEF's folder. Cells stay instances of the kit's GDS.
RAIL_GDS_FILES = $(foreach vt,$(RAIL_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)

$(RAIL_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt
	@mkdir -p $(dir $@)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(call asap7_lefs,$(RAIL_VT)),<lef-files>$(lef)</lef-files>)|' $< > $@

$(RAIL_BUILD)/stamps/6_final_gds.stamp: $(RAIL_BUILD)/6_final.odb $(RAIL_BUILD)/klayout.lyt FORCE
	$(call write_stamp,$@,$(RAIL_BUILD)/6_final.def $(RAIL_BUILD)/klayout.lyt $(RAIL_GDS_FILES),RAIL_GDS_FILES)

$(RAIL_BUILD)/6_final.gds: $(RAIL_BUILD)/stamps/6_final_gds.stamp
	@echo "klayout def2stream.py > $(RAIL_BUILD)/logs/6_final_gds.log"
	@start=$$SECONDS; klayout -zz -rd design_name=rmu_rail -rd in_def=$(RAIL_BUILD)/6_final.def \
	  -rd in_files="$(RAIL_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(RAIL_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(RAIL_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(RAIL_BUILD)/logs/6_final_gds.log; echo "FAILED: GDS, see $(RAIL_BUILD)/logs/6_final_gds.log"; exit 1; }; \
	  echo "  done in $$((SECONDS - start)) s"

# Views for the top
# Each corner's timing model is written in a session of its own, so that no corner borrows another's delays. They
# come from the routed partition, its extracted parasitics and its built clock trees.
RAIL_VIEW_VARS = $(RAIL_STAGE_VARS) VIEW_CORNER VIEW_DIR VIEW_SPEF
RAIL_VIEW_CORNERS = SS TT FF
RAIL_VIEWS = $(RAIL_BUILD)/abstract/rmu_rail.lef $(foreach corner,$(RAIL_VIEW_CORNERS),$(RAIL_BUILD)/abstract/rmu_rail_$(corner).lib)
$(RAIL_BUILD)/%: VIEW_DIR = $(RAIL_BUILD)/abstract

$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_INPUT = $(RAIL_BUILD)/6_final.odb
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_OUTPUT = $(RAIL_BUILD)/abstract/rmu_rail_$*.lib
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: VIEW_CORNER = $*
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: VIEW_SPEF = $(RAIL_BUILD)/6_final.spef
$(RAIL_BUILD)/abstract/rmu_rail_%.lib $(RAIL_BUILD)/stamps/view_%.stamp: FLOW_LIBS = $(call asap7_libs,$*,$(RAIL_VT))

$(RAIL_BUILD)/stamps/view_%.stamp: $(RAIL_BUILD)/6_final.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(VIEW_SPEF) $(FLOW_SDC) flow/common/abstract.tcl $(RAIL_TCL_COMMON),$(RAIL_VIEW_VARS))

$(RAIL_BUILD)/abstract/rmu_rail_%.lib: $(RAIL_BUILD)/stamps/view_%.stamp
	$(call run_openroad,flow/common/abstract.tcl,$(RAIL_BUILD)/logs/view_$*.log,$(RAIL_VIEW_VARS))

# Keep the views' stamps, which pattern rules would otherwise delete
.PRECIOUS: $(RAIL_BUILD)/stamps/view_%.stamp

# The LEF abstract comes with the slow view.
$(RAIL_BUILD)/abstract/rmu_rail.lef: $(RAIL_BUILD)/abstract/rmu_rail_SS.lib

# Early views
# Timing models of the globally routed partition, with its built trees and the global route's parasitics, so that
# the top can be placed and its trunk built while the partition is detail-routed. Their outline and pins are those
# of the top's stub (the partition's floorplan, blocked on M1 to M6). Sign-off never reads them.
RAIL_EARLY_VIEWS = $(foreach corner,SS FF,$(RAIL_BUILD)/early_views/rmu_rail_$(corner).lib)
RAIL_EARLY_VIEW_VARS = $(RAIL_VIEW_VARS) VIEW_GLOBAL_ROUTE VIEW_LEF
$(RAIL_BUILD)/early_views/%: private FLOW_INPUT = $(RAIL_BUILD)/5_2_hold_shift.odb
$(RAIL_BUILD)/early_views/%: private VIEW_DIR = $(RAIL_BUILD)/early_views
$(RAIL_BUILD)/early_views/%: private VIEW_SPEF =
$(RAIL_BUILD)/early_views/%: private VIEW_GLOBAL_ROUTE = 1
$(RAIL_BUILD)/early_views/%: private VIEW_LEF = 0
$(RAIL_BUILD)/early_views/rmu_rail_%.lib: private FLOW_OUTPUT = $(RAIL_BUILD)/early_views/rmu_rail_$*.lib
$(RAIL_BUILD)/early_views/rmu_rail_%.lib: private VIEW_CORNER = $*
$(RAIL_BUILD)/early_views/rmu_rail_%.lib: private FLOW_LIBS = $(call asap7_libs,$*,$(RAIL_VT))

$(RAIL_BUILD)/early_views/rmu_rail_%.lib: $(RAIL_BUILD)/5_2_hold_shift.odb $(RAIL_SDC_FUNC) flow/common/abstract.tcl
	$(call run_openroad,flow/common/abstract.tcl,$(RAIL_BUILD)/logs/early_view_$*.log,$(RAIL_EARLY_VIEW_VARS))

rail-early-views: $(RAIL_EARLY_VIEWS)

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
rail-scan: $(RAIL_BUILD)/3_3_scan.odb
rail-cts: $(RAIL_BUILD)/4_1_cts.odb
rail-route: $(RAIL_BUILD)/6_final.odb
rail-gds: $(RAIL_BUILD)/6_final.gds
rail-abstract: $(RAIL_VIEWS)
rail-final: rail-gds rail-abstract

ci-rail: $(foreach mode,$(RAIL_MODES),$(RAIL_BUILD)/reports/checks_$(mode).txt) rail-check-floorplan
	@echo "ci-rail: synthesis through global placement passed its checks"

.PHONY: rail-early-views rail-synth rail-floorplan rail-place rail-scan rail-cts rail-route rail-gds rail-abstract rail-final \
  rail-check-floorplan ci-rail

# Scan shift simulation
# The cells are modelled from the kit's Liberty at TT, whose flops update like registers of the RTL, so a clock
# tree without delays cannot race them.
RAIL_SIM = $(RAIL_BUILD)/sim
RAIL_SCAN_TEST_NETLIST ?= $(RAIL_BUILD)/6_final.v

$(RAIL_SIM)/cells.v: $(call asap7_libs,TT,$(RAIL_VT))
	@mkdir -p $(dir $@)
	@echo "yosys cell models > $@"
	@$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@" > $(RAIL_SIM)/cells.log 2>&1

rail-scan-test: $(RAIL_SCAN_TEST_NETLIST) $(RAIL_SIM)/cells.v
	scripts/scan/shift.sh rmu_rail_scan_tb 0 $(RAIL_SCAN_TEST_NETLIST) $(RAIL_BUILD)/reports/scan_chains.txt $(RAIL_SIM)/cells.v $(RAIL_SIM)/shift

# The check must fail on a chain with a broken link
rail-scan-selftest: $(RAIL_BUILD)/3_3_scan.odb $(RAIL_SIM)/cells.v
	@mkdir -p $(RAIL_SIM)/broken
	@env $(call stage_env,FLOW_LIBS FLOW_INPUT) SCAN_DAMAGED=$(RAIL_SIM)/broken/broken.v SCAN_CHAIN=1 \
	  $(OPENROAD) -no_init -no_splash -exit tests/cases/scan_shift/broken_link.tcl > $(RAIL_SIM)/broken/damage.log 2>&1 \
	  || { tail -n 20 $(RAIL_SIM)/broken/damage.log; exit 1; }
	@grep '^damage' $(RAIL_SIM)/broken/damage.log
	@if scripts/scan/shift.sh rmu_rail_scan_tb 0 $(RAIL_SIM)/broken/broken.v $(RAIL_BUILD)/reports/scan_chains.txt $(RAIL_SIM)/cells.v \
	    $(RAIL_SIM)/broken > $(RAIL_SIM)/broken/shift.out 2>&1; then \
	  echo "rail-scan-selftest: the broken chain passed"; exit 1; \
	else \
	  grep -E '^(chain|FAIL)' $(RAIL_SIM)/broken/shift.out | head -n 4; echo "rail-scan-selftest: broken chain caught"; \
	fi

rail-scan-selftest: FLOW_INPUT = $(RAIL_BUILD)/3_3_scan.odb
rail-scan-selftest: FLOW_LIBS = $(call asap7_libs,SS,$(RAIL_VT))

.PHONY: rail-scan-test rail-scan-selftest

# Layout picture of the routed partition
RAIL_PICTURE_VARS = FLOW_LEFS PICTURE_DEF PICTURE_PNG PICTURE_PARTITION PICTURE_WIDTH PICTURE_WIRES
$(RAIL_BUILD)/rmu_rail_routed.png: FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))
$(RAIL_BUILD)/rmu_rail_routed.png: PICTURE_DEF = $(RAIL_BUILD)/6_final.def
$(RAIL_BUILD)/rmu_rail_routed.png: PICTURE_PNG = $(RAIL_BUILD)/rmu_rail_routed.png
$(RAIL_BUILD)/rmu_rail_routed.png: PICTURE_PARTITION = none
$(RAIL_BUILD)/rmu_rail_routed.png: PICTURE_WIDTH = 500
$(RAIL_BUILD)/rmu_rail_routed.png: PICTURE_WIRES = M4 M5

$(RAIL_BUILD)/rmu_rail_routed.png: $(RAIL_BUILD)/6_final.odb flow/top/picture.py
	@echo "klayout picture.py > $@"
	@env $(call stage_env,$(RAIL_PICTURE_VARS)) klayout -zz -r flow/top/picture.py > $(RAIL_BUILD)/logs/picture.log 2>&1 \
	  || { tail -n 20 $(RAIL_BUILD)/logs/picture.log; exit 1; }

rail-picture: $(RAIL_BUILD)/rmu_rail_routed.png

.PHONY: rail-picture
