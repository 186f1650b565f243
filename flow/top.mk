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
# The top is built against the signed-off partition's own views: the LEF abstract of its routed layout and the
# timing models of its extracted routes, one corner a session (flow/rail.mk), which sign-off reads too. Until
# top-11 it was built against early views (the floorplan's outline blocked on M1 to M6, and models of the global
# route), so that it could start while the partition was detail-routed; sign-off then found the final LEF unlike
# the one the layout was made with, and a top balanced to early latencies misses hold on the final views. The
# early views stay available: TOP_RAIL_LEF=$(TOP_BUILD)/rail_stub/rmu_rail.lef and TOP_RAIL_VIEW_DIR=early_views.
TOP_RAIL_VIEW_DIR ?= abstract
TOP_RAIL_LEF ?= $(RAIL_BUILD)/abstract/rmu_rail.lef
TOP_RAIL_LIB ?= $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_$(TOP_CORNER).lib
TOP_RAIL_FLOORPLAN ?= $(RAIL_BUILD)/2_3_pdn.odb

# Synthesis
# The partition is hardened and the SRAMs are macros, so all stay black boxes. ABC aims as for the partition.
$(TOP_BUILD)/%: private SYNTH_TOP = rmu_top
$(TOP_BUILD)/%: private SYNTH_FILES = $(TOP_RTL)
$(TOP_BUILD)/%: private SYNTH_PARAMS =
$(TOP_BUILD)/%: private SYNTH_BLACKBOXES = rmu_rail $(TOP_SRAMS)
$(TOP_BUILD)/%: private SYNTH_LIBS = $(call asap7_libs,SS,$(TOP_VT))
$(TOP_BUILD)/%: private SYNTH_ABC_LIBS = $(call asap7_libs,SS,$(TOP_SYNTH_VT))
$(TOP_BUILD)/%: private SYNTH_DFF_LIB = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
$(TOP_BUILD)/%: private SYNTH_ABC_DELAY = 800
$(TOP_BUILD)/%: private SYNTH_NETLIST = $(TOP_BUILD)/1_synth.v
$(TOP_BUILD)/%: private SYNTH_REPORTS = $(TOP_BUILD)/reports
# The registers behind post_valid and cmpl_ready, ports with a 500 ps budget, keep their enables as multiplexers
# (flow/yosys/synth.tcl gives the cause): the completion output registers and the posted-receive input buffer.
$(TOP_BUILD)/%: private SYNTH_UNGATED = u_cmpl.out_held* u_match.u_post_buffer.out_data* u_match.u_post_buffer.second*

$(TOP_BUILD)/stamps/1_synth.stamp: FORCE
	$(call write_stamp,$@,$(SYNTH_FILES) flow/yosys/synth.tcl,$(SYNTH_VARS))

$(TOP_BUILD)/1_synth.v: $(TOP_BUILD)/stamps/1_synth.stamp
	$(call run_yosys,flow/yosys/synth.tcl,$(TOP_BUILD)/logs/1_synth.log,$(SYNTH_VARS))
	@grep -E 'Number of cells|Chip area' $(TOP_BUILD)/reports/synth_stat.txt | tail -n 2

# Partition stub
TOP_STUB_VARS = FLOW_LEFS FLOW_LIBS FLOW_INPUT STUB_DIR
$(TOP_BUILD)/rail_stub/%: private FLOW_LEFS = $(call asap7_lefs,$(RAIL_VT))
$(TOP_BUILD)/rail_stub/%: private FLOW_LIBS =
$(TOP_BUILD)/rail_stub/%: private FLOW_INPUT = $(TOP_RAIL_FLOORPLAN)
$(TOP_BUILD)/rail_stub/%: private STUB_DIR = $(TOP_BUILD)/rail_stub

$(TOP_BUILD)/rail_stub/rmu_rail_stub.lib: $(TOP_RAIL_FLOORPLAN) flow/top/rail_stub.tcl
	$(call run_openroad,flow/top/rail_stub.tcl,$(TOP_BUILD)/logs/rail_stub.log,$(TOP_STUB_VARS))

$(TOP_BUILD)/rail_stub/rmu_rail.lef: $(TOP_BUILD)/rail_stub/rmu_rail_stub.lib

# Physical stages
# Every stage reads the kit at the slow corner, the SRAMs and the partition views, and the functional constraints.
# The top routes on M2 to M7.
TOP_NETLIST ?= $(TOP_BUILD)/1_synth.v
TOP_STAGE_VARS = FLOW_DESIGN FLOW_LEFS FLOW_LIBS FLOW_SDC FLOW_INPUT FLOW_OUTPUT FLOW_REPORTS FLOW_MIN_LAYER FLOW_MAX_LAYER
TOP_VIEWS = $(TOP_RAIL_LEF) $(TOP_RAIL_LIB)
$(TOP_BUILD)/%: private FLOW_DESIGN = rmu_top
$(TOP_BUILD)/%: private FLOW_LEFS = $(call asap7_lefs,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LEF_DIR)/$(sram).lef) $(TOP_RAIL_LEF)
$(TOP_BUILD)/%: private FLOW_LIBS = $(call asap7_libs,$(TOP_CORNER),$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB)
$(TOP_BUILD)/%: private FLOW_SDC = $(TOP_SDC_FUNC)
$(TOP_BUILD)/%: private FLOW_REPORTS = $(TOP_BUILD)/reports
$(TOP_BUILD)/%: private FLOW_MIN_LAYER = M2
$(TOP_BUILD)/%: private FLOW_MAX_LAYER = M7
TOP_TCL_COMMON = flow/common/load.tcl

# Floorplan
# The core is sized from the partitions' outlines, the SRAMs, 1.25 times the top's synthesized cell area and one
# hold buffer per SRAM input, at 52% utilisation.
TOP_FLOORPLAN_VARS = $(TOP_STAGE_VARS) TOP_PARTITION TOP_PARTITION_PIN_LAYER TOP_BANK_RAM TOP_WAY_RAM TOP_EPOCH_RAM TOP_UTILISATION TOP_GROWTH \
  TOP_HOLD_BUFFER TOP_CHANNEL TOP_STRIP TOP_EAST TOP_MARGIN TOP_MIN_ROW_WIDTH \
  TOP_MACRO_HALO TOP_TAP_CELL TAP_DISTANCE TOP_SRAM_PIN_LAYER TOP_CLUSTER_FROM TOP_CLUSTER_TO TOP_CORE_HEIGHT_UM
$(TOP_BUILD)/%: private TOP_PARTITION = rmu_rail
$(TOP_BUILD)/%: private TOP_PARTITION_PIN_LAYER = M5
$(TOP_BUILD)/%: private TOP_BANK_RAM = fakeregfile_128x64
$(TOP_BUILD)/%: private TOP_WAY_RAM = fakeram_256x64
$(TOP_BUILD)/%: private TOP_EPOCH_RAM = fakeregfile_64x64
$(TOP_BUILD)/%: private TOP_SRAM_PIN_LAYER = M4
$(TOP_BUILD)/%: private TOP_UTILISATION = 52
$(TOP_BUILD)/%: private TOP_GROWTH = 1.25
$(TOP_BUILD)/%: private TOP_HOLD_BUFFER = BUFx2_ASAP7_75t_R
$(TOP_BUILD)/%: private TOP_CHANNEL = 8
$(TOP_BUILD)/%: private TOP_STRIP = 10
$(TOP_BUILD)/%: private TOP_EAST = 60
$(TOP_BUILD)/%: private TOP_MARGIN = 1.08
$(TOP_BUILD)/%: private TOP_MIN_ROW_WIDTH = 14
$(TOP_BUILD)/%: private TOP_MACRO_HALO = 2
$(TOP_BUILD)/%: private TOP_TAP_CELL = TAPCELL_ASAP7_75t_R
$(TOP_BUILD)/%: private TAP_DISTANCE = 24
# The bank cluster spans partitions 1 to 6 as far as the match unit leaves room (flow/top/floorplan.tcl).
$(TOP_BUILD)/%: private TOP_CLUSTER_FROM = 1
$(TOP_BUILD)/%: private TOP_CLUSTER_TO = 6
# The core's height as fixed at RTL freeze (187.11 um, a die of 588.65 x 189.27 um)
$(TOP_BUILD)/%: private TOP_CORE_HEIGHT_UM = 187.11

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
$(TOP_BUILD)/%: private TOP_PORT_LIST = rtl/top/rmu_top.sv
$(TOP_BUILD)/%: private TOP_PIN_LAYER = M5
$(TOP_BUILD)/%: private TOP_PIN_PITCH = 3

$(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/stamps/2_2_pins.stamp: FLOW_INPUT = $(TOP_BUILD)/2_1_floorplan.odb
$(TOP_BUILD)/2_2_pins.odb $(TOP_BUILD)/stamps/2_2_pins.stamp: FLOW_OUTPUT = $(TOP_BUILD)/2_2_pins.odb

$(TOP_BUILD)/stamps/2_2_pins.stamp: $(TOP_BUILD)/2_1_floorplan.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(TOP_PORT_LIST) flow/top/pins.tcl $(TOP_TCL_COMMON),$(TOP_PINS_VARS))

$(TOP_BUILD)/2_2_pins.odb: $(TOP_BUILD)/stamps/2_2_pins.stamp
	$(call run_openroad,flow/top/pins.tcl,$(TOP_BUILD)/logs/2_2_pins.log,$(TOP_PINS_VARS))

# Power grid
# VDD and VSS bumps each stand on their own 40 um grid, offset by half a pitch. The source points under them are
# written to the file that the sign-off configuration includes for power.sources, so they follow the die: one point
# on each M9 strap of the bump's net under its 16 um pad.
TOP_PDN_VARS = $(TOP_STAGE_VARS) TOP_PARTITION TOP_BUMP_PITCH TOP_BUMP_PAD_UM TOP_SOURCES TOP_MESH_STRAPS TOP_MESH_WIDTH_UM
$(TOP_BUILD)/%: private TOP_BUMP_PITCH = 40
# The M8 and M9 mesh: seven straps of each net a bump pitch, 1.84 um wide (flow/top/pdn.tcl gives the cause).
$(TOP_BUILD)/%: private TOP_MESH_STRAPS = 7
$(TOP_BUILD)/%: private TOP_MESH_WIDTH_UM = 1.84
$(TOP_BUILD)/%: private TOP_BUMP_PAD_UM = 16
$(TOP_BUILD)/%: private TOP_SOURCES = signoff/rmu_top.sources.toml

$(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/stamps/2_3_pdn.stamp: FLOW_INPUT = $(TOP_BUILD)/2_2_pins.odb
$(TOP_BUILD)/2_3_pdn.odb $(TOP_BUILD)/stamps/2_3_pdn.stamp: FLOW_OUTPUT = $(TOP_BUILD)/2_3_pdn.odb

$(TOP_BUILD)/stamps/2_3_pdn.stamp: $(TOP_BUILD)/2_2_pins.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/pdn.tcl $(TOP_TCL_COMMON),$(TOP_PDN_VARS))

$(TOP_BUILD)/2_3_pdn.odb: $(TOP_BUILD)/stamps/2_3_pdn.stamp
	$(call run_openroad,flow/top/pdn.tcl,$(TOP_BUILD)/logs/2_3_pdn.log,$(TOP_PDN_VARS))

