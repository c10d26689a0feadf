# ============================================================================
# eco.mk
# Synthesis and equivalence of the patched RTL
# ============================================================================

# The synthesis script reads rtl/ and constraints/ from its working folder,
# so the patched RTL is synthesized in build/eco/src, with the same script,
# libraries and thread count as the release.
ECO_PORT_SYNTH_V := build/eco/igb_port/synth/igb_port.v
ECO_TOP_SYNTH_V  := build/eco/igb_top/synth/igb_top.v
ECO_PORT_SYNTH_STAMP := build/eco/igb_port/synth/.inputs-$(call content_hash,$(ECO_RTL_INPUTS) $(PORT_SYNTH_INPUTS),)
ECO_TOP_SYNTH_STAMP  := build/eco/igb_top/synth/.inputs-$(call content_hash,$(ECO_RTL_INPUTS) $(TOP_SYNTH_INPUTS),)

define eco_synth_level
	rm -rf $(dir $(2))
	mkdir -p $(dir $(2))
	rm -rf $(ECO_SRC)/constraints
	cp -r constraints $(ECO_SRC)/constraints
	cd $(ECO_SRC) && /usr/bin/time -f "synthesis of patched $(1): %e s, %M KB" \
	  $(SYNTH) $(abspath tools/synth.tcl) $(1) $(abspath $(dir $(2))) $(abspath $(KIT_LIB)) $(SYNTH_THREADS) \
	  > $(abspath $(dir $(2)))/$(1).log 2>&1 || { tail -30 $(abspath $(dir $(2)))/$(1).log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack)|^synthesis of" $(dir $(2))$(1).log
	cat $(dir $(2))$(1).counts.rpt
	touch $(2)
endef

.PHONY: eco-synth-port eco-synth-top

eco-synth-port: $(ECO_PORT_SYNTH_STAMP)
eco-synth-top:  $(ECO_TOP_SYNTH_STAMP)

$(ECO_PORT_SYNTH_STAMP): $(ECO_RTL_STAMP) $(KIT_LIB_STAMP)
	$(call eco_synth_level,igb_port,$@)

$(ECO_TOP_SYNTH_STAMP): $(ECO_RTL_STAMP) $(KIT_LIB_STAMP)
	$(call eco_synth_level,igb_top,$@)

# ----------------------------------------------------------------------------
# Equivalence of the ECO'd netlists
# ----------------------------------------------------------------------------

# The routed netlist after the ECO is proved against the patched RTL, in a
# folder of its own. The same proof against release 1.1's RTL must fail,
# on the registers that the tag decode feeds and on nothing else, so that
# the change is seen in the layout. ECO_EQUIV_RTL names the RTL copy and
# ECO_EQUIV_NAME the folder under build.
ECO_EQUIV_RTL       ?= $(ECO_SRC)/rtl
ECO_KIT_LIB         := build/kit/lib_eco
ECO_KIT_LIB_STAMP   := $(ECO_KIT_LIB)/.unpacked
ECO_EQUIV_NAME      ?= eco
ECO_EQUIV_PORT_NET  ?= build/eco/igb_port/final/igb_port.v
ECO_EQUIV_TOP_NET   ?= build/eco/igb_top/final/igb_top.v

.PHONY: eco-equiv-port eco-equiv-top

