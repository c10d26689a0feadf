# ============================================================================
# sim.mk
# Simulator commands for the testbench runs
# ============================================================================

VERILATOR     ?= verilator
POPPY         ?= poppy
POPPY_FLAGS   ?=
SIM_JOBS      ?= 3
SIM_DIR       ?= build/tb
SIM_PARAMS    ?=
SIM_TIMESCALE ?= 1ns/1ps

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Packages are read first. The cell models stand in for the kit's cells in
# these runs only, because the sign-off command brings its own.
SIM_RTL_ALL := $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/port/*.sv)) \
               $(sort $(wildcard rtl/top/*.sv))
SIM_RTL     := $(filter %_pkg.sv,$(SIM_RTL_ALL)) $(filter-out %_pkg.sv,$(SIM_RTL_ALL))
SIM_MACROS  := $(sort $(wildcard tb/macros/*.sv))
SIM_CELLS   := $(sort $(wildcard tb/cells/*.sv))
SIM_BENCH   := tb/igb_ref_model.sv tb/igb_tb.sv
SIM_SOURCES := $(SIM_CELLS) $(SIM_MACROS) $(SIM_RTL) $(SIM_BENCH)

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

SIM_TESTS  := workload overload_min single_port_64 errors trim config credit order \
              reset_core reset_rx reset_min collide
SIM_PERIOD := 0.8889
SIM_SEED   ?= 1

# random start states of the design, and the runs that use them
SIM_RANDOM_TESTS := reset_min reset_core
SIM_RANDOM_SEEDS := 11 12 13

# Clock sets of the bench (+clocks=NAME) and the runs repeated in each. All
# hold the rx clocks within 0.5% of 1.28 ns. In fifo_fill the workload fills
# the rx FIFO of port 1 and cuts a frame.
SIM_CLOCK_SETS  := fifo_fill lockstep rx_fast rx_slow
SIM_CLOCK_TESTS := workload overload_min collide reset_core reset_rx reset_min

# Runs with plusargs of their own, as test:plusarg,plusarg. With 16 frames
# dropped while core_clk is stopped, RX_DROPS wrapped when the drop count
# crossed in 4 bits; it failed so until the count crossed whole.
SIM_ARG_RUNS := late_core_clock:+late_frames=16

SIM_BINARY := $(SIM_DIR)/verilator/Vigb_tb
SIM_LOGS   := $(SIM_DIR)/logs

# A run passes when its last line is BENCH PASS and nothing failed. The
# simulator's own closing report, whose lines start with a dash, is skipped.
define sim_verdict
if grep -v '^- ' $(1) | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -qE 'BENCH FAIL|%Error|^ERROR|^Error' $(1); then \
  echo "PASS $(2)"; else echo "FAIL $(2): $$(grep -m1 -E 'BENCH FAIL|%Error|^ERROR|^Error' $(1) || tail -n 1 $(1))"; false; fi
endef

.PHONY: sim sim-verilator sim-poppy sim-random sim-clocks sim-args sim-files sim-build

sim-files: $(SIM_DIR)/files.f

$(SIM_DIR)/files.f: FORCE
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(SIM_SOURCES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

FORCE:

$(SIM_BINARY): $(SIM_DIR)/files.f $(SIM_SOURCES)
	@mkdir -p $(SIM_DIR)/verilator
	$(VERILATOR) --binary --timing -j $(SIM_JOBS) --top-module igb_tb --timescale $(SIM_TIMESCALE) \
	  --x-initial unique --x-assign unique $(SIM_PARAMS) \
	  -Wno-fatal -Wno-lint -Wno-style --Mdir $(SIM_DIR)/verilator -o Vigb_tb \
	  -f $(SIM_DIR)/files.f > $(SIM_DIR)/verilator.build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/verilator.build.log; false; }

sim-build: $(SIM_BINARY)

# Every run goes on after a failure, and the count decides the exit.
sim-verilator: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	: > $(SIM_LOGS)/verilator.times; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_LOGS)/$$test.verilator.log; \
	  start=$$(date +%s.%N); \
	  timeout 300 $(SIM_BINARY) +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  awk -v name=$$test -v start=$$start -v end=$$(date +%s.%N) \
	    'BEGIN { printf "%-16s %6.2f s\n", name, end - start }' >> $(SIM_LOGS)/verilator.times; \
	  ( $(call sim_verdict,$$log,verilator $$test) ) || failed=$$((failed + 1)); \
	done; \
	cat $(SIM_LOGS)/verilator.times; \
	echo "verilator: $$failed of $(words $(SIM_TESTS)) runs failed"; \
	test $$failed -eq 0

sim-poppy: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	for test in $(SIM_TESTS); do \
	  log=$(SIM_LOGS)/$$test.poppy.log; \
	  timeout 1500 $(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed $(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  ( $(call sim_verdict,$$log,poppy $$test) ) || failed=$$((failed + 1)); \
	done; \
	echo "poppy: $$failed of $(words $(SIM_TESTS)) runs failed"; \
	test $$failed -eq 0

sim:
	@status=0; \
	$(MAKE) --no-print-directory sim-verilator || status=1; \
	$(MAKE) --no-print-directory sim-poppy || status=1; \
	exit $$status

# The design starts from random register and memory contents in two-state
# runs, and from unknowns in the four-state run beside them.
sim-random: $(SIM_DIR)/files.f
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	for test in $(SIM_RANDOM_TESTS); do \
	  log=$(SIM_LOGS)/$$test.four_state.log; \
	  timeout 1500 $(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed 1 \
	    +test=$$test +seed=1 +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  ( $(call sim_verdict,$$log,poppy four-state $$test) ) || failed=$$((failed + 1)); \
	  for seed in $(SIM_RANDOM_SEEDS); do \
	    log=$(SIM_LOGS)/$$test.random_$$seed.log; \
	    timeout 1500 $(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed $$seed \
	      --two-state=random:$$seed --two-state-module igb_top \
	      +test=$$test +seed=$$seed +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    ( $(call sim_verdict,$$log,poppy random start $$seed $$test) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "random starts: $$failed runs failed"; \
	test $$failed -eq 0

# The runs of each clock set, in both simulators
sim-clocks: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	for clocks in $(SIM_CLOCK_SETS); do \
	  for test in $(SIM_CLOCK_TESTS); do \
	    log=$(SIM_LOGS)/$$test.$$clocks.verilator.log; \
	    timeout 300 $(SIM_BINARY) +test=$$test +seed=$(SIM_SEED) +clocks=$$clocks > $$log 2>&1; \
	    ( $(call sim_verdict,$$log,verilator $$test $$clocks) ) || failed=$$((failed + 1)); \
	    log=$(SIM_LOGS)/$$test.$$clocks.poppy.log; \
	    timeout 1500 $(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed $(SIM_SEED) \
	      +test=$$test +seed=$(SIM_SEED) +clocks=$$clocks > $$log 2>&1; \
	    ( $(call sim_verdict,$$log,poppy $$test $$clocks) ) || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "clock sets: $$failed of $$(( $(words $(SIM_CLOCK_SETS)) * $(words $(SIM_CLOCK_TESTS)) * 2 )) runs failed"; \
	test $$failed -eq 0

# The runs with plusargs of their own, in both simulators
sim-args: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@failed=0; \
	for run in $(SIM_ARG_RUNS); do \
	  test=$${run%%:*}; \
	  args=$$(echo $${run#*:} | tr ',' ' '); \
	  name=args.$$(echo $$run | tr ':,=+' '.._.' | tr -s '.'); \
	  log=$(SIM_LOGS)/$$name.verilator.log; \
	  timeout 300 $(SIM_BINARY) +test=$$test +seed=$(SIM_SEED) $$args > $$log 2>&1; \
	  ( $(call sim_verdict,$$log,verilator $$test $$args) ) || failed=$$((failed + 1)); \
	  log=$(SIM_LOGS)/$$name.poppy.log; \
	  timeout 1500 $(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed $(SIM_SEED) \
	    +test=$$test +seed=$(SIM_SEED) $$args > $$log 2>&1; \
	  ( $(call sim_verdict,$$log,poppy $$test $$args) ) || failed=$$((failed + 1)); \
	done; \
	echo "runs with plusargs: $$failed of $$(( $(words $(SIM_ARG_RUNS)) * 2 )) runs failed"; \
	test $$failed -eq 0

# One run in each simulator
sim-%: $(SIM_BINARY)
	@mkdir -p $(SIM_LOGS)
	@status=0; \
	log=$(SIM_LOGS)/$*.verilator.log; \
	$(SIM_BINARY) +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	( $(call sim_verdict,$$log,verilator $*) ) || status=1; \
	log=$(SIM_LOGS)/$*.poppy.log; \
	$(POPPY) sim $(POPPY_FLAGS) -f $(SIM_DIR)/files.f --top igb_tb --seed $(SIM_SEED) \
	  +test=$* +seed=$(SIM_SEED) +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	( $(call sim_verdict,$$log,poppy $*) ) || status=1; \
	exit $$status

# Every run with the service tag runs of release 1.2, on the patched bench.
# ECO_SIM_RTL names the RTL copy, the patched one unless set.
ECO_SIM_DIR   ?= build/eco_tb/sim
ECO_SIM_RTL   ?= build/eco/src/rtl
ECO_SIM_TESTS := $(SIM_TESTS) stag_class stag_config stag_edge

.PHONY: sim-eco

sim-eco: eco-sources
	@$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(ECO_SIM_DIR) SIM_TESTS="$(ECO_SIM_TESTS)" \
	  SIM_RTL_ALL="$(patsubst rtl/%,$(ECO_SIM_RTL)/%,$(SIM_RTL_ALL))" \
	  SIM_BENCH="build/eco/src/tb/igb_ref_model.sv build/eco/src/tb/igb_tb.sv"

# Release 1.4's RTL and bench, under build/fix/src: every run in both
# simulators, the clock sets with line_rate among their runs, and the runs
# with plusargs of their own. In the clock sets line_rate holds every rx
# clock at 1.28 ns.
FIX_SIM_DIR   ?= build/fix_tb/sim
FIX_SIM_TESTS := $(ECO_SIM_TESTS) line_rate config_pool
FIX_SIM_ARGS   = SIM_DIR=$(FIX_SIM_DIR) SIM_RTL_ALL="$(patsubst rtl/%,build/fix/src/rtl/%,$(SIM_RTL_ALL))" \
  SIM_BENCH="build/fix/src/tb/igb_ref_model.sv build/fix/src/tb/igb_tb.sv"

.PHONY: sim-fix sim-fix-four-state sim-fix-clocks sim-fix-random sim-fix-args

sim-fix: fix-sources
	@$(MAKE) --no-print-directory sim-verilator $(FIX_SIM_ARGS) SIM_TESTS="$(FIX_SIM_TESTS)"

sim-fix-four-state: fix-sources
	@$(MAKE) --no-print-directory sim-poppy $(FIX_SIM_ARGS) SIM_TESTS="$(FIX_SIM_TESTS)"

sim-fix-clocks: fix-sources
	@$(MAKE) --no-print-directory sim-clocks $(FIX_SIM_ARGS) SIM_CLOCK_TESTS="$(SIM_CLOCK_TESTS) line_rate"

sim-fix-random: fix-sources
	@$(MAKE) --no-print-directory sim-random $(FIX_SIM_ARGS)

sim-fix-args: fix-sources
	@$(MAKE) --no-print-directory sim-args $(FIX_SIM_ARGS)

# ----------------------------------------------------------------------------
# line_rate over random clock combinations
# ----------------------------------------------------------------------------

# On release 1.4's bench. LINE_RATE_ARGS goes to every run, for example
# LINE_RATE_ARGS="+line_bytes=600 +line_threshold=511".
LINE_RATE_COUNT  ?= 40
LINE_RATE_SEED   ?= 1
LINE_RATE_JOBS   ?= 4
LINE_RATE_ARGS   ?=
LINE_RATE_BINARY ?= $(FIX_SIM_DIR)/verilator/Vigb_tb
LINE_RATE_PYTHON ?= python3

.PHONY: line-rate-sweep

line-rate-sweep: fix-sources
	@$(MAKE) --no-print-directory sim-build $(FIX_SIM_ARGS)
	$(LINE_RATE_PYTHON) tests/line_rate_sweep/sweep.py --binary $(LINE_RATE_BINARY) \
	  --count $(LINE_RATE_COUNT) --seed $(LINE_RATE_SEED) --jobs $(LINE_RATE_JOBS) $(LINE_RATE_ARGS)

# ----------------------------------------------------------------------------
# Line rate cases over fixed clock combinations
# ----------------------------------------------------------------------------

# Each case is banks:run:list:plusarg, run over the combinations of its list
# in tests/line_rate_sweep/combinations.txt. The bench is built once for each
# bank count, in a folder of its own, from the bench copy named by
# LINE_CASES_TB and a copy of the RTL of LINE_CASES_RTL whose top takes that
# count as its default, since the bench overrides no parameter of the top.
LINE_CASES_RTL    ?= build/relayout/src/rtl
LINE_CASES_TB     ?= build/relayout/src/tb
LINE_CASES_DIR    ?= build/line_cases
LINE_CASES_NAME   ?= sim-line-cases
LINE_CASES_PYTHON ?= python3
LINE_CASES_LIST   := tests/line_rate_sweep/combinations.txt
LINE_CASES_JOBS   := 4
LINE_CASES        := 20:line_rate:a:+line_idle=0 20:line_rate:a:+line_idle=3 \
                     16:line_rate_short:b: 16:line_rate_short_full:b:
LINE_CASES_BANKS  := $(sort $(foreach case,$(LINE_CASES),$(word 1,$(subst :, ,$(case)))))

LINE_CASES_RTL_FILES = $(strip $(foreach folder,common port top,$(sort $(wildcard $(LINE_CASES_RTL)/$(folder)/*.sv))))
line_cases_copy_files = $(subst $(LINE_CASES_RTL)/,$(LINE_CASES_DIR)/banks_$(1)/rtl/,$(LINE_CASES_RTL_FILES))

.PHONY: sim-line-cases sim-line-cases-build

sim-line-cases-build:
	@test -n "$(LINE_CASES_RTL_FILES)" || { echo "FAIL $(LINE_CASES_NAME): no RTL in $(LINE_CASES_RTL)"; exit 1; }
	@test -f $(LINE_CASES_TB)/igb_tb.sv || { echo "FAIL $(LINE_CASES_NAME): no bench in $(LINE_CASES_TB)"; exit 1; }
	@for banks in $(LINE_CASES_BANKS); do \
	  copy=$(LINE_CASES_DIR)/banks_$$banks/rtl; \
	  mkdir -p $$copy; \
	  for folder in common port top; do \
	    mkdir -p $$copy/$$folder; \
	    for file in $(LINE_CASES_RTL)/$$folder/*.sv; do \
	      test $$file = $(LINE_CASES_RTL)/top/igb_top.sv && continue; \
	      cmp -s $$file $$copy/$$folder/$$(basename $$file) || cp $$file $$copy/$$folder/; \
	    done; \
	  done; \
	  sed 's/^\(  parameter int PAYLOAD_BANKS = \)[0-9]*$$/\1'$$banks'/' $(LINE_CASES_RTL)/top/igb_top.sv > $$copy/top/igb_top.sv.new; \
	  test "$$(grep -c "^  parameter int PAYLOAD_BANKS = $$banks$$" $$copy/top/igb_top.sv.new)" = 1 \
	    || { echo "FAIL $(LINE_CASES_NAME): no PAYLOAD_BANKS default in $(LINE_CASES_RTL)/top/igb_top.sv"; exit 1; }; \
	  cmp -s $$copy/top/igb_top.sv.new $$copy/top/igb_top.sv && rm $$copy/top/igb_top.sv.new \
	    || mv $$copy/top/igb_top.sv.new $$copy/top/igb_top.sv; \
	  $(MAKE) --no-print-directory sim-build SIM_DIR=$(LINE_CASES_DIR)/banks_$$banks \
	    SIM_PARAMS=-GPAYLOAD_BANKS=$$banks SIM_RTL_ALL="$(call line_cases_copy_files,$$banks)" \
	    SIM_BENCH="$(LINE_CASES_TB)/igb_ref_model.sv $(LINE_CASES_TB)/igb_tb.sv" || exit 1; \
	done

# Every case runs, and the count of failed cases decides the exit.
sim-line-cases: sim-line-cases-build
	@failed=0; \
	for case in $(LINE_CASES); do \
	  banks=$$(echo $$case | cut -d: -f1); \
	  run=$$(echo $$case | cut -d: -f2); \
	  list=$$(echo $$case | cut -d: -f3); \
	  plusarg=$$(echo $$case | cut -d: -f4); \
	  name=$$(echo $$case | tr ':=+' '._.' | sed 's/\.*$$//; s/\.\.*/./g'); \
	  echo "case $$name: $$run at $$banks banks, list $$list $$plusarg"; \
	  $(LINE_CASES_PYTHON) tests/line_rate_sweep/sweep.py --binary $(LINE_CASES_DIR)/banks_$$banks/verilator/Vigb_tb \
	    --banks $$banks --test $$run --combinations $(LINE_CASES_LIST) --case $$list --jobs $(LINE_CASES_JOBS) \
	    --out $(LINE_CASES_DIR)/logs/$$name $$plusarg || failed=$$((failed + 1)); \
	done; \
	echo "line rate cases: $$failed of $(words $(LINE_CASES)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Line rate cases with drifting rx clocks
