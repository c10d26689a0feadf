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
  SETTINGS=$(abspath $(PORT_SETTINGS)) PNR_HOOKS=$(abspath $(PNR_HOOKS))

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
# Each Liberty session writes the SPEF that it timed. The SDC of each mode
# is the source resolved on the layout. abstract-port gives the LEF alone.
# The views come from the routed partition, or from the database that
# PORT_VIEWS_FROM names.
PORT_VIEWS_FROM ?= $(PORT_BUILD)/final/igb_port.odb
PORT_VIEWS      := $(PORT_BUILD)/views

views-port: $(PORT_VIEWS)/igb_port.lef $(PORT_VIEWS)/igb_port_slow.lib $(PORT_VIEWS)/igb_port_typical.lib \
  $(PORT_VIEWS)/igb_port_fast.lib $(PORT_VIEWS)/igb_port.func.sdc $(PORT_VIEWS)/igb_port.shift.sdc

$(PORT_VIEWS)/igb_port.lef $(PORT_VIEWS)/igb_port_%.lib $(PORT_VIEWS)/igb_port.%.sdc: private PNR_THREADS = 4

abstract-port: $(PORT_VIEWS)/igb_port.lef

$(PORT_VIEWS)/igb_port.lef: $(PORT_VIEWS_FROM) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_port/views.tcl

$(PORT_VIEWS)/igb_port_%.lib: $(PORT_VIEWS_FROM) $(PORT_SDC) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_port/views.tcl

$(PORT_VIEWS)/igb_port_%.spef: $(PORT_VIEWS)/igb_port_%.lib ;

# The SDC is resolved on the slow view's SPEF, since the kit has one set of
# extraction rules.
$(PORT_VIEWS)/igb_port.%.sdc: $(PORT_VIEWS_FROM) $(PORT_VIEWS)/igb_port_slow.spef constraints/igb_port.%.sdc \
  flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) SDC=$(abspath constraints/igb_port.$*.sdc) SPEF=$(abspath $(PORT_VIEWS)/igb_port_slow.spef) \
	  IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_port/views.tcl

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

# ----------------------------------------------------------------------------
# Scan chains, clock tree, routing and ECO
# ----------------------------------------------------------------------------

# These stages run at four threads, so their results repeat on this count.
# The setting is private, so that a floorplan or placement rebuilt on the
# way keeps its own count.
PORT_STAGE_INPUTS := $(PORT_SETTINGS) $(PORT_SDC) $(PORT_COMMON) $(PNR_HOOKS)
PORT_SHIFT_SDC    ?= constraints/igb_port.shift.sdc

PORT_STITCH    := $(PORT_BUILD)/stitch/igb_port.odb
PORT_CTS       := $(PORT_BUILD)/cts/igb_port.odb
PORT_ROUTE     := $(PORT_BUILD)/route/igb_port.odb
PORT_ECO_SHIFT := $(PORT_BUILD)/eco/igb_port.shift.odb
PORT_ECO       := $(PORT_BUILD)/eco/igb_port.odb
PORT_FINAL     := $(PORT_BUILD)/final/igb_port.odb

.PHONY: stitch-port cts-port route-port eco-port final-port gds-port clock-report-port signoff-port

stitch-port: $(PORT_STITCH)
cts-port:    $(PORT_CTS)
route-port:  $(PORT_ROUTE)
eco-port:    $(PORT_ECO)
final-port:  $(PORT_FINAL)

$(PORT_STITCH) $(PORT_CTS) $(PORT_ROUTE) $(PORT_ECO_SHIFT) $(PORT_ECO) $(PORT_FINAL): private PNR_THREADS = 4

$(PORT_STITCH): $(PORT_PLACE) flow/igb_port/stitch.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/stitch.log flow/igb_port/stitch.tcl

$(PORT_CTS): $(PORT_STITCH) flow/igb_port/cts.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/cts.log flow/igb_port/cts.tcl

$(PORT_ROUTE): $(PORT_CTS) flow/igb_port/route.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/route.log flow/igb_port/route.tcl

# The ECO runs one session a mode, shift first: its hold paths (the rx to
# core Gray pointers under one scan clock) are exceptions in the
# functional mode.
$(PORT_ECO_SHIFT): $(PORT_ROUTE) flow/igb_port/eco.tcl $(PORT_STAGE_INPUTS) $(PORT_SHIFT_SDC)
	mkdir -p $(@D)
	env $(port_env) SDC=$(abspath $(PORT_SHIFT_SDC)) MODE=shift IN_DB=$(abspath $<) \
	  OUT_DIR=$(abspath $(@D)) OUT_DB=$(abspath $@) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/eco_shift.log flow/igb_port/eco.tcl

$(PORT_ECO): $(PORT_ECO_SHIFT) flow/igb_port/eco.tcl $(PORT_STAGE_INPUTS)
	env $(port_env) MODE=func IN_DB=$(abspath $<) \
	  OUT_DIR=$(abspath $(@D)) OUT_DB=$(abspath $@) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/eco_func.log flow/igb_port/eco.tcl

$(PORT_FINAL): $(PORT_ECO) flow/igb_port/final.tcl $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/final.log flow/igb_port/final.tcl

$(PORT_BUILD)/final/igb_port.def $(PORT_BUILD)/final/igb_port.v: $(PORT_FINAL) ;

# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

# The stream merges the kit's cell layouts into the routed DEF. The FIFO
# macros have no layout in the kit, so their cells hold only their LEF pins.
PORT_GDS       := $(PORT_BUILD)/final/igb_port.gds
PORT_GDS_LEFS  := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
PORT_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-port: $(PORT_GDS)

$(PORT_GDS): $(PORT_BUILD)/final/igb_port.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd in_def=$(abspath $<) -rd top=igb_port \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PORT_GDS_LEFS)" \
	  -rd gds="$(PORT_GDS_CELLS)" -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# ----------------------------------------------------------------------------
# Clock and area targets
# ----------------------------------------------------------------------------

# One session a corner. Each run fails on a missed target.
PORT_CLOCK_LIMITS ?= scripts/igb_port.clock_limits.tcl

clock-report-port: $(PORT_BUILD)/final/clock_SS.rpt $(PORT_BUILD)/final/clock_FF.rpt

$(PORT_BUILD)/final/clock_%.rpt: private PNR_THREADS = 4
$(PORT_BUILD)/final/clock_%.rpt: $(PORT_FINAL) scripts/clock_report.tcl $(PORT_CLOCK_LIMITS)
	env $(port_env) IN_DB=$(abspath $<) CORNER=$* LIMITS=$(abspath $(PORT_CLOCK_LIMITS)) \
	  SPEF=$(abspath $(@D))/igb_port.spef REPORT=$(abspath $@).new \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/clock_$*.log scripts/clock_report.tcl
	mv $@.new $@

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of the routed partition, after the project's own clock
# and area targets. signoff/igb_port.toml names the final DEF and GDS.
signoff-port: $(PORT_GDS) $(PORT_BUILD)/final/igb_port.def clock-report-port
	$(SIGNOFF) run signoff/igb_port.toml -j 4

-include flow/igb_top.mk
-include flow/checks.mk
