# MASK LIST
# Release 2.1 is a metal-only fix on release 2.0's routed top. The mask list
# compares the two tops' GDS layer by layer and fails when any layer below
# Metal1 differs. Layer names come from the kit's layer table.
MASK_LIST_OLD    ?= build/nrfe_top_r2/final/nrfe_top.gds
MASK_LIST_NEW    ?= build/nrfe_top_r21/final/nrfe_top.gds
MASK_LIST_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
MASK_LIST_DIR    := build/checks
MASK_LIST         = $(or $(PYTHON_EXE),python3) scripts/mask_list.py --layers $(MASK_LIST_LAYERS)

.PHONY: mask-list mask-list-bad mask-list-metal

# Exit status 2 means that the list could not be made.
mask-list: $(MASK_LIST_OLD) $(MASK_LIST_NEW)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) compare $(MASK_LIST_OLD) $(MASK_LIST_NEW) > $(MASK_LIST_DIR)/mask_list.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list.txt; exit $$status

# One logic cell of release 2.0's top moved by one site must fail on the
# base layers that the cell holds.
mask-list-bad: $(MASK_LIST_OLD)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) move-cell $< $(MASK_LIST_DIR)/mask_list_moved.gds --lef $(call gds_lef,sg13g2_stdcell,sg13g2_stdcell)
	$(MASK_LIST) compare $< $(MASK_LIST_DIR)/mask_list_moved.gds > $(MASK_LIST_DIR)/mask_list_moved.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_moved.txt; \
	  if [ $$status -ne 1 ] || ! grep -q "^FAIL .*Activ.drawing.*GatPoly.drawing" $(MASK_LIST_DIR)/mask_list_moved.txt; then \
	    echo "mask list of a moved cell: expected a failure on Activ and GatPoly, got exit status $$status"; exit 1; \
	  fi

# One wire added on Metal3 must pass, with Metal3 the only layer listed.
mask-list-metal: $(MASK_LIST_OLD)
	mkdir -p $(MASK_LIST_DIR)
	$(MASK_LIST) add-wire $< $(MASK_LIST_DIR)/mask_list_wire.gds --layer Metal3.drawing
	$(MASK_LIST) compare $< $(MASK_LIST_DIR)/mask_list_wire.gds > $(MASK_LIST_DIR)/mask_list_wire.txt; \
	  status=$$?; cat $(MASK_LIST_DIR)/mask_list_wire.txt; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS  1 layer differs" $(MASK_LIST_DIR)/mask_list_wire.txt \
	      || ! grep -qE "^ +30/0 +Metal3.drawing +1 " $(MASK_LIST_DIR)/mask_list_wire.txt; then \
	    echo "mask list of an added Metal3 wire: expected a pass listing Metal3 alone, got exit status $$status"; exit 1; \
	  fi