# ----------------------------------------------------------------------------

# The bench copy of LINE_DRIFT_TB runs its clocks at 1 fs and takes them as
# given, so that rx clocks a few ppm apart drift against each other over a
# run. drift_bench.py makes the copy and stops when a line that it edits is
# not found as often as expected. Each bank count is then built as for the
# line rate cases, from LINE_DRIFT_RTL, with 1 fs as the default precision.
# Cases are banks:run:list:plusarg, over their list in
# tests/line_rate_sweep/drift.txt, and sweeps are banks:run:plusarg, over
# LINE_DRIFT_COUNT random combinations.
LINE_DRIFT_RTL    ?= $(LINE_CASES_RTL)
LINE_DRIFT_TB     ?= $(LINE_CASES_TB)
LINE_DRIFT_DIR    ?= build/line_drift
LINE_DRIFT_PYTHON ?= python3
LINE_DRIFT_LIST   := tests/line_rate_sweep/drift.txt
LINE_DRIFT_COUNT  ?= 40
LINE_DRIFT_SEED   ?= 1
LINE_DRIFT_JOBS   := 4
LINE_DRIFT_CASES  := 20:line_rate:a:+line_idle=0 20:line_rate:a_rise:+line_idle=0 16:line_rate_short:b: \
                     16:line_rate_short:b_rise: 16:line_rate_short_full:b: 16:line_rate_short_full:b_rise:
