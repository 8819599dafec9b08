# =============================================================================
# unit.mk : Poppy command lines of the unit benches
# =============================================================================
UNIT_SIM := poppy sim --threads 2 --build-threads 2 -Irtl

# $(call unit_sim,TOP,FILES,LOG,ARGUMENTS)
define unit_sim
	mkdir -p $(dir $(3))
	$(UNIT_SIM) --cache $(dir $(3))cache --top $(1) $(2) $(4) > $(3) 2>&1 || { tail -20 $(3); exit 1; }
	grep -q "UNIT PASS" $(3)
	@echo "$(1): UNIT PASS"
endef
