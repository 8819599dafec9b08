# =============================================================================
# backend.mk : clock tree, routing, ECO, GDS and the layout's own checks
# =============================================================================
include tools/sim.mk

KIT_DIR    := $(FLOW_HOME)/platforms/asap7
BACKEND    := flow/scenes.tcl flow/clock_report.tcl flow/vt.tcl tools/pnr_options.tcl $(FLOW)
FINAL      := $(BUILD)/eco
CELL_GDS   := $(KIT_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds
CELL_LEFS  := $(KIT_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(KIT_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
              $(KIT_DIR)/lef/fakeram_256x64.lef $(KIT_DIR)/lef/fakeram_256x128.lef
GATE_DIR   := $(BUILD)/gate
GATE_CELLS := $(GATE_DIR)/asap7_cells.v
GATE_MODELS := tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv

.PHONY: cts route eco gds backend-check backend-check-fails \
        check-layers check-straps check-final gate-scan gate-reset

# -----------------------------------------------------------------------------
# Clock tree, routing and ECO
# -----------------------------------------------------------------------------
cts:   $(BUILD)/cts/$(TOP).odb
route: $(BUILD)/route/$(TOP).odb
eco:   $(FINAL)/$(TOP).odb
gds:   $(BUILD)/gds/$(TOP).gds

$(BUILD)/cts/$(TOP).odb: $(BUILD)/place/$(TOP).odb flow/cts.tcl $(BACKEND) $(SDC)
	$(call layout_stage,cts)

$(BUILD)/route/$(TOP).odb: $(BUILD)/cts/$(TOP).odb flow/route.tcl $(BACKEND) $(SDC)
	$(call layout_stage,route)

$(FINAL)/$(TOP).odb: $(BUILD)/route/$(TOP).odb flow/eco.tcl $(BACKEND) $(SDC)
	$(call layout_stage,eco)

# -----------------------------------------------------------------------------
# GDS on the seven-layer stack
# -----------------------------------------------------------------------------
# The memories have no layout and stay black boxes. $(call gds_merge,DEF,GDS[,SCRIPT])
gds_merge = python3 $(if $(3),$(3),flow/gds.py) --def $(1) --tech $(BUILD)/platform/asap7_7m.lyt \
  --cells $(CELL_GDS) --top $(TOP) --black-boxes 'fakeram_.*' --out $(2)

$(BUILD)/gds/$(TOP).gds: $(FINAL)/$(TOP).odb flow/gds.py $(PLATFORM)
	mkdir -p $(@D)
	$(call gds_merge,$(FINAL)/$(TOP).def,$@)

# -----------------------------------------------------------------------------
# Checks of the final layout
# -----------------------------------------------------------------------------
backend-check: check-layers check-straps check-final gate-scan gate-reset

check-layers: $(BUILD)/gds/$(TOP).gds
	python3 scripts/check_layers.py $<

check-straps: $(FINAL)/$(TOP).odb
	python3 scripts/check_straps.py --def $(FINAL)/$(TOP).def --tech-lef $(PLATFORM)

# The floorplan check holds the final DEF to the macro, keep-out, pin and
# chain rules too.
check-final: $(FINAL)/$(TOP).odb
	python3 scripts/check_final.py --def $(FINAL)/$(TOP).def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS)
	python3 scripts/check_floorplan.py --settings flow/settings.tcl \
	  --chains constraints/scan_chains.tcl --platform $(BUILD)/platform \
	  --floorplan $(BUILD)/scan/$(TOP).def --placed $(FINAL)/$(TOP).def

$(GATE_CELLS): scripts/cell_models.py
	mkdir -p $(@D)
	python3 scripts/cell_models.py --kit $(KIT_DIR)/verilog/stdcell $@

$(GATE_DIR)/scan_chains.svh: $(FINAL)/$(TOP).odb scripts/scan_chains.py
	mkdir -p $(@D)
	python3 scripts/scan_chains.py --netlist $(FINAL)/$(TOP).v --stitched $(BUILD)/place/chains.rpt \
	  --header $@ | tee $(GATE_DIR)/scan_chains.rpt

gate-scan: $(GATE_CELLS) $(GATE_DIR)/scan_chains.svh tests/gate/scan_shift_tb.sv
	$(call gate_sim,scan_shift_tb,$(FINAL)/$(TOP).v,$(GATE_DIR)/scan_shift.log,$(GATE_DIR) tests/gate)

gate-reset: $(GATE_CELLS) $(FINAL)/$(TOP).odb tests/gate/reset_x_tb.sv
	$(call gate_sim,reset_x_tb,$(FINAL)/$(TOP).v,$(GATE_DIR)/reset_x.log,tests/gate)

# Each check must reject its bad case: exit 1 is a rejection.
backend-check-fails: $(GATE_CELLS) $(GATE_DIR)/scan_chains.svh
	mkdir -p $(BUILD)/tests
	python3 tests/cases/layer_check/make_gds.py --bad $(BUILD)/tests/layers_bad.gds
	python3 tests/cases/gds_compare/make_gds.py $(BUILD)/tests/compare.gds
	python3 tests/cases/gds_compare/make_gds.py --stamped $(BUILD)/tests/compare_stamped.gds
	python3 tests/cases/gds_compare/make_gds.py --moved $(BUILD)/tests/compare_moved.gds
	python3 scripts/gds_records.py $(BUILD)/tests/compare.gds $(BUILD)/tests/compare_stamped.gds; test $$? -eq 1
	python3 scripts/gds_records.py $(BUILD)/tests/compare.gds $(BUILD)/tests/compare_moved.gds; test $$? -eq 1
	python3 scripts/gds_xor.py $(BUILD)/tests/compare.gds $(BUILD)/tests/compare_stamped.gds --top compare_case
	python3 scripts/gds_xor.py $(BUILD)/tests/compare.gds $(BUILD)/tests/compare_moved.gds --top compare_case; \
	  test $$? -eq 1
	python3 scripts/check_layers.py $(BUILD)/tests/layers_bad.gds; test $$? -eq 1
	python3 tests/cases/strap_check/make_def.py --bad $(BUILD)/tests/straps_bad.def
	python3 scripts/check_straps.py --def $(BUILD)/tests/straps_bad.def --tech-lef $(PLATFORM); test $$? -eq 1
	python3 tests/cases/final_check/make_def.py $(FINAL)/$(TOP).def $(BUILD)/tests/final_bad.def
	python3 scripts/check_final.py --def $(BUILD)/tests/final_bad.def --settings flow/settings.tcl \
	  --lefs $(CELL_LEFS); test $$? -eq 1
	python3 tests/cases/scan_shift/make_netlist.py $(FINAL)/$(TOP).v $(BUILD)/tests/scan_bad.v
	$(call gate_sim_rejects,scan_shift_tb,$(BUILD)/tests/scan_bad.v,$(BUILD)/tests/scan_shift.log,$(GATE_DIR) tests/gate)
	python3 tests/cases/reset_x/make_netlist.py $(FINAL)/$(TOP).v $(BUILD)/tests/reset_bad.v
	$(call gate_sim_rejects,reset_x_tb,$(BUILD)/tests/reset_bad.v,$(BUILD)/tests/reset_x.log,tests/gate)
