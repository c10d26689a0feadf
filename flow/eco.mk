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

$(ECO_BUILD)/base_port.ok: $(ECO_PORT_BASE)/igb_port.def eco/base.sha256
	mkdir -p $(@D)
	cd $(ECO_PORT_BASE) && grep ' igb_port.def$$' $(CURDIR)/eco/base.sha256 | sha256sum -c
	touch $@

$(ECO_BUILD)/base_top.ok: $(ECO_TOP_BASE)/igb_top.def eco/base.sha256
	mkdir -p $(@D)
	cd $(ECO_TOP_BASE) && grep ' igb_top.def$$' $(CURDIR)/eco/base.sha256 | sha256sum -c
	touch $@

tag-base: $(ECO_BUILD)/base_port.ok $(ECO_BUILD)/base_top.ok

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

$(ECO_PORT)/patch/patch.tcl: $(ECO_BUILD)/base_port.ok $(ECO_PORT_BASE)/igb_port.v $(ECO_PORT_SYNTH_STAMP) flow/eco/tag_patch.py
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

$(ECO_TOP)/patch/patch.tcl: $(ECO_BUILD)/base_top.ok $(ECO_TOP_BASE)/igb_top.v $(ECO_TOP_SYNTH_STAMP) flow/eco/tag_patch.py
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

# ----------------------------------------------------------------------------
# Own checks on the ECO'd layouts
# ----------------------------------------------------------------------------

# The release's own checks, each pointed at the ECO's databases, netlists
# and sign-off reports. Stages before the ECO (floorplan, stitch) are those
# of release 1.1, which the ECO keeps. The generated documents name the
# ECO's runs.
ECO_PORT_RUN ?= port_eco_01
ECO_TOP_RUN  ?= top_eco_01
ECO_CHECKS_DIR := $(ECO_BUILD)/checks

ECO_CHECKS := eco-check-floorplan eco-check-floorplan-top eco-clock-report-port eco-reset-x \
              eco-scan-shift-port eco-scan-shift-top eco-gating-compare survivor-proof eco-flat-timing \
              eco-skew-schedule eco-hold-buffers

.PHONY: eco-checks $(filter eco-%,$(ECO_CHECKS)) eco-power-breakdown

# Every check runs, and the last line counts the failures.
eco-checks:
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "ECO checks: $$failed of $(words $(ECO_CHECKS)) failed"; \
	test $$failed -eq 0

eco-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan PORT_CHECK_DEF=$(ECO_PORT)/final/igb_port.def

eco-check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan-top TOP_CHECK_DEF=$(ECO_TOP)/final/igb_top.def

eco-clock-report-port: $(ECO_PORT)/final/clock_SS.rpt $(ECO_PORT)/final/clock_FF.rpt

$(ECO_PORT)/final/clock_%.rpt: private PNR_THREADS = 4
$(ECO_PORT)/final/clock_%.rpt: $(ECO_PORT_FINAL) scripts/clock_report.tcl $(PORT_CLOCK_LIMITS)
	env $(port_env) IN_DB=$(abspath $<) CORNER=$* LIMITS=$(abspath $(PORT_CLOCK_LIMITS)) \
	  SPEF=$(abspath $(@D))/igb_port.spef REPORT=$(abspath $@).new \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/clock_$*.log scripts/clock_report.tcl
	mv $@.new $@

ECO_NETLISTS := RESET_X_SYNTH_V=$(ECO_PORT_SYNTH_V) RESET_X_FINAL_V=$(ECO_PORT)/final/igb_port.v \
  RESET_X_TOP_SYNTH_V=$(ECO_TOP_SYNTH_V) RESET_X_TOP_FINAL_V=$(ECO_TOP)/final/igb_top.v \
  SCAN_FINAL_V=$(ECO_PORT)/final/igb_port.v SCAN_FINAL_CHAINS=$(ECO_PORT)/final/chains.rpt \
  SCAN_TOP_V=$(ECO_TOP)/final/igb_top.v CHECKS_DIR=$(ECO_CHECKS_DIR)

