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

# The floorplan is redone when this stamp of the netlist changes.
TOP_NETLIST_STAMP ?= $(TOP_SYNTH_STAMP)

TOP_FLOORPLAN := $(TOP_BUILD)/floorplan/floorplan.odb
TOP_PDN       := $(TOP_BUILD)/floorplan/igb_top.odb
TOP_PLACE     := $(TOP_BUILD)/place/igb_top.odb
TOP_GROUTE    := $(TOP_BUILD)/groute/igb_top.odb

top_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) SETTINGS=$(abspath $(TOP_SETTINGS)) \
  NETLIST=$(abspath $(TOP_NETLIST)) SDC=$(abspath $(TOP_SDC)) \
  PORT_LEF=$(abspath $(TOP_PORT_LEF)) PORT_LIB=$(abspath $(TOP_PORT_LIB)) PNR_HOOKS=$(abspath $(PNR_HOOKS))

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

$(TOP_FLOORPLAN): $(TOP_NETLIST_STAMP) $(TOP_PORT_LEF) $(TOP_PORT_LIB) $(TOP_SDC) $(TOP_SETTINGS) \
                  flow/igb_top/floorplan.tcl $(TOP_COMMON)
	mkdir -p $(@D)
	env $(top_env) OUT_DIR=$(abspath $(@D)) $(PNR_RUN) $(PNR_LOG) $(@D)/floorplan.log flow/igb_top/floorplan.tcl

$(TOP_PDN): $(TOP_FLOORPLAN) $(TOP_SETTINGS) flow/igb_top/pdn.tcl flow/igb_top/check_sources.tcl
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

# ----------------------------------------------------------------------------
# Scan chains, clock tree, routing and stream
# ----------------------------------------------------------------------------

# These stages run at five threads, so their results repeat on that count.
# From the clock tree on, the partition is timed by its own routed views,
# whose clock-tree-path arcs give the tree builder the partition's latency.
TOP_STAGE_INPUTS := $(TOP_SETTINGS) $(TOP_SDC) $(TOP_COMMON) flow/igb_top/reports.tcl $(PNR_HOOKS)
TOP_PORT_FAST    ?= $(PORT_BUILD)/views/igb_port_fast.lib
TOP_STITCH       := $(TOP_BUILD)/stitch/igb_top.odb
TOP_CTS          := $(TOP_BUILD)/cts/igb_top.odb
TOP_ROUTE        := $(TOP_BUILD)/route/igb_top.odb
TOP_ECO          := $(TOP_BUILD)/eco/igb_top.odb
TOP_SHIFT        := $(TOP_BUILD)/shift/igb_top.odb
TOP_SHIFT_SDC    ?= constraints/igb_top.shift.sdc
TOP_FINAL        := $(TOP_BUILD)/final/igb_top.odb

top_timed_env = $(top_env) PORT_SLOW=$(abspath $(TOP_PORT_VIEW)) PORT_FAST=$(abspath $(TOP_PORT_FAST))

.PHONY: stitch-top cts-top route-top eco-top shift-top final-top gds-top signoff-top

stitch-top: $(TOP_STITCH)
cts-top: $(TOP_CTS)
route-top: $(TOP_ROUTE)
eco-top: $(TOP_ECO)
shift-top: $(TOP_SHIFT)
final-top: $(TOP_FINAL)

$(TOP_STITCH) $(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO) $(TOP_SHIFT) $(TOP_FINAL): PNR_THREADS = 5

$(TOP_STITCH): $(TOP_GROUTE) flow/igb_top/stitch.tcl $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/stitch.log flow/igb_top/stitch.tcl

$(TOP_BUILD)/stitch/igb_top.v $(TOP_BUILD)/stitch/chains.rpt: $(TOP_STITCH) ;

$(TOP_CTS): $(TOP_STITCH) flow/igb_top/cts.tcl $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_timed_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/cts.log flow/igb_top/cts.tcl

$(TOP_ROUTE): $(TOP_CTS) flow/igb_top/route.tcl $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_timed_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  /usr/bin/time -f "route-top: %e s, %M KB" $(PNR_RUN) $(PNR_LOG) $(@D)/route.log flow/igb_top/route.tcl

$(TOP_ECO): $(TOP_ROUTE) flow/igb_top/eco.tcl flow/igb_top/limits.tcl $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_timed_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  /usr/bin/time -f "eco-top: %e s, %M KB" $(PNR_RUN) $(PNR_LOG) $(@D)/eco.log flow/igb_top/eco.tcl