# Global placement
TOP_PLACE_VARS = $(TOP_STAGE_VARS) PLACE_DENSITY ROUTE_ADJUSTMENT
$(TOP_BUILD)/%: private PLACE_DENSITY = 0.60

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

# Scan chains
# Chain 16 takes the core_clk registers and chain 17 the cfg_clk ones, so no chain changes clock and none needs a
# lockup latch. The top has no synchroniser of its own beyond the unscanned reset flops.
TOP_SCAN_VARS = $(TOP_STAGE_VARS) SCAN_CHAINS SCAN_SYNC_FIRST SCAN_STRIP_UM SCAN_NETLIST
$(TOP_BUILD)/%: private SCAN_CHAINS = 16 core_clk 17 cfg_clk
$(TOP_BUILD)/%: private SCAN_SYNC_FIRST = *_sync.meta*
$(TOP_BUILD)/%: private SCAN_STRIP_UM = 10
$(TOP_BUILD)/%: private SCAN_NETLIST = $(TOP_BUILD)/3_3_scan.v

$(TOP_BUILD)/3_3_scan.odb $(TOP_BUILD)/stamps/3_3_scan.stamp: FLOW_INPUT = $(TOP_BUILD)/3_2_place.odb
$(TOP_BUILD)/3_3_scan.odb $(TOP_BUILD)/stamps/3_3_scan.stamp: FLOW_OUTPUT = $(TOP_BUILD)/3_3_scan.odb

$(TOP_BUILD)/stamps/3_3_scan.stamp: $(TOP_BUILD)/3_2_place.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) flow/top/scan.tcl flow/top/clock_root.tcl flow/common/scan_order.tcl $(TOP_TCL_COMMON),\
	  $(TOP_SCAN_VARS))

$(TOP_BUILD)/3_3_scan.odb: $(TOP_BUILD)/stamps/3_3_scan.stamp
	$(call run_openroad,flow/top/scan.tcl,$(TOP_BUILD)/logs/3_3_scan.log,$(TOP_SCAN_VARS))
	@grep '^scan: chain' $(TOP_BUILD)/logs/3_3_scan.log

# Clock gates timed in shift
# The kit's ICG arcs carry 'when : "(ENA) + (!ENA * SE)"', and with SE held at 1 by the shift mode's case analysis
# OpenSTA passes no edge through them, so every register behind a gate is untimed in the flow's shift sessions and
# left out of the mean clock arrival that the port budgets use (top-19: 1,336 of the top's registers counted, and
# shift hold read +5.7 ps at SS where sign-off, which times through the gates, read -38.2 ps). Every stage that
# loads the shift mode reads run-time copies of the sequential libraries without that condition, made here from the
# kit's files: the scan clock balance and the shift hold repair before the route, the ECO's shift stage, the Vt
# stages, the hold and closing passes, and flat timing. In function the scan enable is 0, the condition reduces to
# the gate's enable, which no constant holds, so the arcs are timed with either file. Until top-19 the stages before
# the route read the kit's files.
TOP_ICG_LIB_DIR = $(TOP_BUILD)/lib_icg_timed
icg_timed_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(TOP_ICG_LIB_DIR)/$(notdir $(lib)),$(lib)))

$(TOP_ICG_LIB_DIR)/%.lib: $(LIB_DIR)/%.lib
	@mkdir -p $(dir $@)
	@grep -c 'when : "(ENA) + (!ENA \* SE)";' $< > /dev/null || { echo "FAILED: $< has no ICG condition to remove"; exit 1; }
	sed -e '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

TOP_ICG_LIBS = $(foreach corner,SS FF TT,$(filter $(TOP_ICG_LIB_DIR)/%,$(call icg_timed_libs,$(call asap7_libs,$(corner),$(TOP_VT)))))
TOP_ECO_VT_LIBS = $(TOP_ICG_LIBS)

# Stages after the tree
# Repair and reports see the slow and the fast corner together, each with the partition's own view.
TOP_RAIL_LIB_FF ?= $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_FF.lib
TOP_CORNER_VARS = $(TOP_STAGE_VARS) FLOW_CORNERS FLOW_LIBS_SS FLOW_LIBS_FF
$(TOP_BUILD)/%: private FLOW_CORNERS = SS FF
$(TOP_BUILD)/%: private FLOW_LIBS_SS = $(FLOW_LIBS)
TOP_FLOW_LIBS_FF = $(call asap7_libs,FF,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB_FF)
$(TOP_BUILD)/%: private FLOW_LIBS_FF = $(TOP_FLOW_LIBS_FF)

# Clock trunk and trees
# The trunk brings core_clk to twelve taps at the latencies of flow/top/trunk_plan.tcl, with the eight partition
# taps on a two-level tree in each half of the south strip. Below each tap the top's own trees are lengthened to the
# partitions' 340 ps from their pins, and each SRAM gets a clock buffer of its own, fed 30 ps ahead of its
# registers. A BUFx12f on M5 drives up to 170 um between repeaters: at 150 um, top-09's east half reached its hub
# 161 um from the root through two repeaters, and its taps stood 38 ps behind the west half's. The band is split
# into six sectors with a tree each, since one of four sectors came out 390 ps deep.
TOP_CTS_VARS = $(TOP_CORNER_VARS) TOP_PARTITION TRUNK_GATES TRUNK_ROOT_BUFFER TRUNK_BUFFER TRUNK_TAP_BUFFER \
  TRUNK_SEGMENT_UM TRUNK_DELAY_BUFFER CTS_BUFFERS CTS_ROOT_BUFFER CTS_CLOCK_LAYER CTS_SINK_TARGET \
  CTS_SRAM_ADVANCE CTS_SRAM_BUFFER TOP_MACRO_HALO TRUNK_DELAY_STEP BAND_SECTORS SCAN_CHAINS SCAN_SYNC_FIRST SCAN_STRIP_UM REPAIR_SETUP_MARGIN REPAIR_SETUP_OPTIONS \
  REPAIR_HOLD_MARGIN HOLD_BUFFER CTS_LEAF_SPAN_UM CTS_LEAF_REACH_UM CTS_LEAF_BUFFER PORT_CLOCK_WINDOW_PS REPAIR_DESIGN_OPTIONS \
  CTS_CLOCK_RC CTS_GATE_PAD_MAX ROUTE_ADJUSTMENT ROUTE_CLOCK_NDR ROUTE_OPTIONS
$(TOP_BUILD)/%: private TRUNK_GATES = banks u_bank_cluster.u_gate.u_icg match u_match.u_gate.u_icg
$(TOP_BUILD)/%: private TRUNK_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
$(TOP_BUILD)/%: private TRUNK_BUFFER = BUFx12f_ASAP7_75t_L
# The taps are as strong as the trunk: in top-10 a BUFx4 tap took 52 ps into a partition's core_clk pin and 69 ps
# into the banks' gate, a fifth of each tap's latency, and every tap stood 45 to 77 ps after its plan at SS.
$(TOP_BUILD)/%: private TRUNK_TAP_BUFFER = BUFx12f_ASAP7_75t_L
$(TOP_BUILD)/%: private TRUNK_SEGMENT_UM = 170
$(TOP_BUILD)/%: private TRUNK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
$(TOP_BUILD)/%: private TRUNK_DELAY_STEP = 17
$(TOP_BUILD)/%: private CTS_BUFFERS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L
$(TOP_BUILD)/%: private CTS_ROOT_BUFFER = BUFx12f_ASAP7_75t_L
$(TOP_BUILD)/%: private CTS_CLOCK_LAYER = M5
# Clock wires at the clock stage as top-13's extracted trunk (flow/top/cts.tcl gives the figures).
$(TOP_BUILD)/%: private CTS_CLOCK_RC = 0.0193 0.13
# Every core sink is planned at 550 ps at SS: a partition's tap at 210 ps and its own 338 ps below the pin, and the
# top's trees at 550 ps less their tap's plan (doc/trunk.rst).
$(TOP_BUILD)/%: private CTS_SINK_TARGET = 550
# At most three delay buffers (about 60 ps) in front of an early clock gate.
$(TOP_BUILD)/%: private CTS_GATE_PAD_MAX = 3
$(TOP_BUILD)/%: private CTS_SRAM_ADVANCE = 30
# Each SRAM's clock buffer is a BUFx16f: on top-19's routed top, read at TT alone, the BUFx4 gave the SRAM clock
# pins 60.7 to 129.7 ps of slew against sign-off's 60, and a BUFx16f in its place brought 18 of the 21 under 60 ps.
$(TOP_BUILD)/%: private CTS_SRAM_BUFFER = BUFx16f_ASAP7_75t_L
# A leaf net whose registers span more than 60 um is split behind buffers, each group at most 30 um wide. At 100 um,
# top-12's sign-off still read 92.4 ps of clock slew at TT on 65 pins against 60.
$(TOP_BUILD)/%: private CTS_LEAF_SPAN_UM = 60
$(TOP_BUILD)/%: private CTS_LEAF_BUFFER = BUFx4_ASAP7_75t_L
# A leaf buffer more than 25 um from the middle of its loads moves there (flow/top/cts.tcl gives the cause).
$(TOP_BUILD)/%: private CTS_LEAF_REACH_UM = 25
# Port registers more than 15 ps before their clock's mean are padded. On top-11's clock stage none of its 269
# port registers stood more than 30 ps before the mean; top-10's sign-off read them up to 52.6 ps early.
$(TOP_BUILD)/%: private PORT_CLOCK_WINDOW_PS = 15
$(TOP_BUILD)/%: private BAND_SECTORS = 6
# Slew and capacitance are repaired with a fifth in hand at the tree: on top-12's extracted routes 124 pins stood
# over the slow corner's 320 ps, up to 412 ps.
$(TOP_BUILD)/%: private REPAIR_DESIGN_OPTIONS = -slew_margin 20 -cap_margin 20
$(TOP_BUILD)/%: private REPAIR_SETUP_MARGIN = 10
$(TOP_BUILD)/%: private REPAIR_HOLD_MARGIN = 4
$(TOP_BUILD)/%: private HOLD_BUFFER = BUFx2_ASAP7_75t_R
# Setup repair is bounded to ten iterations on the worst 5% of the violating endpoints, with no last gasp and no
# gate cloning: on top-07's first trial it worked on a clock-gate enable from the cmpl_ready port that sizing
# cannot mend, with a full timing update each pass, for 40 minutes without a line of progress, and again with
# the worst 5% alone. What it leaves stands in the reports. It removes no buffers: in top-11's global route
# stage its first moves took the repeaters off the wire from the scan_in[3] port to partition 1's scan_in[1]
# (94 fF), which then had 1,830 ps of slew, and setup fell from -253.4 to -683.7 ps at SS (-573.0 ps at FF).
$(TOP_BUILD)/%: private REPAIR_SETUP_OPTIONS = -repair_tns 5 -skip_last_gasp -skip_gate_cloning -skip_buffer_removal \
  -max_iterations 10