eco-reset-x:
	$(MAKE) --no-print-directory reset-x $(ECO_NETLISTS) \
	  CHECKS_PORT_RTL="$(ECO_COMMON_RTL) $(ECO_PORT_RTL)" CHECKS_TOP_RTL="$(ECO_COMMON_RTL) $(ECO_PORT_RTL) $(ECO_TOP_RTL)"

eco-scan-shift-port:
	$(MAKE) --no-print-directory scan-shift-port $(ECO_NETLISTS)

eco-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top $(ECO_NETLISTS)

eco-gating-compare:
	$(MAKE) --no-print-directory gating-compare GATING_NEW_RTL=$(ECO_SRC)/rtl

ECO_FLAT := FLAT_DIR=$(ECO_BUILD)/flat FLAT_TOP_V=$(ECO_TOP)/final/igb_top.v FLAT_TOP_SPEF=$(ECO_TOP)/final/igb_top.spef \
  FLAT_PORT_V=$(ECO_PORT)/final/igb_port.v FLAT_PORT_SPEF=$(ECO_PORT)/final/igb_port.spef \
  FLAT_TOP_OWN=1 PORT_RUN=$(ECO_PORT_RUN) TOP_RUN=$(ECO_TOP_RUN)

eco-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(ECO_FLAT)

# The skew schedule reads the partition's database and clock reports from
# its build folder, so that folder is the ECO's here.
eco-skew-schedule: eco-clock-report-port
	$(MAKE) --no-print-directory skew-schedule $(ECO_FLAT) PORT_BUILD=$(ECO_PORT)

eco-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers PORT_FINAL=$(ECO_PORT_FINAL) TOP_FINAL=$(ECO_TOP_FINAL) \
	  CELLS_DIR=$(ECO_BUILD)/cells PORT_RUN=$(ECO_PORT_RUN) TOP_RUN=$(ECO_TOP_RUN)

# Each level's power from its ECO sign-off, the partition first.
eco-power-breakdown:
	@mkdir -p $(ECO_CHECKS_DIR)
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_port_eco --level igb_port --build build --cells $(ECO_BUILD)/cells \
	  --def $(ECO_PORT)/final/igb_port.def --output $(ECO_CHECKS_DIR)/power_igb_port.txt > /dev/null
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_top_eco --level igb_top --build build --cells $(ECO_BUILD)/cells \
	  --def $(ECO_TOP)/final/igb_top.def --partition-report igb_port=build/signoff/igb_port_eco/report.json \
	  --output $(ECO_CHECKS_DIR)/power_igb_top.txt > /dev/null
	@sed -n '1,/^$$/p' $(ECO_CHECKS_DIR)/power_igb_port.txt $(ECO_CHECKS_DIR)/power_igb_top.txt

# ----------------------------------------------------------------------------
# Hand-off of the ECO'd views
# ----------------------------------------------------------------------------

# The top's views one corner a session, on the ECO'd partition's views of
# the same corner, then the release's model, abstract and SDC checks on the
# ECO'd set. The checks run in a make of their own with the ECO's folders,
# and have no prerequisites there, so they build nothing.
ECO_TOP_VIEWS   := $(ECO_TOP)/top_views
ECO_HANDOFF_DIR ?= build/handoff_eco

eco_top_view_env = PORT_SLOW=$(abspath $(ECO_PORT_VIEWS)/igb_port_slow.lib) \
  PORT_TYPICAL=$(abspath $(ECO_PORT_VIEWS)/igb_port_typical.lib) PORT_FAST=$(abspath $(ECO_PORT_VIEWS)/igb_port_fast.lib)

