# Release 2.0 sources: the release 1.3 sources with the patches of lowpower/ applied to a copy

LOWPOWER_DIR := build/lowpower
LOWPOWER_SRC := $(LOWPOWER_DIR)/src
LOWPOWER_PATCHES := $(METALFIX_PATCHES) $(wildcard lowpower/rtl.patch lowpower/tb.patch)

.PHONY: lowpower-src

lowpower-src: $(LOWPOWER_SRC)/applied

$(LOWPOWER_DIR)/src.hash: FORCE
	@$(STAMP) $@ $(LOWPOWER_PATCHES) $(ECO_BASE)

# copy the frozen files and apply each patch in order
$(LOWPOWER_SRC)/applied: $(LOWPOWER_DIR)/src.hash
	rm -rf $(LOWPOWER_SRC)
	mkdir -p $(LOWPOWER_SRC)
	cp -r rtl tb model constraints $(LOWPOWER_SRC)/
	@for patch in $(LOWPOWER_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -s -p1 -d $(LOWPOWER_SRC) < $$patch || exit 1; \
	done
	touch $@
