# ============================================================================
# spare.mk
# Spare cell stages on the release 1.2 databases
# ============================================================================

# The spare stage starts from release 1.2's ECO'd routed databases, which
# the ECO stages above rebuild unchanged. Their DEFs must equal those of
# runs port_eco_01 and top_eco_01, whose hashes stand in eco/tag.sha256.
SPARE_BUILD    := build/spare
SPARE_PORT     := $(SPARE_BUILD)/igb_port
SPARE_TOP      := $(SPARE_BUILD)/igb_top
SPARE_PORT_FINAL := $(SPARE_PORT)/final/igb_port.odb
SPARE_TOP_FINAL  := $(SPARE_TOP)/final/igb_top.odb
SPARE_PORT_VIEWS := $(SPARE_PORT)/views
SPARE_TOP_VIEWS  := $(SPARE_TOP)/top_views
SPARE_SETTINGS := flow/spare/settings.tcl flow/spare/spares.tcl

.PHONY: spare-base spare-port spare-gds-port spare-views-port spare-top spare-gds-top spare-views-top spare-stage

spare-stage: spare-gds-port spare-views-port spare-gds-top

# ----------------------------------------------------------------------------
# Start databases
# ----------------------------------------------------------------------------

$(SPARE_BUILD)/tag_port.ok: $(ECO_PORT)/final/igb_port.def eco/tag.sha256
	mkdir -p $(@D)
	cd $(ECO_PORT)/final && grep ' igb_port.def$$' $(CURDIR)/eco/tag.sha256 | sha256sum -c
	touch $@

$(SPARE_BUILD)/tag_top.ok: $(ECO_TOP)/final/igb_top.def eco/tag.sha256
	mkdir -p $(@D)
	cd $(ECO_TOP)/final && grep ' igb_top.def$$' $(CURDIR)/eco/tag.sha256 | sha256sum -c
	touch $@

spare-base: $(SPARE_BUILD)/tag_port.ok $(SPARE_BUILD)/tag_top.ok

# ----------------------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------------------

$(SPARE_PORT_FINAL) $(SPARE_PORT_VIEWS)/igb_port.lef $(SPARE_PORT_VIEWS)/igb_port_%.lib \
  $(SPARE_PORT_VIEWS)/igb_port.%.sdc: private PNR_THREADS = 4

$(SPARE_PORT_FINAL): $(SPARE_BUILD)/tag_port.ok $(ECO_PORT_FINAL) flow/spare/igb_port.tcl $(SPARE_SETTINGS) $(PORT_STAGE_INPUTS)
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $(ECO_PORT_FINAL)) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/spare.log flow/spare/igb_port.tcl

$(SPARE_PORT)/final/igb_port.def $(SPARE_PORT)/final/igb_port.v $(SPARE_PORT)/final/spares.rpt: $(SPARE_PORT_FINAL) ;

spare-port: $(SPARE_PORT_FINAL)

# The partition's GDS is streamed once. The top's stream and sign-off read
# this file, which the partition's spare sign-off judges.
spare-gds-port: $(SPARE_PORT)/final/igb_port.gds

$(SPARE_PORT)/final/igb_port.gds: $(SPARE_PORT)/final/igb_port.def flow/common/stream.py
	klayout -zz -r flow/common/stream.py -rd in_def=$(abspath $<) -rd top=igb_port \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(PORT_GDS_LEFS)" \
	  -rd gds="$(PORT_GDS_CELLS)" -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# Views one corner a session, as for the release
spare-views-port: $(SPARE_PORT_VIEWS)/igb_port.lef $(SPARE_PORT_VIEWS)/igb_port_slow.lib \
  $(SPARE_PORT_VIEWS)/igb_port_typical.lib $(SPARE_PORT_VIEWS)/igb_port_fast.lib \
  $(SPARE_PORT_VIEWS)/igb_port.func.sdc $(SPARE_PORT_VIEWS)/igb_port.shift.sdc

$(SPARE_PORT_VIEWS)/igb_port.lef: $(SPARE_PORT_FINAL) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_port/views.tcl

