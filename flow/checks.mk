# ============================================================================
# checks.mk
# Flat timing, skew schedule and cell breakdown targets
# ============================================================================

# Included from flow/flow.mk, which gives PNR_RUN, PNR_LOG, PLATFORM_DIR,
# port_env and the partition's build folder.

.PHONY: flat-timing skew-schedule

FLAT_DIR       ?= build/flat
FLAT_SCRIPT    ?= scripts/flat_timing.tcl
FLAT_MODES     ?= func shift
FLAT_SDC_func  ?= constraints/igb_top.func.sdc
FLAT_SDC_shift ?= constraints/igb_top.shift.sdc

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# The routed top by default. FLAT_TOP_STAGE=cts or route times an earlier
# top database instead. A stage that writes no SPEF and netlist of its own
# gets both from its database, extracted where it is routed and estimated
# from the placement where it is not.
FLAT_TOP_STAGE ?= final
FLAT_TOP_DIR   := $(TOP_BUILD)/$(FLAT_TOP_STAGE)
FLAT_TOP_OWN   := $(and $(wildcard $(FLAT_TOP_DIR)/igb_top.spef),$(wildcard $(FLAT_TOP_DIR)/igb_top.v))
FLAT_TOP_V     ?= $(if $(FLAT_TOP_OWN),$(FLAT_TOP_DIR)/igb_top.v,$(FLAT_DIR)/$(FLAT_TOP_STAGE)/igb_top.v)
FLAT_TOP_SPEF  ?= $(if $(FLAT_TOP_OWN),$(FLAT_TOP_DIR)/igb_top.spef,$(FLAT_DIR)/$(FLAT_TOP_STAGE)/igb_top.spef)
FLAT_PORT_V    ?= $(PORT_BUILD)/final/igb_port.v
FLAT_PORT_SPEF ?= $(PORT_BUILD)/final/igb_port.spef

# The runs that built the present layouts, named in the generated documents
PORT_RUN ?= port_route_05
TOP_RUN  ?= top_route_16

flat_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TOP_SETTINGS=$(abspath $(TOP_SETTINGS)) PORT_SETTINGS=$(abspath $(PORT_SETTINGS)) \
  TOP_NETLIST=$(abspath $(FLAT_TOP_V)) TOP_SPEF=$(abspath $(FLAT_TOP_SPEF)) \
  PORT_NETLIST=$(abspath $(FLAT_PORT_V)) PORT_SPEF=$(abspath $(FLAT_PORT_SPEF))

# The flow's database is never a prerequisite here, so that a check never
# starts a layout stage. A missing input fails the check.
define flat_top_inputs
	@mkdir -p $(FLAT_DIR)/$(FLAT_TOP_STAGE)
	@if [ -z "$(FLAT_TOP_OWN)" ]; then \
	  test -f $(FLAT_TOP_DIR)/igb_top.odb || { echo "FAIL: missing input $(FLAT_TOP_DIR)/igb_top.odb"; exit 1; }; \
	  env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) STEP=parasitics \
	    SETTINGS=$(abspath $(TOP_SETTINGS)) IN_DB=$(abspath $(FLAT_TOP_DIR)/igb_top.odb) \
	    SPEF=$(abspath $(FLAT_DIR)/$(FLAT_TOP_STAGE)/igb_top.spef) \
	    NETLIST_OUT=$(abspath $(FLAT_DIR)/$(FLAT_TOP_STAGE)/igb_top.v) \
	    $(PNR_RUN) $(PNR_LOG) $(FLAT_DIR)/$(FLAT_TOP_STAGE)/parasitics.log $(FLAT_SCRIPT) \
	    > /dev/null || { tail -5 $(FLAT_DIR)/$(FLAT_TOP_STAGE)/parasitics.log; exit 1; }; \
	fi
	@for file in $(FLAT_TOP_V) $(FLAT_TOP_SPEF) $(FLAT_PORT_V) $(FLAT_PORT_SPEF); do \
	  test -f $$file || { echo "FAIL: missing input $$file"; exit 1; }; \
	done
endef

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------

