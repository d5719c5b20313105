# Crossing benches of release 3.1

include tools/cdc_sim.mk

CDC_DIR := $(FIX_DIR)/cdc
CDC_FILES := $(CDC_DIR)/files.f
CDC_THREADS ?= 2
CDC_SIM = $(or $(CDC_SIM_RUN),$(error CDC_SIM_RUN is not set: the tools' make include gives it))

.PHONY: fix-cdc fix-cdc-settings fix-cdc-snapshot

fix-cdc: fix-cdc-settings fix-cdc-snapshot

# Write the file list of the release 3.1 copy with absolute paths, the kit's cells first
$(CDC_FILES): $(FIX_SRC)/applied
	@test -n "$(PDK_ROOT)" || { echo "PDK_ROOT is not set"; exit 1; }
	@mkdir -p $(@D)
	@for f in $(ECO_CELL_MODELS); do \
	  test -f $$f || { echo "missing model $$f"; exit 1; }; echo "-v $$(readlink -f $$f)"; done > $@.new
	@sed -e '/^[[:space:]]*$$/d' -e 's#^\([^-+/]\)#$(abspath $(FIX_SRC))/\1#' $(FIX_SRC)/rtl/files.f >> $@.new
	@echo "$(abspath $(FIX_SRC))/tb/adr_ahb_master.sv" >> $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Run one bench as $(call CDC_BENCH_RUN,NAME,TOP) in the simulator, then in Verilator. The sweep's
# summary shows as it runs, and each failing phase is in the log.
define CDC_BENCH_RUN
	@mkdir -p $(CDC_DIR)/logs
	@set -o pipefail; status=0; \
	echo "$(1): four-state run, log $(CDC_DIR)/logs/$(1)-four-state.log"; \
	start=$$(date +%s); \
	$(call CDC_SIM,$(2),$(CDC_FILES),$(FIX_SRC)/tb/$(2).sv,$(CDC_DIR)/cache-$(1)) 2>&1 \
		| tee $(CDC_DIR)/logs/$(1)-four-state.log | grep -v '^FAULT' || status=1; \
	grep -qx 'BENCH PASS' $(CDC_DIR)/logs/$(1)-four-state.log || status=1; \
	echo "$(1): four-state run took $$(( $$(date +%s) - start )) s"; \
	echo "$(1): building in Verilator, log $(CDC_DIR)/logs/$(1)-build.log"; \
	verilator --binary --timing -j $(CDC_THREADS) -Wno-fatal --timescale $(BENCH_TIMESCALE) $(BENCH_DEFINES) \
		--top-module $(2) --Mdir $(CDC_DIR)/obj-$(1) -f $(CDC_FILES) $(FIX_SRC)/tb/$(2).sv \
		> $(CDC_DIR)/logs/$(1)-build.log 2>&1 \
		|| { tail -n 30 $(CDC_DIR)/logs/$(1)-build.log; echo "$(1): Verilator build failed"; exit 1; }; \
	start=$$(date +%s); \
	$(CDC_DIR)/obj-$(1)/V$(2) 2>&1 | tee $(CDC_DIR)/logs/$(1)-verilator.log | grep -v '^FAULT' || status=1; \
	grep -qx 'BENCH PASS' $(CDC_DIR)/logs/$(1)-verilator.log || status=1; \
	echo "$(1): Verilator run took $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 0 ]; then echo "$(1): PASS in both simulators"; else echo "$(1): FAIL"; fi; \
	exit $$status
endef

# Fabric reset against the settings copy
fix-cdc-settings: $(CDC_FILES)
	$(call CDC_BENCH_RUN,settings,cdc_settings_reset_tb)

# Core reset against the status snapshot
fix-cdc-snapshot: $(CDC_FILES)
	$(call CDC_BENCH_RUN,snapshot,cdc_snapshot_reset_tb)
