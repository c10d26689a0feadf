# ============================================================================
# igb_top.mk
# Layout flow targets for the top
# ============================================================================

# Included from flow/flow.mk, which gives PNR_RUN, PNR_LOG, OPENROAD,
# PLATFORM_DIR and the partition's build folder.

TOP_BUILD    ?= build/igb_top
TOP_NETLIST  ?= $(TOP_SYNTH_V)
TOP_SDC      ?= constraints/igb_top.func.sdc
TOP_SETTINGS ?= flow/igb_top/settings.tcl
TOP_COMMON   := $(wildcard flow/common/*.tcl)

# The partition as the top sees it: its abstract and its slow timing view,
# the latter copied without its clock-tree-path arcs for placement.
TOP_PORT_LEF  ?= $(PORT_BUILD)/views/igb_port.lef
TOP_PORT_VIEW ?= $(PORT_BUILD)/views/igb_port_slow.lib
TOP_PORT_LIB  ?= $(TOP_BUILD)/views/igb_port_slow.lib

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PDN       := $(TOP_BUILD)/floorplan/igb_top.odb
TOP_PLACE     := $(TOP_BUILD)/place/igb_top.odb
TOP_GROUTE    := $(TOP_BUILD)/groute/igb_top.odb

top_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(abspath $(TOP_SETTINGS)) \
  NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
  PORT_LEF=$(abspath $(TOP_PORT_LEF)) PORT_LIB=$(abspath $(TOP_PORT_LIB))

.PHONY: floorplan-top place-top groute-top ir-top picture-top check-floorplan-top

# ----------------------------------------------------------------------------
# Partition view
# ----------------------------------------------------------------------------

$(TOP_PORT_LIB): $(TOP_PORT_VIEW) flow/igb_top/port_view.tcl
	mkdir -p $(@D)
	tclsh flow/igb_top/port_view.tcl $< $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

# Each stage reads the database of the one before and writes its own, so a
# change reruns only the stages from there on.
floorplan-top: $(TOP_PDN)
place-top: $(TOP_PLACE)
groute-top: $(TOP_GROUTE)

$(TOP_FLOORPLAN): $(TOP_SYNTH_STAMP) $(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_SDC) $(TOP_SETTINGS) \
                  flow/igb_top/floorplan.tcl $(TOP_COMMON)
	mkdir -p $(@D)
	env $(top_env) OUT_DIR=$(abspath $(@D)) $(PNR_RUN) $(PNR_LOG) $(@D)/floorplan.log flow/igb_top/floorplan.tcl

$(TOP_PDN): $(TOP_FLOORPLAN) $(TOP_SETTINGS) flow/igb_top/pdn.tcl
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/pdn.log flow/igb_top/pdn.tcl

$(TOP_PLACE): $(TOP_PDN) $(TOP_SETTINGS) flow/igb_top/place.tcl flow/igb_top/reports.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) PLACE_STOP= \
	  /usr/bin/time -f "place-top: %e s, %M KB" $(PNR_RUN) $(PNR_LOG) $(@D)/place.log flow/igb_top/place.tcl

# The global route and the repair on its wires, from the placed database
$(TOP_GROUTE): $(TOP_PLACE) flow/igb_top/groute.tcl flow/igb_top/reports.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  /usr/bin/time -f "groute-top: %e s, %M KB" $(PNR_RUN) $(PNR_LOG) $(@D)/groute.log flow/igb_top/groute.tcl

# ----------------------------------------------------------------------------
# Drop estimate
# ----------------------------------------------------------------------------

# Fed at the bumps that the grid stage lists, with the partition's own
# power estimate for each partition.
TOP_PORT_POWER ?= $(PORT_BUILD)/place/power.rpt

ir-top: $(TOP_PLACE) $(TOP_PORT_POWER) flow/igb_top/ir.tcl
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(TOP_BUILD)/place) \
	  BUMP_DIR=$(abspath $(TOP_BUILD)/floorplan) PORT_POWER=$(abspath $(TOP_PORT_POWER)) \
	  $(PNR_RUN) $(PNR_LOG) $(TOP_BUILD)/place/ir.log flow/igb_top/ir.tcl

# ----------------------------------------------------------------------------
# Picture and check
# ----------------------------------------------------------------------------

TOP_PICTURE_FROM ?= $(TOP_BUILD)/place/igb_top.def

picture-top: $(TOP_PICTURE_FROM)
	env $(top_env) DEF=$(abspath $<) IMAGE=$(abspath $(basename $<)).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/igb_top/picture.tcl

# The check reads the placed layout where there is one, else the grid.
TOP_CHECK_DEF ?= $(firstword $(wildcard $(TOP_BUILD)/place/igb_top.def) $(TOP_BUILD)/floorplan/igb_top.def)

check-floorplan-top:
	test -f $(TOP_CHECK_DEF) || { echo "no top layout: $(TOP_CHECK_DEF)"; exit 1; }
	env $(top_env) DEF=$(abspath $(TOP_CHECK_DEF)) \
	  $(OPENROAD) scripts/check_top_floorplan.tcl | tee $(basename $(TOP_CHECK_DEF)).check.rpt
