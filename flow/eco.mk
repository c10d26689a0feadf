# ============================================================================
# eco.mk
# Service tag ECO stages on the release 1.1 databases
# ============================================================================

# The ECO starts from the routed databases of release 1.1, which the flow
# above rebuilds unchanged. Their DEFs must equal those of runs
# port_route_05 and top_route_16, whose hashes stand in eco/base.sha256.
# ECO_PORT_BASE and ECO_TOP_BASE name the folders of those databases.
ECO_BUILD     := build/eco
ECO_PORT_BASE ?= $(PORT_BUILD)/final
ECO_TOP_BASE  ?= $(TOP_BUILD)/final
ECO_SETTINGS  := flow/eco/settings.tcl flow/eco/tag_eco.tcl flow/eco/tag_patch.py

ECO_PORT       := $(ECO_BUILD)/igb_port
ECO_TOP        := $(ECO_BUILD)/igb_top
ECO_PORT_FINAL := $(ECO_PORT)/final/igb_port.odb
ECO_TOP_FINAL  := $(ECO_TOP)/final/igb_top.odb
ECO_PORT_VIEWS := $(ECO_PORT)/views

.PHONY: tag-base tag-patch-port tag-port tag-gds-port tag-views-port tag-patch-top tag-top tag-gds-top tag-eco

tag-eco: tag-gds-port tag-views-port tag-gds-top

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------

$(ECO_BUILD)/base.ok: $(ECO_PORT_BASE)/igb_port.def $(ECO_TOP_BASE)/igb_top.def eco/base.sha256
	mkdir -p $(@D)
	cd $(ECO_PORT_BASE) && grep ' igb_port.def$$' $(CURDIR)/eco/base.sha256 | sha256sum -c
	cd $(ECO_TOP_BASE) && grep ' igb_top.def$$' $(CURDIR)/eco/base.sha256 | sha256sum -c
	touch $@

tag-base: $(ECO_BUILD)/base.ok

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

# Liberty of every flavour, for the functions of the routed cells
ECO_FUNCTION_LIBS = $(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[RLS]*VT_SS_nldm_*.lib*)

define eco_patch
	mkdir -p $(@D)
	python3 flow/eco/tag_patch.py --routed $(1) --patched $(2) --register '$(3)' --prefix eco_tag \
	  --liberty $(ECO_FUNCTION_LIBS) --tcl $@.new --report $(@D)/patch.rpt
	mv $@.new $@
endef

$(ECO_PORT)/patch/patch.tcl: $(ECO_BUILD)/base.ok $(ECO_PORT_BASE)/igb_port.v $(ECO_PORT_SYNTH_STAMP) flow/eco/tag_patch.py
	$(call eco_patch,$(ECO_PORT_BASE)/igb_port.v,$(ECO_PORT_SYNTH_V),u_read.beat_data)

$(ECO_PORT)/tag/igb_port.odb $(ECO_PORT_FINAL) $(ECO_PORT_VIEWS)/igb_port.lef $(ECO_PORT_VIEWS)/igb_port_%.lib \
  $(ECO_PORT_VIEWS)/igb_port.%.sdc: private PNR_THREADS = 4

$(ECO_PORT)/tag/igb_port.odb: $(ECO_PORT)/patch/patch.tcl $(ECO_PORT_BASE)/igb_port.odb $(ECO_SETTINGS) $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $(ECO_PORT_BASE)/igb_port.odb) PATCH=$(abspath $<) \
	  OUT_DIR=$(abspath $(@D)) OUT_DB=$(abspath $@) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/tag_eco.log flow/eco/tag_eco.tcl

tag-patch-port: $(ECO_PORT)/patch/patch.tcl

# The release's own final stage fills, traces the chains and writes the
# views of the ECO database.
$(ECO_PORT_FINAL): $(ECO_PORT)/tag/igb_port.odb flow/igb_port/final.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/final.log flow/igb_port/final.tcl

$(ECO_PORT)/final/igb_port.def $(ECO_PORT)/final/igb_port.v: $(ECO_PORT_FINAL) ;

tag-port: $(ECO_PORT_FINAL)

# The partition's GDS is streamed once. The top's stream and sign-off
# read this file, which the partition's ECO sign-off judges.
tag-gds-port: $(ECO_PORT)/final/igb_port.gds

$(ECO_PORT)/final/igb_port.gds: $(ECO_PORT)/final/igb_port.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd in_def=$(abspath $<) -rd top=igb_port \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PORT_GDS_LEFS)" \
	  -rd gds="$(PORT_GDS_CELLS)" -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# Views one corner a session, as for the release