$(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/stamps/4_1_cts.stamp: FLOW_INPUT = $(TOP_BUILD)/3_3_scan.odb
$(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/stamps/4_1_cts.stamp: FLOW_OUTPUT = $(TOP_BUILD)/4_1_cts.odb

$(TOP_BUILD)/stamps/4_1_cts.stamp: $(TOP_BUILD)/3_3_scan.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) $(TOP_RAIL_LIB_FF) flow/top/cts.tcl flow/top/trunk.tcl flow/top/clock_keep.tcl \
	  flow/top/trunk_plan.tcl flow/top/clock_root.tcl flow/common/scan_order.tcl flow/common/hold_mend.tcl flow/common/reports.tcl \
	  $(TOP_TCL_COMMON),$(TOP_CTS_VARS))

$(TOP_BUILD)/4_1_cts.odb: $(TOP_BUILD)/stamps/4_1_cts.stamp
	$(call run_openroad,flow/top/cts.tcl,$(TOP_BUILD)/logs/4_1_cts.log,$(TOP_CTS_VARS))
	@cat $(TOP_BUILD)/reports/cts_taps.txt

# Global route
# The crossbar band carries every lane to the banks, so the lower layers keep more room for pin access there.
TOP_GRT_VARS = $(TOP_CORNER_VARS) CTS_CLOCK_LAYER REPAIR_SETUP_MARGIN ROUTE_SETUP_OPTIONS REPAIR_DESIGN_OPTIONS HOLD_BUFFER \
  ROUTE_ADJUSTMENT ROUTE_HOLD_MARGIN ROUTE_HOLD_SETUP_ROOM ROUTE_HOLD_ROUNDS ROUTE_CLOCK_NDR ROUTE_OPTIONS
# The tree nets route without their double spacing (flow/common/global_route.tcl gives the cause).
$(TOP_BUILD)/%: private ROUTE_CLOCK_NDR = 0
# Each global route stops after 30 extra iterations and goes on with what overflow is left, which the stage reports
# and the pending list carries. Without non-default rules, top-09's trial still had 2,982 overflows after 5
# iterations, almost all of them horizontal (M6 2,179, M4 484) in the band's upper half between x 220 and 300 um,
# where the SRAMs along the north edge leave the horizontal wires only M6, and had not converged after 15 more, at
# about 90 s an iteration. With the cluster widened, top-13's first route after the tree left 17 overflows of one
# track each after 8 iterations, all at x 246 to 263 um, where the lanes cross between banks 3 and 4.
$(TOP_BUILD)/%: private ROUTE_OPTIONS = -allow_congestion -congestion_iterations 30
# Setup repair on the global routes works on every violating endpoint, at most 30 moves each. On top-17's global
# routes the clock stage's bound (5% of the endpoints, ten iterations) left TNS at -15.2 ns at SS. In top-18 this
# repair took TNS from -41.3 to -1.7 ns, mostly by Vt swaps (SLVT 5.7% of the cells after the stage, top-17 5.3%).
# The worst endpoints, the scan inputs of partitions 0 and 1, stay where sizing cannot reach them.
$(TOP_BUILD)/%: private ROUTE_SETUP_OPTIONS = -repair_tns 100 -skip_last_gasp -skip_gate_cloning -skip_buffer_removal \
  -max_iterations 30
# Hold at global route keeps 10 ps in hand against extraction, as in the partition, in at most four rounds of one
# buffer at each failing endpoint (flow/top/global_route.tcl), where the endpoint's setup slack keeps 30 ps: one
# BUFx2 takes about 15 ps at SS.
$(TOP_BUILD)/%: private ROUTE_HOLD_MARGIN = 10
$(TOP_BUILD)/%: private ROUTE_HOLD_SETUP_ROOM = 30
$(TOP_BUILD)/%: private ROUTE_HOLD_ROUNDS = 4
# The horizontal layers hold back less than in the partition, whose pins crowd M2 at 58% utilisation: the band
# stands at about 20%. On a trial placement of top-10 with the partition's shares, 415 horizontal overflows lined up across
# the cluster's middle (x 240 to 280 um, the full height of the band), where every lane from the west partitions to
# the east banks and every bank's path to the match unit cross one cut. M2 at 0.3 and M4 at 0.1 give that cut about
# 750 more tracks.
$(TOP_BUILD)/%: private ROUTE_ADJUSTMENT = M2 0.3 M3 0.35 M4 0.1 M5 0.1 M6 0.1 M7 0.1

$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/stamps/5_1_grt.stamp: FLOW_INPUT = $(TOP_BUILD)/4_1_cts.odb
$(TOP_BUILD)/5_1_grt.odb $(TOP_BUILD)/stamps/5_1_grt.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/stamps/5_1_grt.stamp: $(TOP_BUILD)/4_1_cts.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) $(TOP_RAIL_LIB_FF) flow/top/global_route.tcl flow/top/clock_keep.tcl \
	  flow/top/hold_endpoints.tcl flow/common/reports.tcl $(TOP_TCL_COMMON),$(TOP_GRT_VARS))

$(TOP_BUILD)/5_1_grt.odb: $(TOP_BUILD)/stamps/5_1_grt.stamp
	$(call run_openroad,flow/top/global_route.tcl,$(TOP_BUILD)/logs/5_1_grt.log,$(TOP_GRT_VARS))
	@cat $(TOP_BUILD)/reports/grt_slack.txt

# Scan clock balance
# Before the shift repair, scan_clk's branches to the ten clock muxes are lengthened until the trees meet in shift
# as in function: cfg_clk's registers with core_clk's, and each partition's rx_clk pin with its core_clk pin, since
# the partition's shift constraints clock both pins at once (flow/top/scan_clock.tcl gives the cause).
TOP_SCAN_CLOCK_VARS = $(TOP_CORNER_VARS) CTS_CLOCK_LAYER HOLD_SDC ROUTE_OPTIONS SCAN_CLOCK_DELAY_BUFFER \
  SCAN_CLOCK_DELAY_STEP
$(TOP_BUILD)/%: private HOLD_SDC = $(TOP_SDC_SHIFT)
$(TOP_BUILD)/%: private SCAN_CLOCK_DELAY_BUFFER = BUFx2_ASAP7_75t_L
$(TOP_BUILD)/%: private SCAN_CLOCK_DELAY_STEP = 17

$(TOP_BUILD)/5_2_scan_clock.odb $(TOP_BUILD)/stamps/5_2_scan_clock.stamp: FLOW_INPUT = $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/5_2_scan_clock.odb $(TOP_BUILD)/stamps/5_2_scan_clock.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_2_scan_clock.odb
$(TOP_BUILD)/5_2_scan_clock.odb $(TOP_BUILD)/stamps/5_2_scan_clock.stamp: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_BUILD)/5_2_scan_clock.odb $(TOP_BUILD)/stamps/5_2_scan_clock.stamp: private FLOW_LIBS_FF = $(call icg_timed_libs,$(TOP_FLOW_LIBS_FF))

$(TOP_BUILD)/stamps/5_2_scan_clock.stamp: $(TOP_BUILD)/5_1_grt.odb $(TOP_ICG_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(HOLD_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ICG_LIBS) flow/top/scan_clock.tcl flow/top/trunk.tcl \
	  flow/common/reports.tcl $(TOP_TCL_COMMON),$(TOP_SCAN_CLOCK_VARS))

$(TOP_BUILD)/5_2_scan_clock.odb: $(TOP_BUILD)/stamps/5_2_scan_clock.stamp
	$(call run_openroad,flow/top/scan_clock.tcl,$(TOP_BUILD)/logs/5_2_scan_clock.log,$(TOP_SCAN_CLOCK_VARS))
	@cat $(TOP_BUILD)/reports/grt_scan_clock.txt

# Hold in scan shift
# scan_clk drives every tree in shift, so the crossings between clocks become paths of one clock with a hold check
# that the functional repair does not see. With the trees balanced in shift, the repair mends the skew left. Shift runs at 10 ns, so hold
# keeps 15 ps in hand. The top's repair buffers each failing endpoint pin, so that no shift hold delay stands on a
# net shared with functional paths (flow/top/hold_shift.tcl gives the cause); each round adds one BUFx2.
TOP_HOLD_SHIFT_VARS = $(TOP_CORNER_VARS) CTS_CLOCK_LAYER SHIFT_HOLD_MARGIN SHIFT_HOLD_ROUNDS SHIFT_HOLD_ROUTED_ROUNDS HOLD_BUFFER HOLD_SDC ROUTE_OPTIONS
$(TOP_BUILD)/%: private SHIFT_HOLD_MARGIN = 15
$(TOP_BUILD)/%: private SHIFT_HOLD_ROUNDS = 6
$(TOP_BUILD)/%: private SHIFT_HOLD_ROUTED_ROUNDS = 3

$(TOP_BUILD)/5_2_hold_shift.odb $(TOP_BUILD)/stamps/5_2_hold_shift.stamp: FLOW_INPUT = $(TOP_BUILD)/5_2_scan_clock.odb
$(TOP_BUILD)/5_2_hold_shift.odb $(TOP_BUILD)/stamps/5_2_hold_shift.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_2_hold_shift.odb
$(TOP_BUILD)/5_2_hold_shift.odb $(TOP_BUILD)/stamps/5_2_hold_shift.stamp: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_BUILD)/5_2_hold_shift.odb $(TOP_BUILD)/stamps/5_2_hold_shift.stamp: private FLOW_LIBS_FF = $(call icg_timed_libs,$(TOP_FLOW_LIBS_FF))

$(TOP_BUILD)/stamps/5_2_hold_shift.stamp: $(TOP_BUILD)/5_2_scan_clock.odb $(TOP_ICG_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(HOLD_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ICG_LIBS) flow/top/hold_shift.tcl flow/top/hold_endpoints.tcl flow/common/reports.tcl \
	  $(TOP_TCL_COMMON),$(TOP_HOLD_SHIFT_VARS))

$(TOP_BUILD)/5_2_hold_shift.odb: $(TOP_BUILD)/stamps/5_2_hold_shift.stamp
	$(call run_openroad,flow/top/hold_shift.tcl,$(TOP_BUILD)/logs/5_2_hold_shift.log,$(TOP_HOLD_SHIFT_VARS))
	@cat $(TOP_BUILD)/reports/grt_shift_slack.txt

# Standard cells out of the SRAMs' halo (flow/top/sram_clearance.tcl gives the cause)
TOP_CLEARANCE_VARS = $(TOP_STAGE_VARS) TOP_PARTITION SRAM_CLEARANCE_UM ROUTE_OPTIONS
$(TOP_BUILD)/%: private SRAM_CLEARANCE_UM = 2.5

$(TOP_BUILD)/5_2_clearance.odb $(TOP_BUILD)/stamps/5_2_clearance.stamp: FLOW_INPUT = $(TOP_BUILD)/5_2_hold_shift.odb
$(TOP_BUILD)/5_2_clearance.odb $(TOP_BUILD)/stamps/5_2_clearance.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_2_clearance.odb

$(TOP_BUILD)/stamps/5_2_clearance.stamp: $(TOP_BUILD)/5_2_hold_shift.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/sram_clearance.tcl $(TOP_TCL_COMMON),$(TOP_CLEARANCE_VARS))

$(TOP_BUILD)/5_2_clearance.odb: $(TOP_BUILD)/stamps/5_2_clearance.stamp
	$(call run_openroad,flow/top/sram_clearance.tcl,$(TOP_BUILD)/logs/5_2_clearance.log,$(TOP_CLEARANCE_VARS))
	@grep '^clearance:' $(TOP_BUILD)/logs/5_2_clearance.log

