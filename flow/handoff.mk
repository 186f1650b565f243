# Hand-off of both levels

HANDOFF = build/handoff
HANDOFF_CORNERS = SS TT FF

# Top views
# The top's LEF abstract and its timing models come from the routed top, its extracted parasitics and its built
# trees, one corner a session as for the partition: with several corners loaded, the fast model took the slow
# delays. Each session reads the kit, the SRAMs and the partition's view at its own corner.
TOP_VIEW_DIR = $(TOP_BUILD)/abstract
TOP_VIEW_SDC = $(TOP_VIEW_DIR)/rmu_top.func.sdc
TOP_VIEW_VARS = $(TOP_STAGE_VARS) FLOW_CORNERS VIEW_CORNER VIEW_DIR VIEW_SPEF
TOP_ABSTRACT = $(TOP_VIEW_DIR)/rmu_top.lef $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEW_DIR)/rmu_top_$(corner).lib)

# Leave the drivers out of the views' constraints
# A model would add the neighbour's driver to every arc. The partition's constraints skip them on their own. The
# top's name them unconditionally, and every top stage hashes that file, so the views read a copy without them.
$(TOP_VIEW_SDC): $(TOP_SDC_FUNC)
	@mkdir -p $(dir $@)
	grep -v -E '^[[:space:]]*set_driving_cell' $< > $@

$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private FLOW_INPUT = $(TOP_BUILD)/6_final.odb
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private FLOW_OUTPUT = $(TOP_VIEW_DIR)/rmu_top_$*.lib
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private FLOW_SDC = $(TOP_VIEW_SDC)
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private FLOW_LIBS = $(call asap7_libs,$*,$(TOP_VT)) \
  $(foreach sram,$(TOP_SRAMS),$(LIB_DIR)/$(sram).lib) $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_$*.lib
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private FLOW_CORNERS =
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private VIEW_CORNER = $*
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private VIEW_DIR = $(TOP_VIEW_DIR)
$(TOP_VIEW_DIR)/rmu_top_%.lib $(TOP_BUILD)/stamps/view_%.stamp: private VIEW_SPEF = $(TOP_BUILD)/6_final.spef

$(TOP_BUILD)/stamps/view_%.stamp: $(TOP_BUILD)/6_final.odb $(TOP_VIEW_SDC) $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_%.lib FORCE
	$(call write_stamp,$@,$(FLOW_INPUT) $(VIEW_SPEF) $(FLOW_SDC) $(RAIL_BUILD)/$(TOP_RAIL_VIEW_DIR)/rmu_rail_$*.lib \
	  flow/common/abstract.tcl $(TOP_TCL_COMMON),$(TOP_VIEW_VARS))

$(TOP_VIEW_DIR)/rmu_top_%.lib: $(TOP_BUILD)/stamps/view_%.stamp
	$(call run_openroad,flow/common/abstract.tcl,$(TOP_BUILD)/logs/view_$*.log,$(TOP_VIEW_VARS))

.PRECIOUS: $(TOP_BUILD)/stamps/view_%.stamp

# The LEF abstract comes with the slow view.
$(TOP_VIEW_DIR)/rmu_top.lef: $(TOP_VIEW_DIR)/rmu_top_SS.lib

top-abstract: $(TOP_ABSTRACT)

.PHONY: top-abstract

# Scan chains of the routed levels
# The top reads the partition's table for the length of each chain that passes through a partition.
SCAN_DESCRIPTION_VARS = FLOW_LIBS FLOW_INPUT SCAN_TABLE SCAN_ORDER SCAN_BLOCK_TABLE
RAIL_SCAN_TABLE = $(RAIL_BUILD)/reports/scan_chains.csv
TOP_SCAN_TABLE = $(TOP_BUILD)/reports/scan_chains.csv

$(RAIL_SCAN_TABLE): private FLOW_LIBS =
$(RAIL_SCAN_TABLE): private FLOW_INPUT = $(RAIL_BUILD)/6_final.odb
$(RAIL_SCAN_TABLE): private SCAN_TABLE = $(RAIL_SCAN_TABLE)
$(RAIL_SCAN_TABLE): private SCAN_ORDER = $(RAIL_BUILD)/reports/scan_order.csv
$(RAIL_SCAN_TABLE): private SCAN_BLOCK_TABLE =

$(RAIL_SCAN_TABLE): $(RAIL_BUILD)/6_final.odb scripts/scan/chains.tcl flow/top/clock_root.tcl
	$(call run_openroad,scripts/scan/chains.tcl,$(RAIL_BUILD)/logs/scan_chains.log,$(SCAN_DESCRIPTION_VARS))

$(TOP_SCAN_TABLE): private FLOW_LIBS =
$(TOP_SCAN_TABLE): private FLOW_INPUT = $(TOP_BUILD)/6_final.odb
$(TOP_SCAN_TABLE): private SCAN_TABLE = $(TOP_SCAN_TABLE)
$(TOP_SCAN_TABLE): private SCAN_ORDER = $(TOP_BUILD)/reports/scan_order.csv
$(TOP_SCAN_TABLE): private SCAN_BLOCK_TABLE = $(RAIL_SCAN_TABLE)

