# Release 1.3 sources: the release 1.2 sources with the patches of eco/metalfix/ applied to a copy

METALFIX_DIR := build/metalfix
METALFIX_PATCHES := $(TAPEOUT_PATCHES) $(wildcard eco/metalfix/rtl.patch eco/metalfix/tb.patch)

$(call RELEASE_SOURCES,METALFIX_,metalfix)

# Release 1.3 bench: the patched RTL and bench, with the bench's SRAM models. The runs of 1.3 lie in
# their own folder beside those of 1.1 and 1.2, and the 1.0 run registers stays out as before.
# The 1.2 run tapeout/registers reads REVISION as 0x12, and release 1.3 reads 0x13. It stays in as a
# listed miss: it runs apart, and passes only by failing at those reads and nowhere else. The model
# of release 1.3 cannot write the runs of release 2.0, nor the vectors of release 3.0.
METALFIX_TEST ?= result_reset
METALFIX_LATER_SUITES := lowpower period-8ns release-3.1

$(eval $(call RELEASE_BENCH_RULES,METALFIX,metalfix,1.3,$(METALFIX_DIR),$(METALFIX_SRC),\
	$(ECO_SUITE) $(TAPEOUT_SUITE) metalfix,$(TAPEOUT_SUITE)/registers:12))