$(SPARE_PORT_VIEWS)/igb_port_%.lib: $(SPARE_PORT_FINAL) $(PORT_SDC) flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_port/views.tcl
	touch -c $(@:.lib=.spef)

$(SPARE_PORT_VIEWS)/igb_port_%.spef: $(SPARE_PORT_VIEWS)/igb_port_%.lib ;

$(SPARE_PORT_VIEWS)/igb_port.%.sdc: $(SPARE_PORT_FINAL) $(SPARE_PORT_VIEWS)/igb_port_slow.spef constraints/igb_port.%.sdc \
  flow/igb_port/views.tcl
	mkdir -p $(@D)
	env $(port_env) SDC=$(abspath constraints/igb_port.$*.sdc) SPEF=$(abspath $(SPARE_PORT_VIEWS)/igb_port_slow.spef) \
	  IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_port/views.tcl

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

# The top is timed on the spare'd partition's views. Its database holds
# the partition's abstract of release 1.2, so the new abstract must equal
# it: the same outline, pins and routing obstructions.
spare_top_env = $(top_env) PORT_SLOW=$(abspath $(SPARE_PORT_VIEWS)/igb_port_slow.lib) \
  PORT_FAST=$(abspath $(SPARE_PORT_VIEWS)/igb_port_fast.lib)

$(SPARE_TOP_FINAL): private PNR_THREADS = 5

$(SPARE_TOP_FINAL): $(SPARE_BUILD)/tag_top.ok $(ECO_TOP_FINAL) flow/spare/igb_top.tcl $(SPARE_SETTINGS) $(TOP_STAGE_INPUTS) \
  $(SPARE_PORT_VIEWS)/igb_port_slow.lib $(SPARE_PORT_VIEWS)/igb_port_fast.lib $(SPARE_PORT_VIEWS)/igb_port.lef
	cmp $(SPARE_PORT_VIEWS)/igb_port.lef $(ECO_PORT_VIEWS)/igb_port.lef
	mkdir -p $(@D)
	env $(spare_top_env) IN_DB=$(abspath $(ECO_TOP_FINAL)) OUT_DIR=$(abspath $(@D)) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/spare.log flow/spare/igb_top.tcl

$(SPARE_TOP)/final/igb_top.def $(SPARE_TOP)/final/igb_top.v $(SPARE_TOP)/final/spares.rpt: $(SPARE_TOP_FINAL) ;

spare-top: $(SPARE_TOP_FINAL)

spare-gds-top: $(SPARE_TOP)/final/igb_top.gds

SPARE_TOP_GDS_LEFS = $(filter-out $(abspath $(TOP_PORT_LEF)),$(TOP_GDS_LEFS)) $(abspath $(SPARE_PORT_VIEWS)/igb_port.lef)

$(SPARE_TOP)/final/igb_top.gds: $(SPARE_TOP)/final/igb_top.def $(SPARE_PORT)/final/igb_port.gds flow/igb_top/stream.py
	klayout -zz -r flow/igb_top/stream.py -rd in_def=$(abspath $<) -rd top=igb_top \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SPARE_TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" -rd block=igb_port -rd block_gds=$(abspath $(SPARE_PORT)/final/igb_port.gds) \
	  -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# ----------------------------------------------------------------------------
# Spare check
# ----------------------------------------------------------------------------

# The plan against each spare'd DEF: count and area by kind, ties, open
# outputs, reach, the spare flops' clocks, and places.
SPARE_CHECK_DIR := $(SPARE_BUILD)/checks
SPARE_CELL_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARE_MACRO_LEFS = $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef)

.PHONY: spare-check spare-check-port spare-check-top spare-check-fails

spare-check: spare-check-port spare-check-top

spare-check-port:
	@mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/check_spares.py --level igb_port --def $(SPARE_PORT)/final/igb_port.def \
	  --base-def $(ECO_PORT)/final/igb_port.def --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) \
	  --settings flow/spare/settings.tcl --halo 1.08 --report $(SPARE_CHECK_DIR)/igb_port.rpt

