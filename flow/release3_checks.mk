# ABSTRACT OF THE PARTITION
# Release 3.0's partition drops into release 2.1's routed top, so its
# hand-off LEF must keep release 2.0's outline, pins, pin shapes, pin order
# and obstructions. Any other difference, such as a pin's antenna areas, is
# listed as a note. Exit status 2 means that the compare could not run.
LEF_COMPARE     = python3 scripts/lef_compare.py
LEF_COMPARE_DIR := build/checks

.PHONY: r3-lef-compare r3-lef-compare-bad r3-mask-list r3-mask-list-bad

r3-lef-compare: $(CAMERA2_VIEWS)/nrfe_camera.lef $(CAMERA3_VIEWS)/nrfe_camera.lef scripts/lef_compare.py
	mkdir -p $(LEF_COMPARE_DIR)
	$(LEF_COMPARE) compare $(CAMERA2_VIEWS)/nrfe_camera.lef $(CAMERA3_VIEWS)/nrfe_camera.lef \
	  > $(LEF_COMPARE_DIR)/lef_camera_2.0_3.0.txt; \
	  status=$$?; grep -v '^NOTE' $(LEF_COMPARE_DIR)/lef_camera_2.0_3.0.txt; \
	  echo "notes in $(LEF_COMPARE_DIR)/lef_camera_2.0_3.0.txt"; exit $$status

# One pin rectangle of release 2.0's abstract moved by 10 nm must fail on
# that pin's shape.
r3-lef-compare-bad: $(CAMERA2_VIEWS)/nrfe_camera.lef scripts/lef_compare.py
	mkdir -p $(LEF_COMPARE_DIR)
	$(LEF_COMPARE) move-pin $< $(LEF_COMPARE_DIR)/lef_camera_moved.lef --pin cam_apply --step 0.01
	$(LEF_COMPARE) compare $< $(LEF_COMPARE_DIR)/lef_camera_moved.lef > $(LEF_COMPARE_DIR)/lef_camera_moved.txt; \
	  status=$$?; cat $(LEF_COMPARE_DIR)/lef_camera_moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL  pin cam_apply shape: " $(LEF_COMPARE_DIR)/lef_camera_moved.txt; then \
	    echo "LEF compare of a moved pin: expected a failure on cam_apply's shape, got exit status $$status"; exit 1; \
	  fi

# MASK LIST BY CELL
# Release 3.0 changes the partition alone. Its top GDS against release
# 2.1's may differ only in the cell nrfe_camera and in cells that only it
# calls. The top cell, and every cell that anything else calls, must be
# unchanged.
R3_MASK_OLD ?= $(TOP21_DIR)/final/nrfe_top.gds
R3_MASK_NEW ?= $(TOP3_GDS)

r3-mask-list: $(R3_MASK_OLD) $(R3_MASK_NEW)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) cells $(R3_MASK_OLD) $(R3_MASK_NEW) --partition nrfe_camera > $(MASK_LIST_DIR)/mask_list_r3.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r3.txt; exit $$status

# One shape of release 2.1's top cell moved by 10 nm must fail on that cell.
r3-mask-list-bad: $(R3_MASK_OLD)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) move-shape $< $(MASK_LIST_DIR)/mask_list_r3_moved.gds --step 0.01
	$(MASK_LIST) cells $< $(MASK_LIST_DIR)/mask_list_r3_moved.gds --partition nrfe_camera \
	  > $(MASK_LIST_DIR)/mask_list_r3_moved.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r3_moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -qE "^FAIL .*outside the partition cell nrfe_camera: nrfe_top$$" $(MASK_LIST_DIR)/mask_list_r3_moved.txt; then \
	    echo "mask list by cell of a moved top-cell shape: expected a failure on nrfe_top, got exit status $$status"; exit 1; \
	  fi
