# RELEASE 1.1 SOURCES
# The frozen RTL and bench of release 1.0 stay in rtl/ and tb/, so that make
# still rebuilds the 1.0 database. Release 1.1 is that copy with the patches
# of eco/ applied in name order.
ECO_DIR ?= build/eco
ECO_SRC ?= $(ECO_DIR)/src
ECO_PATCHES ?= $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))

.PHONY: eco-src

eco-src: $(ECO_SRC)/stamp

$(ECO_SRC)/stamp: $(RTL_FILES) $(wildcard tb/*.sv tb/macros/*.sv) $(ECO_PATCHES) eco/eco.mk
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch -s < $$patch || exit 1; \
	done
	touch $@