spare-check-top:
	@mkdir -p $(SPARE_CHECK_DIR)
	python3 scripts/check_spares.py --level igb_top --def $(SPARE_TOP)/final/igb_top.def \
	  --base-def $(ECO_TOP)/final/igb_top.def --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) $(SPARE_PORT_VIEWS)/igb_port.lef \
	  --settings flow/spare/settings.tcl --halo 1.08 --report $(SPARE_CHECK_DIR)/igb_top.rpt

# ----------------------------------------------------------------------------
# Own checks on the spare'd layouts
# ----------------------------------------------------------------------------

# The release's own checks, each pointed at the spare stage's databases,
# netlists and sign-off reports, as for the ECO. The generated documents
# name the spare runs.
SPARE_PORT_RUN ?= port_spare_01
SPARE_TOP_RUN  ?= top_spare_01
SPARE_OWN_DIR  := $(SPARE_BUILD)/own

SPARE_CHECKS := spare-check spare-check-fails spare-equiv-port spare-equiv-top spare-check-floorplan spare-check-floorplan-top \
                spare-clock-report-port spare-reset-x spare-scan-shift-port spare-scan-shift-top \
                eco-gating-compare survivor-proof spare-flat-timing spare-skew-schedule spare-hold-buffers

.PHONY: spare-checks $(filter spare-%,$(SPARE_CHECKS)) spare-power-breakdown

