# Pictures for the documents, made from the build. Included by the Makefile after the back end.

.PHONY: doc-pictures

# The pictures in doc/pictures: placed and routed layout, the routed layouts of functional ECO 1 and of the
# compact derivative, and the trial route's congestion at placement
DOC_PICTURES := doc/pictures

# $(1) layout DEF, $(2) picture in doc/pictures, $(3) log
define doc_picture
QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(1) PICTURE=$(DOC_PICTURES)/$(2) PICTURE_WIDTH=640 \
  $(LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(3) 2>&1
endef

doc-pictures: $(BUILD)/place/$(TOP).def $(BUILD)/final/$(TOP).def $(ECO1_DIR)/final/$(TOP).def $(COMPACT_BUILD)/final/$(TOP).def
	$(call doc_picture,$(BUILD)/place/$(TOP).def,placed.png,$(BUILD)/place/doc_picture.log)
	$(call doc_picture,$(BUILD)/final/$(TOP).def,routed.png,$(BUILD)/final/doc_picture.log)
	$(call doc_picture,$(ECO1_DIR)/final/$(TOP).def,routed_eco1.png,$(ECO1_DIR)/final/doc_picture.log)
	$(call doc_picture,$(COMPACT_BUILD)/final/$(TOP).def,routed_compact.png,$(COMPACT_BUILD)/final/doc_picture.log)
	mkdir -p $(BUILD)/place/doc_congestion
	$(PYTHON) scripts/congestion_picture.py --plan $(BUILD)/floorplan/plan.json --report $(BUILD)/place/congestion.rpt \
	  --out $(BUILD)/place/doc_congestion --width 640
	cp $(BUILD)/place/doc_congestion/congestion.png $(DOC_PICTURES)/placed_congestion.png
	for mouth in W1 W2 E1 E2; do cp $(BUILD)/place/doc_congestion/congestion_$$mouth.png $(DOC_PICTURES)/mouth_$$mouth.png; done

