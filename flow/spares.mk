# SPARE CELLS
# The spare stage of release 2.0 places clusters of spare cells after
# placement at both levels. Their own check reads each level's final DEF.
SPARE_CAMERA_DEF      ?= build/nrfe_camera_r2/final/nrfe_camera.def
SPARE_TOP_DEF         ?= build/nrfe_top_r2/final/nrfe_top.def
SPARE_CAMERA_LEF      ?= build/nrfe_camera_r2/views/nrfe_camera.lef
SPARE_CONES           ?= $(ECO_DIR)/cones.tcl
SPARE_CAMERA_SETTINGS ?= flow/nrfe_camera/spares.tcl
SPARE_TOP_SETTINGS    ?= flow/nrfe_top/spares.tcl
SPARE_DIR             := build/spares
SPARE_PYTHON           = OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 python3
SPARE_CHECK            = $(SPARE_PYTHON) scripts/check_spares.py

.PHONY: spare-distance spare-check-camera spare-check-top spare-check-camera-bad spare-check-top-bad

# PLANNED DISTANCE
# Derived from release 1.1's deepest new cone at the slow corner, for the
# cluster of each level. The top's settings give the clock tree and margin.
SPARE_DISTANCE = python3 scripts/spare_distance.py --liberty $(CELL_LIB_SLOW) --rc $(WIRE_RC) \
  --sdc constraints/nrfe_top/func.sdc --settings flow/nrfe_top/settings.tcl --cones $(SPARE_CONES)

spare-distance: $(SPARE_CONES)
	mkdir -p $(SPARE_DIR)
	status=0; \
	{ echo "TOP"; $(SPARE_DISTANCE) --spares $(SPARE_TOP_SETTINGS) || status=1; \
	  echo; echo "PARTITION"; $(SPARE_DISTANCE) --spares $(SPARE_CAMERA_SETTINGS) || status=1; } > $(SPARE_DIR)/distance.txt; \
	cat $(SPARE_DIR)/distance.txt; exit $$status

# CHECKS
spare-check-camera: $(SPARE_CAMERA_DEF)
	$(SPARE_CHECK) --def $< --lef $(GDS_LEFS) --settings $(SPARE_CAMERA_SETTINGS)

spare-check-top: $(SPARE_TOP_DEF) $(SPARE_CAMERA_LEF)
	$(SPARE_CHECK) --def $< --lef $(GDS_LEFS) $(SPARE_CAMERA_LEF) --settings $(SPARE_TOP_SETTINGS)

# BAD INPUTS
# Each good DEF is spoiled twice, once with a spare gate removed and once
# with a cluster moved away from its registers, and the check must fail on
# that fault. Exit status 2 means that the check could not run.
# level, DEF, LEF files, settings
spare_check_bad = mkdir -p $(SPARE_DIR) && \
  for fault in removed moved; do \
    $(SPARE_PYTHON) scripts/spare_bad_def.py --def $(2) --lef $(3) --settings $(4) --fault $$fault \
      --out $(SPARE_DIR)/$(1)_$$fault.def || exit 1; \
    $(SPARE_CHECK) --def $(SPARE_DIR)/$(1)_$$fault.def --lef $(3) --settings $(4) > $(SPARE_DIR)/$(1)_$$fault.log; \
    status=$$?; grep FAIL $(SPARE_DIR)/$(1)_$$fault.log; \
    expected=$$([ $$fault = removed ] && echo 'FAIL  cluster [0-9]* holds the planned mix' || echo 'FAIL  every register within'); \
    if [ $$status -ne 1 ] || ! grep -q "$$expected" $(SPARE_DIR)/$(1)_$$fault.log; then \
      echo "spare check of the $(1) with the $$fault fault: expected a failure on it, got exit status $$status"; exit 1; \
    fi; \
    echo "spare check of the $(1) with the $$fault fault failed as expected"; \
  done

spare-check-camera-bad: $(SPARE_CAMERA_DEF)
	$(call spare_check_bad,camera,$<,$(GDS_LEFS),$(SPARE_CAMERA_SETTINGS))

spare-check-top-bad: $(SPARE_TOP_DEF) $(SPARE_CAMERA_LEF)
	$(call spare_check_bad,top,$<,$(GDS_LEFS) $(SPARE_CAMERA_LEF),$(SPARE_TOP_SETTINGS))
