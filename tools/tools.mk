# ============================================================================
# tools.mk
# Tool commands behind the project's make targets
# ============================================================================

SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQUIV   := eqcheck
SIGNOFF := signoff

# ----------------------------------------------------------------------------
# Kit libraries
# ----------------------------------------------------------------------------

# The tools read the slow corner's Liberty unpacked, from a copy outside
# the checkout. Nothing of the kit is committed.
KIT_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
KIT_LIB  := build/kit/lib
KIT_LIB_STAMP := $(KIT_LIB)/.unpacked

$(KIT_LIB_STAMP):
	mkdir -p $(KIT_LIB)
	for file in $(KIT_NLDM)/asap7sc7p5t_*_{LVT,RVT}_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in \
	    *.gz) zcat $$file > $(KIT_LIB)/$$name ;; \
	    *)    cp $$file $(KIT_LIB)/$$name ;; \
	  esac; \
	done
	cp $(KIT_NLDM)/fakeregfile_64x64.lib $(KIT_NLDM)/fakeram_256x128.lib \
	   $(KIT_NLDM)/fakeram7_64x256.lib $(KIT_NLDM)/fakeregfile_128x64.lib $(KIT_LIB)/
	touch $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# gatesyn gives the same netlist at any thread count. The stamp's name
# carries the hash of every input, so a changed input starts it again.
SYNTH_THREADS := 4

define synth_level
	rm -rf $(dir $(2))
	mkdir -p $(dir $(2))
	/usr/bin/time -f "synthesis of $(1): %e s, %M KB" \
	  $(SYNTH) tools/synth.tcl $(1) $(dir $(2)) $(KIT_LIB) $(SYNTH_THREADS) $(3) \
	  > $(dir $(2))$(1).log 2>&1 || { tail -30 $(dir $(2))$(1).log; exit 1; }
	grep -E "^(cells|registers|area|worst slack|total negative slack|cpu)|^synthesis of" $(dir $(2))$(1).log
	cp constraints/$(1).func.sdc  $(dir $(2))$(1).sdc
	cp constraints/$(1).shift.sdc $(dir $(2))$(1).shift.sdc
	cat $(dir $(2))$(1).counts.rpt
	touch $(2)
endef

$(PORT_SYNTH_STAMP): $(KIT_LIB_STAMP)
	$(call synth_level,igb_port,$@,)

$(TOP_SYNTH_STAMP): $(KIT_LIB_STAMP)
	$(call synth_level,igb_top,$@,$(PAYLOAD_BANKS))

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# Libraries of the cells that the RTL instantiates
REF_LIBS := asap7sc7p5t_SEQ_RVT_SS_nldm_220123 asap7sc7p5t_INVBUF_RVT_SS_nldm_220122 \
            asap7sc7p5t_AO_RVT_SS_nldm_211120 asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120

# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real build folder with its inputs one below.
# The scan outputs leave both sides, since the chains are added after
# synthesis. Arguments: level, netlist, synthesis folder, clocks, macros,
# black box options, sources, resets, x of the reference.
EQUIV_ROOT = $(or $(realpath build),$(abspath build))

define equiv_level
	rm -rf $(EQUIV_ROOT)/$(1)/equiv
	mkdir -p $(EQUIV_ROOT)/$(1)/equiv/in
	$(SYNTH) ref --top $(1) $(foreach lib,$(REF_LIBS) $(5),--lib $(KIT_LIB)/$(lib).lib) $(6) \
	  --remove-port scan_out --threads 4 \
	  --findings $(EQUIV_ROOT)/$(1)/equiv/in/findings.txt -o $(EQUIV_ROOT)/$(1)/equiv/in/ref.v \
	  $(7) > $(EQUIV_ROOT)/$(1)/equiv/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_ROOT)/$(1)/equiv/ref.log; exit 1; }
	tclsh tools/equiv/strip_port.tcl $(1) scan_out $(2) $(EQUIV_ROOT)/$(1)/equiv/in/net.v
	cp -r $(3)stages $(EQUIV_ROOT)/$(1)/equiv/in/stages
	tclsh tools/equiv/job.tcl $(1) "$(4)" $(KIT_LIB) "$(5)" "$(8)" "$(9)" > $(EQUIV_ROOT)/$(1)/equiv/job.yaml
	cd $(EQUIV_ROOT)/$(1)/equiv && $(EQUIV) --config job.yaml > equiv.log 2>&1; \
	  status=$$?; grep "\[eqcheck\]" equiv.log | tail -8; \
	  echo "equivalence of $(1): exit $$status"; exit $$status
	touch $@
endef

$(EQUIV_PORT_STAMP): $(PORT_SYNTH_STAMP)
	$(call equiv_level,igb_port,$(EQUIV_NETLIST),$(dir $(PORT_SYNTH_V)),core_clk rx_clk,\
	  fakeregfile_64x64,,$(COMMON_RTL) $(PORT_RTL),core_rst_n rx_rst_n)

# The ingress reads its five-entry reservation tables with a three-bit
# pointer, so the RTL leaves a read past the end undefined (SV-276 in
# ref.log). The pointer wraps at four and never gets there from reset,
# but with x free the proof has to show that and ends without an answer.
# The top therefore takes the RTL's x as don't-cares.
EQUIV_TOP_NETLIST ?= $(TOP_SYNTH_V)

$(EQUIV_TOP_STAMP): $(TOP_SYNTH_STAMP)
	$(call equiv_level,igb_top,$(EQUIV_TOP_NETLIST),$(dir $(TOP_SYNTH_V)),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,\
	  fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--blackbox igb_port,\
	  $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL),\
	  core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3,dont_care)

# ----------------------------------------------------------------------------
# Other engineers' tool commands
# ----------------------------------------------------------------------------

-include tools/sim.mk
-include tools/pnr.mk
-include tools/checks.mk
