# MASK LIST OF RELEASE 3.1
# Release 3.1 is a metal-only fix on the top of release 3.0. Its block GDS
# against release 3.0's may differ only on metal and via layers (no layer
# below Metal1), and only in the top cell: the partition nrfe_camera and
# every library cell must be unchanged.
R31_MASK_OLD ?= $(TOP3_GDS)
R31_MASK_NEW ?= $(TOP31_DIR)/final/nrfe_top.gds

.PHONY: r31-mask-list r31-mask-list-bad

r31-mask-list: $(R31_MASK_OLD) $(R31_MASK_NEW)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) compare $(R31_MASK_OLD) $(R31_MASK_NEW) > $(MASK_LIST_DIR)/mask_list_r31.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r31.txt; [ $$status -eq 0 ] || exit $$status; \
	$(MASK_LIST) cells $(R31_MASK_OLD) $(R31_MASK_NEW) --partition nrfe_top > $(MASK_LIST_DIR)/mask_list_r31_cells.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r31_cells.txt; exit $$status

# One logic cell of release 3.0's top cell moved by one site must fail on
# the base layers, and one shape of the partition cell moved by 10 nm must
# fail the cell list on nrfe_camera.
r31-mask-list-bad: $(R31_MASK_OLD)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) move-cell $< $(MASK_LIST_DIR)/mask_list_r31_moved.gds --lef $(call gds_lef,sg13g2_stdcell,sg13g2_stdcell)
	$(MASK_LIST) compare $< $(MASK_LIST_DIR)/mask_list_r31_moved.gds > $(MASK_LIST_DIR)/mask_list_r31_moved.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r31_moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL .*Activ.drawing.*GatPoly.drawing" $(MASK_LIST_DIR)/mask_list_r31_moved.txt; then \
	    echo "mask list of a moved cell: expected a failure on Activ and GatPoly, got exit status $$status"; exit 1; \
	  fi
	$(MASK_LIST) move-shape $< $(MASK_LIST_DIR)/mask_list_r31_partition.gds --cell nrfe_camera --step 0.01
	$(MASK_LIST) cells $< $(MASK_LIST_DIR)/mask_list_r31_partition.gds --partition nrfe_top \
	  > $(MASK_LIST_DIR)/mask_list_r31_partition.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_r31_partition.txt; \
	  if [ $$status -ne 1 ] || ! grep -qE "^FAIL .*are not the top cell nrfe_top: nrfe_camera$$" $(MASK_LIST_DIR)/mask_list_r31_partition.txt; then \
	    echo "mask list by cell of a moved partition shape: expected a failure on nrfe_camera, got exit status $$status"; exit 1; \
	  fi

# ABSTRACT OF THE TOP
# Release 3.1 changes no pin or obstruction of the top, so its hand-off LEF
# must equal release 3.0's (which is release 2.1's); any difference is
# listed and fails.
.PHONY: r31-lef-compare

r31-lef-compare:
	$(MAKE) TOP_RELEASE=3.0 build/handoff/3.0/nrfe_top/nrfe_top.lef
	$(MAKE) TOP_RELEASE=3.1 build/handoff/3.1/nrfe_top/nrfe_top.lef
	mkdir -p build/checks
	diff build/handoff/3.0/nrfe_top/nrfe_top.lef build/handoff/3.1/nrfe_top/nrfe_top.lef > build/checks/lef_3.0_3.1.diff; \
	  status=$$?; head -20 build/checks/lef_3.0_3.1.diff; \
	  if [ $$status -eq 0 ]; then echo "r31-lef-compare: the top's LEF equals release 3.0's"; else exit 1; fi

# SPARES AFTER THE FIX
# The spare check after a fix on release 3.1's final DEF
.PHONY: r31-spare-check

r31-spare-check:
	$(MAKE) TOP_RELEASE=3.1 spare-check-top SPARE_TOP_DEF=$(TOP31_DIR)/final/nrfe_top.def