# Detailed route
# The router's passes are bounded by memory, not by convergence (flow/top/detail_route.tcl gives the cause): passes
# 0 to 13, which took top-13's first route from 53,296 violations to 84.
TOP_ROUTE_VARS = $(TOP_STAGE_VARS) DETAIL_ROUTE_ITERATIONS
$(TOP_BUILD)/%: private DETAIL_ROUTE_ITERATIONS = 13

$(TOP_BUILD)/5_3_route.odb $(TOP_BUILD)/stamps/5_3_route.stamp: FLOW_INPUT = $(TOP_BUILD)/5_2_clearance.odb
$(TOP_BUILD)/5_3_route.odb $(TOP_BUILD)/stamps/5_3_route.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_3_route.odb

$(TOP_BUILD)/stamps/5_3_route.stamp: $(TOP_BUILD)/5_2_clearance.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/detail_route.tcl $(TOP_TCL_COMMON),$(TOP_ROUTE_VARS))

# Detailed routing runs on fourteen threads, and always on fourteen, since its result depends on the count. It
# has the machine to itself, and the top has about eight times the partition's cells.
$(TOP_BUILD)/5_3_route.odb: private override NUM_THREADS = 14
$(TOP_BUILD)/5_3_route.odb: $(TOP_BUILD)/stamps/5_3_route.stamp
	$(call run_openroad,flow/top/detail_route.tcl,$(TOP_BUILD)/logs/5_3_route.log,$(TOP_ROUTE_VARS))
	@grep -E 'Total wire length|Total number of vias|Number of violations' $(TOP_BUILD)/logs/5_3_route.log | tail -n 3

# ECO on the routed database
# The partition's hold ECO (flow/common/hold_eco.tcl) routes the whole level again, which at the top costs a second
# detailed route. The top's ECO times the routed level on its own extraction (flow/top/eco_extract.tcl) and repairs
# it in two stages, since one session holds one mode's constraints: slew, setup and hold in the functional mode
# (flow/top/eco_func.tcl), then hold in shift, with scan_clk measured at the partitions' pins
# (flow/top/eco_shift.tcl). Only the nets that they change, and those that the router left in violations, are
# routed again (flow/top/eco_route.tcl); every other wire stays as routed.
TOP_ECO_VARS = $(TOP_CORNER_VARS) FINAL_RCX_RULES ECO_SPEF
$(TOP_BUILD)/%: private ECO_SPEF = $(TOP_BUILD)/5_4_eco_input.spef

$(TOP_BUILD)/5_4_eco_input.spef $(TOP_BUILD)/stamps/5_4_eco_input.stamp: FLOW_INPUT = $(TOP_BUILD)/5_3_route.odb
$(TOP_BUILD)/5_4_eco_input.spef $(TOP_BUILD)/stamps/5_4_eco_input.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_input.spef

$(TOP_BUILD)/stamps/5_4_eco_input.stamp: $(TOP_BUILD)/5_3_route.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/eco_extract.tcl $(TOP_TCL_COMMON),$(TOP_ECO_VARS))

$(TOP_BUILD)/5_4_eco_input.spef: $(TOP_BUILD)/stamps/5_4_eco_input.stamp
	$(call run_openroad,flow/top/eco_extract.tcl,$(TOP_BUILD)/logs/5_4_eco_input.log,$(TOP_ECO_VARS))

# Slew and capacitance are repaired with 10% in hand: the extraction is sign-off's own, and only the new buffers'
# wires are estimated. Setup repair is bounded as at global route. Hold keeps 5 ps in hand against sign-off's own
# extraction, in at most four rounds, at pins whose setup keeps 20 ps: one BUFx2 takes about 15 ps at SS.
TOP_ECO_REPAIR_VARS = $(TOP_ECO_VARS) ECO_STAGE ECO_DESIGN_OPTIONS REPAIR_SETUP_MARGIN ECO_SETUP_OPTIONS HOLD_BUFFER \
  HOLD_SDC ECO_HOLD_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_ROUNDS ECO_ROUTE_DRC ECO_FUNC_SETUP ROUTE_ADJUSTMENT \
  ROUTE_OPTIONS ECO_PRIOR_NETS
$(TOP_BUILD)/%: private ECO_DESIGN_OPTIONS = -slew_margin 10 -cap_margin 10
$(TOP_BUILD)/%: private ECO_SETUP_OPTIONS = $(ROUTE_SETUP_OPTIONS)
$(TOP_BUILD)/%: private ECO_HOLD_MARGIN = 5
$(TOP_BUILD)/%: private ECO_HOLD_SETUP_ROOM = 20
$(TOP_BUILD)/%: private ECO_HOLD_ROUNDS = 4
$(TOP_BUILD)/%: private ECO_ROUTE_DRC = $(TOP_BUILD)/reports/route_drc.rpt
$(TOP_BUILD)/%: private ECO_FUNC_SETUP = $(TOP_BUILD)/reports/eco_func_setup.txt
TOP_ECO_TCL = flow/top/eco_common.tcl flow/top/clock_keep.tcl flow/common/reports.tcl \
  $(TOP_TCL_COMMON)

$(TOP_BUILD)/5_4_eco_func.odb $(TOP_BUILD)/stamps/5_4_eco_func.stamp: FLOW_INPUT = $(TOP_BUILD)/5_3_route.odb
$(TOP_BUILD)/5_4_eco_func.odb $(TOP_BUILD)/stamps/5_4_eco_func.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_func.odb
$(TOP_BUILD)/5_4_eco_func.odb $(TOP_BUILD)/stamps/5_4_eco_func.stamp: private ECO_STAGE = func

$(TOP_BUILD)/stamps/5_4_eco_func.stamp: $(TOP_BUILD)/5_3_route.odb $(TOP_BUILD)/5_4_eco_input.spef FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_SPEF) $(FLOW_SDC) $(TOP_RAIL_LIB_FF) flow/top/eco_func.tcl $(TOP_ECO_TCL),\
	  $(TOP_ECO_REPAIR_VARS))

$(TOP_BUILD)/5_4_eco_func.odb: $(TOP_BUILD)/stamps/5_4_eco_func.stamp
	$(call run_openroad,flow/top/eco_func.tcl,$(TOP_BUILD)/logs/5_4_eco_func.log,$(TOP_ECO_REPAIR_VARS))
	@grep '^eco:' $(TOP_BUILD)/logs/5_4_eco_func.log

$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_func.odb
$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_shift.odb
$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: private FLOW_LIBS_FF = $(call icg_timed_libs,$(TOP_FLOW_LIBS_FF))
$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: private ECO_STAGE = shift
# The nets that the functional stage changed are estimated from the placement, since the extraction predates them.
$(TOP_BUILD)/5_4_eco_shift.odb $(TOP_BUILD)/stamps/5_4_eco_shift.stamp: private ECO_PRIOR_NETS = $(TOP_BUILD)/reports/eco_func_nets.txt

$(TOP_BUILD)/stamps/5_4_eco_shift.stamp: $(TOP_BUILD)/5_4_eco_func.odb $(TOP_ICG_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_SPEF) $(ECO_FUNC_SETUP) $(ECO_PRIOR_NETS) $(HOLD_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ICG_LIBS) flow/top/eco_shift.tcl \
	  flow/top/eco_scan_clock.tcl flow/top/trunk.tcl flow/top/trunk_plan.tcl $(TOP_ECO_TCL),$(TOP_ECO_REPAIR_VARS))

$(TOP_BUILD)/5_4_eco_shift.odb: $(TOP_BUILD)/stamps/5_4_eco_shift.stamp
	$(call run_openroad,flow/top/eco_shift.tcl,$(TOP_BUILD)/logs/5_4_eco_shift.log,$(TOP_ECO_REPAIR_VARS))
	@grep '^eco:' $(TOP_BUILD)/logs/5_4_eco_shift.log

# The ECO's detailed route runs on fourteen threads, as the route does, and always on fourteen, since its result
# depends on the count.
TOP_ECO_ROUTE_VARS = $(TOP_STAGE_VARS) ECO_ROUTE_ATTEMPTS ECO_ROUTE_LOG ECO_ROUTE_CLEAR ECO_ROUTE_FULL DETAIL_ROUTE_ITERATIONS
# Every net is routed again from its guides, bounded as the first route is (flow/top/eco_route.tcl gives the cause).
# At 0 only the changed nets are, as in top-18's ECO.
$(TOP_BUILD)/%: private ECO_ROUTE_FULL = 1
$(TOP_BUILD)/%: private ECO_ROUTE_ATTEMPTS = 3
$(TOP_BUILD)/%: private ECO_ROUTE_LOG = $(TOP_BUILD)/logs/5_4_eco.log
# Nets whose wires the ECO's route destroys before its first attempt, for a route that is known to stop on them
# with DRT-0206. Names like these exist in every synthesis of the top, so a list belongs to one route only; top-18's
# six are in runs/top-18-eco-route.rst.
$(TOP_BUILD)/%: private ECO_ROUTE_CLEAR =
$(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/stamps/5_4_eco.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_shift.odb
$(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/stamps/5_4_eco.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco.odb

$(TOP_BUILD)/stamps/5_4_eco.stamp: $(TOP_BUILD)/5_4_eco_shift.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/eco_route.tcl $(TOP_TCL_COMMON),$(TOP_ECO_ROUTE_VARS))

$(TOP_BUILD)/5_4_eco.odb: private override NUM_THREADS = 14
$(TOP_BUILD)/5_4_eco.odb: $(TOP_BUILD)/stamps/5_4_eco.stamp
	$(call run_openroad,flow/top/eco_route.tcl,$(TOP_BUILD)/logs/5_4_eco.log,$(TOP_ECO_ROUTE_VARS))
	@grep -E 'eco_route:|Total wire length|Total number of vias|Number of violations' $(TOP_BUILD)/logs/5_4_eco.log | tail -n 4

# Nets that the ECO's route left open: found on an extraction of its database (flow/top/eco_check.tcl, no database
# saved) and routed again (flow/top/eco_open.tcl), with the signal nets of the violations that the route ended with.
# The route runs on eight threads, always, since the router's result depends on the count.
$(TOP_BUILD)/%: private ECO_OPEN_NETS = $(TOP_BUILD)/reports/eco_open_nets.txt
TOP_ECO_CHECK_VARS = $(TOP_CORNER_VARS) FINAL_RCX_RULES ECO_OPEN_NETS
$(TOP_BUILD)/reports/eco_open_nets.txt $(TOP_BUILD)/stamps/5_4_eco_check.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco.odb
$(TOP_BUILD)/reports/eco_open_nets.txt $(TOP_BUILD)/stamps/5_4_eco_check.stamp: FLOW_OUTPUT = $(TOP_BUILD)/reports/eco_open_nets.txt

$(TOP_BUILD)/stamps/5_4_eco_check.stamp: $(TOP_BUILD)/5_4_eco.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/eco_check.tcl $(TOP_TCL_COMMON),$(TOP_ECO_CHECK_VARS))

