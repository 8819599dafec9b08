# =============================================================================
# handoff.mk : views of the routed block for chip integration
# =============================================================================
# Release 2.3 by default, from its final database and its sign-off run.
# Release 2.2's views come with HANDOFF_RELEASE=2.2 HANDOFF_STAGE=lp/final
# HANDOFF_GDS=build/lp/gds/sru_top.gds SIGNOFF_RUN=build/signoff/sru_lp,
# release 2.1's with HANDOFF_RELEASE=2.1 HANDOFF_STAGE=eco2/final
# HANDOFF_GDS=build/eco2/gds/sru_top.gds SIGNOFF_RUN=build/signoff/sru_eco2,
# release 2.0's with HANDOFF_RELEASE=2.0 HANDOFF_STAGE=compact/eco
# HANDOFF_GDS=build/compact/gds/sru_top.gds SIGNOFF_RUN=build/signoff/sru_compact,
# release 1.1.1's with HANDOFF_RELEASE=1.1.1 HANDOFF_STAGE=eco1/final
# HANDOFF_GDS=build/eco1/gds/sru_top.gds SIGNOFF_RUN=build/signoff/sru_eco1,
# and 1.0's with HANDOFF_RELEASE=1.0 HANDOFF_STAGE=eco
# HANDOFF_GDS=build/gds/sru_top.gds SIGNOFF_RUN=build/signoff/sru.
HANDOFF          = $(BUILD)/handoff
HANDOFF_RELEASE ?= 2.3
HANDOFF_STAGE   ?= overlap/final
HANDOFF_GDS     ?= $(BUILD)/overlap/gds/$(TOP).gds
SIGNOFF_RUN     ?= $(BUILD)/signoff/sru_overlap
HANDOFF_DB       = $(BUILD)/$(HANDOFF_STAGE)/$(TOP)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES   := func shift
HANDOFF_LAYOUT   = $(HANDOFF_DB).def $(HANDOFF_GDS)

.PHONY: handoff handoff-fails

# One session of the router on the final database: $(call handoff_session,SCRIPT,LOG)
handoff_session = HANDOFF_DIR=$(HANDOFF) HANDOFF_STAGE=$(HANDOFF_STAGE) SIGNOFF_RUN=$(SIGNOFF_RUN) $(LAYOUT) flow/handoff_$(1).tcl \
  > $(HANDOFF)/work/$(2).log 2>&1 || { grep -E "^(Error|\[ERROR|readback)" $(HANDOFF)/work/$(2).log; exit 1; }

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------
# Every view is built anew from whatever the final database holds, and only
# while it is still the layout that the named sign-off run read. The database
# takes about 8 GB a session, so the sessions run one after another.
handoff:
	python3 scripts/handoff_manifest.py inputs --run $(SIGNOFF_RUN) --corners $(HANDOFF_CORNERS) \
	  --database $(HANDOFF_DB).odb --layout $(HANDOFF_LAYOUT)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/work

	cp $(HANDOFF_GDS) $(HANDOFF)/$(TOP).gds
	python3 scripts/check_layers.py $(HANDOFF)/$(TOP).gds

	$(call handoff_session,layout,layout)
	python3 scripts/check_abstract.py $(HANDOFF)/$(TOP).lef --def $(HANDOFF_DB).def \
	  --netlist $(HANDOFF)/$(TOP).v --settings flow/settings.tcl

	for corner in $(HANDOFF_CORNERS); do \
	  cp $(SIGNOFF_RUN)/parasitics/$$corner.spef $(HANDOFF)/$(TOP)_$$corner.spef || exit 1; \
	done

	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(call handoff_session,sdc,sdc_$${mode}_$$corner); \
	  done; \
	  HANDOFF_CORNER=$$corner $(call handoff_session,liberty,liberty_$$corner); \
	done

	for corner in $(HANDOFF_CORNERS); do \
	  for mode in $(HANDOFF_MODES); do \
	    HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner $(call handoff_session,readback,readback_$${mode}_$$corner); \
	    grep "^readback" $(HANDOFF)/work/readback_$${mode}_$$corner.log; \
	  done; \
	done

	python3 scripts/handoff_manifest.py manifest --release $(HANDOFF_RELEASE) --run $(SIGNOFF_RUN) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --top $(TOP) --out $(HANDOFF) --work $(HANDOFF)/work \
	  --layout $(HANDOFF_LAYOUT)

# -----------------------------------------------------------------------------
# Checks of the hand-off on bad inputs
# -----------------------------------------------------------------------------
# Each must reject its bad case: exit 1 is a rejection. The abstract and the
# constraints are taken from a finished hand-off.
HANDOFF_BAD = $(BUILD)/tests/handoff

handoff-fails:
	rm -rf $(HANDOFF_BAD)
	mkdir -p $(HANDOFF_BAD)/work
	python3 scripts/handoff_manifest.py inputs --run $(HANDOFF_BAD)/no_run --corners $(HANDOFF_CORNERS) \
	  --database $(HANDOFF_DB).odb --layout $(HANDOFF_LAYOUT); test $$? -eq 1
	sed -e '0,/LAYER M5 ;/s//LAYER M9 ;/' $(HANDOFF)/$(TOP).lef > $(HANDOFF_BAD)/$(TOP).lef
	python3 scripts/check_abstract.py $(HANDOFF_BAD)/$(TOP).lef --def $(HANDOFF_DB).def \
	  --netlist $(HANDOFF)/$(TOP).v --settings flow/settings.tcl; test $$? -eq 1
	cp $(HANDOFF)/work/gaps_func_SS_project.txt $(HANDOFF)/work/slacks_func_SS_project.tsv \
	  $(HANDOFF)/work/slacks_func_SS_project_no_crpr.tsv $(HANDOFF_BAD)/work/
	grep -v 'get_ports {isp_tvalid}' $(HANDOFF)/$(TOP)_func_SS.sdc > $(HANDOFF_BAD)/$(TOP)_func_SS.sdc
	HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_STAGE=$(HANDOFF_STAGE) SIGNOFF_RUN=$(SIGNOFF_RUN) HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  $(LAYOUT) flow/handoff_readback.tcl > $(HANDOFF_BAD)/readback.log 2>&1; test $$? -eq 1
	grep "^readback" $(HANDOFF_BAD)/readback.log
	awk '/^set_output_delay .* -max .*get_ports [{]out_tvalid[}]/ { $$2 = sprintf("%.3f", $$2 + 1) } { print }' \
	  $(HANDOFF)/$(TOP)_func_SS.sdc > $(HANDOFF_BAD)/$(TOP)_func_SS.sdc
	HANDOFF_DIR=$(HANDOFF_BAD) HANDOFF_STAGE=$(HANDOFF_STAGE) SIGNOFF_RUN=$(SIGNOFF_RUN) HANDOFF_MODE=func HANDOFF_CORNER=SS \
	  $(LAYOUT) flow/handoff_readback.tcl > $(HANDOFF_BAD)/readback_shifted.log 2>&1; test $$? -eq 1
	grep "^readback" $(HANDOFF_BAD)/readback_shifted.log
	touch $(HANDOFF_BAD)/$(TOP).gds
	python3 scripts/handoff_manifest.py manifest --release $(HANDOFF_RELEASE) --run $(SIGNOFF_RUN) --corners $(HANDOFF_CORNERS) \
	  --modes $(HANDOFF_MODES) --top $(TOP) --out $(HANDOFF_BAD) --work $(HANDOFF)/work \
	  --layout $(HANDOFF_LAYOUT); test $$? -eq 1