$(TOP_SCAN_TABLE): $(TOP_BUILD)/6_final.odb $(RAIL_SCAN_TABLE) scripts/scan/chains.tcl flow/top/clock_root.tcl
	$(call run_openroad,scripts/scan/chains.tcl,$(TOP_BUILD)/logs/scan_chains.log,$(SCAN_DESCRIPTION_VARS))

scan-chains: $(RAIL_SCAN_TABLE) $(TOP_SCAN_TABLE)
	@cat $(RAIL_SCAN_TABLE) $(TOP_SCAN_TABLE)

# The description must fail on a broken chain
# Each case damages a final database in memory after it is read: the top's for a case named top_*, the
# partition's for the others. The script must end on its own verdict and exit with an error: an error in the case
# itself would also stop it, and is not counted as caught. The databases and the partition's table are checked
# here rather than named as prerequisites, so that the test never starts a layout stage (make scan-chains first).
SCAN_CHAIN_CASES = $(sort $(wildcard tests/cases/scan_chains/*.tcl))
SCAN_CHAIN_SELFTEST = $(RAIL_BUILD)/selftest/scan_chains

scan-chains-selftest:
	@for file in $(RAIL_BUILD)/6_final.odb $(TOP_BUILD)/6_final.odb $(RAIL_SCAN_TABLE); do \
	  test -f $$file || { echo "scan-chains-selftest: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(SCAN_CHAIN_SELFTEST)
	@failed=0; \
	for case in $(SCAN_CHAIN_CASES); do \
	  name=$$(basename $$case .tcl); \
	  case $$name in \
	    top_*) input=$(TOP_BUILD)/6_final.odb; blocks=$(RAIL_SCAN_TABLE) ;; \
	    *) input=$(RAIL_BUILD)/6_final.odb; blocks= ;; \
	  esac; \
	  echo "case $$name on $$input"; \
	  if env FLOW_LIBS= FLOW_INPUT=$$input SCAN_BLOCK_TABLE=$$blocks SCAN_TABLE=$(SCAN_CHAIN_SELFTEST)/$$name.csv \
	       SCAN_ORDER=$(SCAN_CHAIN_SELFTEST)/$$name.order.csv SCAN_DAMAGE=$$case \
	       $(OPENROAD) -no_init -no_splash -exit scripts/scan/chains.tcl > $(SCAN_CHAIN_SELFTEST)/$$name.log 2>&1; then \
	    echo "  not caught: the description was written"; failed=$$((failed + 1)); \
	  elif ! grep -q '^FAIL: ' $(SCAN_CHAIN_SELFTEST)/$$name.log; then \
	    tail -n 3 $(SCAN_CHAIN_SELFTEST)/$$name.log | sed 's/^/  /'; echo "  not caught: the script stopped before its checks"; \
	    failed=$$((failed + 1)); \
	  else \
	    grep -E '^(damage|FAIL)' $(SCAN_CHAIN_SELFTEST)/$$name.log | sed 's/^/  /'; \
	  fi; \
	done; \
	echo "$$(( $(words $(SCAN_CHAIN_CASES)) - failed )) caught, $$failed not caught"; \
	test $$failed -eq 0

.PHONY: scan-chains scan-chains-selftest

# Hand-off folders
# handoff_file(level, source, name, stage, contents) copies a file into the level's folder and lists it in the
# MANIFEST. The contents are passed as a variable where they hold a comma.
handoff_row = printf '%-26s %-32s %s\n' "$(2)" "$(3)" "$(4)" >> $(HANDOFF)/$(1)/MANIFEST
handoff_file = cp $(2) $(HANDOFF)/$(1)/$(3) && $(call handoff_row,$(1),$(3),$(4),$(5))

# handoff_start(level, build) empties the level's folder and heads its MANIFEST with the build and the commit.
handoff_start = rm -rf $(HANDOFF)/$(1) && mkdir -p $(HANDOFF)/$(1) && \
  { echo "$(1) from $(2), commit $$(git rev-parse --short HEAD 2> /dev/null || echo unknown)$$(git diff --quiet HEAD 2> /dev/null \
  || echo ' with local changes')"; \
  echo; printf '%-26s %-32s %s\n' file stage contents; } > $(HANDOFF)/$(1)/MANIFEST

# handoff_grid(level, build) keeps the final DEF's supply wiring, with the vias it draws and the pins.
handoff_grid = awk '/^(NONDEFAULTRULES|COMPONENTS|NETS) /{skip = 1} !skip {print} /^END (NONDEFAULTRULES|COMPONENTS|NETS)$$/{skip = 0}' \
  $(2)/6_final.def > $(HANDOFF)/$(1)/$(1).grid.def && \
  $(call handoff_row,$(1),$(1).grid.def,6_final (final.tcl),$(HANDOFF_GRID_NOTE))

HANDOFF_GRID_NOTE = the final DEF without its cells and signal nets: rows, tracks, vias, pins and the supply wiring
HANDOFF_LEF_NOTE = LEF abstract: outline, pins, obstructions
HANDOFF_NETLIST_NOTE = netlist with the scan chains and clock trees, without fill or taps
# The kit has one set of extraction rules, so the final stage's one extraction stands for every corner, as in
# sign-off, which writes the same parasitics for SS, TT and FF.
HANDOFF_SPEF_NOTE = one extraction with the kit's only rules (rcx_patterns.rules), the same file at every corner
HANDOFF_SDC_NOTE = port budgets from the built trees through /opt/signoff/sdc.tcl
HANDOFF_SCAN_NOTE = chains: ports, clock, length in flops, lockup latches

# Fill both levels' folders from the final databases
handoff: rail-final top-gds top-abstract $(RAIL_SCAN_TABLE) $(TOP_SCAN_TABLE)
	@$(call handoff_start,rmu_rail,$(RAIL_BUILD))
	@$(call handoff_file,rmu_rail,$(RAIL_BUILD)/6_final.gds,rmu_rail.gds,6_final.gds (rail-gds),GDS with the standard cells as instances of the kit's GDS)
	@$(call handoff_file,rmu_rail,$(RAIL_BUILD)/abstract/rmu_rail.lef,rmu_rail.lef,view_SS (rail-abstract),$(HANDOFF_LEF_NOTE))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,rmu_rail,$(RAIL_BUILD)/abstract/rmu_rail_$(corner).lib,rmu_rail_$(corner).lib,view_$(corner) (rail-abstract),Liberty timing model at $(corner)) &&) true
	@$(call handoff_file,rmu_rail,$(RAIL_BUILD)/6_final.v,rmu_rail.v,6_final (final.tcl),$(HANDOFF_NETLIST_NOTE))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,rmu_rail,$(RAIL_BUILD)/6_final.spef,rmu_rail_$(corner).spef,6_final (final.tcl),SPEF at $(corner): $(HANDOFF_SPEF_NOTE)) &&) true
	@$(call handoff_file,rmu_rail,$(RAIL_SDC_FUNC),rmu_rail.func.sdc,committed constraints,functional mode: $(HANDOFF_SDC_NOTE))
	@$(call handoff_file,rmu_rail,$(RAIL_SDC_SHIFT),rmu_rail.shift.sdc,committed constraints,shift mode: $(HANDOFF_SDC_NOTE))
	@$(call handoff_file,rmu_rail,$(RAIL_SCAN_TABLE),rmu_rail.scan_chains.csv,scan_chains (chains.tcl),$(HANDOFF_SCAN_NOTE))
	@$(call handoff_file,rmu_rail,$(RAIL_BUILD)/reports/scan_order.csv,rmu_rail.scan_order.csv,scan_chains (chains.tcl),every flop of each chain in shift order)
	@$(call handoff_grid,rmu_rail,$(RAIL_BUILD))
	@$(call handoff_start,rmu_top,$(TOP_BUILD))
	@$(call handoff_file,rmu_top,$(TOP_BUILD)/6_final.gds,rmu_top.gds,6_final.gds (top-gds),GDS with the partition merged and the SRAMs as empty cells)
	@$(call handoff_file,rmu_top,$(TOP_VIEW_DIR)/rmu_top.lef,rmu_top.lef,view_SS (top-abstract),$(HANDOFF_LEF_NOTE))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,rmu_top,$(TOP_VIEW_DIR)/rmu_top_$(corner).lib,rmu_top_$(corner).lib,view_$(corner) (top-abstract),Liberty timing model at $(corner)) &&) true
	@$(call handoff_file,rmu_top,$(TOP_BUILD)/6_final.v,rmu_top.v,6_final (final.tcl),$(HANDOFF_NETLIST_NOTE))
	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_file,rmu_top,$(TOP_BUILD)/6_final.spef,rmu_top_$(corner).spef,6_final (final.tcl),SPEF at $(corner): $(HANDOFF_SPEF_NOTE)) &&) true
	@$(call handoff_file,rmu_top,$(TOP_SDC_FUNC),rmu_top.func.sdc,committed constraints,functional mode: $(HANDOFF_SDC_NOTE))
	@$(call handoff_file,rmu_top,$(TOP_SDC_SHIFT),rmu_top.shift.sdc,committed constraints,shift mode: $(HANDOFF_SDC_NOTE))
	@$(call handoff_file,rmu_top,$(TOP_SCAN_TABLE),rmu_top.scan_chains.csv,scan_chains (chains.tcl),$(HANDOFF_SCAN_NOTE))
	@$(call handoff_file,rmu_top,$(TOP_BUILD)/reports/scan_order.csv,rmu_top.scan_order.csv,scan_chains (chains.tcl),every flop of each chain in shift order)
	@$(call handoff_grid,rmu_top,$(TOP_BUILD))
	@$(call handoff_file,rmu_top,signoff/rmu_top.sources.toml,rmu_top.sources.toml,2_3_pdn (top-floorplan),bump source points under each bump on the M9 straps)
	@for level in rmu_rail rmu_top; do echo "$(HANDOFF)/$$level:"; sed -n '4,$$p' $(HANDOFF)/$$level/MANIFEST; done

.PHONY: handoff