$(TOP_BUILD)/reports/eco_open_nets.txt: $(TOP_BUILD)/stamps/5_4_eco_check.stamp
	$(call run_openroad,flow/top/eco_check.tcl,$(TOP_BUILD)/logs/5_4_eco_check.log,$(TOP_ECO_CHECK_VARS))
	@grep -E 'eco_check:' $(TOP_BUILD)/logs/5_4_eco_check.log | tail -n 1

TOP_ECO_OPEN_VARS = $(TOP_STAGE_VARS) ECO_OPEN_ATTEMPTS ECO_OPEN_NETS ECO_OPEN_DRC
$(TOP_BUILD)/%: private ECO_OPEN_DRC = $(TOP_BUILD)/reports/eco_route_drc.rpt
$(TOP_BUILD)/%: private ECO_OPEN_ATTEMPTS = 2
$(TOP_BUILD)/5_4_eco_open.odb $(TOP_BUILD)/stamps/5_4_eco_open.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco.odb
$(TOP_BUILD)/5_4_eco_open.odb $(TOP_BUILD)/stamps/5_4_eco_open.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_open.odb

$(TOP_BUILD)/stamps/5_4_eco_open.stamp: $(TOP_BUILD)/5_4_eco.odb $(TOP_BUILD)/reports/eco_open_nets.txt FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_OPEN_NETS) $(ECO_OPEN_DRC) flow/top/eco_open.tcl $(TOP_TCL_COMMON),$(TOP_ECO_OPEN_VARS))

$(TOP_BUILD)/5_4_eco_open.odb: private override NUM_THREADS = 8
$(TOP_BUILD)/5_4_eco_open.odb: $(TOP_BUILD)/stamps/5_4_eco_open.stamp
	$(call run_openroad,flow/top/eco_open.tcl,$(TOP_BUILD)/logs/5_4_eco_open.log,$(TOP_ECO_OPEN_VARS))
	@grep -E 'eco_open:' $(TOP_BUILD)/logs/5_4_eco_open.log

# Vt swaps on the routed ECO's own extraction
# The ECO's repairs are timed on the first route's extraction, and its full route lays every wire again (top-19:
# setup -6.1 ps at the repair, -47.7 ps on the final extraction). flow/top/eco_vt.tcl times the routed ECO on its
# own extraction and changes only Vt flavours, which keep every cell's outline, pins and wires: setup and hold in
# the functional mode, then hold in shift. Setup is repaired to 5 ps, and a cell is made faster only where its pins
# keep 8 ps of hold; in top-19 each round's swap on the worst path took 4 to 10 ps from it. Hold is repaired to
# 10 ps, the margin that flat timing needs over the partitions' views (top-19: +4.6 ps at the top, -5.1 ps flat),
# on cells whose pins keep 20 ps of setup.
TOP_ECO_VT_VARS = $(TOP_ECO_VARS) ECO_STAGE HOLD_SDC ECO_FUNC_SETUP ECO_VT_SETUP_MARGIN ECO_VT_HOLD_GUARD \
  ECO_VT_HOLD_MARGIN ECO_VT_SETUP_ROOM ECO_VT_ROUNDS FLOW_LIBS_TT
$(TOP_BUILD)/%: private ECO_VT_SETUP_MARGIN = 5
$(TOP_BUILD)/%: private ECO_VT_HOLD_GUARD = 8
$(TOP_BUILD)/%: private ECO_VT_HOLD_MARGIN = 10
$(TOP_BUILD)/%: private ECO_VT_SETUP_ROOM = 20
$(TOP_BUILD)/%: private ECO_VT_ROUNDS = 20
TOP_ECO_VT_SPEF = $(TOP_BUILD)/5_4_vt_input.spef


$(TOP_ECO_VT_SPEF) $(TOP_BUILD)/stamps/5_4_vt_input.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_open.odb
$(TOP_ECO_VT_SPEF) $(TOP_BUILD)/stamps/5_4_vt_input.stamp: FLOW_OUTPUT = $(TOP_ECO_VT_SPEF)
$(TOP_ECO_VT_SPEF) $(TOP_BUILD)/stamps/5_4_vt_input.stamp: private ECO_SPEF = $(TOP_ECO_VT_SPEF)

$(TOP_BUILD)/stamps/5_4_vt_input.stamp: $(TOP_BUILD)/5_4_eco_open.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/eco_extract.tcl $(TOP_TCL_COMMON),$(TOP_ECO_VARS))

$(TOP_ECO_VT_SPEF): $(TOP_BUILD)/stamps/5_4_vt_input.stamp
	$(call run_openroad,flow/top/eco_extract.tcl,$(TOP_BUILD)/logs/5_4_vt_input.log,$(TOP_ECO_VARS))

# The functional stage sees the slow and the fast corner together. Shift is repaired one corner a session, slow,
# fast, then typical, since the port budgets' reference register is chosen from the corners loaded, and sign-off
# loads one.
$(TOP_BUILD)/5_4_eco_vt_%: private ECO_SPEF = $(TOP_ECO_VT_SPEF)
$(TOP_BUILD)/5_4_eco_vt_%: private ECO_FUNC_SETUP = $(TOP_BUILD)/reports/eco_vt_func_setup.txt
$(TOP_BUILD)/stamps/5_4_eco_vt_%: private ECO_SPEF = $(TOP_ECO_VT_SPEF)
$(TOP_BUILD)/stamps/5_4_eco_vt_%: private ECO_FUNC_SETUP = $(TOP_BUILD)/reports/eco_vt_func_setup.txt
$(TOP_BUILD)/5_4_eco_vt_% $(TOP_BUILD)/stamps/5_4_eco_vt_%: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_BUILD)/5_4_eco_vt_% $(TOP_BUILD)/stamps/5_4_eco_vt_%: private FLOW_LIBS_FF = $(call icg_timed_libs,\
  $(call asap7_libs,FF,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB_FF))
$(TOP_BUILD)/5_4_eco_vt_% $(TOP_BUILD)/stamps/5_4_eco_vt_%: private FLOW_LIBS_TT = $(call icg_timed_libs,\
  $(call asap7_libs,TT,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_TT.lib)

ECO_VT_STAMP_FILES = $(ECO_SPEF) $(FLOW_SDC) $(HOLD_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ECO_VT_LIBS) flow/top/eco_vt.tcl \
  flow/common/reports.tcl $(TOP_TCL_COMMON)

$(TOP_BUILD)/5_4_eco_vt_func.odb $(TOP_BUILD)/stamps/5_4_eco_vt_func.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_open.odb
$(TOP_BUILD)/5_4_eco_vt_func.odb $(TOP_BUILD)/stamps/5_4_eco_vt_func.stamp: private ECO_STAGE = vt_func

$(TOP_BUILD)/5_4_eco_vt_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_SS.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_func.odb
$(TOP_BUILD)/5_4_eco_vt_FF.odb $(TOP_BUILD)/stamps/5_4_eco_vt_FF.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_SS.odb
$(TOP_BUILD)/5_4_eco_vt_TT.odb $(TOP_BUILD)/stamps/5_4_eco_vt_TT.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_FF.odb
$(foreach corner,SS FF TT,$(TOP_BUILD)/5_4_eco_vt_$(corner).odb $(TOP_BUILD)/stamps/5_4_eco_vt_$(corner).stamp): \
  private ECO_STAGE = vt_shift
$(foreach corner,SS FF TT,$(eval $(TOP_BUILD)/5_4_eco_vt_$(corner).odb $(TOP_BUILD)/stamps/5_4_eco_vt_$(corner).stamp: \
  private FLOW_CORNERS = $(corner)))

$(foreach stage,func SS FF TT,$(eval $(TOP_BUILD)/5_4_eco_vt_$(stage).odb $(TOP_BUILD)/stamps/5_4_eco_vt_$(stage).stamp: \
  FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_vt_$(stage).odb))

$(TOP_BUILD)/stamps/5_4_eco_vt_func.stamp: $(TOP_BUILD)/5_4_eco_open.odb $(TOP_ECO_VT_SPEF) $(TOP_ECO_VT_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_VT_STAMP_FILES),$(TOP_ECO_VT_VARS))
$(TOP_BUILD)/stamps/5_4_eco_vt_SS.stamp: $(TOP_BUILD)/5_4_eco_vt_func.odb $(TOP_ECO_VT_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_FUNC_SETUP) $(ECO_VT_STAMP_FILES),$(TOP_ECO_VT_VARS))
$(TOP_BUILD)/stamps/5_4_eco_vt_FF.stamp: $(TOP_BUILD)/5_4_eco_vt_SS.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_FUNC_SETUP) $(ECO_VT_STAMP_FILES),$(TOP_ECO_VT_VARS))
$(TOP_BUILD)/stamps/5_4_eco_vt_TT.stamp: $(TOP_BUILD)/5_4_eco_vt_FF.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_FUNC_SETUP) $(ECO_VT_STAMP_FILES),$(TOP_ECO_VT_VARS))

TOP_ECO_VT_ODBS = $(foreach stage,func SS FF TT,$(TOP_BUILD)/5_4_eco_vt_$(stage).odb)
$(TOP_ECO_VT_ODBS): $(TOP_BUILD)/5_4_eco_vt_%.odb: $(TOP_BUILD)/stamps/5_4_eco_vt_%.stamp
	$(call run_openroad,flow/top/eco_vt.tcl,$(TOP_BUILD)/logs/5_4_eco_vt_$*.log,$(TOP_ECO_VT_VARS))
	@grep -E '^eco_vt: (before|after|setup round|hold round)' $(TOP_BUILD)/logs/5_4_eco_vt_$*.log

# Route, check and opening of the nets that a pass after the first ECO changed, as after the first route: $(1) the
# pass's name in its stages' files (5_4_$(1)_route.odb, 5_4_$(1)_check, 5_4_$(1)_open.odb), $(2) the database that
# the pass's repairs save, $(3) the pass's report folder. Only the changed nets are routed (ECO_ROUTE_FULL = 0).
define eco_pass_route
$(TOP_BUILD)/5_4_$(1)_route.odb $(TOP_BUILD)/stamps/5_4_$(1)_route.stamp: FLOW_INPUT = $(2)
$(TOP_BUILD)/5_4_$(1)_route.odb $(TOP_BUILD)/stamps/5_4_$(1)_route.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_$(1)_route.odb
$(TOP_BUILD)/5_4_$(1)_route.odb $(TOP_BUILD)/stamps/5_4_$(1)_route.stamp: private ECO_ROUTE_FULL = 0
$(TOP_BUILD)/5_4_$(1)_route.odb $(TOP_BUILD)/stamps/5_4_$(1)_route.stamp: private ECO_ROUTE_LOG = $(TOP_BUILD)/logs/5_4_$(1)_route.log
$(TOP_BUILD)/5_4_$(1)_route.odb $(TOP_BUILD)/5_4_$(1)_open.odb $(3)/eco_open_nets.txt: private FLOW_REPORTS = $(3)
$(foreach stage,route open check,$(TOP_BUILD)/stamps/5_4_$(1)_$(stage).stamp): private FLOW_REPORTS = $(3)

$(TOP_BUILD)/stamps/5_4_$(1)_route.stamp: $(2) FORCE
	$$(call write_stamp,$$@,$$(FLOW_INPUT) flow/top/eco_route.tcl $$(TOP_TCL_COMMON),$$(TOP_ECO_ROUTE_VARS))

