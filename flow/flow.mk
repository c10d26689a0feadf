# ============================================================================
# flow.mk
# Layout flow targets for the port partition
# ============================================================================

include tools/pnr.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad -exit -no_splash -threads $(PNR_THREADS)

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

PORT_BUILD    ?= build/igb_port
PORT_NETLIST  ?= $(PORT_BUILD)/synth/igb_port.v
PORT_SDC      ?= constraints/igb_port.func.sdc
PORT_SETTINGS ?= flow/igb_port/settings.tcl
PORT_COMMON   := $(wildcard flow/common/*.tcl)

PORT_FLOORPLAN := $(PORT_BUILD)/floorplan/igb_port.odb
PORT_PLACE     := $(PORT_BUILD)/place/igb_port.odb

port_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  NETLIST=$(abspath $(PORT_NETLIST)) SDC=$(abspath $(PORT_SDC)) \
  SETTINGS=$(abspath $(PORT_SETTINGS))

.PHONY: floorplan-port place-port views-port abstract-port ir-port picture-port \
  check-floorplan-port check-floorplan ci-place-port

floorplan-port: $(PORT_FLOORPLAN)
place-port: $(PORT_PLACE)

$(PORT_FLOORPLAN): $(PORT_NETLIST) $(PORT_SETTINGS) flow/igb_port/floorplan.tcl flow/igb_port/pdn.tcl $(PORT_COMMON)
	mkdir -p $(@D)
	env $(port_env) OUT_DIR=$(abspath $(@D)) $(PNR_RUN) $(PNR_LOG) $(@D)/floorplan.log flow/igb_port/floorplan.tcl

$(PORT_PLACE): $(PORT_FLOORPLAN) $(PORT_SDC) flow/igb_port/place.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/place.log flow/igb_port/place.tcl

# The DEF and netlist come with each database.
$(PORT_BUILD)/floorplan/igb_port.def: $(PORT_FLOORPLAN) ;
$(PORT_BUILD)/place/igb_port.def $(PORT_BUILD)/place/igb_port.v: $(PORT_PLACE) ;

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# One corner a session, so that each view holds its own corner's delays.
# abstract-port gives the LEF alone, from the floorplan, for an early top.
PORT_VIEWS_FROM ?= $(PORT_PLACE)
PORT_VIEWS      := $(PORT_BUILD)/views

views-port: $(PORT_VIEWS)/igb_port.lef $(PORT_VIEWS)/igb_port_slow.lib $(PORT_VIEWS)/igb_port_fast.lib

abstract-port: $(PORT_VIEWS)/igb_port.lef

$(PORT_VIEWS)/igb_port.lef: $(PORT_VIEWS_FROM) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_port/views.tcl

$(PORT_VIEWS)/igb_port_%.lib: $(PORT_VIEWS_FROM) $(PORT_SDC) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_port/views.tcl

# ----------------------------------------------------------------------------
# Static drop estimate
# ----------------------------------------------------------------------------

ir-port: $(PORT_PLACE) flow/igb_port/ir.tcl
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(PORT_BUILD)/place) \
	  $(PNR_RUN) $(PNR_LOG) $(PORT_BUILD)/place/ir.log flow/igb_port/ir.tcl

# ----------------------------------------------------------------------------
# Picture and checks
# ----------------------------------------------------------------------------

PORT_PICTURE_FROM ?= $(PORT_BUILD)/place/igb_port.def

picture-port: $(PORT_PICTURE_FROM)
	env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) MACRO_MASTERS=fakeregfile_64x64 \
	  DEF=$(abspath $<) IMAGE=$(abspath $(basename $<)).png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/picture.tcl

PORT_CHECK_DEF ?= $(PORT_BUILD)/place/igb_port.def

check_port = env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(abspath $(PORT_SETTINGS)) \
  DEF=$(abspath $(1)) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan-port: $(PORT_CHECK_DEF)
	$(call check_port,$<)

check-floorplan: check-floorplan-port

# Floorplan and placement with their stage checks, then the target check.
ci-place-port: $(PORT_PLACE)
	$(call check_port,$(PORT_BUILD)/place/igb_port.def)

-include flow/igb_top.mk