LINE_DRIFT_SWEEPS := 20:line_rate:+line_idle=0 16:line_rate: 16:line_rate_short: 16:line_rate_short_full:
LINE_DRIFT_RUNS    = $(LINE_DRIFT_CASES) $(LINE_DRIFT_SWEEPS)
LINE_DRIFT_BANKS   = $(sort $(foreach run,$(LINE_DRIFT_RUNS),$(word 1,$(subst :, ,$(run)))))

.PHONY: sim-line-drift sim-line-drift-build

sim-line-drift-build:
	@test -n "$(strip $(LINE_DRIFT_RUNS))" || { echo "FAIL sim-line-drift: no case or sweep to run"; exit 1; }
	@$(LINE_DRIFT_PYTHON) tests/line_rate_sweep/drift_bench.py --source $(LINE_DRIFT_TB) --out $(LINE_DRIFT_DIR)/tb
	@$(MAKE) --no-print-directory sim-line-cases-build LINE_CASES_NAME=sim-line-drift \
	  LINE_CASES_RTL=$(LINE_DRIFT_RTL) LINE_CASES_TB=$(LINE_DRIFT_DIR)/tb LINE_CASES_DIR=$(LINE_DRIFT_DIR) \
	  LINE_CASES_BANKS="$(LINE_DRIFT_BANKS)" SIM_TIMESCALE=1ns/1fs

