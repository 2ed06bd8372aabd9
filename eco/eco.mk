# the functional ECO of bse_quad (release 2.1): the patches of eco/ applied to a copy of the frozen
# sources, and every later stage read from that copy
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/doc.patch
ECO_SOURCES := $(sort $(wildcard rtl/*.sv doc/*.rst tb/*.sv model/*.py tests/*.py tests/*.sv tests/cases/*))

.PHONY: eco-src
eco-src: $(ECO_SRC)/MANIFEST
$(ECO_BUILD)/src.hash: $(ECO_SOURCES) $(ECO_PATCHES) eco/eco.mk FORCE
	$(content_hash)

# patches must apply exactly: a hunk that only fits with fuzz stops the copy
$(ECO_SRC)/MANIFEST: $(ECO_BUILD)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl doc tb model tests $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 --fuzz=0 --no-backup-if-mismatch -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	cd $(ECO_SRC) && find . -type f ! -name MANIFEST | sort | xargs sha256sum > MANIFEST
