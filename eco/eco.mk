# Release 1.1 sources: the release 1.0 files with the patches of eco/ applied to a copy

ECO_DIR := build/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_BASE := $(shell find rtl tb model constraints -type f | sort)

.PHONY: eco-src

eco-src: $(ECO_SRC)/applied

$(ECO_DIR)/src.hash: FORCE
	@$(STAMP) $@ $(ECO_PATCHES) $(ECO_BASE)

# copy the frozen files and apply each patch in order
$(ECO_SRC)/applied: $(ECO_DIR)/src.hash
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model constraints $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@