$(TOP_BUILD)/5_4_$(1)_route.odb: private override NUM_THREADS = 14
$(TOP_BUILD)/5_4_$(1)_route.odb: $(TOP_BUILD)/stamps/5_4_$(1)_route.stamp
	$$(call run_openroad,flow/top/eco_route.tcl,$(TOP_BUILD)/logs/5_4_$(1)_route.log,$$(TOP_ECO_ROUTE_VARS))
	@grep -E 'eco_route:|Number of violations' $(TOP_BUILD)/logs/5_4_$(1)_route.log | tail -n 4

$(3)/eco_open_nets.txt $(TOP_BUILD)/stamps/5_4_$(1)_check.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_$(1)_route.odb
$(3)/eco_open_nets.txt $(TOP_BUILD)/stamps/5_4_$(1)_check.stamp: FLOW_OUTPUT = $(3)/eco_open_nets.txt
$(3)/eco_open_nets.txt $(TOP_BUILD)/stamps/5_4_$(1)_check.stamp: private ECO_OPEN_NETS = $(3)/eco_open_nets.txt

$(TOP_BUILD)/stamps/5_4_$(1)_check.stamp: $(TOP_BUILD)/5_4_$(1)_route.odb FORCE
	$$(call write_stamp,$$@,$$(FLOW_INPUT) flow/top/eco_check.tcl $$(TOP_TCL_COMMON),$$(TOP_ECO_CHECK_VARS))

$(3)/eco_open_nets.txt: $(TOP_BUILD)/stamps/5_4_$(1)_check.stamp
	$$(call run_openroad,flow/top/eco_check.tcl,$(TOP_BUILD)/logs/5_4_$(1)_check.log,$$(TOP_ECO_CHECK_VARS))
	@grep -E 'eco_check:' $(TOP_BUILD)/logs/5_4_$(1)_check.log | tail -n 1

$(TOP_BUILD)/5_4_$(1)_open.odb $(TOP_BUILD)/stamps/5_4_$(1)_open.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_$(1)_route.odb
$(TOP_BUILD)/5_4_$(1)_open.odb $(TOP_BUILD)/stamps/5_4_$(1)_open.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_$(1)_open.odb
$(TOP_BUILD)/5_4_$(1)_open.odb $(TOP_BUILD)/stamps/5_4_$(1)_open.stamp: private ECO_OPEN_NETS = $(3)/eco_open_nets.txt
$(TOP_BUILD)/5_4_$(1)_open.odb $(TOP_BUILD)/stamps/5_4_$(1)_open.stamp: private ECO_OPEN_DRC = $(3)/eco_route_drc.rpt

$(TOP_BUILD)/stamps/5_4_$(1)_open.stamp: $(TOP_BUILD)/5_4_$(1)_route.odb $(3)/eco_open_nets.txt FORCE
	$$(call write_stamp,$$@,$$(FLOW_INPUT) $$(ECO_OPEN_NETS) $$(ECO_OPEN_DRC) flow/top/eco_open.tcl $$(TOP_TCL_COMMON),$$(TOP_ECO_OPEN_VARS))

$(TOP_BUILD)/5_4_$(1)_open.odb: private override NUM_THREADS = 8
$(TOP_BUILD)/5_4_$(1)_open.odb: $(TOP_BUILD)/stamps/5_4_$(1)_open.stamp
	$$(call run_openroad,flow/top/eco_open.tcl,$(TOP_BUILD)/logs/5_4_$(1)_open.log,$$(TOP_ECO_OPEN_VARS))
	@grep -E 'eco_open:' $(TOP_BUILD)/logs/5_4_$(1)_open.log
endef

# Hold buffers after the Vt stages, and their route
# Paths that the Vt stages leave under the hold margin get buffers (flow/top/eco_hold.tcl), with the slow, typical
# and fast corners loaded together and the clock gates timed, to 5 ps as in the first pass. Only the nets that it
# changes are routed again (ECO_ROUTE_FULL = 0), then checked and opened as after the first route. The pass keeps
# its reports in a folder of its own.
TOP_HOLD_PASS = $(TOP_BUILD)/reports/hold_pass
TOP_ECO_HOLD_VARS = $(TOP_ECO_VT_VARS) ECO_HOLD_MARGIN ECO_HOLD_SETUP_ROOM ECO_HOLD_ROUNDS HOLD_BUFFER ROUTE_ADJUSTMENT \
  ROUTE_OPTIONS ECO_PRIOR_NETS
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_TT.odb
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_vt_hold.odb
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: private ECO_STAGE = hold
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: private FLOW_CORNERS = SS TT FF
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: private ECO_HOLD_MARGIN = 5
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: private ECO_PRIOR_NETS =
$(TOP_BUILD)/5_4_eco_vt_hold.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: private FLOW_REPORTS = $(TOP_HOLD_PASS)

$(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp: $(TOP_BUILD)/5_4_eco_vt_TT.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_VT_STAMP_FILES) $(ECO_FUNC_SETUP) flow/top/eco_hold.tcl $(TOP_ECO_TCL),\
	  $(TOP_ECO_HOLD_VARS))

$(TOP_BUILD)/5_4_eco_vt_hold.odb: $(TOP_BUILD)/stamps/5_4_eco_vt_hold.stamp
	@mkdir -p $(TOP_HOLD_PASS)
	$(call run_openroad,flow/top/eco_hold.tcl,$(TOP_BUILD)/logs/5_4_eco_vt_hold.log,$(TOP_ECO_HOLD_VARS))
	@grep '^eco:' $(TOP_BUILD)/logs/5_4_eco_vt_hold.log

# A second session with the slow corner alone, to 15 ps: after the first session, which read shift hold at +5.1 ps
# at SS, sign-off read -5.7 ps (top-19, axi_araddr[3] into u_cfg.read_word[1], through a new buffer), and a session
# with SS alone read +5.1 ps as well. Two differences may cause it, neither measured alone: the new nets are
# estimated from the placement here and extracted there, and sign-off's port budgets count the partitions' and
# SRAMs' clock pins in the mean arrival, which the sign-off helper leaves out in the flow's sessions, where a
# database is loaded. The first session's nets are estimated from its list.
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_hold.odb
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_eco_vt_hold_SS.odb
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: private ECO_STAGE = hold_SS
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: private FLOW_CORNERS = SS
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: private ECO_HOLD_MARGIN = 15
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: private ECO_PRIOR_NETS = $(TOP_HOLD_PASS)/eco_hold_nets.txt
$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: private FLOW_REPORTS = $(TOP_HOLD_PASS)

$(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp: $(TOP_BUILD)/5_4_eco_vt_hold.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_PRIOR_NETS) $(ECO_VT_STAMP_FILES) $(ECO_FUNC_SETUP) flow/top/eco_hold.tcl \
	  $(TOP_ECO_TCL),$(TOP_ECO_HOLD_VARS))

$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb: $(TOP_BUILD)/stamps/5_4_eco_vt_hold_SS.stamp
	$(call run_openroad,flow/top/eco_hold.tcl,$(TOP_BUILD)/logs/5_4_eco_vt_hold_SS.log,$(TOP_ECO_HOLD_VARS))
	@grep '^eco:' $(TOP_BUILD)/logs/5_4_eco_vt_hold_SS.log

$(eval $(call eco_pass_route,eco_vt,$(TOP_BUILD)/5_4_eco_vt_hold_SS.odb,$(TOP_HOLD_PASS)))

# Closing pass: slew, and setup by moving the shift mode's hold buffers
# Times the hold pass's routed database on its own extraction (flow/top/eco_close.tcl): stronger drivers for slew
# (top-19: 53 pins over the limit at SS in sign-off, on seven nets), and each endpoint under 5 ps of setup whose
# path carries a run of hold buffers loses as many of them as its setup needs, where the gate ahead of the run keeps
# 5 ps of hold on its inputs in both modes at every corner (the shift mode's slack read from flow/top/eco_slack.tcl,
# one session a corner), with SLVT buffers on the gate's other inputs where their hold needs them and their setup
# keeps 5 ps. The changed nets are routed again (ECO_ROUTE_FULL = 0), checked and opened as in the hold
# pass, with the reports in a folder of their own.
TOP_CLOSE_PASS = $(TOP_BUILD)/reports/close_pass
TOP_CLOSE_SPEF = $(TOP_BUILD)/5_4_close_input.spef
TOP_ECO_SLACK_VARS = $(TOP_ECO_VARS) HOLD_SDC FLOW_LIBS_TT
TOP_ECO_CLOSE_VARS = $(TOP_ECO_VARS) ECO_STAGE ROUTE_ADJUSTMENT ROUTE_OPTIONS ECO_PRIOR_NETS FLOW_LIBS_TT \
  ECO_CLOSE_SETUP_MARGIN ECO_CLOSE_HOLD_ROOM ECO_CLOSE_SETUP_ROOM ECO_CLOSE_HOLD_NAMES ECO_CLOSE_BUFFER ECO_CLOSE_SLEW_BUFFER \
  ECO_CLOSE_SLEW_STEPS ECO_CLOSE_SIZE_ROUNDS ECO_CLOSE_SIZE_STEPS \
  ECO_SHIFT_HOLD_SS ECO_SHIFT_HOLD_TT ECO_SHIFT_HOLD_FF
TOP_CLOSE_SHIFT_HOLD = $(foreach corner,SS TT FF,$(TOP_CLOSE_PASS)/shift_hold_$(corner).txt)
TOP_MACRO_LIBS_FF = $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB_FF)
TOP_MACRO_LIBS_TT = $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_TT.lib

$(TOP_CLOSE_SPEF) $(TOP_BUILD)/stamps/5_4_close_input.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_open.odb
$(TOP_CLOSE_SPEF) $(TOP_BUILD)/stamps/5_4_close_input.stamp: FLOW_OUTPUT = $(TOP_CLOSE_SPEF)
$(TOP_CLOSE_SPEF) $(TOP_BUILD)/stamps/5_4_close_input.stamp: private ECO_SPEF = $(TOP_CLOSE_SPEF)

$(TOP_BUILD)/stamps/5_4_close_input.stamp: $(TOP_BUILD)/5_4_eco_vt_open.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/top/eco_extract.tcl $(TOP_TCL_COMMON),$(TOP_ECO_VARS))

$(TOP_CLOSE_SPEF): $(TOP_BUILD)/stamps/5_4_close_input.stamp
	$(call run_openroad,flow/top/eco_extract.tcl,$(TOP_BUILD)/logs/5_4_close_input.log,$(TOP_ECO_VARS))

# Shift hold slack, one corner a session, with the clock gates timed
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_open.odb
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: FLOW_OUTPUT = $(TOP_CLOSE_PASS)/shift_hold_$*.txt
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: private FLOW_CORNERS = $*
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: private ECO_SPEF = $(TOP_CLOSE_SPEF)
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: private FLOW_LIBS_FF = $(call icg_timed_libs,\
  $(call asap7_libs,FF,$(TOP_VT)) $(TOP_MACRO_LIBS_FF))
$(TOP_CLOSE_PASS)/shift_hold_%.txt $(TOP_BUILD)/stamps/close_shift_hold_%.stamp: private FLOW_LIBS_TT = $(call icg_timed_libs,\
  $(call asap7_libs,TT,$(TOP_VT)) $(TOP_MACRO_LIBS_TT))

