# RELEASE 3.1 SOURCES
# Release 3.0's sources with the patches of release 3.1 on top, in a copy
# under build/r31/src. rtl/, tb/, model/ and the released patches stay as
# locked.
R31_SRC     := build/r31/src
R31_PATCHES := $(R3_PATCHES) $(sort $(wildcard eco/3.1/*.patch))

.PHONY: r31-sources

r31-sources: $(R31_SRC)/patched

$(R31_SRC)/patched: $(R31_PATCHES) $(ECO_FROZEN)
	rm -rf $(R31_SRC) && mkdir -p $(R31_SRC)
	cp -r rtl tb model $(R31_SRC)/
	for patch in $(R31_PATCHES); do patch -p1 -s -d $(R31_SRC) < $$patch || exit 1; done
	touch $@
