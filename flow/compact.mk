# =============================================================================
# compact.mk : release 2.0, the compact derivative with spare cells
# =============================================================================
COMPACT          := $(BUILD)/compact
COMPACT_SETTINGS := flow/settings_compact.tcl
COMPACT_FINAL    := $(COMPACT)/eco
COMPACT_GATE     := $(COMPACT)/gate
COMPACT_FLOW     := $(FLOW) $(COMPACT_SETTINGS)

.PHONY: compact-place compact compact-gds compact-check compact-spares compact-spares-fails compact-spares-final \
        compact-early compact-check-flow compact-check-final compact-gate-scan compact-gate-reset signoff-1.1

# $(call compact_stage,STAGE)
define compact_stage
	mkdir -p $(COMPACT)/$(1)
	BUILD_DIR=$(COMPACT) LAYOUT_SETTINGS=$(COMPACT_SETTINGS) $(LAYOUT) flow/$(1).tcl > $(COMPACT)/$(1)/$(1).log 2>&1 \
	  || { grep -E "^(Error|\[ERROR)" $(COMPACT)/$(1)/$(1).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Layout stages from the patched copy's netlist
# -----------------------------------------------------------------------------
compact-place: $(COMPACT)/place/$(TOP).odb
compact:       $(COMPACT_FINAL)/$(TOP).odb
compact-gds:   $(COMPACT)/gds/$(TOP).gds

$(COMPACT)/synth/$(TOP).v: $(ECO1)/synth/$(TOP).v
	mkdir -p $(@D)
	cp $< $@

$(COMPACT)/floorplan/$(TOP).odb: $(COMPACT)/synth/$(TOP).v flow/floorplan.tcl $(COMPACT_FLOW) $(SDC)
	$(call compact_stage,floorplan)

$(COMPACT)/grid/$(TOP).odb: $(COMPACT)/floorplan/$(TOP).odb flow/grid.tcl $(COMPACT_FLOW)
	$(call compact_stage,grid)

$(COMPACT)/scan/$(TOP).odb: $(COMPACT)/grid/$(TOP).odb flow/scan.tcl $(COMPACT_FLOW)
	$(call compact_stage,scan)

$(COMPACT)/place/$(TOP).odb: $(COMPACT)/scan/$(TOP).odb flow/place.tcl flow/stitch.tcl flow/spares.tcl flow/vt.tcl \
                             $(COMPACT_FLOW)
	$(call compact_stage,place)

$(COMPACT)/cts/$(TOP).odb: $(COMPACT)/place/$(TOP).odb flow/cts.tcl $(BACKEND) $(COMPACT_SETTINGS) $(SDC)
	$(call compact_stage,cts)

$(COMPACT)/route/$(TOP).odb: $(COMPACT)/cts/$(TOP).odb flow/route.tcl $(BACKEND) $(COMPACT_SETTINGS) $(SDC)
	$(call compact_stage,route)

$(COMPACT_FINAL)/$(TOP).odb: $(COMPACT)/route/$(TOP).odb flow/eco.tcl $(BACKEND) $(COMPACT_SETTINGS) $(SDC)
	$(call compact_stage,eco)

$(COMPACT)/gds/$(TOP).gds: $(COMPACT_FINAL)/$(TOP).odb flow/gds.py $(PLATFORM)
	mkdir -p $(@D)
	$(call gds_merge,$(COMPACT_FINAL)/$(TOP).def,$@)

# -----------------------------------------------------------------------------
# Checks of the placed layout, run in CI
# -----------------------------------------------------------------------------
compact-check: $(COMPACT)/place/$(TOP).odb
	python3 scripts/check_floorplan.py --settings $(COMPACT_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(COMPACT)/scan/$(TOP).def --placed $(COMPACT)/place/$(TOP).def

compact-spares: $(COMPACT)/place/$(TOP).odb
	python3 scripts/check_spares.py --def $(COMPACT)/place/$(TOP).def --settings $(COMPACT_SETTINGS)

# The spare check must reject each bad copy of the placed DEF for its own rule
compact-spares-fails: $(COMPACT)/place/$(TOP).odb
	python3 tests/cases/spare_check/make_def.py $(COMPACT)/place/$(TOP).def --settings $(COMPACT_SETTINGS) \
	  --folder $(COMPACT)/tests
	for rule in count placement tie-offs outputs chains reach; do \
	  python3 scripts/check_spares.py --def $(COMPACT)/tests/spares_$$rule.def --settings $(COMPACT_SETTINGS) \
	    > $(COMPACT)/tests/spares_$$rule.log; \
	  test $$? -eq 1 && grep -q "^FAIL: $$rule:" $(COMPACT)/tests/spares_$$rule.log || exit 1; \
	  grep "^FAIL: $$rule:" $(COMPACT)/tests/spares_$$rule.log; \
	done

compact-early: $(COMPACT)/place/$(TOP).odb
	signoff run signoff/sru_compact.toml --early $(COMPACT)/place/$(TOP).def

# -----------------------------------------------------------------------------
# Checks of the final layout, run by make signoff
# -----------------------------------------------------------------------------
compact-check-final: compact-check-flow compact-spares-final compact-gate-scan compact-gate-reset \
                     $(COMPACT)/gds/$(TOP).gds
	python3 scripts/check_layers.py $(COMPACT)/gds/$(TOP).gds
	python3 scripts/check_straps.py --def $(COMPACT_FINAL)/$(TOP).def --tech-lef $(PLATFORM)
	python3 scripts/check_final.py --def $(COMPACT_FINAL)/$(TOP).def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings $(COMPACT_SETTINGS) \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(COMPACT)/scan/$(TOP).def --placed $(COMPACT_FINAL)/$(TOP).def

compact-check-flow: $(COMPACT_FINAL)/$(TOP).odb
	python3 scripts/check_flow.py --stage $(COMPACT_FINAL)

compact-spares-final: $(COMPACT_FINAL)/$(TOP).odb
	python3 scripts/check_spares.py --def $(COMPACT_FINAL)/$(TOP).def --settings $(COMPACT_SETTINGS)

$(COMPACT_GATE)/scan_chains.svh: $(COMPACT_FINAL)/$(TOP).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(COMPACT_FINAL)/$(TOP).v --stitched $(COMPACT)/place/chains.rpt \
	  --header $@ | tee $(COMPACT_GATE)/scan_chains.rpt

compact-gate-scan: $(GATE_CELLS) $(COMPACT_GATE)/scan_chains.svh tests/gate/scan_shift_tb.sv
	$(call gate_sim,scan_shift_tb,$(COMPACT_FINAL)/$(TOP).v,$(COMPACT_GATE)/scan_shift.log,$(COMPACT_GATE) tests/gate)

compact-gate-reset: $(GATE_CELLS) $(COMPACT_FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	$(call gate_sim,reset_x_tb,$(COMPACT_FINAL)/$(TOP).v,$(COMPACT_GATE)/reset_x.log,tests/gate)

# 1.1's whole sign-off run on its ECO database
signoff-1.1: test gds eco1-check equiv-eco1 equiv-eco1-fails gds-repeat
	signoff run signoff/sru_eco1.toml $(SIGNOFF_ARGS)

# -----------------------------------------------------------------------------
# Picture of the final layout with the spare clusters
# -----------------------------------------------------------------------------
.PHONY: compact-picture

compact-picture: $(PICTURES)/layout_compact.png

$(PICTURES)/layout_compact.png: $(COMPACT_FINAL)/$(TOP).odb scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $(COMPACT_FINAL)/$(TOP).def --lefs $(CELL_LEFS) --mark 'spare_*' --out $@
