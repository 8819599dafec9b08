# =============================================================================
# sim.mk : Poppy command lines of the random-start and gate-level checks
# =============================================================================
SIMULATOR_VERSION := poppy 2026-12-14

# The netlist runs from X with the kit's cell models, without delays.
GATE_SIM := poppy sim -nospecify --threads 6

# $(call gate_sim,TOP,NETLIST,LOG,INCLUDES)
define gate_sim
	$(GATE_SIM) --top $(1) $(addprefix -I ,$(4)) $(GATE_CELLS) $(GATE_MODELS) $(2) \
	  tests/gate/$(1).sv > $(3) 2>&1 || { grep -v warning $(3) | tail -20; exit 1; }
	grep -E "passed, [0-9]+ failed" $(3)
endef

# The same on a bad case, which must end in a failed check: exit 1 and a
# failure count, not a crash.
define gate_sim_rejects
	$(GATE_SIM) --top $(1) $(addprefix -I ,$(4)) $(GATE_CELLS) $(GATE_MODELS) $(2) \
	  tests/gate/$(1).sv > $(3) 2>&1; test $$? -eq 1
	grep -E "^[0-9]+ passed, [1-9][0-9]* failed" $(3)
endef

# -----------------------------------------------------------------------------
# Top-level bench from random start states
# -----------------------------------------------------------------------------
# Every run of the bench, once for each seed, with the registers and memories
# of the design drawn at random and every assertion on. poppy exits 1 on $error
# or a failed assertion, so a run passes on exit 0 with BENCH PASS as its last
# line.
RANDOM_DIR     := $(BUILD)/bench-random
RANDOM_SEEDS   ?= 1 2 3
RANDOM_JOBS    ?= 4
RANDOM_RUNS     = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"])')
RANDOM_SOURCES  = $(RTL) tb/sru_tb_pkg.sv tb/sru_tb.sv tb/models/fakeram_256x64.sv \
                  tb/models/fakeram_256x128.sv tb/models/icg_cell.sv
RANDOM_SIM      = poppy sim --threads 1 --build-threads 1 --cache $(RANDOM_DIR)/cache -Irtl \
                  --timescale 1ns/1ps --top $(BENCH_TOP) --two-state-module $(TOP)

.PHONY: bench-random

bench-random: $(RANDOM_SOURCES) design.json
	mkdir -p $(RANDOM_DIR)
	rm -f $(RANDOM_DIR)/*.log $(RANDOM_DIR)/summary.txt
	for seed in $(RANDOM_SEEDS); do for run in $(RANDOM_RUNS); do echo $$seed $$run; done; done \
	  | xargs -P $(RANDOM_JOBS) -n 2 sh -c 'log=$(RANDOM_DIR)/$${1#+test=}.seed$$0.log; \
	      $(RANDOM_SIM) --two-state=random:$$0 $(RANDOM_SOURCES) $$1 > $$log 2>&1 \
	        && test "$$(tail -n 1 $$log)" = "BENCH PASS" \
	        && echo "pass $$1 seed $$0" || echo "FAIL $$1 seed $$0 ($$log)"' \
	  | sort > $(RANDOM_DIR)/summary.txt
	sed -n 's/^FAIL .*(\(.*\))$$/\1/p' $(RANDOM_DIR)/summary.txt \
	  | xargs -r grep -H -m 2 -E "ERROR|BENCH FAIL" || true
	awk '{ n[$$1]++ } END { printf "%d passed, %d failed\n", n["pass"], n["FAIL"] }' $(RANDOM_DIR)/summary.txt
	test $$(grep -c "^pass" $(RANDOM_DIR)/summary.txt) -eq $$(( $(words $(RANDOM_SEEDS)) * $(words $(RANDOM_RUNS)) ))

# -----------------------------------------------------------------------------
# One run of the top-level bench on a patched copy
# -----------------------------------------------------------------------------
# $(call bench_run,SOURCE_DIR,FILES,PLUSARGS,LOG): passes on exit 0 with BENCH
# PASS as the last line; on a failure the first errors are printed.
BENCH_TOP ?= sru_tb
BENCH_RUN := poppy sim --threads 4 --build-threads 4 --timescale 1ns/1ps --top $(BENCH_TOP) -I .

define bench_run
	mkdir -p $(dir $(4))
	$(BENCH_RUN) --cache $(dir $(4))cache -I $(1)/tb -I $(1)/rtl $(2) $(3) > $(4) 2>&1 \
	  && test "$$(tail -n 1 $(4))" = "BENCH PASS" || { grep -m 5 -i -E "error|BENCH FAIL" $(4); exit 1; }
	@echo "$(3): BENCH PASS"
endef