$(ECO_TOP_VIEWS)/igb_top.lef $(ECO_TOP_VIEWS)/igb_top_%.lib $(ECO_TOP_VIEWS)/igb_top.%.sdc: private PNR_THREADS = 4

$(ECO_TOP_VIEWS)/igb_top.lef: $(ECO_TOP_FINAL) flow/igb_top/views.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_top/views.tcl

$(ECO_TOP_VIEWS)/igb_top_%.lib: $(ECO_TOP_FINAL) $(TOP_SDC) flow/igb_top/views.tcl $(ECO_PORT_VIEWS)/igb_port_%.lib
	mkdir -p $(@D)
	env $(top_env) $(eco_top_view_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_top/views.tcl
	touch -c $(@:.lib=.spef)

$(ECO_TOP_VIEWS)/igb_top_%.spef: $(ECO_TOP_VIEWS)/igb_top_%.lib ;

$(ECO_TOP_VIEWS)/igb_top.%.sdc: $(ECO_TOP_FINAL) $(ECO_TOP_VIEWS)/igb_top_slow.spef constraints/igb_top.%.sdc \
  flow/igb_top/views.tcl $(foreach corner,slow typical fast,$(ECO_PORT_VIEWS)/igb_port_$(corner).lib)
	mkdir -p $(@D)
	env $(top_env) $(eco_top_view_env) SDC=$(abspath constraints/igb_top.$*.sdc) \
	  SPEF=$(abspath $(ECO_TOP_VIEWS)/igb_top_slow.spef) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_top/views.tcl

.PHONY: tag-views-top eco-handoff

tag-views-top: $(ECO_TOP_VIEWS)/igb_top.lef $(foreach corner,slow typical fast,$(ECO_TOP_VIEWS)/igb_top_$(corner).lib) \
  $(ECO_TOP_VIEWS)/igb_top.func.sdc $(ECO_TOP_VIEWS)/igb_top.shift.sdc

ECO_VIEW_CHECKS := PORT_BUILD=$(ECO_PORT) TOP_BUILD=$(ECO_TOP) PORT_VIEWS=$(ECO_PORT_VIEWS) \
  MODEL_LIB_DIR=$(ECO_PORT_VIEWS) MODEL_SDC=$(ECO_TOP_VIEWS)/igb_top.func.sdc \
  ABSTRACT_LEF=$(ECO_PORT_VIEWS)/igb_port.lef ABSTRACT_GDS=$(ECO_PORT)/final/igb_port.gds \
  VIEW_CHECK_DIR=$(ECO_BUILD)/view_checks

eco-handoff: tag-gds-port tag-views-port tag-gds-top tag-views-top
	$(MAKE) --no-print-directory check-model check-abstract $(ECO_VIEW_CHECKS)
	rm -rf $(ECO_HANDOFF_DIR)
	mkdir -p $(ECO_HANDOFF_DIR)/igb_port $(ECO_HANDOFF_DIR)/igb_top
	cp $(ECO_PORT)/final/igb_port.gds $(ECO_PORT_VIEWS)/igb_port.lef $(ECO_PORT)/final/igb_port.v \
	  $(foreach corner,$(CORNER_VIEWS),$(ECO_PORT_VIEWS)/igb_port_$(corner).lib $(ECO_PORT_VIEWS)/igb_port_$(corner).spef) \
	  $(ECO_PORT_VIEWS)/igb_port.func.sdc $(ECO_PORT_VIEWS)/igb_port.shift.sdc $(ECO_HANDOFF_DIR)/igb_port/
	cp $(ECO_TOP)/final/igb_top.gds $(ECO_TOP_VIEWS)/igb_top.lef $(ECO_TOP)/final/igb_top.v \
	  $(foreach corner,$(CORNER_VIEWS),$(ECO_TOP_VIEWS)/igb_top_$(corner).lib $(ECO_TOP_VIEWS)/igb_top_$(corner).spef) \
	  $(ECO_TOP_VIEWS)/igb_top.func.sdc $(ECO_TOP_VIEWS)/igb_top.shift.sdc $(ECO_HANDOFF_DIR)/igb_top/
	for level in igb_port igb_top; do \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(ECO_HANDOFF_DIR)/$$level/$$level.$$mode.source.sdc; \
	  done; \
	done
	ls -l $(ECO_HANDOFF_DIR)/igb_port $(ECO_HANDOFF_DIR)/igb_top
	$(MAKE) --no-print-directory check-sdc SDC_HANDOFF=$(ECO_HANDOFF_DIR) SDC_CHECK_DIR=$(ECO_BUILD)/view_checks/sdc

# ----------------------------------------------------------------------------
# Paths fed by the tag decode, before and after
# ----------------------------------------------------------------------------

# The worst slack at the registers that the decode feeds, on release 1.1's
# final databases and on the ECO's, each with its own extraction and the
# top with the partition's views of the same release.
ECO_ENDPOINTS_PORT := u_frame.cur_* u_link.st_class* u_link.st_trim* u_link.st_config*
ECO_ENDPOINTS_TOP  := u_admission.config_fields*
ECO_ENDPOINT_DIR   := $(ECO_BUILD)/endpoints

.PHONY: eco-endpoints

eco-endpoints: private PNR_THREADS = 4
eco-endpoints:
	@mkdir -p $(ECO_ENDPOINT_DIR)
	env $(port_env) IN_DB=$(abspath $(ECO_PORT_BASE)/igb_port.odb) SPEF=$(abspath $(ECO_PORT_BASE)/igb_port.spef) \
	  ENDPOINTS="$(ECO_ENDPOINTS_PORT)" REPORT=$(abspath $(ECO_ENDPOINT_DIR))/port_release_1.1.rpt \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_ENDPOINT_DIR)/port_release_1.1.log scripts/endpoint_slack.tcl > /dev/null
	env $(port_env) IN_DB=$(abspath $(ECO_PORT_FINAL)) SPEF=$(abspath $(ECO_PORT)/final/igb_port.spef) \
	  ENDPOINTS="$(ECO_ENDPOINTS_PORT)" REPORT=$(abspath $(ECO_ENDPOINT_DIR))/port_eco.rpt \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_ENDPOINT_DIR)/port_eco.log scripts/endpoint_slack.tcl > /dev/null
	env $(top_env) IN_DB=$(abspath $(ECO_TOP_BASE)/igb_top.odb) SPEF=$(abspath $(ECO_TOP_BASE)/igb_top.spef) \
	  PORT_SLOW=$(abspath $(ECO_PORT_BASE)/../views/igb_port_slow.lib) PORT_FAST=$(abspath $(ECO_PORT_BASE)/../views/igb_port_fast.lib) \
	  ENDPOINTS="$(ECO_ENDPOINTS_TOP)" REPORT=$(abspath $(ECO_ENDPOINT_DIR))/top_release_1.1.rpt \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_ENDPOINT_DIR)/top_release_1.1.log scripts/endpoint_slack.tcl > /dev/null
	env $(eco_top_env) IN_DB=$(abspath $(ECO_TOP_FINAL)) SPEF=$(abspath $(ECO_TOP)/final/igb_top.spef) \
	  ENDPOINTS="$(ECO_ENDPOINTS_TOP)" REPORT=$(abspath $(ECO_ENDPOINT_DIR))/top_eco.rpt \
	  $(PNR_RUN) $(PNR_LOG) $(ECO_ENDPOINT_DIR)/top_eco.log scripts/endpoint_slack.tcl > /dev/null
	@tail -n +2 $(ECO_ENDPOINT_DIR)/port_release_1.1.rpt $(ECO_ENDPOINT_DIR)/port_eco.rpt \
	  $(ECO_ENDPOINT_DIR)/top_release_1.1.rpt $(ECO_ENDPOINT_DIR)/top_eco.rpt