# Hold in the shift mode, on the routed database of the ECO
$(TOP_SHIFT): $(TOP_ECO) flow/igb_top/shift.tcl flow/igb_top/limits.tcl $(TOP_SHIFT_SDC) $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_timed_env) SHIFT_SDC=$(abspath $(TOP_SHIFT_SDC)) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/shift.log flow/igb_top/shift.tcl

$(TOP_FINAL): $(TOP_SHIFT) flow/igb_top/final.tcl $(TOP_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(top_timed_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/final.log flow/igb_top/final.tcl

$(TOP_BUILD)/final/igb_top.def $(TOP_BUILD)/final/igb_top.v: $(TOP_FINAL) ;

# The stream merges the kit's cell layouts and the partition's own GDS
# into the routed DEF. The SRAM macros have no layout in the kit and stay
# empty cells.
TOP_GDS      := $(TOP_BUILD)/final/igb_top.gds
TOP_PORT_GDS ?= $(PORT_BUILD)/final/igb_port.gds
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,$(PLATFORM_DIR)/lef/$(macro).lef) \
  $(abspath $(TOP_PORT_LEF))
TOP_GDS_CELLS := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

gds-top: $(TOP_GDS)

$(TOP_GDS): $(TOP_BUILD)/final/igb_top.def $(TOP_PORT_GDS) flow/igb_top/stream.py
	klayout -zz -r flow/igb_top/stream.py -rd in_def=$(abspath $<) -rd top=igb_top \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" -rd block=igb_port -rd block_gds=$(abspath $(TOP_PORT_GDS)) \
	  -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# ----------------------------------------------------------------------------
# Abstract and timing views
# ----------------------------------------------------------------------------

# One corner a session, as for the partition, each on the partition's view
# of its corner. Each Liberty session extracts the layout and writes the
# SPEF that it timed, and the SDC of each mode is the source resolved on
# the layout.
TOP_VIEWS := $(TOP_BUILD)/top_views

.PHONY: views-top handoff

views-top: $(TOP_VIEWS)/igb_top.lef $(TOP_VIEWS)/igb_top_slow.lib $(TOP_VIEWS)/igb_top_typical.lib \
  $(TOP_VIEWS)/igb_top_fast.lib $(TOP_VIEWS)/igb_top.func.sdc $(TOP_VIEWS)/igb_top.shift.sdc

$(TOP_VIEWS)/igb_top.lef $(TOP_VIEWS)/igb_top_%.lib $(TOP_VIEWS)/igb_top.%.sdc: private PNR_THREADS = 4

$(TOP_VIEWS)/igb_top.lef: $(TOP_FINAL) flow/igb_top/views.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_top/views.tcl

top_view_env = PORT_SLOW=$(abspath $(PORT_VIEWS)/igb_port_slow.lib) \
  PORT_TYPICAL=$(abspath $(PORT_VIEWS)/igb_port_typical.lib) PORT_FAST=$(abspath $(PORT_VIEWS)/igb_port_fast.lib)

$(TOP_VIEWS)/igb_top_%.lib: $(TOP_FINAL) $(TOP_SDC) flow/igb_top/views.tcl $(PORT_VIEWS)/igb_port_%.lib
	mkdir -p $(@D)
	env $(top_env) $(top_view_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_top/views.tcl

$(TOP_VIEWS)/igb_top_%.spef: $(TOP_VIEWS)/igb_top_%.lib ;

$(TOP_VIEWS)/igb_top.%.sdc: $(TOP_FINAL) $(TOP_VIEWS)/igb_top_slow.spef constraints/igb_top.%.sdc flow/igb_top/views.tcl \
  $(PORT_VIEWS)/igb_port_slow.lib $(PORT_VIEWS)/igb_port_typical.lib $(PORT_VIEWS)/igb_port_fast.lib
	mkdir -p $(@D)
	env $(top_env) $(top_view_env) SDC=$(abspath constraints/igb_top.$*.sdc) \
	  SPEF=$(abspath $(TOP_VIEWS)/igb_top_slow.spef) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_top/views.tcl

# ----------------------------------------------------------------------------
# Checks of the partition's views
# ----------------------------------------------------------------------------

# The top is timed at each corner twice on the hand-off SDC of the func
# mode, flat on the routed netlists and with the partition's Liberty, and
# the worst setup and hold slack through every partition pin must agree
# within MODEL_MARGIN_PS, which the integration notes derive in section
# 12.1. The reset pins are listed but not judged, because
# the top bounds them with set_max_delay -ignore_clock_latency, which
# cannot reach the clock latency inside a model. As for flat-timing, no
# layout file is a prerequisite, so that a check never starts a layout
# stage: a missing input, or a view older than its layout, fails it.
VIEW_CHECK_DIR  ?= build/view_checks
MODEL_LIB_DIR   ?= $(PORT_VIEWS)
MODEL_SDC       ?= $(TOP_VIEWS)/igb_top.func.sdc
MODEL_MARGIN_PS ?= 12
MODEL_EXEMPT    ?= core_rst_n rx_rst_n

model_env = FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) \
  PORT_SETTINGS=$(abspath $(PORT_SETTINGS)) TOP_SETTINGS=$(abspath $(TOP_SETTINGS)) \
  TOP_NETLIST=$(abspath $(TOP_BUILD)/final/igb_top.v) TOP_SPEF=$(abspath $(TOP_BUILD)/final/igb_top.spef) \
  PORT_NETLIST=$(abspath $(PORT_BUILD)/final/igb_port.v) PORT_SPEF=$(abspath $(PORT_BUILD)/final/igb_port.spef) \
  SDC=$(abspath $(MODEL_SDC))

# Fails unless every file in $(2) exists and is newer than $(1).
define require_newer
	@for file in $(2); do \
	  test -f $$file || { echo "FAIL: missing input $$file"; exit 1; }; \
	  test $$file -nt $(1) || { echo "FAIL: $$file is older than $(1)"; exit 1; }; \
	done
endef

.PHONY: check-model check-abstract

check-model: private PNR_THREADS = 4
check-model:
	$(call require_newer,$(PORT_FINAL),$(foreach corner,slow typical fast,$(MODEL_LIB_DIR)/igb_port_$(corner).lib) \
	  $(PORT_BUILD)/final/igb_port.spef)
	$(call require_newer,$(TOP_FINAL),$(MODEL_SDC) $(TOP_BUILD)/final/igb_top.spef)
	@mkdir -p $(VIEW_CHECK_DIR)/model
	@for pair in SS:slow TT:typical FF:fast; do \
	  corner=$${pair%:*}; view=$${pair#*:}; \
	  for step in flat model; do \
	    rm -f $(VIEW_CHECK_DIR)/model/$${step}_$$corner.tbl; \
	    env $(model_env) STEP=$$step CORNER=$$corner PORT_LIB=$(abspath $(MODEL_LIB_DIR))/igb_port_$$view.lib \
	      TABLE=$(abspath $(VIEW_CHECK_DIR))/model/$${step}_$$corner.tbl \
	      $(PNR_RUN) $(PNR_LOG) $(VIEW_CHECK_DIR)/model/$${step}_$$corner.log scripts/model_vs_flat.tcl > /dev/null \
	      || { echo "FAIL: $$step timing at $$corner: $$(grep -m1 -E 'Error|ERROR' $(VIEW_CHECK_DIR)/model/$${step}_$$corner.log)"; exit 1; }; \
	  done; \
	done
	env STEP=compare CORNERS="SS TT FF" MARGIN_PS=$(MODEL_MARGIN_PS) EXEMPT="$(MODEL_EXEMPT)" \
	  TABLE_DIR=$(VIEW_CHECK_DIR)/model REPORT=$(VIEW_CHECK_DIR)/model.rpt tclsh scripts/model_vs_flat.tcl

# The partition's LEF against its GDS: the same pin shapes on the same
# layers, each pin's label inside its own shapes, and every GDS shape of a
# routing or cut layer under the LEF's blockages or pins.
ABSTRACT_LEF   ?= $(PORT_VIEWS)/igb_port.lef
ABSTRACT_GDS   ?= $(PORT_GDS)
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

check-abstract:
	$(call require_newer,$(PORT_FINAL),$(ABSTRACT_LEF) $(ABSTRACT_GDS))
	@mkdir -p $(VIEW_CHECK_DIR)
	$(KLAYOUT_PYTHON) scripts/check_abstract.py --lef $(ABSTRACT_LEF) --gds $(ABSTRACT_GDS) \
	  --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --report $(VIEW_CHECK_DIR)/abstract.rpt

# The hand-off SDC of each level and mode against its source: both timed on
# the hand-off netlist and SPEF in a session with SS, TT and FF loaded, as
# the session that wrote the hand-off SDC, the top with the partition's
# hand-off models. Every endpoint's worst setup and hold slack at every
# corner must agree within SDC_MARGIN_PS, the writer's rounding of 0.0001
# ps on each value with room for the sums of a path. It reads the set that
# make handoff built.
SDC_CHECK_DIR ?= $(VIEW_CHECK_DIR)/sdc
SDC_MARGIN_PS ?= 0.01
SDC_HANDOFF   ?= $(HANDOFF_DIR)

.PHONY: check-sdc

check-sdc: private PNR_THREADS = 4
check-sdc:
	@mkdir -p $(SDC_CHECK_DIR)
	@for level in igb_port igb_top; do \
	  settings=$$(case $$level in igb_port) echo $(abspath $(PORT_SETTINGS));; *) echo $(abspath $(TOP_SETTINGS));; esac); \
	  for mode in func shift; do \
	    for which in source handoff; do \
	      sdc=$(abspath $(SDC_HANDOFF))/$$level/$$level.$$mode.sdc; \
	      if [ $$which = source ]; then sdc=$(abspath $(SDC_HANDOFF))/$$level/$$level.$$mode.source.sdc; fi; \
	      rm -f $(SDC_CHECK_DIR)/$${level}_$${mode}_$$which.tbl; \
	      env FLOW_DIR=$(CURDIR)/flow PLATFORM_DIR=$(PLATFORM_DIR) STEP=time LEVEL=$$level SETTINGS=$$settings \
	        NETLIST=$(abspath $(SDC_HANDOFF))/$$level/$$level.v SPEF=$(abspath $(SDC_HANDOFF))/$$level/$${level}_slow.spef \
	        PORT_LIB_SS=$(abspath $(SDC_HANDOFF))/igb_port/igb_port_slow.lib \
	        PORT_LIB_TT=$(abspath $(SDC_HANDOFF))/igb_port/igb_port_typical.lib \
	        PORT_LIB_FF=$(abspath $(SDC_HANDOFF))/igb_port/igb_port_fast.lib \
	        SDC=$$sdc TABLE=$(abspath $(SDC_CHECK_DIR))/$${level}_$${mode}_$$which.tbl \
	        $(PNR_RUN) $(PNR_LOG) $(SDC_CHECK_DIR)/$${level}_$${mode}_$$which.log scripts/sdc_vs_source.tcl > /dev/null \
	        || { echo "FAIL: $$level $$mode $$which: $$(grep -m1 -E 'Error|ERROR' $(SDC_CHECK_DIR)/$${level}_$${mode}_$$which.log)"; exit 1; }; \
	    done; \
	  done; \
	done
	env STEP=compare LEVELS="igb_port igb_top" MODES="func shift" MARGIN_PS=$(SDC_MARGIN_PS) \
	  TABLE_DIR=$(SDC_CHECK_DIR) REPORT=$(SDC_CHECK_DIR).rpt tclsh scripts/sdc_vs_source.tcl

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The hand-off set of each level: GDS, LEF, Liberty and SPEF of each corner,
# netlist, and the SDC of both modes as resolved on the layout, with the
# source beside it as NAME.MODE.source.sdc. The partition's views must
# pass both checks first, and the written set passes check-sdc.
HANDOFF_DIR ?= build/handoff
CORNER_VIEWS := slow typical fast

