# METAL-ONLY REVISION
# The revision's GDS is compared with the base's layer by layer. Only the metals, the vias and
# their pin, label, text, noqrc and filler datatypes may differ, so the table in layers.txt is
# the mask list of the revision. Layers are named by the kit's KLayout layer table.

MASKS_BASE     ?= $(FINAL_GDS)
MASKS_REVISION ?= $(ECO_FINAL_GDS)
MASKS_DIR      ?= $(BUILD)/masks
MASKS_LAYERS   ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASKS_THREADS  ?= 4
MASK_LAYERS     = $(KLAYOUT_PYTHON) scripts/mask_layers.py

.PHONY: check-masks check-masks-fault
TARGETS += check-masks check-masks-fault

check-masks:
	@mkdir -p $(MASKS_DIR)
	@$(MASK_LAYERS) compare $(MASKS_BASE) $(MASKS_REVISION) --layers $(MASKS_LAYERS) --threads $(MASKS_THREADS) \
	    --out $(MASKS_DIR)/layers.txt

# FAULT RUNS
# Each copy is made from the revision and compared with the revision itself, so that the copy's
# change is the only difference. A standard cell moved by 5 um must fail on a base layer, and a
# Metal2 square added in a free spot must pass with Metal2 as the only mask. A missing file, a
# layout without layers and a layer that the table does not name must fail as well.
MASKS_FAULT = $(MASKS_DIR)/fault

check-masks-fault:
	@mkdir -p $(MASKS_FAULT)
	@$(MASK_LAYERS) fault $(MASKS_REVISION) $(MASKS_FAULT)/moved_cell.gds --move-cell 5
	@! $(MAKE) --no-print-directory check-masks MASKS_BASE=$(MASKS_REVISION) MASKS_REVISION=$(MASKS_FAULT)/moved_cell.gds \
	    MASKS_DIR=$(MASKS_FAULT)/moved_cell > $(MASKS_FAULT)/moved_cell.log 2>&1 \
	    || { cat $(MASKS_FAULT)/moved_cell.log; echo "FAIL check-masks-fault: a moved standard cell passed"; exit 1; }
	@grep -E "^FAIL masks: .*, base\)" $(MASKS_FAULT)/moved_cell.log \
	    || { cat $(MASKS_FAULT)/moved_cell.log; echo "FAIL check-masks-fault: the moved cell failed for another reason"; exit 1; }

	@$(MASK_LAYERS) fault $(MASKS_REVISION) $(MASKS_FAULT)/metal2.gds --add-shape Metal2.drawing --layers $(MASKS_LAYERS)
	@$(MAKE) --no-print-directory check-masks MASKS_BASE=$(MASKS_REVISION) MASKS_REVISION=$(MASKS_FAULT)/metal2.gds \
	    MASKS_DIR=$(MASKS_FAULT)/metal2 > $(MASKS_FAULT)/metal2.log 2>&1 \
	    || { cat $(MASKS_FAULT)/metal2.log; echo "FAIL check-masks-fault: an added Metal2 square failed"; exit 1; }
	@grep -q "^metal masks of the revision: Metal2$$" $(MASKS_FAULT)/metal2.log \
	    || { cat $(MASKS_FAULT)/metal2.log; echo "FAIL check-masks-fault: an added Metal2 square did not list Metal2 alone"; exit 1; }

	@! $(MASK_LAYERS) compare $(MASKS_REVISION) $(MASKS_FAULT)/missing.gds > $(MASKS_FAULT)/missing.log 2>&1 \
	    || { cat $(MASKS_FAULT)/missing.log; echo "FAIL check-masks-fault: a missing file passed"; exit 1; }
	@grep -q "^FAIL masks: cannot read" $(MASKS_FAULT)/missing.log \
	    || { cat $(MASKS_FAULT)/missing.log; echo "FAIL check-masks-fault: a missing file failed for another reason"; exit 1; }
	@$(KLAYOUT_PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.create_cell("tcr"); layout.write(sys.argv[1])' \
	    $(MASKS_FAULT)/empty.gds
	@! $(MASK_LAYERS) compare $(MASKS_FAULT)/empty.gds $(MASKS_FAULT)/empty.gds > $(MASKS_FAULT)/empty.log 2>&1 \
	    || { cat $(MASKS_FAULT)/empty.log; echo "FAIL check-masks-fault: a layout without layers passed"; exit 1; }
	@grep -q "^FAIL masks: no layer with shapes" $(MASKS_FAULT)/empty.log \
	    || { cat $(MASKS_FAULT)/empty.log; echo "FAIL check-masks-fault: a layout without layers failed for another reason"; exit 1; }

	@$(MASK_LAYERS) fault $(MASKS_REVISION) $(MASKS_FAULT)/unknown_layer.gds --add-shape 255/255
	@! $(MASK_LAYERS) compare $(MASKS_REVISION) $(MASKS_FAULT)/unknown_layer.gds --layers $(MASKS_LAYERS) \
	    > $(MASKS_FAULT)/unknown_layer.log 2>&1 \
	    || { cat $(MASKS_FAULT)/unknown_layer.log; echo "FAIL check-masks-fault: a layer missing from the table passed"; exit 1; }
	@grep -q "^FAIL masks: layers not in .*255/255" $(MASKS_FAULT)/unknown_layer.log \
	    || { cat $(MASKS_FAULT)/unknown_layer.log; echo "FAIL check-masks-fault: the unknown layer failed for another reason"; exit 1; }
	@echo "PASS check-masks-fault: a moved cell, a missing file, an empty layout and an unknown layer fail, an added Metal2 square passes"
