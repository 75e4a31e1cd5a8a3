MASKS_BEFORE ?= $(ROUTED).gds
MASKS_AFTER ?= $(ECO_BUILD)/layout/maglic_cce.gds
MASKS_CASE := $(ECO_BUILD)/masks_case

.PHONY: eco-masks eco-masks-case

# masks that release 3.1 changes against release 3.0, read from the layouts as they stand
eco-masks:
	python3 scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_AFTER) --out $(ECO_BUILD)/masks.txt

# the comparison must find no layer changed between release 3.0 and itself, and M3 alone once a shape is added to it.
# The 1 x 0.5 um box lies in the notch, where nothing is routed, so that its area is the whole difference.
eco-masks-case:
	@mkdir -p $(MASKS_CASE)
	python3 scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_BEFORE) --out $(MASKS_CASE)/same.txt > /dev/null
	grep -x 'layers that differ: none' $(MASKS_CASE)/same.txt
	python3 -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.top_cell().shapes(layout.layer(30, 0)).insert(db.DBox(250, 300, 251, 300.5)); layout.write(sys.argv[2])' \
	  $(MASKS_BEFORE) $(MASKS_CASE)/added_m3.gds
	python3 scripts/compare_masks.py $(MASKS_BEFORE) $(MASKS_CASE)/added_m3.gds --out $(MASKS_CASE)/added_m3.txt > /dev/null
	grep -x 'layers that differ: M3 (30/0)' $(MASKS_CASE)/added_m3.txt
	awk '$$1 == "30/0" && $$4 == $$3 + 1 && $$5 == "0.5000" && $$6 == 1 && $$8 == "yes" { found = 1 } \
	  END { exit !found }' $(MASKS_CASE)/added_m3.txt
	rm $(MASKS_CASE)/added_m3.gds
	@echo "the mask comparison finds no change in release 3.0's GDS and M3 alone in the copy with a shape added"