spare-checks:
	@failed=0; \
	for check in $(SPARE_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "spare checks: $$failed of $(words $(SPARE_CHECKS)) failed"; \
	test $$failed -eq 0

# Each spare'd netlist against the patched RTL, in a folder of its own
spare-equiv-port:
	$(MAKE) --no-print-directory eco-equiv-port ECO_EQUIV_NAME=spare_equiv ECO_EQUIV_PORT_NET=$(SPARE_PORT)/final/igb_port.v

spare-equiv-top:
	$(MAKE) --no-print-directory eco-equiv-top ECO_EQUIV_NAME=spare_equiv ECO_EQUIV_TOP_NET=$(SPARE_TOP)/final/igb_top.v

spare-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan PORT_CHECK_DEF=$(SPARE_PORT)/final/igb_port.def

spare-check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan-top TOP_CHECK_DEF=$(SPARE_TOP)/final/igb_top.def

spare-clock-report-port: $(SPARE_PORT)/final/clock_SS.rpt $(SPARE_PORT)/final/clock_FF.rpt

$(SPARE_PORT)/final/clock_%.rpt: private PNR_THREADS = 4
$(SPARE_PORT)/final/clock_%.rpt: $(SPARE_PORT_FINAL) scripts/clock_report.tcl $(PORT_CLOCK_LIMITS)
	env $(port_env) IN_DB=$(abspath $<) CORNER=$* LIMITS=$(abspath $(PORT_CLOCK_LIMITS)) \
	  SPEF=$(abspath $(@D))/igb_port.spef REPORT=$(abspath $@).new \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/clock_$*.log scripts/clock_report.tcl
	mv $@.new $@

SPARE_NETLISTS := RESET_X_SYNTH_V=$(ECO_PORT_SYNTH_V) RESET_X_FINAL_V=$(SPARE_PORT)/final/igb_port.v \
  RESET_X_TOP_SYNTH_V=$(ECO_TOP_SYNTH_V) RESET_X_TOP_FINAL_V=$(SPARE_TOP)/final/igb_top.v \
  SCAN_FINAL_V=$(SPARE_PORT)/final/igb_port.v SCAN_FINAL_CHAINS=$(SPARE_PORT)/final/chains.rpt \
  SCAN_TOP_V=$(SPARE_TOP)/final/igb_top.v SCAN_OFF_CHAIN='spare_*' CHECKS_DIR=$(SPARE_OWN_DIR)

spare-reset-x:
	$(MAKE) --no-print-directory reset-x $(SPARE_NETLISTS) \
	  CHECKS_PORT_RTL="$(ECO_COMMON_RTL) $(ECO_PORT_RTL)" CHECKS_TOP_RTL="$(ECO_COMMON_RTL) $(ECO_PORT_RTL) $(ECO_TOP_RTL)"

spare-scan-shift-port:
	$(MAKE) --no-print-directory scan-shift-port $(SPARE_NETLISTS)

spare-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top $(SPARE_NETLISTS)

SPARE_FLAT := FLAT_DIR=$(SPARE_BUILD)/flat FLAT_TOP_V=$(SPARE_TOP)/final/igb_top.v FLAT_TOP_SPEF=$(SPARE_TOP)/final/igb_top.spef \
  FLAT_PORT_V=$(SPARE_PORT)/final/igb_port.v FLAT_PORT_SPEF=$(SPARE_PORT)/final/igb_port.spef \
  FLAT_TOP_OWN=1 PORT_RUN=$(SPARE_PORT_RUN) TOP_RUN=$(SPARE_TOP_RUN)

spare-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(SPARE_FLAT)

# The skew schedule reads the partition's database and clock reports from
# its build folder, so that folder is the spare stage's here.
spare-skew-schedule: spare-clock-report-port
	$(MAKE) --no-print-directory skew-schedule $(SPARE_FLAT) PORT_BUILD=$(SPARE_PORT)

spare-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers PORT_FINAL=$(SPARE_PORT_FINAL) TOP_FINAL=$(SPARE_TOP_FINAL) \
	  CELLS_DIR=$(SPARE_BUILD)/cells PORT_RUN=$(SPARE_PORT_RUN) TOP_RUN=$(SPARE_TOP_RUN)

# Each level's power from its spare sign-off, the partition first.
spare-power-breakdown:
	@mkdir -p $(SPARE_OWN_DIR)
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_port_spares --level igb_port --build build --cells $(SPARE_BUILD)/cells \
	  --def $(SPARE_PORT)/final/igb_port.def --output $(SPARE_OWN_DIR)/power_igb_port.txt > /dev/null
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_top_spares --level igb_top --build build --cells $(SPARE_BUILD)/cells \
	  --def $(SPARE_TOP)/final/igb_top.def --partition-report igb_port=build/signoff/igb_port_spares/report.json \
	  --output $(SPARE_OWN_DIR)/power_igb_top.txt > /dev/null
	@sed -n '1,/^$$/p' $(SPARE_OWN_DIR)/power_igb_port.txt $(SPARE_OWN_DIR)/power_igb_top.txt

# ----------------------------------------------------------------------------
# Hand-off of the spare'd views
# ----------------------------------------------------------------------------

# The top's views one corner a session, on the spare'd partition's views of
# the same corner, then the release's model, abstract and SDC checks on the
# spare'd set, as for the ECO. Each level's list of spares goes with it.
SPARE_HANDOFF_DIR ?= build/handoff_spares

spare_top_view_env = PORT_SLOW=$(abspath $(SPARE_PORT_VIEWS)/igb_port_slow.lib) \
  PORT_TYPICAL=$(abspath $(SPARE_PORT_VIEWS)/igb_port_typical.lib) PORT_FAST=$(abspath $(SPARE_PORT_VIEWS)/igb_port_fast.lib)

$(SPARE_TOP_VIEWS)/igb_top.lef $(SPARE_TOP_VIEWS)/igb_top_%.lib $(SPARE_TOP_VIEWS)/igb_top.%.sdc: private PNR_THREADS = 4

$(SPARE_TOP_VIEWS)/igb_top.lef: $(SPARE_TOP_FINAL) flow/igb_top/views.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_top/views.tcl

$(SPARE_TOP_VIEWS)/igb_top_%.lib: $(SPARE_TOP_FINAL) $(TOP_SDC) flow/igb_top/views.tcl $(SPARE_PORT_VIEWS)/igb_port_%.lib
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_top/views.tcl
	touch -c $(@:.lib=.spef)

$(SPARE_TOP_VIEWS)/igb_top_%.spef: $(SPARE_TOP_VIEWS)/igb_top_%.lib ;

$(SPARE_TOP_VIEWS)/igb_top.%.sdc: $(SPARE_TOP_FINAL) $(SPARE_TOP_VIEWS)/igb_top_slow.spef constraints/igb_top.%.sdc \
  flow/igb_top/views.tcl $(foreach corner,slow typical fast,$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib)
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) SDC=$(abspath constraints/igb_top.$*.sdc) \
	  SPEF=$(abspath $(SPARE_TOP_VIEWS)/igb_top_slow.spef) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_top/views.tcl

