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

# picture of the patch on the layout, committed with the records
ECO_IMAGE ?= runs/maglic_cce_eco2.png
ECO_IMAGE_LAYOUT ?= $(ECO_BUILD)/layout/maglic_cce.def
ECO_IMAGE_START ?= $(ROUTED).def
ECO_IMAGE_PATCH ?= eco/patch.txt
ECO_IMAGE_NETS ?= $(ECO_BUILD)/layout/nets.txt
ECO_IMAGE_LEFS := $(foreach master,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a \
  fakeram7_256x256 fakeram_256x128 fakeram_256x64 fakeram7_256x34 fakeregfile_128x64,$(FLOW_HOME)/platforms/asap7/lef/$(master).lef)

.PHONY: eco-image

$(eval $(call content_stamp,eco_image,$(ECO_IMAGE_LAYOUT) $(ECO_IMAGE_START) $(ECO_IMAGE_PATCH) $(ECO_IMAGE_NETS) \
  flow/eco_figure.py))

eco-image: $(ECO_IMAGE)
$(ECO_IMAGE): $(STAMPS)/eco_image.sha256
	python3 flow/eco_figure.py --eco $(ECO_IMAGE_LAYOUT) --start $(ECO_IMAGE_START) --patch $(ECO_IMAGE_PATCH) \
	  --nets $(ECO_IMAGE_NETS) --lef $(ECO_IMAGE_LEFS) --png $@
