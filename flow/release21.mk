# RELEASE 2.1 SOURCES
# Release 2.0's sources with the patches of release 2.1 on top, in a copy
# under build/r21/src. rtl/, tb/ and model/ stay as locked.
R21_SRC     := build/r21/src
R21_PATCHES := $(R2_PATCHES) $(sort $(wildcard eco/2.1/*.patch))

.PHONY: r21-sources

r21-sources: $(R21_SRC)/patched

$(R21_SRC)/patched: $(R21_PATCHES) $(ECO_FROZEN)
	rm -rf $(R21_SRC) && mkdir -p $(R21_SRC)
	cp -r rtl tb model $(R21_SRC)/
	for patch in $(R21_PATCHES); do patch -p1 -s -d $(R21_SRC) < $$patch || exit 1; done
	touch $@