.PHONY: spare-handoff

spare-views-top: $(SPARE_TOP_VIEWS)/igb_top.lef $(foreach corner,slow typical fast,$(SPARE_TOP_VIEWS)/igb_top_$(corner).lib) \
  $(SPARE_TOP_VIEWS)/igb_top.func.sdc $(SPARE_TOP_VIEWS)/igb_top.shift.sdc

SPARE_VIEW_CHECKS := PORT_BUILD=$(SPARE_PORT) TOP_BUILD=$(SPARE_TOP) PORT_VIEWS=$(SPARE_PORT_VIEWS) \
  MODEL_LIB_DIR=$(SPARE_PORT_VIEWS) MODEL_SDC=$(SPARE_TOP_VIEWS)/igb_top.func.sdc \
  ABSTRACT_LEF=$(SPARE_PORT_VIEWS)/igb_port.lef ABSTRACT_GDS=$(SPARE_PORT)/final/igb_port.gds \
  VIEW_CHECK_DIR=$(SPARE_BUILD)/view_checks

spare-handoff: spare-gds-port spare-views-port spare-gds-top spare-views-top
	$(MAKE) --no-print-directory check-model check-abstract $(SPARE_VIEW_CHECKS)
	rm -rf $(SPARE_HANDOFF_DIR)
	mkdir -p $(SPARE_HANDOFF_DIR)/igb_port $(SPARE_HANDOFF_DIR)/igb_top
	cp $(SPARE_PORT)/final/igb_port.gds $(SPARE_PORT_VIEWS)/igb_port.lef $(SPARE_PORT)/final/igb_port.v \
	  $(foreach corner,$(CORNER_VIEWS),$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib $(SPARE_PORT_VIEWS)/igb_port_$(corner).spef) \
	  $(SPARE_PORT_VIEWS)/igb_port.func.sdc $(SPARE_PORT_VIEWS)/igb_port.shift.sdc $(SPARE_HANDOFF_DIR)/igb_port/
	cp $(SPARE_TOP)/final/igb_top.gds $(SPARE_TOP_VIEWS)/igb_top.lef $(SPARE_TOP)/final/igb_top.v \
	  $(foreach corner,$(CORNER_VIEWS),$(SPARE_TOP_VIEWS)/igb_top_$(corner).lib $(SPARE_TOP_VIEWS)/igb_top_$(corner).spef) \
	  $(SPARE_TOP_VIEWS)/igb_top.func.sdc $(SPARE_TOP_VIEWS)/igb_top.shift.sdc $(SPARE_HANDOFF_DIR)/igb_top/
	cp $(SPARE_PORT)/final/spares.rpt $(SPARE_HANDOFF_DIR)/igb_port/igb_port.spares.txt
	cp $(SPARE_TOP)/final/spares.rpt $(SPARE_HANDOFF_DIR)/igb_top/igb_top.spares.txt
	for level in igb_port igb_top; do \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(SPARE_HANDOFF_DIR)/$$level/$$level.$$mode.source.sdc; \
	  done; \
	done
	ls -l $(SPARE_HANDOFF_DIR)/igb_port $(SPARE_HANDOFF_DIR)/igb_top
	$(MAKE) --no-print-directory check-sdc SDC_HANDOFF=$(SPARE_HANDOFF_DIR) SDC_CHECK_DIR=$(SPARE_BUILD)/view_checks/sdc

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The spare'd top of release 1.3, with the cells that the spare stage added
# at either level marked against release 1.2's DEFs.
.PHONY: spare-images

