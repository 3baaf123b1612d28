# RELEASE 2.0 SOURCES
# Release 1.1's sources, with the testbench cases of release 2.0 on top, in a
# copy under build/r2/src. rtl/, tb/ and model/ stay as locked.
R2_SRC     := build/r2/src
R2_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/2.0/*.patch))

.PHONY: r2-sources

r2-sources: $(R2_SRC)/patched

$(R2_SRC)/patched: $(R2_PATCHES) $(ECO_FROZEN)
	rm -rf $(R2_SRC) && mkdir -p $(R2_SRC)
	cp -r rtl tb model $(R2_SRC)/
	for patch in $(R2_PATCHES); do patch -p1 -s -d $(R2_SRC) < $$patch || exit 1; done
	touch $@