# The routed netlists hold SLVT cells too, so the proofs read the slow
# corner of all three flavours.
ifneq ($(KIT_LIB),$(ECO_KIT_LIB))
$(ECO_KIT_LIB_STAMP): $(KIT_LIB_STAMP)
	mkdir -p $(ECO_KIT_LIB)
	cp build/kit/lib/*.lib $(ECO_KIT_LIB)/
	for file in $(KIT_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in \
	    *.gz) zcat $$file > $(ECO_KIT_LIB)/$$name ;; \
	    *)    cp $$file $(ECO_KIT_LIB)/$$name ;; \
	  esac; \
	done
	touch $@
endif

# Each proof runs in a make of its own, on the libraries of all flavours,
# and leaves its pass mark beside its folder.
ECO_EQUIV_ROOT = $(realpath build)/$(ECO_EQUIV_NAME)

eco-equiv-port: $(ECO_PORT_SYNTH_STAMP) $(ECO_EQUIV_PORT_NET) $(ECO_KIT_LIB_STAMP)
	rm -f $(ECO_EQUIV_ROOT)/igb_port/equiv.pass
	$(MAKE) --no-print-directory $(ECO_EQUIV_ROOT)/igb_port/equiv.pass KIT_LIB=$(ECO_KIT_LIB)

eco-equiv-top: $(ECO_TOP_SYNTH_STAMP) $(ECO_EQUIV_TOP_NET) $(ECO_KIT_LIB_STAMP)
	rm -f $(ECO_EQUIV_ROOT)/igb_top/equiv.pass
	$(MAKE) --no-print-directory $(ECO_EQUIV_ROOT)/igb_top/equiv.pass KIT_LIB=$(ECO_KIT_LIB)

$(ECO_EQUIV_ROOT)/igb_port/equiv.pass: EQUIV_ROOT = $(ECO_EQUIV_ROOT)
$(ECO_EQUIV_ROOT)/igb_port/equiv.pass:
	$(call equiv_level,igb_port,$(ECO_EQUIV_PORT_NET),$(dir $(ECO_PORT_SYNTH_V)),core_clk rx_clk,\
	  fakeregfile_64x64,,$(sort $(wildcard $(ECO_EQUIV_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_EQUIV_RTL)/port/*.sv)),\
	  core_rst_n rx_rst_n)

$(ECO_EQUIV_ROOT)/igb_top/equiv.pass: EQUIV_ROOT = $(ECO_EQUIV_ROOT)
$(ECO_EQUIV_ROOT)/igb_top/equiv.pass:
	$(call equiv_level,igb_top,$(ECO_EQUIV_TOP_NET),$(dir $(ECO_TOP_SYNTH_V)),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,\
	  fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--blackbox igb_port,\
	  $(sort $(wildcard $(ECO_EQUIV_RTL)/common/*.sv)) $(sort $(wildcard $(ECO_EQUIV_RTL)/port/*.sv)) \
	  $(sort $(wildcard $(ECO_EQUIV_RTL)/top/*.sv)),\
	  core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3,dont_care)

# ----------------------------------------------------------------------------
# Register by register against synthesized netlists
# ----------------------------------------------------------------------------

# The ECO'd netlist against the patched RTL's synthesized netlist must be
# equal register by register. The same proof against release 1.1's
# synthesized netlist must end not equivalent, with every differing point
# a register that the tag decode feeds. The top's partitions are black
# boxes, whose stubs the top's equivalence proof writes.
ECO_PAIR_ROOT  = $(realpath build)/eco_pair
ECO_FED_PORT  := u_frame.cur_* u_link.st_class* u_link.st_trim* u_link.st_config*
ECO_FED_TOP   := u_admission.config_fields*
ECO_PAIR_PORT_NET ?= build/eco/igb_port/final/igb_port.v
ECO_PAIR_TOP_NET  ?= build/eco/igb_top/final/igb_top.v

# Arguments: level, name, golden, candidate, clocks, macros, boxes, awaited
# exit, registers that may differ.
define eco_pair
	rm -rf $(ECO_PAIR_ROOT)/$(2)
	mkdir -p $(ECO_PAIR_ROOT)/$(2)/in
	$(call checks_inputs,$(3) $(4) $(7))
	tclsh tools/equiv/strip_port.tcl $(1) scan_out $(3) $(ECO_PAIR_ROOT)/$(2)/in/golden.v
	tclsh tools/equiv/strip_port.tcl $(1) scan_out $(4) $(ECO_PAIR_ROOT)/$(2)/in/net.v
	$(if $(7),cp $(7) $(ECO_PAIR_ROOT)/$(2)/in/boxes.v)
	tclsh tools/equiv/pair_job.tcl $(1) "$(5)" $(ECO_KIT_LIB) "$(6)" "$(if $(7),in/boxes.v)" > $(ECO_PAIR_ROOT)/$(2)/job.yaml
	@cd $(ECO_PAIR_ROOT)/$(2) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	verdict=$$(grep -o 'Verdict: .*' equiv.log | tail -n 1 | cut -c1-160); \
	points=$$(grep -o 'Found difference for PO: [^ ]*' equiv.log | sed 's/Found difference for PO: //; s/:data$$//; s/\$$_[A-Z0-9_]*$$//'); \
	stray=""; \
	for point in $$points; do \
	  fed=0; for pattern in $(9); do case $$point in $$pattern) fed=1;; esac; done; \
	  [ $$fed -eq 1 ] || stray="$$stray $$point"; \
	done; \
	echo "$(2): exit $$status, $$(echo $$points | wc -w) differing points: $$verdict"; \
	if [ $$status -ne $(8) ]; then echo "FAIL $(2): exit $$status, awaited $(8)"; exit 1; fi; \
	if [ $(8) -eq 1 ] && [ -z "$$points" ]; then echo "FAIL $(2): no differing point listed"; exit 1; fi; \
	if [ -n "$$stray" ]; then echo "FAIL $(2): points not fed by the tag decode:$$stray"; exit 1; fi; \
	echo "PASS $(2)"
endef

.PHONY: eco-pair eco-equiv-fails

eco-pair: $(ECO_KIT_LIB_STAMP) $(ECO_PORT_SYNTH_STAMP) $(ECO_TOP_SYNTH_STAMP)
	$(call eco_pair,igb_port,port_patched,$(ECO_PORT_SYNTH_V),$(ECO_PAIR_PORT_NET),\
	  core_clk rx_clk,fakeregfile_64x64,,0,)
	$(call eco_pair,igb_top,top_patched,$(ECO_TOP_SYNTH_V),$(ECO_PAIR_TOP_NET),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,\
	  $(realpath build)/eco/igb_top/equiv/in/ref.v.boxes,0,)

eco-equiv-fails: $(ECO_KIT_LIB_STAMP)
	$(call eco_pair,igb_port,port_release_1.1,$(PORT_SYNTH_V),$(ECO_PAIR_PORT_NET),\
	  core_clk rx_clk,fakeregfile_64x64,,1,$(ECO_FED_PORT))
	$(call eco_pair,igb_top,top_release_1.1,$(TOP_SYNTH_V),$(ECO_PAIR_TOP_NET),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,\
	  $(realpath build)/eco/igb_top/equiv/in/ref.v.boxes,1,$(ECO_FED_TOP))

# ----------------------------------------------------------------------------
# Release 1.4: synthesis and equivalence of the fixed RTL
# ----------------------------------------------------------------------------

# The top of release 1.4's RTL is synthesized under build/fix/src as the
# patched RTL is above, for the reference of the ECO'd top's proofs. The
# partition's RTL is release 1.2's.
FIX_TOP_SYNTH_V     := build/fix/igb_top/synth/igb_top.v
FIX_TOP_SYNTH_STAMP := build/fix/igb_top/synth/.inputs-$(call content_hash,$(FIX_RTL_INPUTS) $(TOP_SYNTH_INPUTS),)
FIX_EQUIV_ROOT       = $(realpath build)/fix_equiv
FIX_EQUIV_TOP_NET   ?= build/fix/igb_top/final/igb_top.v

.PHONY: fix-synth-top fix-equiv-top-proof

fix-synth-top: $(FIX_TOP_SYNTH_STAMP)

$(FIX_TOP_SYNTH_STAMP): $(FIX_RTL_STAMP) $(KIT_LIB_STAMP)
	rm -rf $(dir $@)
	mkdir -p $(dir $@)
	rm -rf $(FIX_SRC)/constraints
	cp -r constraints $(FIX_SRC)/constraints
	cd $(FIX_SRC) && /usr/bin/time -f "synthesis of fixed igb_top: %e s, %M KB" \
	  $(SYNTH) $(abspath tools/synth.tcl) igb_top $(abspath $(dir $@)) $(abspath $(KIT_LIB)) $(SYNTH_THREADS) \
	  > $(abspath $(dir $@))/igb_top.log 2>&1 || { tail -30 $(abspath $(dir $@))/igb_top.log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack)|^synthesis of" $(dir $@)igb_top.log
	cat $(dir $@)igb_top.counts.rpt
	touch $@

# The ECO'd top against the fixed RTL, on the libraries of all flavours
fix-equiv-top-proof: $(FIX_TOP_SYNTH_STAMP) $(FIX_EQUIV_TOP_NET) $(ECO_KIT_LIB_STAMP)
	rm -f $(FIX_EQUIV_ROOT)/igb_top/equiv.pass
	$(MAKE) --no-print-directory $(FIX_EQUIV_ROOT)/igb_top/equiv.pass KIT_LIB=$(ECO_KIT_LIB)

# The ECO keeps each register whose reset value it changes, with its name,
# so the 58 of them take the cell kind that synthesis of the fixed RTL
# gives them, in the proof's copy of the netlist alone.
FIX_RENAMED := 58

$(FIX_EQUIV_ROOT)/igb_top/equiv.pass: EQUIV_ROOT = $(FIX_EQUIV_ROOT)
$(FIX_EQUIV_ROOT)/igb_top/equiv.pass:
	tclsh tools/equiv/register_kinds.tcl $(FIX_TOP_SYNTH_V) $(FIX_EQUIV_TOP_NET) build/fix/equiv_kinds.v $(FIX_RENAMED)
	$(call equiv_level,igb_top,build/fix/equiv_kinds.v,$(dir $(FIX_TOP_SYNTH_V)),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,\
	  fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--blackbox igb_port,\
	  $(FIX_COMMON_RTL) $(FIX_PORT_RTL) $(FIX_TOP_RTL),\
	  core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3,dont_care)