spare-images:
	python3 scripts/layout_picture.py --def $(SPARE_TOP)/final/igb_top.def --width 640 \
	  --lef $(CELL_LEFS) $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	    $(SPARE_PORT_VIEWS)/igb_port.lef \
	  --part-def $(SPARE_PORT)/final/igb_port.def --part-master igb_port \
	  --base-def $(ECO_TOP)/final/igb_top.def --part-base-def $(ECO_PORT)/final/igb_port.def \
	  --out doc/images/igb_top_spares_routed.png

# The check must fail on a partition DEF with a cluster removed, with a
# spare input off its tie net, and with a spare output loaded.
SPARE_BAD_DIR := build/spare_check_bad

spare-check-fails:
	@mkdir -p $(SPARE_BAD_DIR)
	python3 tests/spare_check/bad_def.py --def $(SPARE_PORT)/final/igb_port.def $(SPARE_BAD_DIR)
	@failed=0; \
	for bad in cluster_removed input_off_tie output_loaded; do \
	  if python3 scripts/check_spares.py --level igb_port --def $(SPARE_BAD_DIR)/$$bad.def \
	      --base-def $(ECO_PORT)/final/igb_port.def --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) \
	      --settings flow/spare/settings.tcl --halo 1.08 --report $(SPARE_BAD_DIR)/$$bad.rpt > /dev/null; then \
	    echo "FAIL: the spare check passed $$bad.def"; failed=1; \
	  else \
	    echo "$$bad.def: $$(grep '^FAIL' $(SPARE_BAD_DIR)/$$bad.rpt | cut -c1-100 | tr '\n' ' ')"; \
	  fi; \
	done; \
	test $$failed -eq 0 && echo "PASS spare check fails on every bad DEF"

# ----------------------------------------------------------------------------
# Use of every spare by routing alone
# ----------------------------------------------------------------------------

# Every spare is joined in a scratch session as a later metal-only fix
# would join it, and only the new nets are routed. The trial fails when the
# route leaves a marker or a net unrouted, or when a cell moves.
# TRIAL_CLUSTERS names the clusters to use, else all are used at once.
SPARE_TRIAL_DIR := $(SPARE_BUILD)/trial

.PHONY: spare-trial spare-trial-port spare-trial-top

spare-trial: spare-trial-port spare-trial-top

spare-trial-port: private PNR_THREADS = 4
spare-trial-port:
	@mkdir -p $(SPARE_TRIAL_DIR)/igb_port
	env $(port_env) IN_DB=$(abspath $(SPARE_PORT_FINAL)) OUT_DIR=$(abspath $(SPARE_TRIAL_DIR))/igb_port \
	  $(if $(TRIAL_CLUSTERS),TRIAL_CLUSTERS="$(TRIAL_CLUSTERS)") \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_TRIAL_DIR)/igb_port/trial.log flow/spare/use_trial.tcl > /dev/null \
	  || { tail -n 3 $(SPARE_TRIAL_DIR)/igb_port/trial.log; exit 1; }
	@cat $(SPARE_TRIAL_DIR)/igb_port/trial.rpt

spare-trial-top: private PNR_THREADS = 4
spare-trial-top:
	@mkdir -p $(SPARE_TRIAL_DIR)/igb_top
	env $(top_env) IN_DB=$(abspath $(SPARE_TOP_FINAL)) OUT_DIR=$(abspath $(SPARE_TRIAL_DIR))/igb_top \
	  $(if $(TRIAL_CLUSTERS),TRIAL_CLUSTERS="$(TRIAL_CLUSTERS)") \
	  $(PNR_RUN) $(PNR_LOG) $(SPARE_TRIAL_DIR)/igb_top/trial.log flow/spare/use_trial.tcl > /dev/null \
	  || { tail -n 3 $(SPARE_TRIAL_DIR)/igb_top/trial.log; exit 1; }
	@cat $(SPARE_TRIAL_DIR)/igb_top/trial.rpt
