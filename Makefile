# ============================================================================
# Makefile
# Build, check and sign-off targets of Guingamp-IGB
# ============================================================================

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

COMMON_RTL := $(sort $(wildcard rtl/common/*.sv))
PORT_RTL   := $(sort $(wildcard rtl/port/*.sv))
TOP_RTL    := $(sort $(wildcard rtl/top/*.sv))

# Payload bank count for a sizing run of the top; empty keeps the RTL's own.
PAYLOAD_BANKS ?=

# A stage's stamp is named by the hash of its inputs' content, so a fresh
# checkout with new file dates rebuilds nothing that is still current.
content_hash = $(shell { echo '$(2)'; cat $(sort $(1)); } | sha256sum | cut -c1-16)

# ----------------------------------------------------------------------------
# ECO sources
# ----------------------------------------------------------------------------

# Release 1.2 is an ECO on release 1.1, whose RTL and bench stay as they
# are. Its RTL and bench changes are patches, applied to a copy under
# build/eco/src. A patch that needs fuzz to apply stops the build.
ECO_SRC := build/eco/src

ECO_RTL_INPUTS := $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL) eco/rtl.patch
ECO_TB_INPUTS  := $(sort $(wildcard tb/*.sv tb/macros/*.sv tb/cells/*.sv)) eco/tb.patch
ECO_RTL_STAMP  := $(ECO_SRC)/.rtl-$(call content_hash,$(ECO_RTL_INPUTS),)
ECO_TB_STAMP   := $(ECO_SRC)/.tb-$(call content_hash,$(ECO_TB_INPUTS),)

ECO_COMMON_RTL := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(COMMON_RTL))
ECO_PORT_RTL   := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(PORT_RTL))
ECO_TOP_RTL    := $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))

# Arguments: folder, patch
define eco_apply
	rm -rf $(ECO_SRC)/$(1) $(ECO_SRC)/.$(1)-*
	mkdir -p $(ECO_SRC)
	cp -r $(1) $(ECO_SRC)/$(1)
	echo "applying $(2)"
	patch -d $(ECO_SRC) -p1 -F0 --no-backup-if-mismatch < $(2)
endef

.PHONY: eco-sources

eco-sources: $(ECO_RTL_STAMP) $(ECO_TB_STAMP)

$(ECO_RTL_STAMP): $(ECO_RTL_INPUTS)
	$(call eco_apply,rtl,eco/rtl.patch)
	touch $@

$(ECO_TB_STAMP): $(ECO_TB_INPUTS)
	$(call eco_apply,tb,eco/tb.patch)
	touch $@

# Release 1.4 changes the top's FIFO start pairs and its CREDIT_POOL write
# as an ECO on release 1.3. Its RTL and bench changes are patches applied
# after release 1.2's, to a copy under build/fix/src.
FIX_SRC := build/fix/src

FIX_RTL_INPUTS := $(ECO_RTL_INPUTS) eco/rtl_fix.patch
FIX_TB_INPUTS  := $(ECO_TB_INPUTS) eco/tb_fix.patch
FIX_RTL_STAMP  := $(FIX_SRC)/.rtl-$(call content_hash,$(FIX_RTL_INPUTS),)
FIX_TB_STAMP   := $(FIX_SRC)/.tb-$(call content_hash,$(FIX_TB_INPUTS),)

FIX_COMMON_RTL := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(COMMON_RTL))
FIX_PORT_RTL   := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(PORT_RTL))
FIX_TOP_RTL    := $(patsubst rtl/%,$(FIX_SRC)/rtl/%,$(TOP_RTL))

# Arguments: folder, release 1.2's patch, this release's patch
define fix_apply
	rm -rf $(FIX_SRC)/$(1) $(FIX_SRC)/.$(1)-*
	mkdir -p $(FIX_SRC)
	cp -r $(1) $(FIX_SRC)/$(1)
	echo "applying $(2) and $(3)"
	patch -d $(FIX_SRC) -p1 -F0 --no-backup-if-mismatch < $(2)
	patch -d $(FIX_SRC) -p1 -F0 --no-backup-if-mismatch < $(3)
endef

.PHONY: fix-sources

fix-sources: $(FIX_RTL_STAMP) $(FIX_TB_STAMP)

$(FIX_RTL_STAMP): $(FIX_RTL_INPUTS)
	$(call fix_apply,rtl,eco/rtl.patch,eco/rtl_fix.patch)
	touch $@

$(FIX_TB_STAMP): $(FIX_TB_INPUTS)
	$(call fix_apply,tb,eco/tb.patch,eco/tb_fix.patch)
	touch $@

# ----------------------------------------------------------------------------
# Synthesis outputs, read by the layout
# ----------------------------------------------------------------------------

PORT_SYNTH_V         = build/igb_port/synth/igb_port.v
PORT_SYNTH_SDC       = build/igb_port/synth/igb_port.sdc
PORT_SYNTH_SHIFT_SDC = build/igb_port/synth/igb_port.shift.sdc
TOP_SYNTH_V          = build/igb_top/synth/igb_top.v
TOP_SYNTH_SDC        = build/igb_top/synth/igb_top.sdc
TOP_SYNTH_SHIFT_SDC  = build/igb_top/synth/igb_top.shift.sdc

PORT_SYNTH_INPUTS := $(COMMON_RTL) $(PORT_RTL) constraints/igb_port.func.sdc \
                     constraints/igb_port.shift.sdc tools/synth.tcl tools/tools.mk
TOP_SYNTH_INPUTS  := $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL) constraints/igb_top.func.sdc \
                     constraints/igb_top.shift.sdc tools/synth.tcl tools/tools.mk

PORT_SYNTH_STAMP := build/igb_port/synth/.inputs-$(call content_hash,$(PORT_SYNTH_INPUTS),)
TOP_SYNTH_STAMP  := build/igb_top/synth/.inputs-$(call content_hash,$(TOP_SYNTH_INPUTS),$(PAYLOAD_BANKS))

# ----------------------------------------------------------------------------
# Layout outputs, written by the flow and read by the sign-off
# ----------------------------------------------------------------------------

PORT_PLACED_DEF ?= build/igb_port/place/igb_port.def
PORT_PLACED_V   ?= build/igb_port/place/igb_port.v
PORT_FINAL_DEF  ?= build/igb_port/final/igb_port.def
PORT_FINAL_GDS  ?= build/igb_port/final/igb_port.gds
TOP_FINAL_DEF   ?= build/igb_top/final/igb_top.def
TOP_FINAL_GDS   ?= build/igb_top/final/igb_top.gds

# The netlist that equiv-port proves against the RTL, and its pass mark
EQUIV_NETLIST    ?= $(PORT_SYNTH_V)
EQUIV_PORT_STAMP := build/igb_port/equiv/pass
EQUIV_TOP_STAMP  := build/igb_top/equiv/pass

# ----------------------------------------------------------------------------
# Included stages
# ----------------------------------------------------------------------------

-include tools/tools.mk
-include flow/flow.mk
-include model/model.mk
-include tools/eco.mk
-include flow/eco.mk
-include flow/spare.mk
-include flow/fix.mk
-include flow/relayout.mk

# ----------------------------------------------------------------------------
# Synthesis and equivalence
# ----------------------------------------------------------------------------

.PHONY: help synth-port synth-top equiv-port equiv-top

help:
	@echo "targets: synth-port synth-top equiv-port equiv-top early-port early-top ci signoff"
	@echo "         model sim floorplan-port place-port floorplan-top place-top check-floorplan"
	@echo "         final-port signoff-port final-top reset-x scan-shift-port scan-shift-top doc-images"
	@echo "         views-top handoff gating-compare survivor-proof"
	@echo "         eco-sources eco-synth-port eco-synth-top tag-eco eco-checks eco-equiv-port eco-equiv-top"
	@echo "         eco-pair eco-equiv-fails eco-endpoints eco-handoff sim-eco signoff-release-1.1 eco-images"
	@echo "         signoff-release-1.2 spare-stage spare-checks spare-check spare-check-fails spare-handoff spare-images"
	@echo "         signoff-release-1.3 fix-sources fix-synth-top fix-stage fix-checks fix-handoff fix-images"
	@echo "         relayout-sources relayout-synth-top relayout-top relayout-spare-top relayout-gds-top"
	@echo "         relayout-checks relayout-power-breakdown signoff-relayout relayout-handoff relayout-images"
	@echo "         signoff-release-1.4"

synth-port: $(PORT_SYNTH_STAMP)

synth-top: $(TOP_SYNTH_STAMP)

# A proof is a check, so it runs at every call.
equiv-port: synth-port
	rm -f $(EQUIV_PORT_STAMP)
	$(MAKE) --no-print-directory $(EQUIV_PORT_STAMP)

# The top is proved with igb_port as a black box, compared at its pins.
equiv-top: synth-top
	rm -f $(EQUIV_TOP_STAMP)
	$(MAKE) --no-print-directory $(EQUIV_TOP_STAMP)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

.PHONY: early-port early-top signoff-ci signoff signoff-release-1.1 signoff-release-1.2 signoff-release-1.3 \
  signoff-release-1.4 signoff-relayout

# The partition is judged on its placed DEF, the top on its netlist.
early-port:
	test -f $(PORT_PLACED_DEF) || { echo "no placed partition: $(PORT_PLACED_DEF)"; exit 1; }
	$(SIGNOFF) run signoff/igb_port.toml -j 4 --early $(PORT_PLACED_DEF)

early-top: synth-top
	$(SIGNOFF) run signoff/igb_top.toml -j 4 --early $(TOP_SYNTH_V)

# The partition is tested where it stands, by the top's bench, so its
# mutants are drawn in the top's run.
signoff-ci:
	status=0; \
	$(SIGNOFF) lock || status=1; \
	$(SIGNOFF) run signoff/igb_port.toml -j 4 --only lock,design,bench,coverage --out build/signoff_ci/igb_port || status=1; \
	$(SIGNOFF) run signoff/igb_top.toml -j 4 --only lock,design,bench,coverage,mutants --out build/signoff_ci/igb_top || status=1; \
	exit $$status

# Release 1.1's sign-off, kept for its own rebuild (runs/clean_signoff_04).
# The partition's views must exist before the top is laid out, and its
# sign-off report before the top's is judged, since the top's levels check
# reads it. Steps that read the same layouts run side by side: the
# partition's sign-off with the top's flow, and the top's sign-off with the
# project's own checks, which read the layouts only. Each sign-off's output
# goes to build/signoff_logs and is printed when it ends. The power
# breakdown reads both sign-offs and the cell breakdown, so it runs last.
# Every step runs, and the last line counts the failures.
SIGNOFF_CHECKS := check-floorplan check-floorplan-top clock-report-port reset-x \
                  scan-shift-port scan-shift-top gating-compare survivor-proof flat-timing \
                  skew-schedule hold-buffers
SIGNOFF_LOGS   := build/signoff_logs

signoff-release-1.1: synth-port synth-top
	$(MAKE) --no-print-directory final-port gds-port views-port
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(SIGNOFF) run signoff/igb_port.toml -j 4 > $(SIGNOFF_LOGS)/igb_port.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory final-top gds-top || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_LOGS)/igb_port.log; \
	$(SIGNOFF) run signoff/igb_top.toml -j 4 > $(SIGNOFF_LOGS)/igb_top.log 2>&1 & top=$$!; \
	failed=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/igb_top.log; \
	$(MAKE) --no-print-directory power-breakdown || failed=$$((failed + 1)); \
	echo "own checks: $$failed of $(words $(SIGNOFF_CHECKS) power-breakdown) failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# Release 1.2's sign-off, kept for its own rebuild (runs/clean_signoff_05).
# Release 1.1's layouts are rebuilt, their DEFs are held to the hashes of
# release 1.1, and the service tag ECO runs on them. The partition's ECO
# goes first, and its sign-off runs beside the rebuild of the top and the
# top's ECO. The top's sign-off then runs beside the equivalence proofs and
# the own checks on the ECO'd layouts.
ECO_OWN_CHECKS := eco-equiv-port eco-equiv-top eco-pair eco-equiv-fails $(ECO_CHECKS)

signoff-release-1.2: synth-port synth-top eco-sources eco-synth-port eco-synth-top
	$(MAKE) --no-print-directory final-port views-port
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory final-top > $(SIGNOFF_LOGS)/final_top.log 2>&1 & base_top=$$!; \
	$(MAKE) --no-print-directory tag-port tag-gds-port tag-views-port || status=1; \
	$(SIGNOFF) run signoff/igb_port_eco.toml -j 4 > $(SIGNOFF_LOGS)/igb_port_eco.log 2>&1 & port=$$!; \
	wait $$base_top || status=1; \
	tail -n 20 $(SIGNOFF_LOGS)/final_top.log; \
	$(MAKE) --no-print-directory tag-base tag-top tag-gds-top || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_LOGS)/igb_port_eco.log; \
	$(SIGNOFF) run signoff/igb_top_eco.toml -j 4 > $(SIGNOFF_LOGS)/igb_top_eco.log 2>&1 & top=$$!; \
	failed=0; \
	for check in $(ECO_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/igb_top_eco.log; \
	$(MAKE) --no-print-directory eco-power-breakdown || failed=$$((failed + 1)); \
	echo "own checks: $$failed of $(words $(ECO_OWN_CHECKS) eco-power-breakdown) failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# Release 1.3's sign-off, kept for its own rebuild (runs/clean_signoff_06).
# Release 1.1's layouts are rebuilt and held to their hashes,
# both tag ECO stages run on them and their DEFs are held to release 1.2's
# hashes, and the spare stage runs on those. The ECO configurations' own
# sign-off is release 1.2's and does not run here. The partition's spare
# stage goes first, and its sign-off runs beside the rebuild of the top,
# the top's ECO and the top's spare stage. The top's stream merges the
# partition's GDS once, so the top's sign-off reads the file that the
# partition's judged. The top's sign-off then runs beside the own checks on
# the spare'd layouts. Every step runs, and the last line counts the
# failures.
SPARE_OWN_CHECKS := $(SPARE_CHECKS)

signoff-release-1.3: synth-port synth-top eco-sources eco-synth-port eco-synth-top
	$(MAKE) --no-print-directory final-port views-port
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory final-top > $(SIGNOFF_LOGS)/final_top.log 2>&1 & base_top=$$!; \
	$(MAKE) --no-print-directory tag-port tag-views-port spare-port spare-gds-port spare-views-port || status=1; \
	$(SIGNOFF) run signoff/igb_port_spares.toml -j 4 > $(SIGNOFF_LOGS)/igb_port_spares.log 2>&1 & port=$$!; \
	wait $$base_top || status=1; \
	tail -n 20 $(SIGNOFF_LOGS)/final_top.log; \
	$(MAKE) --no-print-directory tag-base tag-top spare-base spare-top spare-gds-top || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_LOGS)/igb_port_spares.log; \
	$(SIGNOFF) run signoff/igb_top_spares.toml -j 4 > $(SIGNOFF_LOGS)/igb_top_spares.log 2>&1 & top=$$!; \
	failed=0; \
	for check in $(SPARE_OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/igb_top_spares.log; \
	$(MAKE) --no-print-directory spare-power-breakdown || failed=$$((failed + 1)); \
	echo "own checks: $$failed of $(words $(SPARE_OWN_CHECKS) spare-power-breakdown) failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# Release 1.4: release 1.3's layouts are rebuilt as above, held to the
# hashes of releases 1.1 and 1.2, and the ECO of flow/eco/fix_patch.tcl
# runs on the spare'd top. The partition is release 1.3's spare'd
# partition, signed off again with release 1.4's bench beside the rebuild
# of the top, its ECOs and its spare stage. The top's sign-off then runs
# beside the own checks on the ECO'd top. Every step runs, and the last
# line counts the failures.
signoff-release-1.4: synth-port synth-top eco-sources eco-synth-port eco-synth-top fix-sources fix-synth-top
	$(MAKE) --no-print-directory final-port views-port
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory final-top > $(SIGNOFF_LOGS)/final_top.log 2>&1 & base_top=$$!; \
	$(MAKE) --no-print-directory tag-port tag-views-port spare-port spare-gds-port spare-views-port || status=1; \
	$(SIGNOFF) run signoff/igb_port_fix.toml -j 4 > $(SIGNOFF_LOGS)/igb_port_fix.log 2>&1 & port=$$!; \
	wait $$base_top || status=1; \
	tail -n 20 $(SIGNOFF_LOGS)/final_top.log; \
	$(MAKE) --no-print-directory tag-base tag-top spare-base spare-top fix-top fix-gds-top || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_LOGS)/igb_port_fix.log; \
	$(SIGNOFF) run signoff/igb_top_fix.toml -j 4 > $(SIGNOFF_LOGS)/igb_top_fix.log 2>&1 & top=$$!; \
	failed=0; \
	for check in $(FIX_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/igb_top_fix.log; \
	$(MAKE) --no-print-directory fix-power-breakdown || failed=$$((failed + 1)); \
	echo "own checks: $$failed of $(words $(FIX_CHECKS) fix-power-breakdown) failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# Release 1.5, which make signoff judges: the top is laid out again from
# its patched RTL, on release 1.3's spare'd partition, and takes the spare
# stage after routing. The partition's chain is rebuilt as for release
# 1.4, beside the top's synthesis, since the top's layout reads the
# spare'd partition's views from its floorplan on. The partition's
# sign-off runs beside the top's layout, spare stage and stream, and the
# top's sign-off beside the own checks on the new top. Every step runs,
# and the last line counts the failures.
signoff: signoff-relayout

signoff-relayout: synth-port eco-sources eco-synth-port relayout-sources
	$(MAKE) --no-print-directory final-port
	@mkdir -p $(SIGNOFF_LOGS); status=0; \
	$(MAKE) --no-print-directory relayout-synth-top > $(SIGNOFF_LOGS)/relayout_synth_top.log 2>&1 & synth=$$!; \
	$(MAKE) --no-print-directory tag-port tag-views-port spare-port spare-gds-port spare-views-port || status=1; \
	wait $$synth || status=1; \
	tail -n 20 $(SIGNOFF_LOGS)/relayout_synth_top.log; \
	$(SIGNOFF) run signoff/igb_port_relayout.toml -j 4 > $(SIGNOFF_LOGS)/igb_port_relayout.log 2>&1 & port=$$!; \
	$(MAKE) --no-print-directory relayout-top relayout-spare-top relayout-gds-top || status=1; \
	wait $$port || status=1; \
	cat $(SIGNOFF_LOGS)/igb_port_relayout.log; \
	$(SIGNOFF) run signoff/igb_top_relayout.toml -j 4 -D build=$(RELAYOUT_BUILD) \
	  > $(SIGNOFF_LOGS)/igb_top_relayout.log 2>&1 & top=$$!; \
	failed=0; \
	for check in $(RELAYOUT_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed=$$((failed + 1)); \
	done; \
	wait $$top || status=1; \
	cat $(SIGNOFF_LOGS)/igb_top_relayout.log; \
	$(MAKE) --no-print-directory relayout-power-breakdown || failed=$$((failed + 1)); \
	echo "own checks: $$failed of $(words $(RELAYOUT_CHECKS) relayout-power-breakdown) failed"; \
	test $$status -eq 0 -a $$failed -eq 0

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci

# Each step runs on its own, so that a failure leaves the later ones to
# report too. The last line counts them. The flow's own ci-place-port runs
# the floorplan and placement with their stage checks.
CI_STEPS := signoff-ci place-port equiv-placed early-port early-top check-floorplan gating-compare \
            survivor-proof eco-apply relayout-signoff-ci line-cases

ci:
	@mkdir -p build/ci
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "=== $$step"; \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory ci-step-$$step > build/ci/$$step.log 2>&1; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=FAILED; tail -25 build/ci/$$step.log; \
	  fi; \
	  echo "$$step $$verdict in $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

.PHONY: $(addprefix ci-step-,$(CI_STEPS))

ci-step-signoff-ci: signoff-ci

ci-step-gating-compare: gating-compare

ci-step-survivor-proof: survivor-proof

# The patches must apply to a clean copy of rtl/ and tb/, and this
# release's configurations must pass the lock, design and bench checks on
# the patched sources. Those of releases 1.2 to 1.4 judge a design that
# this release replaces, and run in their own rebuilds (the step below for
# release 1.4 is kept out of the list).
ci-step-eco-apply:
	rm -rf $(ECO_SRC) $(FIX_SRC) $(RELAYOUT_SRC)
	$(MAKE) --no-print-directory eco-sources fix-sources relayout-sources

ci-step-fix-signoff-ci: fix-sources
	status=0; \
	$(SIGNOFF) run signoff/igb_port_fix.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_port_fix || status=1; \
	$(SIGNOFF) run signoff/igb_top_fix.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_top_fix || status=1; \
	exit $$status

# Release 1.5's configurations on its patched sources, and the line rate
# cases over their clock lists at 16 and 20 banks.
ci-step-relayout-signoff-ci: relayout-sources
	status=0; \
	$(SIGNOFF) run signoff/igb_port_relayout.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_port_relayout || status=1; \
	$(SIGNOFF) run signoff/igb_top_relayout.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_top_relayout || status=1; \
	exit $$status

ci-step-line-cases: relayout-sources
	$(MAKE) --no-print-directory sim-line-cases

ci-step-eco-signoff-ci: eco-sources
	status=0; \
	$(SIGNOFF) run signoff/igb_port_eco.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_port_eco || status=1; \
	$(SIGNOFF) run signoff/igb_top_eco.toml -j 4 --only lock,design,bench --out build/signoff_ci/igb_top_eco || status=1; \
	exit $$status

# The spare configurations judge the same design description as the ECO
# configurations, whose bench the step above runs, so only their lock and
# design checks run here.
ci-step-spare-signoff-ci: eco-sources
	status=0; \
	$(SIGNOFF) run signoff/igb_port_spares.toml -j 4 --only lock,design --out build/signoff_ci/igb_port_spares || status=1; \
	$(SIGNOFF) run signoff/igb_top_spares.toml -j 4 --only lock,design --out build/signoff_ci/igb_top_spares || status=1; \
	exit $$status

ci-step-place-port: synth-port
	$(MAKE) --no-print-directory ci-place-port

ci-step-equiv-placed: synth-port
	$(MAKE) --no-print-directory equiv-port EQUIV_NETLIST=$(PORT_PLACED_V)

ci-step-early-port: early-port

ci-step-early-top: early-top

ci-step-check-floorplan:
	$(MAKE) --no-print-directory check-floorplan

# ----------------------------------------------------------------------------
# README pictures
# ----------------------------------------------------------------------------

# The pictures in doc/images are drawn from the final DEFs by
# scripts/layout_picture.py, without wires or the supply grid: the top's
# own cells in green, the partitions' cells in amber inside orange
# outlines, and the SRAM macros in blue.
.PHONY: doc-images

CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

doc-images:
	python3 scripts/layout_picture.py --def build/igb_port/final/igb_port.def --width 240 \
	  --lef $(CELL_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef --out doc/images/igb_port_routed.png
	python3 scripts/layout_picture.py --def build/igb_top/final/igb_top.def --width 640 \
	  --lef $(CELL_LEFS) $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	    build/igb_port/views/igb_port.lef \
	  --part-def build/igb_port/final/igb_port.def --part-master igb_port --out doc/images/igb_top_routed.png

# The ECO'd top of release 1.2, with the cells that the ECO added at either
# level marked against release 1.1's DEFs.
.PHONY: eco-images

eco-images:
	python3 scripts/layout_picture.py --def $(ECO_TOP)/final/igb_top.def --width 640 \
	  --lef $(CELL_LEFS) $(foreach m,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(m).lef) \
	    $(ECO_PORT_VIEWS)/igb_port.lef \
	  --part-def $(ECO_PORT)/final/igb_port.def --part-master igb_port \
	  --base-def $(ECO_TOP_BASE)/igb_top.def --part-base-def $(ECO_PORT_BASE)/igb_port.def \
	  --out doc/images/igb_top_eco_routed.png
