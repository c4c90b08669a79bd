# Pictures for the documents, made from the build. Included by the Makefile after the back end.

.PHONY: doc-pictures

# The pictures in doc/pictures: placed and routed layout, the routed layouts of functional ECO 1 and of the
# compact derivative, and the trial route's congestion at placement
DOC_PICTURES := doc/pictures
doc-pictures: $(BUILD)/place/$(TOP).def $(BUILD)/final/$(TOP).def $(ECO1_DIR)/final/$(TOP).def $(COMPACT_BUILD)/final/$(TOP).def
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/place/$(TOP).def PICTURE=$(DOC_PICTURES)/placed.png PICTURE_WIDTH=640 \
	  $(LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/place/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(BUILD)/final/$(TOP).def PICTURE=$(DOC_PICTURES)/routed.png PICTURE_WIDTH=640 \
	  $(LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(BUILD)/final/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(ECO1_DIR)/final/$(TOP).def PICTURE=$(DOC_PICTURES)/routed_eco1.png PICTURE_WIDTH=640 \
	  $(LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(ECO1_DIR)/final/doc_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(COMPACT_BUILD)/final/$(TOP).def PICTURE=$(DOC_PICTURES)/routed_compact.png PICTURE_WIDTH=640 \
	  $(LAYOUT_ENV) $(OPENROAD) -no_init -exit scripts/layout_picture.tcl > $(COMPACT_BUILD)/final/doc_picture.log 2>&1
	mkdir -p $(BUILD)/place/doc_congestion
	$(PYTHON) scripts/congestion_picture.py --plan $(BUILD)/floorplan/plan.json --report $(BUILD)/place/congestion.rpt \
	  --out $(BUILD)/place/doc_congestion --width 640
	cp $(BUILD)/place/doc_congestion/congestion.png $(DOC_PICTURES)/placed_congestion.png
	for mouth in W1 W2 E1 E2; do cp $(BUILD)/place/doc_congestion/congestion_$$mouth.png $(DOC_PICTURES)/mouth_$$mouth.png; done

