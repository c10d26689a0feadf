# ============================================================================
# fix.mk
# Start pairs and pool write ECO on the spare'd top
# ============================================================================

# The ECO starts from release 1.3's spare'd top, which the stages above
# rebuild unchanged, and edits it by flow/eco/fix_patch.tcl. The partition
# is release 1.3's spare'd partition, since the change lies in the top.
FIX_BUILD    := build/fix
FIX_TOP      := $(FIX_BUILD)/igb_top
FIX_TOP_FINAL := $(FIX_TOP)/final/igb_top.odb
FIX_SETTINGS := flow/eco/settings.tcl flow/eco/tag_eco.tcl flow/eco/fix_patch.tcl

.PHONY: fix-top fix-gds-top fix-stage

fix-stage: fix-gds-top

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

$(FIX_TOP)/fix/igb_top.odb $(FIX_TOP_FINAL): private PNR_THREADS = 5

$(FIX_TOP)/fix/igb_top.odb: $(SPARE_TOP_FINAL) $(FIX_SETTINGS) $(TOP_STAGE_INPUTS) \
  $(SPARE_PORT_VIEWS)/igb_port_slow.lib $(SPARE_PORT_VIEWS)/igb_port_fast.lib
	mkdir -p $(@D)
	env $(spare_top_env) IN_DB=$(abspath $(SPARE_TOP_FINAL)) PATCH=$(abspath flow/eco/fix_patch.tcl) ECO_NAME=fix \
	  OUT_DIR=$(abspath $(@D)) OUT_DB=$(abspath $@) \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/fix_eco.log flow/eco/tag_eco.tcl

$(FIX_TOP_FINAL): $(FIX_TOP)/fix/igb_top.odb flow/igb_top/final.tcl
	mkdir -p $(@D)
	env $(spare_top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) SCAN_OFF_CHAIN='spare_*' \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/final.log flow/igb_top/final.tcl

$(FIX_TOP)/final/igb_top.def $(FIX_TOP)/final/igb_top.v $(FIX_TOP)/final/igb_top.spef: $(FIX_TOP_FINAL) ;

fix-top: $(FIX_TOP_FINAL)

fix-gds-top: $(FIX_TOP)/final/igb_top.gds

