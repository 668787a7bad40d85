.PHONY: floorplan_picture

floorplan_picture: $(FINAL_DIR)/potto_mfi_floorplan.png

# Units, macros, pins and clock trunks of the routed DEF. The viewer refuses highlights and labels
# without its window, so it runs under -gui on the offscreen display.
$(FINAL_DIR)/potto_mfi_floorplan.png: $(FINAL_DIR)/potto_mfi.odb flow/floorplan_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FINAL_DIR)/potto_mfi.def PICTURE=$@ \
	  $(call TIMED,final_floorplan_picture) $(OPENROAD) -gui -threads $(THREADS) -no_init -exit flow/floorplan_picture.tcl \
	  > $(LOGS)/final_floorplan_picture.log 2>&1