# Every case and sweep runs, and the count of failed ones decides the exit.
sim-line-drift: sim-line-drift-build
	@failed=0; \
	for case in $(LINE_DRIFT_CASES); do \
	  banks=$$(echo $$case | cut -d: -f1); \
	  run=$$(echo $$case | cut -d: -f2); \
	  list=$$(echo $$case | cut -d: -f3); \
	  plusarg=$$(echo $$case | cut -d: -f4); \
	  name=$$(echo $$case | tr ':=+' '._.' | sed 's/\.*$$//; s/\.\.*/./g'); \
	  echo "case $$name: $$run at $$banks banks, list $$list $$plusarg"; \
	  $(LINE_DRIFT_PYTHON) tests/line_rate_sweep/sweep.py --fine --binary $(LINE_DRIFT_DIR)/banks_$$banks/verilator/Vigb_tb \
	    --banks $$banks --test $$run --combinations $(LINE_DRIFT_LIST) --case $$list --jobs $(LINE_DRIFT_JOBS) \
	    --out $(LINE_DRIFT_DIR)/logs/case.$$name $$plusarg || failed=$$((failed + 1)); \
	done; \
	for sweep in $(LINE_DRIFT_SWEEPS); do \
	  banks=$$(echo $$sweep | cut -d: -f1); \
	  run=$$(echo $$sweep | cut -d: -f2); \
	  plusarg=$$(echo $$sweep | cut -d: -f3); \
	  name=$$(echo $$sweep | tr ':=+' '._.' | sed 's/\.*$$//; s/\.\.*/./g'); \
	  echo "sweep $$name: $$run at $$banks banks, $(LINE_DRIFT_COUNT) combinations of seed $(LINE_DRIFT_SEED) $$plusarg"; \
	  $(LINE_DRIFT_PYTHON) tests/line_rate_sweep/sweep.py --fine --binary $(LINE_DRIFT_DIR)/banks_$$banks/verilator/Vigb_tb \
	    --banks $$banks --test $$run --count $(LINE_DRIFT_COUNT) --seed $(LINE_DRIFT_SEED) --jobs $(LINE_DRIFT_JOBS) \
	    --out $(LINE_DRIFT_DIR)/logs/sweep.$$name $$plusarg || failed=$$((failed + 1)); \
	done; \
	echo "line drift cases and sweeps: $$failed of $(words $(LINE_DRIFT_RUNS)) failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Lockstep comparison of the clock gates against release 1.0
