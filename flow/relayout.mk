# ============================================================================
# relayout.mk
# New layout of the top on release 1.3's partition
# ============================================================================

# The top is laid out again from its patched RTL by the stages of
# flow/igb_top.mk, with their settings and scripts. The partition is
# release 1.3's spare'd layout, whose chain stays as it is, and the top
# takes release 1.3's spare stage after routing.
RELAYOUT_BUILD       ?= build/relayout
RELAYOUT_RTL_PATCHES ?= eco/rtl.patch eco/rtl_fix.patch eco/rtl_relayout.patch
RELAYOUT_TB_PATCHES  ?= eco/tb.patch eco/tb_fix.patch eco/tb_relayout.patch
RELAYOUT_TOP_RUN     ?= top_relayout_02

RELAYOUT_SRC   := $(RELAYOUT_BUILD)/src
RELAYOUT_TOP   := $(RELAYOUT_BUILD)/igb_top
RELAYOUT_PORT  := $(RELAYOUT_BUILD)/igb_port
RELAYOUT_SPARE := $(RELAYOUT_TOP)/spare
RELAYOUT_OWN   := $(RELAYOUT_BUILD)/own

.PHONY: relayout-sources relayout-synth-top relayout-port-views relayout-top relayout-spare-top \
  relayout-gds-top relayout-handoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The patches are applied in their order to a copy of rtl/ and tb/, and a
# patch that needs fuzz stops the build. The stamps hash the patch list in
# its order, and only the patches that exist, so that a missing one stops
# this build alone rather than every make call.
RELAYOUT_RTL_INPUTS := $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL) $(RELAYOUT_RTL_PATCHES)
RELAYOUT_TB_INPUTS  := $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv)) $(RELAYOUT_TB_PATCHES)
RELAYOUT_RTL_STAMP  := $(RELAYOUT_SRC)/.rtl-$(call content_hash,$(wildcard $(RELAYOUT_RTL_INPUTS)),$(RELAYOUT_RTL_PATCHES))
RELAYOUT_TB_STAMP   := $(RELAYOUT_SRC)/.tb-$(call content_hash,$(wildcard $(RELAYOUT_TB_INPUTS)),$(RELAYOUT_TB_PATCHES))