# One session a mode, SS and FF together. Every mode runs, and the count of
# failed modes decides the exit.
flat-timing: private PNR_THREADS = 3
flat-timing:
	$(flat_top_inputs)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  sdc=$$(case $$mode in func) echo $(abspath $(FLAT_SDC_func));; *) echo $(abspath $(FLAT_SDC_shift));; esac); \
	  report=$(FLAT_DIR)/flat_$$mode.rpt; \
	  rm -f $$report; \
	  env $(flat_env) MODE=$$mode SDC=$$sdc REPORT=$(abspath $(FLAT_DIR))/flat_$$mode.rpt \
	    $(PNR_RUN) $(PNR_LOG) $(FLAT_DIR)/flat_$$mode.log $(FLAT_SCRIPT) > /dev/null; \
	  status=$$?; \
	  if [ -f $$report ]; then sed -n '/^corner/,/^$$/p' $$report; fi; \
	  if [ $$status -ne 0 ] || ! grep -q '^PASS' $$report 2>/dev/null; then \
	    echo "FAIL flat-timing $$mode, exit $$status: $$(grep -m1 '^FAIL' $$report 2>/dev/null || grep -m1 -E 'Error|ERROR' $(FLAT_DIR)/flat_$$mode.log)"; \
	    failed=$$((failed + 1)); \
	  else \
	    echo "PASS flat-timing $$mode"; \
	  fi; \
	done; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------

# The partition's own figures come from its clock report. The flow's report
# is taken where it is newer than the final database, else the report is
# run here. The top's group and the figures through the hierarchy are
# measured on the flat design, one session a corner. The last step writes
# the document and fails on a missed target.
SKEW_SCRIPT      ?= scripts/skew_schedule.tcl
SKEW_DIR         := $(FLAT_DIR)/skew
SKEW_DOC         ?= doc/skew_schedule.rst
SKEW_PORT_LIMITS ?= scripts/igb_port.clock_limits.tcl

skew-schedule: private PNR_THREADS = 3
skew-schedule:
	$(flat_top_inputs)
	@mkdir -p $(SKEW_DIR)
	@test -f $(PORT_BUILD)/final/igb_port.odb || { echo "FAIL: missing input $(PORT_BUILD)/final/igb_port.odb"; exit 1; }
	@for corner in SS FF; do \
	  rm -f $(SKEW_DIR)/port_clock_$$corner.rpt $(SKEW_DIR)/flat_$$corner.rpt; \
	  flow_report=$(PORT_BUILD)/final/clock_$$corner.rpt; \
	  if [ $$flow_report -nt $(PORT_BUILD)/final/igb_port.odb ] && [ "$(SKEW_PORT_LIMITS)" = "$(PORT_CLOCK_LIMITS)" ]; then \
	    cp $$flow_report $(SKEW_DIR)/port_clock_$$corner.rpt; \
	    echo "partition clock report at $$corner: taken from $$flow_report"; \
	  else \
	    env $(port_env) IN_DB=$(abspath $(PORT_BUILD)/final/igb_port.odb) CORNER=$$corner \
	      LIMITS=$(abspath $(SKEW_PORT_LIMITS)) SPEF=$(abspath $(FLAT_PORT_SPEF)) \
	      REPORT=$(abspath $(SKEW_DIR))/port_clock_$$corner.rpt \
	      $(PNR_RUN) $(PNR_LOG) $(SKEW_DIR)/port_clock_$$corner.log scripts/clock_report.tcl > /dev/null; \
	    echo "partition clock report at $$corner: exit $$?"; \
	  fi; \
	  env $(flat_env) STEP=measure CORNER=$$corner SDC=$(abspath $(FLAT_SDC_func)) \
	    REPORT=$(abspath $(SKEW_DIR))/flat_$$corner.rpt \
	    $(PNR_RUN) $(PNR_LOG) $(SKEW_DIR)/flat_$$corner.log $(SKEW_SCRIPT) > /dev/null; \
	  echo "flat clock arrivals at $$corner: exit $$?"; \
	done
	env STEP=write PORT_LIMITS=$(SKEW_PORT_LIMITS) SKEW_DIR=$(SKEW_DIR) DOC=$(SKEW_DOC) \
	  PORT_INPUTS="$(FLAT_PORT_V) $(FLAT_PORT_SPEF)" PORT_RUN=$(PORT_RUN) TOP_RUN=$(TOP_RUN) \
	  tclsh $(SKEW_SCRIPT)