$(TOP_BUILD)/stamps/close_shift_hold_%.stamp: $(TOP_BUILD)/5_4_eco_vt_open.odb $(TOP_CLOSE_SPEF) $(TOP_ECO_VT_LIBS) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_SPEF) $(HOLD_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ECO_VT_LIBS) flow/top/eco_slack.tcl \
	  $(TOP_TCL_COMMON),$(TOP_ECO_SLACK_VARS))

$(TOP_CLOSE_PASS)/shift_hold_%.txt: $(TOP_BUILD)/stamps/close_shift_hold_%.stamp
	@mkdir -p $(TOP_CLOSE_PASS)
	$(call run_openroad,flow/top/eco_slack.tcl,$(TOP_BUILD)/logs/close_shift_hold_$*.log,$(TOP_ECO_SLACK_VARS))
	@grep '^eco_slack:' $(TOP_BUILD)/logs/close_shift_hold_$*.log

.PRECIOUS: $(TOP_BUILD)/stamps/close_shift_hold_%.stamp

$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_eco_vt_open.odb
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_4_close.odb
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private ECO_STAGE = close
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private ECO_SPEF = $(TOP_CLOSE_SPEF)
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private ECO_PRIOR_NETS =
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private FLOW_CORNERS = SS TT FF
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private FLOW_LIBS_SS = $(call icg_timed_libs,$(FLOW_LIBS))
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private FLOW_LIBS_FF = $(call icg_timed_libs,\
  $(call asap7_libs,FF,$(TOP_VT)) $(TOP_MACRO_LIBS_FF))
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private FLOW_LIBS_TT = $(call icg_timed_libs,\
  $(call asap7_libs,TT,$(TOP_VT)) $(TOP_MACRO_LIBS_TT))
$(TOP_BUILD)/%: private ECO_CLOSE_SETUP_MARGIN = 5
$(TOP_BUILD)/%: private ECO_CLOSE_HOLD_ROOM = 5
$(TOP_BUILD)/%: private ECO_CLOSE_SETUP_ROOM = 5
$(TOP_BUILD)/%: private ECO_CLOSE_HOLD_NAMES = *hold*
$(TOP_BUILD)/%: private ECO_CLOSE_BUFFER = BUFx2_ASAP7_75t_SL
$(TOP_BUILD)/%: private ECO_CLOSE_SLEW_BUFFER = BUFx12f_ASAP7_75t_SL
$(TOP_BUILD)/%: private ECO_CLOSE_SLEW_STEPS = 2
$(TOP_BUILD)/%: private ECO_CLOSE_SIZE_ROUNDS = 20
$(TOP_BUILD)/%: private ECO_CLOSE_SIZE_STEPS = 3
$(TOP_BUILD)/%: private ECO_SHIFT_HOLD_SS = $(TOP_CLOSE_PASS)/shift_hold_SS.txt
$(TOP_BUILD)/%: private ECO_SHIFT_HOLD_TT = $(TOP_CLOSE_PASS)/shift_hold_TT.txt
$(TOP_BUILD)/%: private ECO_SHIFT_HOLD_FF = $(TOP_CLOSE_PASS)/shift_hold_FF.txt
$(TOP_BUILD)/5_4_close.odb $(TOP_BUILD)/stamps/5_4_close.stamp: private FLOW_REPORTS = $(TOP_CLOSE_PASS)

$(TOP_BUILD)/stamps/5_4_close.stamp: $(TOP_BUILD)/5_4_eco_vt_open.odb $(TOP_CLOSE_SPEF) $(TOP_CLOSE_SHIFT_HOLD) FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(ECO_SPEF) $(FLOW_SDC) $(TOP_RAIL_LIB_FF) $(TOP_ECO_VT_LIBS) $(TOP_CLOSE_SHIFT_HOLD) \
	  flow/top/eco_close.tcl $(TOP_ECO_TCL),$(TOP_ECO_CLOSE_VARS))

$(TOP_BUILD)/5_4_close.odb: $(TOP_BUILD)/stamps/5_4_close.stamp
	@mkdir -p $(TOP_CLOSE_PASS)
	$(call run_openroad,flow/top/eco_close.tcl,$(TOP_BUILD)/logs/5_4_close.log,$(TOP_ECO_CLOSE_VARS))
	@grep '^eco:' $(TOP_BUILD)/logs/5_4_close.log

$(eval $(call eco_pass_route,close,$(TOP_BUILD)/5_4_close.odb,$(TOP_CLOSE_PASS)))

# Fill
# Plain fill only: decap cells placed after routing can break spacing to the wires above them.
TOP_FILL_VARS = $(TOP_STAGE_VARS) FILL_CELLS
$(TOP_BUILD)/%: private FILL_CELLS = $(foreach vt,$(call vt_suffix,$(TOP_VT)),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

$(TOP_BUILD)/5_5_fill.odb $(TOP_BUILD)/stamps/5_5_fill.stamp: FLOW_INPUT = $(TOP_BUILD)/5_4_close_open.odb
$(TOP_BUILD)/5_5_fill.odb $(TOP_BUILD)/stamps/5_5_fill.stamp: FLOW_OUTPUT = $(TOP_BUILD)/5_5_fill.odb

$(TOP_BUILD)/stamps/5_5_fill.stamp: $(TOP_BUILD)/5_4_close_open.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) flow/common/fill.tcl $(TOP_TCL_COMMON),$(TOP_FILL_VARS))

$(TOP_BUILD)/5_5_fill.odb: $(TOP_BUILD)/stamps/5_5_fill.stamp
	$(call run_openroad,flow/common/fill.tcl,$(TOP_BUILD)/logs/5_5_fill.log,$(TOP_FILL_VARS))

# Extraction and final reports
TOP_FINAL_VARS = $(TOP_CORNER_VARS) FINAL_RCX_RULES FINAL_SPEF FINAL_DEF FINAL_NETLIST
$(TOP_BUILD)/%: private FINAL_RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
$(TOP_BUILD)/%: private FINAL_SPEF = $(TOP_BUILD)/6_final.spef
$(TOP_BUILD)/%: private FINAL_DEF = $(TOP_BUILD)/6_final.def
$(TOP_BUILD)/%: private FINAL_NETLIST = $(TOP_BUILD)/6_final.v

$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/6_final.stamp: FLOW_INPUT = $(TOP_BUILD)/5_5_fill.odb
$(TOP_BUILD)/6_final.odb $(TOP_BUILD)/stamps/6_final.stamp: FLOW_OUTPUT = $(TOP_BUILD)/6_final.odb

$(TOP_BUILD)/stamps/6_final.stamp: $(TOP_BUILD)/5_5_fill.odb FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(FLOW_SDC) $(TOP_RAIL_LIB_FF) flow/common/final.tcl flow/common/reports.tcl \
	  $(TOP_TCL_COMMON),$(TOP_FINAL_VARS))

$(TOP_BUILD)/6_final.odb: $(TOP_BUILD)/stamps/6_final.stamp
	$(call run_openroad,flow/common/final.tcl,$(TOP_BUILD)/logs/6_final.log,$(TOP_FINAL_VARS))
	@cat $(TOP_BUILD)/reports/final_slack.txt

$(TOP_BUILD)/6_final.def $(TOP_BUILD)/6_final.spef $(TOP_BUILD)/6_final.v: $(TOP_BUILD)/6_final.odb

# Trunk latencies of the routed top
# Each tap is measured at both corners with the extracted parasitics and held to its plan, and the top's own
# registers to the insertion and skew limits.
TOP_TRUNK_VARS = $(TOP_CORNER_VARS) TRUNK_REPORT TRUNK_SPEF TRUNK_TAP_LIMIT TRUNK_INSERTION_LIMIT TRUNK_SKEW_LIMIT
$(TOP_BUILD)/%: private TRUNK_TAP_LIMIT = 20
$(TOP_BUILD)/%: private TRUNK_INSERTION_LIMIT = 600
$(TOP_BUILD)/%: private TRUNK_SKEW_LIMIT = 100
$(TOP_BUILD)/reports/trunk.txt: FLOW_INPUT = $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/reports/trunk.txt: TRUNK_SPEF = $(TOP_BUILD)/6_final.spef
$(TOP_BUILD)/reports/trunk.txt: TRUNK_REPORT = $(TOP_BUILD)/reports/trunk.txt

$(TOP_BUILD)/reports/trunk.txt: $(TOP_BUILD)/6_final.odb flow/top/trunk_report.tcl flow/top/trunk.tcl flow/top/trunk_plan.tcl
	$(call run_openroad,flow/top/trunk_report.tcl,$(TOP_BUILD)/logs/trunk.log,$(TOP_TRUNK_VARS))
	@cat $@

# The check must fail on a plan that the trunk misses
# Every tap of a copy of the plan is moved 50 ps, and the check runs on the clock-tree stage's placement estimate.
$(TOP_BUILD)/selftest/%: FLOW_INPUT = $(TOP_BUILD)/4_1_cts.odb
$(TOP_BUILD)/selftest/%: TRUNK_SPEF =
$(TOP_BUILD)/selftest/%: TRUNK_PLAN = $(TOP_BUILD)/selftest/trunk_plan_moved.tcl
$(TOP_BUILD)/selftest/%: TRUNK_REPORT = $(TOP_BUILD)/selftest/trunk.txt

$(TOP_BUILD)/selftest/trunk_plan_moved.tcl: flow/top/trunk_plan.tcl
	@mkdir -p $(dir $@)
	@perl -pe 's/(SS|FF) (\d+)/"$$1 ".($$2 + 50)/ge' $< > $@

$(TOP_BUILD)/selftest/caught.txt: $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/selftest/trunk_plan_moved.tcl FORCE
	@if env $(call stage_env,$(TOP_TRUNK_VARS) TRUNK_PLAN) $(OPENROAD) -no_init -no_splash -threads $(NUM_THREADS) \
	    -exit flow/top/trunk_report.tcl > $(TOP_BUILD)/selftest/trunk.log 2>&1; then \
	  echo "top-trunk-selftest: the moved plan passed"; exit 1; \
	else \
	  grep '^FAIL' $(TOP_BUILD)/selftest/trunk.txt | tee $@; echo "top-trunk-selftest: moved plan caught"; \
	fi

top-trunk-selftest: $(TOP_BUILD)/selftest/caught.txt

.PHONY: top-trunk-selftest

# GDS
# The partition comes from its own GDS, less the standard cells that it defines again (flow/top/rail_gds.py gives
# the cause). The SRAMs are models without a layout, so their cells stay empty.
TOP_CELL_GDS = $(foreach vt,$(TOP_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_suffix,$(vt))_220121a.gds)
TOP_GDS_FILES = $(TOP_CELL_GDS) $(TOP_BUILD)/rail_gds/rmu_rail.gds

$(TOP_BUILD)/rail_gds/rmu_rail.gds: $(RAIL_BUILD)/6_final.gds flow/top/rail_gds.py
	@mkdir -p $(dir $@)
	$(PYTHON_EXE) flow/top/rail_gds.py $< "$(TOP_CELL_GDS)" $@
TOP_GDS_LEFS = $(call asap7_lefs,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LEF_DIR)/$(sram).lef) $(TOP_RAIL_LEF)