# Globbed in the copy, since a patch may add a file
RELAYOUT_PORT_RTL = $(sort $(wildcard $(RELAYOUT_SRC)/rtl/common/*.sv)) $(sort $(wildcard $(RELAYOUT_SRC)/rtl/port/*.sv))
RELAYOUT_TOP_RTL  = $(RELAYOUT_PORT_RTL) $(sort $(wildcard $(RELAYOUT_SRC)/rtl/top/*.sv))

# Arguments: folder, patches
define relayout_apply
	rm -rf $(RELAYOUT_SRC)/$(1) $(RELAYOUT_SRC)/.$(1)-*
	mkdir -p $(RELAYOUT_SRC)
	cp -r $(1) $(RELAYOUT_SRC)/$(1)
	for patch in $(2); do \
	  echo "applying $$patch"; \
	  patch -d $(RELAYOUT_SRC) -p1 -F0 --no-backup-if-mismatch < $$patch || exit 1; \
	done
endef

relayout-sources: $(RELAYOUT_RTL_STAMP) $(RELAYOUT_TB_STAMP)

$(RELAYOUT_RTL_STAMP): $(RELAYOUT_RTL_INPUTS)
	$(call relayout_apply,rtl,$(RELAYOUT_RTL_PATCHES))
	touch $@

$(RELAYOUT_TB_STAMP): $(RELAYOUT_TB_INPUTS)
	$(call relayout_apply,tb,$(RELAYOUT_TB_PATCHES))
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# The patched top is synthesized in its source copy by the same recipe,
# script, libraries and thread count as release 1.4's fixed top.
RELAYOUT_TOP_SYNTH_V     := $(RELAYOUT_TOP)/synth/igb_top.v
RELAYOUT_TOP_SYNTH_STAMP := $(RELAYOUT_TOP)/synth/.inputs-$(call content_hash,$(wildcard $(RELAYOUT_RTL_INPUTS)) \
                            $(TOP_SYNTH_INPUTS),$(RELAYOUT_RTL_PATCHES))

relayout-synth-top: $(RELAYOUT_TOP_SYNTH_STAMP)

$(RELAYOUT_TOP_SYNTH_STAMP): private ECO_SRC = $(RELAYOUT_SRC)
$(RELAYOUT_TOP_SYNTH_STAMP): $(RELAYOUT_RTL_STAMP) $(KIT_LIB_STAMP)
	$(call eco_synth_level,igb_top,$@)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------

# The top reads copies of the spare'd partition's abstract, timing views
# and GDS. The partition's own rules would otherwise rebuild its whole
# chain wherever a source file is newer than its layout, as in a fresh
# checkout. A copy is renewed only when its content differs, so the top's
# stages are redone on a changed partition and on nothing else.
RELAYOUT_PORT_FROM  ?= $(SPARE_PORT)
RELAYOUT_PORT_FILES := views/igb_port.lef views/igb_port_slow.lib views/igb_port_fast.lib final/igb_port.gds
RELAYOUT_PORT_VIEWS := $(RELAYOUT_PORT)/views

relayout-port-views:
	@mkdir -p $(RELAYOUT_PORT)/views $(RELAYOUT_PORT)/final
	@for file in $(RELAYOUT_PORT_FILES); do \
	  test -f $(RELAYOUT_PORT_FROM)/$$file || { echo "FAIL: missing input $(RELAYOUT_PORT_FROM)/$$file"; exit 1; }; \
	  cmp -s $(RELAYOUT_PORT_FROM)/$$file $(RELAYOUT_PORT)/$$file && continue; \
	  cp $(RELAYOUT_PORT_FROM)/$$file $(RELAYOUT_PORT)/$$file; \
	  echo "partition: $(RELAYOUT_PORT)/$$file taken from $(RELAYOUT_PORT_FROM)"; \
	done

# ----------------------------------------------------------------------------
# Top flow
# ----------------------------------------------------------------------------

# The top flow's stages run in a make of their own, with the flow's
# variables pointed at the relayout build, so that each stage keeps the
# flow's own thread count. The drop estimate takes the partition's placed power, which the spare
# stage leaves as it is.
RELAYOUT_SETTINGS ?= flow/relayout/settings.tcl

relayout_top_vars = TOP_BUILD=$(RELAYOUT_TOP) TOP_NETLIST=$(RELAYOUT_TOP_SYNTH_V) TOP_SETTINGS=$(RELAYOUT_SETTINGS) \
  TOP_NETLIST_STAMP=$(RELAYOUT_TOP_SYNTH_STAMP) TOP_PORT_LEF=$(RELAYOUT_PORT_VIEWS)/igb_port.lef \
  TOP_PORT_VIEW=$(RELAYOUT_PORT_VIEWS)/igb_port_slow.lib TOP_PORT_FAST=$(RELAYOUT_PORT_VIEWS)/igb_port_fast.lib \
  TOP_PORT_GDS=$(RELAYOUT_PORT)/final/igb_port.gds TOP_PORT_POWER=$(PORT_BUILD)/place/power.rpt

relayout-top: relayout-synth-top relayout-port-views
	$(MAKE) --no-print-directory $(relayout_top_vars) final-top

relayout-spare-top: relayout-synth-top relayout-port-views
	$(MAKE) --no-print-directory $(relayout_top_vars) relayout-spare-stage

relayout-gds-top: relayout-synth-top relayout-port-views
	$(MAKE) --no-print-directory $(relayout_top_vars) relayout-gds-stage

# The hand-off set of release 1.5: the new top's views, one corner a
# session on the spare'd partition's views of the same corner, and release
# 1.3's spare'd partition, with the model, abstract and SDC checks of
# release 1.4's hand-off.
relayout-handoff: relayout-synth-top relayout-port-views spare-gds-port spare-views-port
	$(MAKE) --no-print-directory $(relayout_top_vars) relayout-handoff-stage

# The spare stage and the stream are defined only in the make that the
# targets above start, where the top flow's names are the relayout's. The
# spare stage stops where the layout needs other cluster counts than the
# plan's in flow/spare/settings.tcl, which were counted on release 1.2's
# layout.
ifeq ($(TOP_BUILD),$(RELAYOUT_TOP))

.PHONY: relayout-spare-stage relayout-gds-stage

# The new layout's settings source the top flow's own, so each stage also
# waits on those.
$(TOP_FLOORPLAN) $(TOP_PDN) $(TOP_PLACE) $(TOP_GROUTE) $(TOP_STITCH) $(TOP_CTS) $(TOP_ROUTE) $(TOP_ECO) \
  $(TOP_SHIFT) $(TOP_FINAL): flow/igb_top/settings.tcl

RELAYOUT_SPARE_FINAL := $(RELAYOUT_SPARE)/igb_top.odb

relayout-spare-stage: $(RELAYOUT_SPARE_FINAL)
relayout-gds-stage: $(RELAYOUT_SPARE)/igb_top.gds

$(RELAYOUT_SPARE_FINAL): private PNR_THREADS = 5
$(RELAYOUT_SPARE_FINAL): $(TOP_FINAL) flow/spare/igb_top.tcl $(SPARE_SETTINGS) $(TOP_STAGE_INPUTS) \
  $(TOP_PORT_VIEW) $(TOP_PORT_FAST)
	mkdir -p $(@D)
	env $(top_timed_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) \
	  /usr/bin/time -f "spare-top: %e s, %M KB" $(PNR_RUN) $(PNR_LOG) $(@D)/spare.log flow/spare/igb_top.tcl

$(RELAYOUT_SPARE)/igb_top.def $(RELAYOUT_SPARE)/igb_top.v $(RELAYOUT_SPARE)/igb_top.spef \
  $(RELAYOUT_SPARE)/spares.rpt: $(RELAYOUT_SPARE_FINAL) ;

$(RELAYOUT_SPARE)/igb_top.gds: $(RELAYOUT_SPARE)/igb_top.def $(TOP_PORT_GDS) flow/igb_top/stream.py
	klayout -zz -r flow/igb_top/stream.py -rd in_def=$(abspath $<) -rd top=igb_top \
	  -rd tech=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd lefs="$(TOP_GDS_LEFS)" \
	  -rd gds="$(TOP_GDS_CELLS)" -rd block=igb_port -rd block_gds=$(abspath $(TOP_PORT_GDS)) \
	  -rd allow_empty='fake.*' -rd out=$(abspath $@) \
	  > $(@D)/stream.log 2>&1 || { cat $(@D)/stream.log; exit 1; }
	cat $(@D)/stream.log

# A folder of its own, since the top flow's view rules would read the
# routed top before its spares
RELAYOUT_TOP_VIEWS   := $(RELAYOUT_BUILD)/top_views
RELAYOUT_HANDOFF_DIR ?= build/handoff_relayout

$(RELAYOUT_TOP_VIEWS)/igb_top.lef $(RELAYOUT_TOP_VIEWS)/igb_top_%.lib $(RELAYOUT_TOP_VIEWS)/igb_top.%.sdc: \
  private PNR_THREADS = 4

$(RELAYOUT_TOP_VIEWS)/igb_top.lef: $(RELAYOUT_SPARE_FINAL) flow/igb_top/views.tcl
	mkdir -p $(@D)
	env $(top_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=abstract \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/abstract.log flow/igb_top/views.tcl

$(RELAYOUT_TOP_VIEWS)/igb_top_%.lib: $(RELAYOUT_SPARE_FINAL) $(TOP_SDC) flow/igb_top/views.tcl \
  $(SPARE_PORT_VIEWS)/igb_port_%.lib
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*.log flow/igb_top/views.tcl
	touch -c $(@:.lib=.spef)

$(RELAYOUT_TOP_VIEWS)/igb_top_%.spef: $(RELAYOUT_TOP_VIEWS)/igb_top_%.lib ;

$(RELAYOUT_TOP_VIEWS)/igb_top.%.sdc: $(RELAYOUT_SPARE_FINAL) $(RELAYOUT_TOP_VIEWS)/igb_top_slow.spef \
  constraints/igb_top.%.sdc flow/igb_top/views.tcl $(foreach corner,slow typical fast,$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib)
	mkdir -p $(@D)
	env $(top_env) $(spare_top_view_env) SDC=$(abspath constraints/igb_top.$*.sdc) \
	  SPEF=$(abspath $(RELAYOUT_TOP_VIEWS)/igb_top_slow.spef) IN_DB=$(abspath $<) OUT_DIR=$(abspath $(@D)) VIEW=$* \
	  $(PNR_RUN) $(PNR_LOG) $(@D)/$*_sdc.log flow/igb_top/views.tcl

.PHONY: relayout-handoff-stage

# The model check reads the top's netlist and SPEF from TOP_BUILD/final,
# which names the spare stage's folder here.
RELAYOUT_RELEASED := $(RELAYOUT_BUILD)/released_top
RELAYOUT_VIEW_CHECKS := PORT_BUILD=$(SPARE_PORT) TOP_BUILD=$(RELAYOUT_RELEASED) TOP_FINAL=$(RELAYOUT_SPARE_FINAL) \
  PORT_VIEWS=$(SPARE_PORT_VIEWS) MODEL_LIB_DIR=$(SPARE_PORT_VIEWS) MODEL_SDC=$(RELAYOUT_TOP_VIEWS)/igb_top.func.sdc \
  ABSTRACT_LEF=$(SPARE_PORT_VIEWS)/igb_port.lef ABSTRACT_GDS=$(SPARE_PORT)/final/igb_port.gds \
  VIEW_CHECK_DIR=$(RELAYOUT_BUILD)/view_checks

relayout-handoff-stage: $(RELAYOUT_SPARE)/igb_top.gds $(RELAYOUT_TOP_VIEWS)/igb_top.lef \
  $(foreach corner,slow typical fast,$(RELAYOUT_TOP_VIEWS)/igb_top_$(corner).lib) \
  $(RELAYOUT_TOP_VIEWS)/igb_top.func.sdc $(RELAYOUT_TOP_VIEWS)/igb_top.shift.sdc
	rm -rf $(RELAYOUT_RELEASED)
	mkdir -p $(RELAYOUT_RELEASED)
	ln -s $(abspath $(RELAYOUT_SPARE)) $(RELAYOUT_RELEASED)/final
	$(MAKE) --no-print-directory check-model check-abstract $(RELAYOUT_VIEW_CHECKS)
	rm -rf $(RELAYOUT_HANDOFF_DIR)
	mkdir -p $(RELAYOUT_HANDOFF_DIR)/igb_port $(RELAYOUT_HANDOFF_DIR)/igb_top
	cp $(SPARE_PORT)/final/igb_port.gds $(SPARE_PORT_VIEWS)/igb_port.lef $(SPARE_PORT)/final/igb_port.v \
	  $(foreach corner,$(CORNER_VIEWS),$(SPARE_PORT_VIEWS)/igb_port_$(corner).lib $(SPARE_PORT_VIEWS)/igb_port_$(corner).spef) \
	  $(SPARE_PORT_VIEWS)/igb_port.func.sdc $(SPARE_PORT_VIEWS)/igb_port.shift.sdc $(RELAYOUT_HANDOFF_DIR)/igb_port/
	cp $(RELAYOUT_SPARE)/igb_top.gds $(RELAYOUT_TOP_VIEWS)/igb_top.lef $(RELAYOUT_SPARE)/igb_top.v \
	  $(foreach corner,$(CORNER_VIEWS),$(RELAYOUT_TOP_VIEWS)/igb_top_$(corner).lib $(RELAYOUT_TOP_VIEWS)/igb_top_$(corner).spef) \
	  $(RELAYOUT_TOP_VIEWS)/igb_top.func.sdc $(RELAYOUT_TOP_VIEWS)/igb_top.shift.sdc $(RELAYOUT_HANDOFF_DIR)/igb_top/
	cp $(SPARE_PORT)/final/spares.rpt $(RELAYOUT_HANDOFF_DIR)/igb_port/igb_port.spares.txt
	cp $(RELAYOUT_SPARE)/spares.rpt $(RELAYOUT_HANDOFF_DIR)/igb_top/igb_top.spares.txt
	for level in igb_port igb_top; do \
	  for mode in func shift; do \
	    cp constraints/$$level.$$mode.sdc $(RELAYOUT_HANDOFF_DIR)/$$level/$$level.$$mode.source.sdc; \
	  done; \
	done
	ls -l $(RELAYOUT_HANDOFF_DIR)/igb_port $(RELAYOUT_HANDOFF_DIR)/igb_top
	$(MAKE) --no-print-directory check-sdc SDC_HANDOFF=$(RELAYOUT_HANDOFF_DIR) \
	  SDC_CHECK_DIR=$(RELAYOUT_BUILD)/view_checks/sdc

endif

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The new top with its spares and ties marked against the routed top that
# the spare stage starts from. The partition is release 1.3's spare'd
# partition, whose cells are not marked.
.PHONY: relayout-images

relayout-images:
	python3 scripts/layout_picture.py --def $(RELAYOUT_SPARE)/igb_top.def --width 640 \
	  --lef $(CELL_LEFS) $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	    $(RELAYOUT_PORT_VIEWS)/igb_port.lef \
	  --part-def $(SPARE_PORT)/final/igb_port.def --part-master igb_port \
	  --base-def $(RELAYOUT_TOP)/final/igb_top.def --out doc/images/igb_top_relayout_routed.png

# ----------------------------------------------------------------------------
# Own checks on the new top
# ----------------------------------------------------------------------------

# Release 1.4's own checks, pointed at the new top and the spare'd
# partition. The lockstep comparison with release 1.0 is not among them:
# release 1.5 changes the link's ready and the payload's writes in the
# ingress, the write scheduler and the payload, whose clocks release 1.1
# gated, so no copy of release 1.0 can take those units and run in step.
# The extra bench's gate checks cover the new RTL's gates in the sign-off,
# and make ci still compares release 1.1's RTL. The ECO's comparisons with
# its start (cells added, moved or removed against release 1.3's top) are
# left out, since the new layout does not start from that top. The spare
# check judges the spare stage against the new routed top instead. The
# top's proof needs no renamed register kinds, since the layout comes from
# the netlist that it is proved against.
RELAYOUT_CHECKS := relayout-spare-check-top spare-check-port spare-check-fails relayout-equiv-top spare-equiv-port \
                   spare-check-floorplan relayout-check-floorplan-top spare-clock-report-port relayout-reset-x \
                   spare-scan-shift-port relayout-scan-shift-top survivor-proof \
                   relayout-flat-timing relayout-skew-schedule relayout-hold-buffers

.PHONY: relayout-checks $(filter relayout-%,$(RELAYOUT_CHECKS)) relayout-power-breakdown

relayout-checks:
	@failed=0; \
	for check in $(RELAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	echo "relayout checks: $$failed of $(words $(RELAYOUT_CHECKS)) failed"; \
	test $$failed -eq 0

relayout-spare-check-top:
	@mkdir -p $(RELAYOUT_OWN)
	python3 scripts/check_spares.py --level igb_top --def $(RELAYOUT_SPARE)/igb_top.def \
	  --base-def $(RELAYOUT_TOP)/final/igb_top.def --lef $(SPARE_CELL_LEFS) $(SPARE_MACRO_LEFS) \
	  $(RELAYOUT_PORT_VIEWS)/igb_port.lef --settings flow/spare/settings.tcl --halo 1.08 \
	  --report $(RELAYOUT_OWN)/spares_igb_top.rpt

# The spare'd top against the patched RTL. The prover refuses a path
# through a link, so the folder is named by its real path.
relayout-equiv-top: $(RELAYOUT_TOP_SYNTH_STAMP) $(ECO_KIT_LIB_STAMP)
	$(call checks_inputs,$(RELAYOUT_SPARE)/igb_top.v)
	mkdir -p $(RELAYOUT_BUILD)/equiv
	root=$$(realpath $(RELAYOUT_BUILD)/equiv); rm -f $$root/igb_top/equiv.pass; \
	$(MAKE) --no-print-directory $$root/igb_top/equiv.pass RELAYOUT_EQUIV_ROOT=$$root KIT_LIB=$(ECO_KIT_LIB)

RELAYOUT_EQUIV_ROOT ?= $(abspath $(RELAYOUT_BUILD))/equiv

$(RELAYOUT_EQUIV_ROOT)/igb_top/equiv.pass: EQUIV_ROOT = $(RELAYOUT_EQUIV_ROOT)
$(RELAYOUT_EQUIV_ROOT)/igb_top/equiv.pass:
	$(call equiv_level,igb_top,$(RELAYOUT_SPARE)/igb_top.v,$(dir $(RELAYOUT_TOP_SYNTH_V)),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,\
	  fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--blackbox igb_port,\
	  $(RELAYOUT_TOP_RTL),core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3,dont_care)

relayout-check-floorplan-top:
	$(MAKE) --no-print-directory $(relayout_top_vars) check-floorplan-top TOP_CHECK_DEF=$(RELAYOUT_SPARE)/igb_top.def

RELAYOUT_NETLISTS := RESET_X_SYNTH_V=$(ECO_PORT_SYNTH_V) RESET_X_FINAL_V=$(SPARE_PORT)/final/igb_port.v \
  RESET_X_TOP_SYNTH_V=$(RELAYOUT_TOP_SYNTH_V) RESET_X_TOP_FINAL_V=$(RELAYOUT_SPARE)/igb_top.v \
  SCAN_FINAL_V=$(SPARE_PORT)/final/igb_port.v SCAN_FINAL_CHAINS=$(SPARE_PORT)/final/chains.rpt \
  SCAN_TOP_V=$(RELAYOUT_SPARE)/igb_top.v SCAN_TOP_CHAINS=$(RELAYOUT_TOP)/stitch/chains.rpt \
  SCAN_OFF_CHAIN='spare_*' CHECKS_DIR=$(RELAYOUT_OWN)

relayout-reset-x:
	$(MAKE) --no-print-directory reset-x $(RELAYOUT_NETLISTS) \
	  CHECKS_PORT_RTL="$(RELAYOUT_PORT_RTL)" CHECKS_TOP_RTL="$(RELAYOUT_TOP_RTL)"

relayout-scan-shift-top:
	$(MAKE) --no-print-directory scan-shift-top $(RELAYOUT_NETLISTS)

RELAYOUT_FLAT := FLAT_DIR=$(RELAYOUT_BUILD)/flat FLAT_TOP_V=$(RELAYOUT_SPARE)/igb_top.v \
  FLAT_TOP_SPEF=$(RELAYOUT_SPARE)/igb_top.spef FLAT_PORT_V=$(SPARE_PORT)/final/igb_port.v \
  FLAT_PORT_SPEF=$(SPARE_PORT)/final/igb_port.spef FLAT_TOP_OWN=1 PORT_RUN=$(SPARE_PORT_RUN) \
  TOP_RUN=$(RELAYOUT_TOP_RUN)

relayout-flat-timing:
	$(MAKE) --no-print-directory flat-timing $(RELAYOUT_FLAT)

# The skew schedule and the hold buffer table of the new top are the
# release's, in doc/.
RELAYOUT_SKEW_DOC ?= doc/skew_schedule.rst
RELAYOUT_HOLD_DOC ?= doc/hold_buffers.rst

relayout-skew-schedule: spare-clock-report-port
	$(MAKE) --no-print-directory skew-schedule $(RELAYOUT_FLAT) PORT_BUILD=$(SPARE_PORT) \
	  SKEW_DOC=$(RELAYOUT_SKEW_DOC)

# The top's synthesized and stitched cells are read from the relayout's
# own floorplan and stitch databases.

relayout-hold-buffers:
	$(MAKE) --no-print-directory hold-buffers TOP_PDN=$(RELAYOUT_TOP)/floorplan/igb_top.odb \
	  TOP_STITCH=$(RELAYOUT_TOP)/stitch/igb_top.odb TOP_FINAL=$(RELAYOUT_SPARE)/igb_top.odb \
	  PORT_FINAL=$(SPARE_PORT_FINAL) CELLS_DIR=$(RELAYOUT_BUILD)/cells PORT_RUN=$(SPARE_PORT_RUN) \
	  TOP_RUN=$(RELAYOUT_TOP_RUN) HOLD_DOC=$(RELAYOUT_HOLD_DOC)

# Each level's power from its sign-off, the partition first.
RELAYOUT_SIGNOFF ?= build/signoff

relayout-power-breakdown:
	@mkdir -p $(RELAYOUT_OWN)
	python3 scripts/power_breakdown.py --signoff $(RELAYOUT_SIGNOFF)/igb_port_relayout --level igb_port --build build \
	  --cells $(RELAYOUT_BUILD)/cells --def $(SPARE_PORT)/final/igb_port.def \
	  --output $(RELAYOUT_OWN)/power_igb_port.txt > /dev/null
	python3 scripts/power_breakdown.py --signoff $(RELAYOUT_SIGNOFF)/igb_top_relayout --level igb_top --build build \
	  --cells $(RELAYOUT_BUILD)/cells --def $(RELAYOUT_SPARE)/igb_top.def \
	  --partition-report igb_port=$(RELAYOUT_SIGNOFF)/igb_port_relayout/report.json \
	  --output $(RELAYOUT_OWN)/power_igb_top.txt > /dev/null
	@sed -n '1,/^$$/p' $(RELAYOUT_OWN)/power_igb_port.txt $(RELAYOUT_OWN)/power_igb_top.txt