tag-views-port: $(ECO_PORT_VIEWS)/igb_port.lef $(ECO_PORT_VIEWS)/igb_port_slow.lib \
  $(ECO_PORT_VIEWS)/igb_port_typical.lib $(ECO_PORT_VIEWS)/igb_port_fast.lib \
  $(ECO_PORT_VIEWS)/igb_port.func.sdc $(ECO_PORT_VIEWS)/igb_port.shift.sdc

$(ECO_PORT_VIEWS)/igb_port.lef: $(ECO_PORT_FINAL) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_port/views.tcl

$(ECO_PORT_VIEWS)/igb_port_%.lib: $(ECO_PORT_FINAL) $(PORT_SDC) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_port/views.tcl
	touch -c $(@:.lib=.spef)

$(ECO_PORT_VIEWS)/igb_port_%.spef: $(ECO_PORT_VIEWS)/igb_port_%.lib ;

$(ECO_PORT_VIEWS)/igb_port.%.sdc: $(ECO_PORT_FINAL) $(ECO_PORT_VIEWS)/igb_port_slow.spef constraints/igb_port.%.sdc \
  flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) SDC=$(abspath constraints/igb_port.$*.sdc) SPEF=$(abspath $(ECO_PORT_VIEWS)/igb_port_slow.spef) \
	  IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_port/views.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is timed on the ECO'd partition's views. Its database holds the
# partition's abstract of release 1.1, so the new abstract must equal it.
eco_top_env = $(top_env) PORT_SLOW=$(abspath $(ECO_PORT_VIEWS)/igb_port_slow.lib) \
  PORT_FAST=$(abspath $(ECO_PORT_VIEWS)/igb_port_fast.lib)

$(ECO_TOP)/patch/patch.tcl: $(ECO_BUILD)/base.ok $(ECO_TOP_BASE)/igb_top.v $(ECO_TOP_SYNTH_STAMP) flow/eco/tag_patch.py
	$(call eco_patch,$(ECO_TOP_BASE)/igb_top.v,$(ECO_TOP_SYNTH_V),g_ingress[0].u_ingress.request_header)

tag-patch-top: $(ECO_TOP)/patch/patch.tcl

$(ECO_TOP)/tag/igb_top.odb $(ECO_TOP_FINAL): private PNR_THREADS = 5

$(ECO_TOP)/tag/igb_top.odb: $(ECO_TOP)/patch/patch.tcl $(ECO_TOP_BASE)/igb_top.odb $(ECO_SETTINGS) $(TOP_STAGE_INPUTS) \
  $(ECO_PORT_VIEWS)/igb_port_slow.lib $(ECO_PORT_VIEWS)/igb_port_fast.lib $(ECO_PORT_VIEWS)/igb_port.lef
	cmp $(ECO_PORT_VIEWS)/igb_port.lef $(ECO_PORT_BASE)/../views/igb_port.lef
	mkdir -p $(@D)
	env $(eco_top_env) IN_DB=$(abspath $(ECO_TOP_BASE)/igb_top.odb) PATCH=$(abspath $<) \
	  OUT_DIR=$(abspath $(@D)) OUT_DB=$(abspath $@) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/tag_eco.log flow/eco/tag_eco.tcl

$(ECO_TOP_FINAL): $(ECO_TOP)/tag/igb_top.odb flow/igb_top/final.tcl
	mkdir -p $(@D)
	env $(eco_top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/final.log flow/igb_top/final.tcl

$(ECO_TOP)/final/igb_top.def $(ECO_TOP)/final/igb_top.v: $(ECO_TOP_FINAL) ;

tag-top: $(ECO_TOP_FINAL)

tag-gds-top: $(ECO_TOP)/final/igb_top.gds

ECO_TOP_GDS_LEFS = $(filter-out $(abspath $(TOP_PORT_LEF)),$(TOP_GDS_LEFS)) $(abspath $(ECO_PORT_VIEWS)/igb_port.lef)

$(ECO_TOP)/final/igb_top.gds: $(ECO_TOP)/final/igb_top.def $(ECO_PORT)/final/igb_port.gds flow/igb_top/stream.py
	klayout -zz -r flow/igb_top/stream.py -rd in_def=$(abspath $<) -rd top=igb_top \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(ECO_TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" -rd block=igb_port -rd block_gds=$(abspath $(ECO_PORT)/final/igb_port.gds) \
	  -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log