$(FIX_TOP)/final/igb_top.gds: $(FIX_TOP)/final/igb_top.def $(SPARE_PORT)/final/igb_port.gds flow/igb_top/stream.py
	klayout -zz -r flow/igb_top/stream.py -rd in_def=$(abspath $<) -rd top=igb_top \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(SPARE_TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" -rd block=igb_port -rd block_gds=$(abspath $(SPARE_PORT)/final/igb_port.gds) \
	  -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# ----------------------------------------------------------------------------
# Own checks on the ECO'd top
# ----------------------------------------------------------------------------

# The release's own checks, pointed at the ECO'd top and the spare'd
# partition. The spare check holds the ECO'd top to the spare plan too,
# since the ECO takes no spare.
FIX_TOP_RUN ?= top_fix_01
FIX_OWN_DIR := $(FIX_BUILD)/own

FIX_CHECKS := fix-spare-check-top spare-check-port spare-check-fails fix-equiv-top spare-equiv-port \
              spare-check-floorplan fix-check-floorplan-top spare-clock-report-port fix-reset-x \
              spare-scan-shift-port fix-scan-shift-top fix-gating-compare survivor-proof fix-flat-timing \
              fix-skew-schedule fix-hold-buffers

.PHONY: fix-checks $(filter fix-%,$(FIX_CHECKS)) fix-power-breakdown

fix-checks:
	@failed=0; \
	for check in $(FIX_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "fix checks: $$failed of $(words $(FIX_CHECKS)) failed"; \
	test $$failed -eq 0

fix-spare-check-top:
	@mkdir -p $(FIX_OWN_DIR)
	python3 scripts/check_spares.py --level igb_top --def $(FIX_TOP)/final/igb_top.def \
	  --base-def $(ECO_TOP)/final/igb_top.def --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) $(SPARE_PORT_VIEWS)/igb_port.lef \
	  --settings flow/spare/settings.tcl --halo 1.08 --report $(FIX_OWN_DIR)/spares_igb_top.rpt

# The ECO'd top against the fixed RTL, in a folder of its own
fix-equiv-top:
	$(MAKE) --no-print-directory fix-equiv-top-proof

fix-check-floorplan-top:
	$(MAKE) --no-print-directory check-floorplan-top TOP_CHECK_DEF=$(FIX_TOP)/final/igb_top.def

FIX_NETLISTS := RESET_X_SYNTH_V=$(ECO_PORT_SYNTH_V) RESET_X_FINAL_V=$(SPARE_PORT)/final/igb_port.v \
  RESET_X_TOP_SYNTH_V=$(FIX_TOP_SYNTH_V) RESET_X_TOP_FINAL_V=$(FIX_TOP)/final/igb_top.v \
  SCAN_FINAL_V=$(SPARE_PORT)/final/igb_port.v SCAN_FINAL_CHAINS=$(SPARE_PORT)/final/chains.rpt \
  SCAN_TOP_V=$(FIX_TOP)/final/igb_top.v SCAN_OFF_CHAIN='spare_*' CHECKS_DIR=$(FIX_OWN_DIR)

fix-reset-x:
	$(MAKE) --no-print-directory reset-x $(FIX_NETLISTS) \
	  CHECKS_PORT_RTL="$(FIX_COMMON_RTL) $(FIX_PORT_RTL)" CHECKS_TOP_RTL="$(FIX_COMMON_RTL) $(FIX_PORT_RTL) $(FIX_TOP_RTL)"

fix-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top $(FIX_NETLISTS)

fix-gating-compare:
	$(MAKE) --no-print-directory gating-compare GATING_NEW_RTL=$(FIX_SRC)/rtl \
	  GATING_TAKEN="top/igb_fifo_ctrl.sv top/igb_grant.sv top/igb_config.sv"

FIX_FLAT := FLAT_DIR=$(FIX_BUILD)/flat FLAT_TOP_V=$(FIX_TOP)/final/igb_top.v FLAT_TOP_SPEF=$(FIX_TOP)/final/igb_top.spef \
  FLAT_PORT_V=$(SPARE_PORT)/final/igb_port.v FLAT_PORT_SPEF=$(SPARE_PORT)/final/igb_port.spef \
  FLAT_TOP_OWN=1 PORT_RUN=$(SPARE_PORT_RUN) TOP_RUN=$(FIX_TOP_RUN)

fix-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(FIX_FLAT)

fix-skew-schedule: spare-clock-report-port
	$(MAKE) --no-print-directory skew-schedule $(FIX_FLAT) PORT_BUILD=$(SPARE_PORT)

fix-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers PORT_FINAL=$(SPARE_PORT_FINAL) TOP_FINAL=$(FIX_TOP_FINAL) \
	  CELLS_DIR=$(FIX_BUILD)/cells PORT_RUN=$(SPARE_PORT_RUN) TOP_RUN=$(FIX_TOP_RUN)

# Each level's power from its sign-off, the partition first.
fix-power-breakdown:
	@mkdir -p $(FIX_OWN_DIR)
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_port_fix --level igb_port --build build --cells $(FIX_BUILD)/cells \
	  --def $(SPARE_PORT)/final/igb_port.def --output $(FIX_OWN_DIR)/power_igb_port.txt > /dev/null
	python3 scripts/power_breakdown.py --signoff build/signoff/igb_top_fix --level igb_top --build build --cells $(FIX_BUILD)/cells \
	  --def $(FIX_TOP)/final/igb_top.def --partition-report igb_port=build/signoff/igb_port_fix/report.json \
	  --output $(FIX_OWN_DIR)/power_igb_top.txt > /dev/null
	@sed -n '1,/^$$/p' $(FIX_OWN_DIR)/power_igb_port.txt $(FIX_OWN_DIR)/power_igb_top.txt

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The ECO'd top, with the cells that the ECO added marked against the
# spare'd top. The partition is release 1.3's, so none of its cells is
# marked.
.PHONY: fix-images

fix-images:
	python3 scripts/layout_picture.py --def $(FIX_TOP)/final/igb_top.def --width 640 \
	  --lef $(CELL_LEFS) $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	    $(SPARE_PORT_VIEWS)/igb_port.lef \
	  --part-def $(SPARE_PORT)/final/igb_port.def --part-master igb_port \
	  --base-def $(SPARE_TOP)/final/igb_top.def --out doc/images/igb_top_fix_routed.png

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# The ECO'd top's views one corner a session, on the spare'd partition's
# views of the same corner, then the release's model, abstract and SDC
# checks. The partition's views and list of spares are release 1.3's.
FIX_HANDOFF_DIR ?= build/handoff_fix
FIX_TOP_VIEWS   := $(FIX_TOP)/top_views

$(FIX_TOP_VIEWS)/igb_top.lef $(FIX_TOP_VIEWS)/igb_top_%.lib $(FIX_TOP_VIEWS)/igb_top.%.sdc: private PNR_THREADS = 4

$(FIX_TOP_VIEWS)/igb_top.lef: $(FIX_TOP_FINAL) flow/igb_top/views.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_top/views.tcl

$(FIX_TOP_VIEWS)/igb_top_%.lib: $(FIX_TOP_FINAL) $(TOP_SDC) flow/igb_top/views.tcl $(SPARE_PORT_VIEWS)/igb_port_%.lib
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_top/views.tcl
	touch -c $(@:.lib=.spef)

$(FIX_TOP_VIEWS)/igb_top_%.spef: $(FIX_TOP_VIEWS)/igb_top_%.lib ;

$(FIX_TOP_VIEWS)/igb_top.%.sdc: $(FIX_TOP_FINAL) $(FIX_TOP_VIEWS)/igb_top_slow.spef constraints/igb_top.%.sdc \
  flow/igb_top/views.tcl $(foreach corner,slow typical fast,$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib)
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) SDC=$(abspath constraints/igb_top.$*.sdc) \
	  SPEF=$(abspath $(FIX_TOP_VIEWS)/igb_top_slow.spef) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_top/views.tcl