$(TOP_BUILD)/klayout.lyt: $(PLATFORM_DIR)/KLayout/asap7.lyt $(TOP_RAIL_LEF)
	@mkdir -p $(dir $@)
	sed -e 's|<lef-files>.*</lef-files>|$(foreach lef,$(TOP_GDS_LEFS),<lef-files>$(abspath $(lef))</lef-files>)|' $< > $@

$(TOP_BUILD)/stamps/6_final_gds.stamp: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/klayout.lyt $(TOP_BUILD)/rail_gds/rmu_rail.gds FORCE
	$(call write_stamp,$@,$(TOP_BUILD)/6_final.def $(TOP_BUILD)/klayout.lyt $(TOP_GDS_FILES),TOP_GDS_FILES)

$(TOP_BUILD)/6_final.gds: $(TOP_BUILD)/stamps/6_final_gds.stamp
	@echo "klayout def2stream.py > $(TOP_BUILD)/logs/6_final_gds.log"
	@start=$$SECONDS; GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=rmu_top -rd in_def=$(TOP_BUILD)/6_final.def \
	  -rd in_files="$(TOP_GDS_FILES)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/6_final_gds.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/6_final_gds.log; echo "FAILED: GDS, see $(TOP_BUILD)/logs/6_final_gds.log"; exit 1; }; \
	  echo "  done in $$((SECONDS - start)) s"

# Layout picture of the routed top
$(TOP_BUILD)/rmu_top_routed.png: PICTURE_DEF = $(TOP_BUILD)/6_final.def
$(TOP_BUILD)/rmu_top_routed.png: PICTURE_PNG = $(TOP_BUILD)/rmu_top_routed.png
$(TOP_BUILD)/rmu_top_routed.png: PICTURE_PARTITION = rmu_rail
$(TOP_BUILD)/rmu_top_routed.png: PICTURE_WIDTH = 1400
$(TOP_BUILD)/rmu_top_routed.png: PICTURE_WIRES = M7 M6 M5 M4

$(TOP_BUILD)/rmu_top_routed.png: $(TOP_BUILD)/6_final.odb flow/top/picture.py
	@echo "klayout picture.py > $@"
	@env $(call stage_env,$(TOP_PICTURE_VARS) PICTURE_WIRES) klayout -zz -r flow/top/picture.py > $(TOP_BUILD)/logs/picture_routed.log 2>&1 \
	  || { tail -n 20 $(TOP_BUILD)/logs/picture_routed.log; exit 1; }

# Early IR drop
# The placed top at TT with the default switching activity, fed at the bump points of the sign-off configuration.
# Each SRAM draws what sign-off gives it: the specification's figure (4 mW a two-port, 5 mW a single-port SRAM)
# on top of its own liberty power on the workload, which top-12's sign-off read at 5.35 mW for a bank regfile,
# 3.43 mW for the epoch regfile and 1.78 mW for a match RAM. Each partition draws its own sign-off's 3.4 mW
# (rail-09). The first step writes every instance's power and every layer's resistance with the kit loaded; the
# second solves each net without it, as sign-off does. Run it before the bump map is fixed.
TOP_IR_VARS = $(TOP_STAGE_VARS) IR_STEP IR_REPORT IR_POWERS IR_ACTIVITY IR_MACRO_MW IR_SUPPLY IR_SOURCES IR_BUMP_UM
TOP_IR_FILES = $(TOP_BUILD)/reports/ir_early_power.tsv $(TOP_BUILD)/reports/ir_early.txt
$(TOP_IR_FILES): FLOW_INPUT = $(TOP_BUILD)/3_2_place.odb
$(TOP_IR_FILES): IR_REPORT = $(TOP_BUILD)/reports/ir_early.txt
$(TOP_IR_FILES): IR_POWERS = $(TOP_BUILD)/reports/ir_early_power.tsv
$(TOP_IR_FILES): IR_ACTIVITY = 0.1
$(TOP_IR_FILES): IR_MACRO_MW = fakeregfile_128x64 9.35 fakeregfile_64x64 7.43 fakeram_256x64 6.78 rmu_rail 3.4
$(TOP_IR_FILES): IR_SUPPLY = 0.7
$(TOP_IR_FILES): IR_SOURCES = $(TOP_SOURCES)
# Sign-off feeds each point over a square of the M9 strap's width (flow/top/pdn.tcl).
$(TOP_IR_FILES): IR_BUMP_UM = 2.0
$(TOP_BUILD)/reports/ir_early_power.tsv: IR_STEP = power
$(TOP_BUILD)/reports/ir_early_power.tsv: FLOW_LIBS = $(call asap7_libs,TT,$(TOP_VT)) \
  $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(TOP_RAIL_LIB)
$(TOP_BUILD)/reports/ir_early.txt: IR_STEP = drop
$(TOP_BUILD)/reports/ir_early.txt: FLOW_LIBS =

$(TOP_BUILD)/reports/ir_early_power.tsv: $(TOP_BUILD)/3_2_place.odb flow/top/ir.tcl
	$(call run_openroad,flow/top/ir.tcl,$(TOP_BUILD)/logs/ir_early_power.log,$(TOP_IR_VARS))

$(TOP_BUILD)/reports/ir_early.txt: $(TOP_BUILD)/reports/ir_early_power.tsv $(TOP_SOURCES)
	$(call run_openroad,flow/top/ir.tcl,$(TOP_BUILD)/logs/ir_early.log,$(TOP_IR_VARS))
	@cat $@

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

# Density and global-route demand maps
# The placed top (the placement stage's congestion route) and the first global route after the tree, in tiles of
# ten gcells: standard-cell density and the guides' demand on M2 to M7 (flow/top/maps.tcl), drawn by flow/top/maps.py.
TOP_MAP_VARS = $(TOP_STAGE_VARS) MAP_TILE_UM MAP_LAYERS MAP_CSV
TOP_MAPS = $(foreach stage,place grt,$(TOP_BUILD)/maps/$(stage)_density.png $(TOP_BUILD)/maps/$(stage)_demand.png)
$(TOP_BUILD)/maps/%: private MAP_TILE_UM = 5.7
$(TOP_BUILD)/maps/%: private MAP_LAYERS = M2 M3 M4 M5 M6 M7
$(TOP_BUILD)/maps/%.csv: private MAP_CSV = $(TOP_BUILD)/maps/$*.csv
$(TOP_BUILD)/maps/%.csv: private FLOW_OUTPUT = $(TOP_BUILD)/maps/$*.csv
$(TOP_BUILD)/maps/place.csv: private FLOW_INPUT = $(TOP_BUILD)/3_2_place.odb
$(TOP_BUILD)/maps/grt.csv: private FLOW_INPUT = $(TOP_BUILD)/5_1_grt.odb
$(TOP_BUILD)/maps/place.csv: $(TOP_BUILD)/3_2_place.odb
$(TOP_BUILD)/maps/grt.csv: $(TOP_BUILD)/5_1_grt.odb

$(TOP_BUILD)/maps/%.csv: flow/top/maps.tcl
	$(call run_openroad,flow/top/maps.tcl,$(TOP_BUILD)/logs/maps_$*.log,$(TOP_MAP_VARS))
	@grep '^maps:' $(TOP_BUILD)/logs/maps_$*.log

$(TOP_BUILD)/maps/%_demand.png: $(TOP_BUILD)/maps/%_density.png
$(TOP_BUILD)/maps/%_density.png: $(TOP_BUILD)/maps/%.csv flow/top/maps.py
	python3 flow/top/maps.py $< $(TOP_BUILD)/maps/$*_density.png $(TOP_BUILD)/maps/$*_demand.png

top-maps: $(TOP_MAPS)

.PHONY: top-maps

# Clock slew at TT
# Sign-off limits clock slew at the typical corner, which no stage loads (flow/top/clock_slew.tcl gives the cause).
# The report reads the clock stage's estimate and the final extraction at TT alone, and lists each clock net with a
# pin over the limit.
TOP_CLOCK_SLEW_VARS = FLOW_DESIGN FLOW_LEFS FLOW_LIBS FLOW_SDC FLOW_INPUT FLOW_MIN_LAYER FLOW_MAX_LAYER CTS_CLOCK_LAYER \
  CTS_CLOCK_RC CLOCK_SLEW_LIMIT_PS CLOCK_SLEW_SPEF CLOCK_SLEW_REPORT
TOP_CLOCK_SLEW_REPORTS = $(TOP_BUILD)/reports/clock_slew_cts.txt $(TOP_BUILD)/reports/clock_slew_final.txt
$(TOP_CLOCK_SLEW_REPORTS): private FLOW_LIBS = $(call asap7_libs,TT,$(TOP_VT)) $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) \
  $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_TT.lib
$(TOP_CLOCK_SLEW_REPORTS): private CLOCK_SLEW_LIMIT_PS = 60
$(TOP_CLOCK_SLEW_REPORTS): private CLOCK_SLEW_REPORT = $@
$(TOP_BUILD)/reports/clock_slew_cts.txt: private FLOW_INPUT = $(TOP_BUILD)/4_1_cts.odb
$(TOP_BUILD)/reports/clock_slew_cts.txt: private CLOCK_SLEW_SPEF =
$(TOP_BUILD)/reports/clock_slew_final.txt: private FLOW_INPUT = $(TOP_BUILD)/6_final.odb
$(TOP_BUILD)/reports/clock_slew_final.txt: private CLOCK_SLEW_SPEF = $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/reports/clock_slew_cts.txt: $(TOP_BUILD)/4_1_cts.odb flow/top/clock_slew.tcl
	$(call run_openroad,flow/top/clock_slew.tcl,$(TOP_BUILD)/logs/clock_slew_cts.log,$(TOP_CLOCK_SLEW_VARS))
	@tail -n 1 $@

$(TOP_BUILD)/reports/clock_slew_final.txt: $(TOP_BUILD)/6_final.odb $(TOP_BUILD)/6_final.spef flow/top/clock_slew.tcl
	$(call run_openroad,flow/top/clock_slew.tcl,$(TOP_BUILD)/logs/clock_slew_final.log,$(TOP_CLOCK_SLEW_VARS))
	@tail -n 1 $@

# Targets
top-synth: $(TOP_BUILD)/1_synth.v
top-floorplan: $(TOP_BUILD)/2_3_pdn.odb
top-place: $(TOP_BUILD)/3_2_place.odb $(TOP_BUILD)/rmu_top_placed.png
top-scan: $(TOP_BUILD)/3_3_scan.odb
top-cts: $(TOP_BUILD)/4_1_cts.odb $(TOP_BUILD)/reports/clock_slew_cts.txt
top-route: $(TOP_BUILD)/6_final.odb
top-trunk: $(TOP_BUILD)/reports/trunk.txt
top-ir: $(TOP_BUILD)/reports/ir_early.txt
top-gds: $(TOP_BUILD)/6_final.gds $(TOP_BUILD)/rmu_top_routed.png $(TOP_BUILD)/reports/trunk.txt \
  $(TOP_BUILD)/reports/clock_slew_final.txt

top-clock-slew: $(TOP_CLOCK_SLEW_REPORTS)

.PHONY: top-synth top-floorplan top-place top-scan top-cts top-route top-trunk top-ir top-gds top-clock-slew
