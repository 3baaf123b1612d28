# RELEASE 1.1 SOURCES
# rtl/, tb/ and model/ stay as released in 1.0. The fixes of release 1.1 are
# patches in eco/, applied to a copy under build/eco/src.
ECO_SRC     := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FROZEN  := $(wildcard rtl/*.sv tb/* model/*)

.PHONY: eco-sources

eco-sources: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO_PATCHES) $(ECO_FROZEN)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; done
	touch $@
