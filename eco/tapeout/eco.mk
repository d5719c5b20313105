# Release 1.2 sources: the release 1.0 files with the patches of release 1.1 and then those of
# eco/tapeout/ applied to a copy

TAPEOUT_DIR := build/tapeout
TAPEOUT_SRC := $(TAPEOUT_DIR)/src
TAPEOUT_PATCHES := $(ECO_PATCHES) $(wildcard eco/tapeout/rtl.patch eco/tapeout/tb.patch)

.PHONY: tapeout-src

tapeout-src: $(TAPEOUT_SRC)/applied

$(TAPEOUT_DIR)/src.hash: FORCE
	@$(STAMP) $@ $(TAPEOUT_PATCHES) $(ECO_BASE)

# copy the frozen files and apply each patch in order
$(TAPEOUT_SRC)/applied: $(TAPEOUT_DIR)/src.hash
	rm -rf $(TAPEOUT_SRC)
	mkdir -p $(TAPEOUT_SRC)
	cp -r rtl tb model constraints $(TAPEOUT_SRC)/
	@for patch in $(TAPEOUT_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(TAPEOUT_SRC) < $$patch || exit 1; \
	done
	touch $@
