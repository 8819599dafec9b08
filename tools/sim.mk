# =============================================================================
# sim.mk : Poppy command lines of the gate-level checks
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
