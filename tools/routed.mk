# ============================================================================
# routed.mk
# Equivalence of routed netlists with the RTL
# ============================================================================

# A routed netlist holds SLVT cells too, so its proof reads the slow corner
# of all three flavours. ROUTED_EQUIV_NAME names the folder under build,
# and each proof leaves its pass mark beside its folder.
ROUTED_KIT_LIB       := build/kit/lib_routed
ROUTED_KIT_LIB_STAMP := $(ROUTED_KIT_LIB)/.unpacked
ROUTED_EQUIV_NAME    ?= routed_equiv
ROUTED_EQUIV_ROOT     = $(or $(realpath build),$(abspath build))/$(ROUTED_EQUIV_NAME)
ROUTED_PORT_NET      ?= build/igb_port/final/igb_port.v
ROUTED_TOP_NET       ?= build/igb_top/final/igb_top.v

.PHONY: equiv-routed-port equiv-routed-top

ifneq ($(KIT_LIB),$(ROUTED_KIT_LIB))
$(ROUTED_KIT_LIB_STAMP): $(KIT_LIB_STAMP)
	mkdir -p $(ROUTED_KIT_LIB)
	cp $(KIT_LIB)/*.lib $(ROUTED_KIT_LIB)/
	for file in $(KIT_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in \
	    *.gz) zcat $$file > $(ROUTED_KIT_LIB)/$$name ;; \
	    *)    cp $$file $(ROUTED_KIT_LIB)/$$name ;; \
	  esac; \
	done
	touch $@
endif

equiv-routed-port: $(PORT_SYNTH_STAMP) $(ROUTED_PORT_NET) $(ROUTED_KIT_LIB_STAMP)
	rm -f $(ROUTED_EQUIV_ROOT)/igb_port/equiv.pass
	$(MAKE) --no-print-directory $(ROUTED_EQUIV_ROOT)/igb_port/equiv.pass KIT_LIB=$(ROUTED_KIT_LIB)

equiv-routed-top: $(TOP_SYNTH_STAMP) $(ROUTED_TOP_NET) $(ROUTED_KIT_LIB_STAMP)
	rm -f $(ROUTED_EQUIV_ROOT)/igb_top/equiv.pass
	$(MAKE) --no-print-directory $(ROUTED_EQUIV_ROOT)/igb_top/equiv.pass KIT_LIB=$(ROUTED_KIT_LIB)

$(ROUTED_EQUIV_ROOT)/igb_port/equiv.pass: EQUIV_ROOT = $(ROUTED_EQUIV_ROOT)
$(ROUTED_EQUIV_ROOT)/igb_port/equiv.pass:
	$(call equiv_level,igb_port,$(ROUTED_PORT_NET),$(dir $(PORT_SYNTH_V)),core_clk rx_clk,\
	  fakeregfile_64x64,,$(COMMON_RTL) $(PORT_RTL),core_rst_n rx_rst_n)

$(ROUTED_EQUIV_ROOT)/igb_top/equiv.pass: EQUIV_ROOT = $(ROUTED_EQUIV_ROOT)
$(ROUTED_EQUIV_ROOT)/igb_top/equiv.pass:
	$(call equiv_level,igb_top,$(ROUTED_TOP_NET),$(dir $(TOP_SYNTH_V)),\
	  core_clk rx_clk_0 rx_clk_1 rx_clk_2 rx_clk_3 scan_clk,\
	  fakeram_256x128 fakeram7_64x256 fakeregfile_128x64,--blackbox igb_port,\
	  $(COMMON_RTL) $(PORT_RTL) $(TOP_RTL),\
	  core_rst_n rx_rst_n_0 rx_rst_n_1 rx_rst_n_2 rx_rst_n_3,dont_care)