# ----------------------------------------------------------------------------

# Release 1.0 is taken from git into the build folder at every call, and
# its modules and macro models are renamed, so that both copies elaborate
# in one run. GATING_NEW_RTL names the RTL under test.
GATING_DIR      := build/gating_compare
GATING_RELEASE  ?= 1a5f860

# Release 1.4 changes the body FIFOs' start pairs and the pool's write of
# 0, in units that releases 1.1 to 1.3 left as release 1.0 had them. With
# GATING_TAKEN set, the release copy takes those units from GATING_NEW_RTL,
# once they are shown equal in releases 1.0 and 1.3, so that both copies
# place cells alike.
GATING_TAKEN    ?=
GATING_SAME_IN  := fb044c2
GATING_NEW_RTL  ?= rtl
GATING_SEEDS    ?= 1 2 3
GATING_CYCLES   ?= 20000
GATING_TIMEOUT  ?= 600
GATING_PYTHON   ?= python3
GATING_BENCH    := tests/gating_compare/igb_gating_pkg.sv tests/gating_compare/igb_gating_monitors.sv \
                   tests/gating_compare/igb_gating_compare_tb.sv

.PHONY: gating-compare

gating-compare:
	@rm -rf $(GATING_DIR)/release $(GATING_DIR)/r10 $(GATING_DIR)/logs
	@mkdir -p $(GATING_DIR)/release $(GATING_DIR)/logs
	git archive $(GATING_RELEASE) rtl | tar -x -C $(GATING_DIR)/release
	@for file in $(GATING_TAKEN); do \
	  git show $(GATING_SAME_IN):rtl/$$file | cmp -s - $(GATING_DIR)/release/rtl/$$file \
	    || { echo "FAIL gating-compare: rtl/$$file differs between $(GATING_RELEASE) and $(GATING_SAME_IN)"; exit 1; }; \
	  cp $(GATING_NEW_RTL)/$$file $(GATING_DIR)/release/rtl/$$file; \
	done
	$(GATING_PYTHON) tests/gating_compare/rename_modules.py --prefix r10_ --out $(GATING_DIR)/r10 \
	  $(GATING_DIR)/release/rtl/*/*.sv $(SIM_MACROS)
	@for file in $(GATING_NEW_RTL)/common/*.sv $(GATING_NEW_RTL)/port/*.sv $(GATING_NEW_RTL)/top/*.sv; do \
	  test -f $$file || { echo "FAIL gating-compare: no RTL in $(GATING_NEW_RTL)"; exit 1; }; \
	done
	@printf '%s\n' tests/gating_compare/igb_gating_pkg.sv $(SIM_CELLS) $(SIM_MACROS) \
	  $(GATING_DIR)/r10/*.sv $(GATING_NEW_RTL)/common/*.sv $(GATING_NEW_RTL)/port/*.sv \
	  $(GATING_NEW_RTL)/top/*.sv $(filter-out %_pkg.sv,$(GATING_BENCH)) > $(GATING_DIR)/files.f
	@failed=0; \
	for seed in $(GATING_SEEDS); do \
	  log=$(GATING_DIR)/logs/seed_$$seed.log; \
	  timeout $(GATING_TIMEOUT) $(POPPY) sim $(POPPY_FLAGS) -f $(GATING_DIR)/files.f \
	    --top igb_gating_compare_tb --seed $$seed +seed=$$seed +cycles=$(GATING_CYCLES) > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "GATING PASS seed $$seed" $$log && ! grep -qE 'GATING FAIL|^ERROR|^Error|%Error' $$log; then \
	    echo "PASS gating-compare seed $$seed: $$(grep -m1 '^compared:' $$log)"; \
	  else \
	    failed=$$((failed + 1)); \
	    if [ $$status -eq 124 ]; then echo "FAIL gating-compare seed $$seed: no end after $(GATING_TIMEOUT) s"; \
	    else echo "FAIL gating-compare seed $$seed (exit $$status): $$(grep -m1 -A2 'GATING FAIL' $$log || tail -n 3 $$log)"; fi; \
	  fi; \
	  sed -n '/^ *port /,/^descriptor /p' $$log; \
	done; \
	echo "gating-compare: $$failed of $(words $(GATING_SEEDS)) seeds failed"; \
	test $$failed -eq 0