# ----------------------------------------------------------------------------
# Cell breakdown and hold buffer share
# ----------------------------------------------------------------------------

CELLS_DIR        ?= build/cells
CELLS_SCRIPT     ?= scripts/cell_breakdown.tcl
HOLD_SCRIPT      ?= scripts/hold_buffers.tcl
HOLD_DOC         ?= doc/hold_buffers.rst
HOLD_PORT_LIMITS ?= scripts/igb_port.clock_limits.tcl

# One level: the instances of its floorplan database, which holds the
# synthesized netlist, and of its stitched database, the last before hold
# repair, then the count on its final database. Arguments: level, settings,
# floorplan, stitched and final database.
define cell_breakdown
	@for file in $(3) $(4) $(5); do \
	  test -f $$file || { echo "FAIL: missing input $$file"; exit 1; }; \
	done
	@rm -f $(CELLS_DIR)/$(1).cells.rpt
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) STEP=names IN_DB=$(abspath $(3)) \
	  OUT=$(abspath $(CELLS_DIR))/$(1).netlist.names \
	  $(PNR_RUN) $(PNR_LOG) $(CELLS_DIR)/$(1).netlist.log $(CELLS_SCRIPT) > /dev/null \
	  || { tail -n 1 $(CELLS_DIR)/$(1).netlist.log; exit 1; }
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) STEP=names IN_DB=$(abspath $(4)) \
	  OUT=$(abspath $(CELLS_DIR))/$(1).before_hold.names \
	  $(PNR_RUN) $(PNR_LOG) $(CELLS_DIR)/$(1).before_hold.log $(CELLS_SCRIPT) > /dev/null \
	  || { tail -n 1 $(CELLS_DIR)/$(1).before_hold.log; exit 1; }
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) STEP=count SETTINGS=$(abspath $(2)) \
	  IN_DB=$(abspath $(5)) NETLIST_NAMES=$(abspath $(CELLS_DIR))/$(1).netlist.names \
	  HOLD_REFERENCE_NAMES=$(abspath $(CELLS_DIR))/$(1).before_hold.names \
	  REPORT=$(abspath $(CELLS_DIR))/$(1).cells.rpt \
	  $(PNR_RUN) $(PNR_LOG) $(CELLS_DIR)/$(1).count.log $(CELLS_SCRIPT) > /dev/null \
	  || { tail -n 1 $(CELLS_DIR)/$(1).count.log; exit 1; }
	@sed -n '/^class/,$$p' $(CELLS_DIR)/$(1).cells.rpt
endef

.PHONY: cell-breakdown hold-buffers

# The flow's databases are read, never built, as for the flat checks.
cell-breakdown: private PNR_THREADS = 2
cell-breakdown:
	@mkdir -p $(CELLS_DIR)
	$(call cell_breakdown,igb_port,$(PORT_SETTINGS),$(PORT_FLOORPLAN),$(PORT_STITCH),$(PORT_FINAL))
	$(call cell_breakdown,igb_top,$(TOP_SETTINGS),$(TOP_PDN),$(TOP_STITCH),$(TOP_FINAL))

hold-buffers: cell-breakdown
	env PORT_LIMITS=$(HOLD_PORT_LIMITS) CELLS_DIR=$(CELLS_DIR) DOC=$(HOLD_DOC) \
	  PORT_RUN=$(PORT_RUN) TOP_RUN=$(TOP_RUN) tclsh $(HOLD_SCRIPT)

# ----------------------------------------------------------------------------
# Power breakdown
# ----------------------------------------------------------------------------

# Each level's power from its sign-off's instance report, by cell class,
# unit and SRAM. The partition's tables come first, since the top counts
# the partition at its own run's figure.
POWER_SIGNOFF ?= build/signoff
POWER_DIR     ?= build/checks

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_DIR)
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/igb_port --build build \
	  --output $(POWER_DIR)/power_igb_port.txt > /dev/null
	python3 scripts/power_breakdown.py --signoff $(POWER_SIGNOFF)/igb_top --build build \
	  --output $(POWER_DIR)/power_igb_top.txt > /dev/null
	@sed -n '1,/^$$/p' $(POWER_DIR)/power_igb_port.txt $(POWER_DIR)/power_igb_top.txt