.PHONY: fix-views-top fix-handoff

fix-views-top: $(FIX_TOP_VIEWS)/igb_top.lef $(foreach corner,slow typical fast,$(FIX_TOP_VIEWS)/igb_top_$(corner).lib) \
  $(FIX_TOP_VIEWS)/igb_top.func.sdc $(FIX_TOP_VIEWS)/igb_top.shift.sdc

FIX_VIEW_CHECKS := PORT_BUILD=$(SPARE_PORT) TOP_BUILD=$(FIX_TOP) PORT_VIEWS=$(SPARE_PORT_VIEWS) \
  MODEL_LIB_DIR=$(SPARE_PORT_VIEWS) MODEL_SDC=$(FIX_TOP_VIEWS)/igb_top.func.sdc \
  ABSTRACT_LEF=$(SPARE_PORT_VIEWS)/igb_port.lef ABSTRACT_GDS=$(SPARE_PORT)/final/igb_port.gds \
  VIEW_CHECK_DIR=$(FIX_BUILD)/view_checks

fix-handoff: spare-gds-port spare-views-port fix-gds-top fix-views-top
	$(MAKE) --no-print-directory check-model check-abstract $(FIX_VIEW_CHECKS)
	rm -rf $(FIX_HANDOFF_DIR)
	mkdir -p $(FIX_HANDOFF_DIR)/igb_port $(FIX_HANDOFF_DIR)/igb_top
	cp $(SPARE_PORT)/final/igb_port.gds $(SPARE_PORT_VIEWS)/igb_port.lef $(SPARE_PORT)/final/igb_port.v \
	  $(foreach corner,$(CORNER_VIEWS),$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib $(SPARE_PORT_VIEWS)/igb_port_$(corner).spef) \
	  $(SPARE_PORT_VIEWS)/igb_port.func.sdc $(SPARE_PORT_VIEWS)/igb_port.shift.sdc $(FIX_HANDOFF_DIR)/igb_port/
	cp $(FIX_TOP)/final/igb_top.gds $(FIX_TOP_VIEWS)/igb_top.lef $(FIX_TOP)/final/igb_top.v \
	  $(foreach corner,$(CORNER_VIEWS),$(FIX_TOP_VIEWS)/igb_top_$(corner).lib $(FIX_TOP_VIEWS)/igb_top_$(corner).spef) \
	  $(FIX_TOP_VIEWS)/igb_top.func.sdc $(FIX_TOP_VIEWS)/igb_top.shift.sdc $(FIX_HANDOFF_DIR)/igb_top/
	cp $(SPARE_PORT)/final/spares.rpt $(FIX_HANDOFF_DIR)/igb_port/igb_port.spares.txt
	cp $(SPARE_TOP)/final/spares.rpt $(FIX_HANDOFF_DIR)/igb_top/igb_top.spares.txt
	for level in igb_port igb_top; do \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(FIX_HANDOFF_DIR)/$$level/$$level.$$mode.source.sdc; \
	  done; \
	done
	ls -l $(FIX_HANDOFF_DIR)/igb_port $(FIX_HANDOFF_DIR)/igb_top
	$(MAKE) --no-print-directory check-sdc SDC_HANDOFF=$(FIX_HANDOFF_DIR) SDC_CHECK_DIR=$(FIX_BUILD)/view_checks/sdc
