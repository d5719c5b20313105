# Release 2.0 sources: the release 1.3 sources with the patches of lowpower/ applied to a copy

LOWPOWER_DIR := build/lowpower
LOWPOWER_PATCHES := $(METALFIX_PATCHES) $(wildcard lowpower/rtl.patch lowpower/tb.patch)

$(call RELEASE_SOURCES,LOWPOWER_,lowpower)

# Release 2.0 bench: the runs of 1.0 to 1.3, and those of 2.0 in their own folder. The runs
# tapeout/registers and metalfix/registers read REVISION as 0x12 and 0x13, and release 2.0 reads
# 0x20, so both stay in as listed misses. lowpower/registers makes their checks with 0x20. The
# vectors of release 3.0, for another core period, are left out of the comparison.
LOWPOWER_TEST ?= reset_start
LOWPOWER_LATER_SUITES := period-8ns release-3.1
LOWPOWER_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest adr_selftest_port

$(eval $(call RELEASE_BENCH_RULES,LOWPOWER,lowpower,2.0,$(LOWPOWER_DIR),$(LOWPOWER_SRC),\
	$(ECO_SUITE) $(TAPEOUT_SUITE) $(METALFIX_SUITE) lowpower,$(TAPEOUT_SUITE)/registers:12 $(METALFIX_SUITE)/registers:13))
