# ============================================================================
# checks.mk
# Reset and scan shift simulations
# ============================================================================

CHECKS_DIR     := build/checks
CHECKS_SEEDS   := 11 12 13
CHECKS_TIMEOUT := 900
CHECKS_PYTHON  ?= python3

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

CHECKS_CELLS    := $(sort $(wildcard tb/cells/*.sv))
CHECKS_MACROS   := $(sort $(wildcard tb/macros/*.sv))
CHECKS_PORT_RTL ?= $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv))
CHECKS_TOP_RTL  ?= $(CHECKS_PORT_RTL) $(sort $(wildcard rtl/top/*.sv))

# Netlist runs take their cells from the kit's Liberty, because the kit's
# Verilog models cover the RVT cells alone and the netlists mix in LVT.
# Timing repair may place SLVT cells, which synthesis never reads, so their
# Liberty is unpacked here for the netlist runs alone.
CHECKS_SLVT_LIB   := build/checks/lib
CHECKS_SLVT_STAMP := $(CHECKS_SLVT_LIB)/.unpacked

$(CHECKS_SLVT_STAMP):
	mkdir -p $(CHECKS_SLVT_LIB)
	for file in $(KIT_NLDM)/asap7sc7p5t_*_SLVT_SS_nldm_*.lib*; do \
	  name=$$(basename $$file .gz); \
	  case $$file in \
	    *.gz) zcat $$file > $(CHECKS_SLVT_LIB)/$$name ;; \
	    *)    cp $$file $(CHECKS_SLVT_LIB)/$$name ;; \
	  esac; \
	done
	touch $@

CHECKS_LIBS = $(wildcard $(KIT_LIB)/asap7sc7p5t_*_RVT_SS_*.lib) \
              $(wildcard $(KIT_LIB)/asap7sc7p5t_*_LVT_SS_*.lib) \
              $(wildcard $(CHECKS_SLVT_LIB)/asap7sc7p5t_*_SLVT_SS_*.lib)

RESET_X_SYNTH_V     ?= build/igb_port/synth/igb_port.v
RESET_X_FINAL_V     ?= build/igb_port/final/igb_port.v
RESET_X_TOP_SYNTH_V ?= build/igb_top/synth/igb_top.v
RESET_X_TOP_FINAL_V ?= build/igb_top/final/igb_top.v

# ----------------------------------------------------------------------------
# Run helpers
# ----------------------------------------------------------------------------

# A file list, packages first. Arguments: list, files.
define checks_file_list
	@mkdir -p $(dir $(1))
	@printf '%s\n' $(filter %_pkg.sv,$(2)) $(filter-out %_pkg.sv,$(2)) > $(1)
endef

# Fails unless every named file exists. Argument: files.
define checks_inputs
	@for file in $(1); do \
	  test -f $$file || { echo "FAIL: missing input $$file"; exit 1; }; \
	done
endef

# Cell models for one netlist. Arguments: netlist, output.
define checks_cell_models
	@mkdir -p $(dir $(2))
	@$(CHECKS_PYTHON) tests/reset_x/liberty_models.py --lib $(CHECKS_LIBS) --netlist $(1) \
	  --skip $(basename $(notdir $(CHECKS_MACROS))) -o $(2)
endef

# One four-state run and one from each random start. A run passes on exit 0
# with its pass line and no error. Arguments: name, list, bench, module
# started at random, options.
define reset_x_runs
	@mkdir -p $(CHECKS_DIR)/reset_x
	@failed=0; \
	for start in four $(CHECKS_SEEDS); do \
	  log=$(CHECKS_DIR)/reset_x/$(1).$$start.log; \
	  if [ $$start = four ]; then seed=1; options=; label=four-state; \
	  else seed=$$start; options="--two-state=random:$$start --two-state-module $(4)"; \
	    label="random start $$start"; fi; \
	  begin=$$(date +%s); \
	  timeout $(CHECKS_TIMEOUT) $(SIM) sim -f $(2) --top $(3) --seed $$seed $$options $(5) \
	    > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  if [ $$status -eq 0 ] && grep -q '^RESET-X PASS' $$log && ! grep -qE '^(ERROR|Error)|%Error' $$log; then \
	    echo "PASS reset-x $(1), $$label, $$seconds s"; \
	  else \
	    echo "FAIL reset-x $(1), $$label, exit $$status: $$(grep -m1 -E '^(ERROR|Error)|%Error' $$log || tail -n 1 $$log)"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
endef

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------

.PHONY: reset-x reset-x-top reset-x-port reset-x-port-synth reset-x-port-final reset-x-top-synth \
  reset-x-top-final

# Every part runs, and the count of failed parts decides the exit.
RESET_X_PARTS := reset-x-top reset-x-port reset-x-port-synth reset-x-port-final reset-x-top-synth \
  reset-x-top-final

reset-x:
	@failed=0; \
	for part in $(RESET_X_PARTS); do \
	  $(MAKE) --no-print-directory $$part || failed=$$((failed + 1)); \
	done; \
	echo "reset-x: $$failed of $(words $(RESET_X_PARTS)) parts failed"; \
	test $$failed -eq 0

reset-x-top:
	$(call checks_inputs,$(CHECKS_CELLS) $(CHECKS_MACROS) $(CHECKS_TOP_RTL) tests/reset_x/igb_reset_x_top_tb.sv)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/top_rtl.f,$(CHECKS_CELLS) $(CHECKS_MACROS) \
	  $(CHECKS_TOP_RTL) tests/reset_x/igb_reset_x_top_tb.sv)
	$(call reset_x_runs,top_rtl,$(CHECKS_DIR)/reset_x/top_rtl.f,igb_reset_x_top_tb,igb_top,)

reset-x-port:
	$(call checks_inputs,$(CHECKS_CELLS) $(CHECKS_MACROS) $(CHECKS_PORT_RTL) tests/reset_x/igb_reset_x_port_tb.sv)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/port_rtl.f,$(CHECKS_CELLS) $(CHECKS_MACROS) \
	  $(CHECKS_PORT_RTL) tests/reset_x/igb_reset_x_port_tb.sv)
	$(call reset_x_runs,port_rtl,$(CHECKS_DIR)/reset_x/port_rtl.f,igb_reset_x_port_tb,igb_port,)

# The netlists run with zero delays and no timing checks.
reset-x-port-synth reset-x-port-final reset-x-top-synth reset-x-top-final: $(KIT_LIB_STAMP) $(CHECKS_SLVT_STAMP)

reset-x-port-synth:
	$(call checks_inputs,$(RESET_X_SYNTH_V) tb/macros/fakeregfile_64x64.sv)
	$(call checks_cell_models,$(RESET_X_SYNTH_V),$(CHECKS_DIR)/reset_x/port_synth_cells.v)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/port_synth.f,$(CHECKS_DIR)/reset_x/port_synth_cells.v \
	  tb/macros/fakeregfile_64x64.sv $(RESET_X_SYNTH_V) tests/reset_x/igb_reset_x_port_tb.sv)
	$(call reset_x_runs,port_synth,$(CHECKS_DIR)/reset_x/port_synth.f,igb_reset_x_port_tb,igb_port,\
	  --timescale 1ns/1ps -nospecify)

reset-x-port-final:
	$(call checks_inputs,$(RESET_X_FINAL_V) tb/macros/fakeregfile_64x64.sv)
	$(call checks_cell_models,$(RESET_X_FINAL_V),$(CHECKS_DIR)/reset_x/port_final_cells.v)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/port_final.f,$(CHECKS_DIR)/reset_x/port_final_cells.v \
	  tb/macros/fakeregfile_64x64.sv $(RESET_X_FINAL_V) tests/reset_x/igb_reset_x_port_tb.sv)
	$(call reset_x_runs,port_final,$(CHECKS_DIR)/reset_x/port_final.f,igb_reset_x_port_tb,igb_port,\
	  --timescale 1ns/1ps -nospecify)

# The top's netlist holds each partition as a black box, which the
# partition's final netlist fills.
reset-x-top-synth:
	$(call checks_inputs,$(RESET_X_TOP_SYNTH_V) $(RESET_X_FINAL_V) $(CHECKS_MACROS))
	$(call checks_cell_models,$(RESET_X_TOP_SYNTH_V) $(RESET_X_FINAL_V),$(CHECKS_DIR)/reset_x/top_synth_cells.v)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/top_synth.f,$(CHECKS_DIR)/reset_x/top_synth_cells.v \
	  $(CHECKS_MACROS) $(RESET_X_TOP_SYNTH_V) $(RESET_X_FINAL_V) tests/reset_x/igb_reset_x_top_tb.sv)
	$(call reset_x_runs,top_synth,$(CHECKS_DIR)/reset_x/top_synth.f,igb_reset_x_top_tb,igb_top,\
	  --timescale 1ns/1ps -nospecify)

# The routed top, with its clock tree, scan, port and repair buffers, and
# the routed partition in each copy.
reset-x-top-final:
	$(call checks_inputs,$(RESET_X_TOP_FINAL_V) $(RESET_X_FINAL_V) $(CHECKS_MACROS))
	$(call checks_cell_models,$(RESET_X_TOP_FINAL_V) $(RESET_X_FINAL_V),$(CHECKS_DIR)/reset_x/top_final_cells.v)
	$(call checks_file_list,$(CHECKS_DIR)/reset_x/top_final.f,$(CHECKS_DIR)/reset_x/top_final_cells.v \
	  $(CHECKS_MACROS) $(RESET_X_TOP_FINAL_V) $(RESET_X_FINAL_V) tests/reset_x/igb_reset_x_top_tb.sv)
	$(call reset_x_runs,top_final,$(CHECKS_DIR)/reset_x/top_final.f,igb_reset_x_top_tb,igb_top,\
	  --timescale 1ns/1ps -nospecify)

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

.PHONY: scan-shift-port scan-shift-port-stitch scan-shift-port-final scan-shift-top

SCAN_STITCH_V      ?= build/igb_port/stitch/igb_port.v
SCAN_STITCH_CHAINS ?= build/igb_port/stitch/chains.rpt
SCAN_FINAL_V       ?= build/igb_port/final/igb_port.v
SCAN_FINAL_CHAINS  ?= build/igb_port/final/chains.rpt

# The chains are traced in the netlist and held to the stitch stage's
# report. The bench is written even when tracing fails, so that every
# chain still gets its simulation. Arguments: name, netlist, report,
# macros, generator options.
define scan_shift_run
	$(call checks_inputs,$(2) $(3) $(4))
	$(call checks_cell_models,$(2) $(filter %.v,$(4)),$(CHECKS_DIR)/scan_shift/$(1)_cells.v)
	@begin=$$(date +%s); status=0; \
	$(CHECKS_PYTHON) tests/scan_shift/scan_shift_bench.py --netlist $(2) $(filter %.v,$(4)) --report $(3) $(5) \
	  $(call scan_force,--force-x-si,$(SCAN_FORCE_X_SI)) \
	  -o $(CHECKS_DIR)/scan_shift/$(1)_tb.sv > $(CHECKS_DIR)/scan_shift/$(1).trace.log 2>&1 || status=1; \
	grep -vE 'traced,' $(CHECKS_DIR)/scan_shift/$(1).trace.log; \
	test -f $(CHECKS_DIR)/scan_shift/$(1)_tb.sv || exit 1; \
	printf '%s\n' $(CHECKS_DIR)/scan_shift/$(1)_cells.v $(4) $(2) $(CHECKS_DIR)/scan_shift/$(1)_tb.sv \
	  > $(CHECKS_DIR)/scan_shift/$(1).f; \
	log=$(CHECKS_DIR)/scan_shift/$(1).log; \
	timeout $(CHECKS_TIMEOUT) $(SIM) sim -f $(CHECKS_DIR)/scan_shift/$(1).f --top igb_scan_shift_tb \
	  --timescale 1ns/1ps -nospecify > $$log 2>&1; \
	simulation=$$?; \
	grep -E '^scan-shift: (chain .* FAIL|X forced)|^SCAN-SHIFT' $$log; \
	if [ $$simulation -ne 0 ] || ! grep -q '^SCAN-SHIFT PASS' $$log || grep -qE '^(ERROR|Error)|%Error' $$log; then \
	  echo "FAIL scan-shift $(1): simulation exit $$simulation, $$(grep -m1 -E '^(ERROR|Error)|%Error' $$log || tail -n 1 $$log)"; \
	  status=1; \
	fi; \
	if [ $$status -eq 0 ]; then echo "PASS scan-shift $(1), $$(( $$(date +%s) - begin )) s"; \
	else echo "FAIL scan-shift $(1)"; fi; \
	exit $$status
endef

scan-shift-port:
	@failed=0; \
	for part in scan-shift-port-stitch scan-shift-port-final; do \
	  $(MAKE) --no-print-directory $$part || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

scan-shift-port-stitch scan-shift-port-final scan-shift-top: $(KIT_LIB_STAMP) $(CHECKS_SLVT_STAMP)

# In shift mode the partition's two clock ports carry the scan clock.
SCAN_PORT_OPTIONS := --top igb_port --clock core_clk rx_clk --hold scan_en=1 core_rst_n=1 rx_rst_n=1

# The synchronizer first stages of the final netlists shift with X forced
# on D. A pass proves that shift never captures D there, which the shift
# mode's hold exception on those pins rests on. The top has no data
# synchronizer of its own. SCAN_FORCE_X_SI forces SI instead, to see a
# chain fail.
SCAN_FORCE_X_PORT ?= u_sync_*.stage1*
SCAN_FORCE_X      ?= $(addprefix u_port*/,$(SCAN_FORCE_X_PORT))
SCAN_FORCE_X_SI   ?=

# Flops that must lie on no chain, such as the spare flops of release 1.3
SCAN_OFF_CHAIN    ?=

# Generator option with one quoted pattern each. Arguments: option, patterns.
scan_force = $(if $(2),$(1) $(patsubst %,'%',$(2)))

scan-shift-port-stitch:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(call scan_shift_run,port_stitch,$(SCAN_STITCH_V),$(SCAN_STITCH_CHAINS),\
	  tb/macros/fakeregfile_64x64.sv,$(SCAN_PORT_OPTIONS))

scan-shift-port-final:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(call scan_shift_run,port_final,$(SCAN_FINAL_V),$(SCAN_FINAL_CHAINS),\
	  tb/macros/fakeregfile_64x64.sv,$(SCAN_PORT_OPTIONS) $(call scan_force,--force-x,$(SCAN_FORCE_X_PORT)) \
	  $(call scan_force,--off-chain,$(SCAN_OFF_CHAIN)))

# Every chain of the top's final netlist, with the partition's final
# netlist in place of each partition, so that chains 0 to 63 run through
# the top's wiring.
SCAN_TOP_V      ?= build/igb_top/final/igb_top.v
SCAN_TOP_CHAINS ?= build/igb_top/stitch/chains.rpt

scan-shift-top:
	@mkdir -p $(CHECKS_DIR)/scan_shift
	$(call scan_shift_run,top,$(SCAN_TOP_V),$(SCAN_TOP_CHAINS),\
	  $(CHECKS_MACROS) $(SCAN_FINAL_V),--top igb_top --clock scan_clk \
	  --hold scan_mode=1 scan_en=1 core_rst_n=1 rx_rst_n_0=1 rx_rst_n_1=1 rx_rst_n_2=1 rx_rst_n_3=1 \
	  $(call scan_force,--force-x,$(SCAN_FORCE_X)) $(call scan_force,--off-chain,$(SCAN_OFF_CHAIN)))

# ----------------------------------------------------------------------------
# Survivor proof
# ----------------------------------------------------------------------------

# The rx FIFO as written (the golden, as synthesis's reference) against a
# synthesized copy with the test pin of macro 3's write gate tied high,
# which must be equivalent, and one with the test pin of sideband entry 5's
# gate tied high, which must not be (tests/survivor_proof/README.rst). Only
# the awaited verdict with the awaited exit passes; no answer fails.
.PHONY: survivor-proof

SURVIVOR_DIR     = $(EQUIV_ROOT)/checks/survivor_proof
SURVIVOR_SOURCES := rtl/common/igb_clock_gate.sv rtl/common/igb_ram_rf64.sv \
                    tb/macros/fakeregfile_64x64.sv rtl/port/igb_port_fifo.sv
SURVIVOR_LIBS     = $(foreach group,INVBUF SIMPLE AO OA SEQ,\
                      $(realpath $(wildcard $(KIT_LIB)/asap7sc7p5t_$(group)_RVT_SS_nldm_2*.lib)))

survivor-proof: $(KIT_LIB_STAMP)
	$(call checks_inputs,$(SURVIVOR_SOURCES) tests/survivor_proof/mutate.py tools/equiv/survivor_job.tcl)
	@test $(words $(SURVIVOR_LIBS)) -eq 5 || { echo "FAIL survivor-proof: $(words $(SURVIVOR_LIBS)) of 5 libraries found"; exit 1; }
	@rm -rf $(SURVIVOR_DIR) && mkdir -p $(SURVIVOR_DIR)/in
	@$(CHECKS_PYTHON) tests/survivor_proof/mutate.py --out $(SURVIVOR_DIR)/in $(SURVIVOR_SOURCES) \
	  > $(SURVIVOR_DIR)/mutate.log 2>&1 || { cat $(SURVIVOR_DIR)/mutate.log; echo "FAIL survivor-proof: sources"; exit 1; }
	@$(SYNTH) ref --top igb_port_fifo $(addprefix --lib ,$(SURVIVOR_LIBS)) \
	  --findings $(SURVIVOR_DIR)/in/golden.findings -o $(SURVIVOR_DIR)/in/golden.v \
	  $(SURVIVOR_DIR)/in/golden.sv > $(SURVIVOR_DIR)/ref.log 2>&1 \
	  || { tail -20 $(SURVIVOR_DIR)/ref.log; echo "FAIL survivor-proof: reference"; exit 1; }
	@failed=0; \
	for case in survivor:0:EQUIVALENT bad:1:NOT-EQUIVALENT; do \
	  name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; verdict=$${rest#*:}; \
	  if ! $(SYNTH) --top igb_port_fifo $(addprefix --lib ,$(SURVIVOR_LIBS)) --threads 4 --same-polarity \
	      -o $(SURVIVOR_DIR)/in/$$name.v $(SURVIVOR_DIR)/in/$$name.sv > $(SURVIVOR_DIR)/$$name.synth.log 2>&1; then \
	    echo "FAIL survivor-proof $$name: synthesis, $$(tail -n 1 $(SURVIVOR_DIR)/$$name.synth.log)"; \
	    failed=$$((failed + 1)); continue; \
	  fi; \
	  tclsh tools/equiv/survivor_job.tcl $$name $(SURVIVOR_LIBS) > $(SURVIVOR_DIR)/$$name.yaml; \
	  begin=$$(date +%s); \
	  (cd $(SURVIVOR_DIR) && $(EQUIV) --config $$name.yaml > $$name.log 2>&1); status=$$?; \
	  seconds=$$(( $$(date +%s) - begin )); \
	  line=$$(grep -o 'Verdict: .*' $(SURVIVOR_DIR)/$$name.log | tail -n 1); \
	  if [ $$status -eq $$want ] && echo "$$line" | grep -q "^Verdict: $$verdict (exit $$want)"; then \
	    echo "PASS survivor-proof $$name: $$verdict as awaited, $$seconds s"; \
	  else \
	    echo "FAIL survivor-proof $$name: exit $$status, awaited $$want ($$verdict): $${line:-no verdict line}"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0
