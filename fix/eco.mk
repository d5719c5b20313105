# Release 3.1 sources: the release 3.0 sources with the patches of fix/ applied to a copy

FIX_DIR := build/fix
FIX_PATCHES := $(FAST_PATCHES) $(wildcard fix/rtl.patch fix/tb.patch)

$(call RELEASE_SOURCES,FIX_,fix)

# Release 3.1 bench: every run of releases 1.0 to 3.0 and those of 3.1, at a core period of 8.0 ns,
# on vectors that the release 3.1 model writes into their own folder
FIX_CASES := tests/cases/release-3.1
FIX_PERIOD_NS := 8.0
FIX_TEST ?= mends
FIX_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest adr_selftest_port

$(eval $(call RELEASE_BENCH_RULES,FIX,fix,3.1,$(FIX_DIR),$(FIX_SRC),\
	$(ECO_SUITE) $(TAPEOUT_SUITE) $(METALFIX_SUITE) $(LOWPOWER_SUITE) fast fix,,$(FIX_CASES),$(FIX_PERIOD_NS)))

$(call RELEASE_CASES,fix-cases,$(FIX_SRC),3.1,$(FIX_CASES))