handoff: $(PORT_GDS) $(TOP_GDS) $(PORT_BUILD)/final/igb_port.v $(TOP_BUILD)/final/igb_top.v views-port views-top
	$(MAKE) --no-print-directory check-model check-abstract
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/igb_port $(HANDOFF_DIR)/igb_top
	cp $(PORT_GDS) $(PORT_VIEWS)/igb_port.lef $(PORT_BUILD)/final/igb_port.v \
	  $(foreach corner,$(CORNER_VIEWS),$(PORT_VIEWS)/igb_port_$(corner).lib $(PORT_VIEWS)/igb_port_$(corner).spef) \
	  $(PORT_VIEWS)/igb_port.func.sdc $(PORT_VIEWS)/igb_port.shift.sdc $(HANDOFF_DIR)/igb_port/
	cp $(TOP_GDS) $(TOP_VIEWS)/igb_top.lef $(TOP_BUILD)/final/igb_top.v \
	  $(foreach corner,$(CORNER_VIEWS),$(TOP_VIEWS)/igb_top_$(corner).lib $(TOP_VIEWS)/igb_top_$(corner).spef) \
	  $(TOP_VIEWS)/igb_top.func.sdc $(TOP_VIEWS)/igb_top.shift.sdc $(HANDOFF_DIR)/igb_top/
	for level in igb_port igb_top; do \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(HANDOFF_DIR)/$$level/$$level.$$mode.source.sdc; \
	  done; \
	done
	ls -l $(HANDOFF_DIR)/igb_port $(HANDOFF_DIR)/igb_top
	$(MAKE) --no-print-directory check-sdc SDC_HANDOFF=$(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off of the routed top. signoff/igb_top.toml names the
# final DEF and GDS, and the partition's views and GDS.
signoff-top: $(TOP_GDS) $(TOP_BUILD)/final/igb_top.def
	$(SIGNOFF) run signoff/igb_top.toml -j 4
