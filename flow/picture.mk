# =============================================================================
# picture.mk : layout pictures of the final database
# =============================================================================
PICTURES := $(BUILD)/pictures
PICTURE   = python3 scripts/layout_picture.py --def $(FINAL)/$(TOP).def --lefs $(CELL_LEFS)

# Close-up of the output port bank and the out_tready fan-out near the east pins
CLOSE_UP_WINDOW := 240 8 325 140

.PHONY: picture

picture: $(PICTURES)/layout.png $(PICTURES)/out_tready.png

$(PICTURES)/layout.png: $(FINAL)/$(TOP).odb scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $(@D)
	$(PICTURE) --out $@

$(PICTURES)/out_tready.png: $(FINAL)/$(TOP).odb scripts/layout_picture.py scripts/def_reader.py
	mkdir -p $(@D)
	$(PICTURE) --window $(CLOSE_UP_WINDOW) --width 480 --height 560 \
	  --highlight 'u_packer.out_t*' --trace out_tready --out $@
