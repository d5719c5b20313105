# Release 3.0 sources: the release 2.0 sources with the patches of fast/ applied to a copy. The RTL
# patch also sets the constraints' core period of 8.0 ns in the copy, since the committed constraints
# stay those of releases 1.0 to 2.0.

FAST_DIR := build/fast
FAST_PATCHES := $(LOWPOWER_PATCHES) $(wildcard fast/rtl.patch fast/tb.patch)

$(call RELEASE_SOURCES,FAST_,fast)

# Release 3.0 bench: every run of releases 1.0 to 2.0 and that of 3.0, at a core period of 8.0 ns,
# on vectors that the release 3.0 model writes for that period into their own folder. Written
# again by that model, the registers runs of releases 1.2 to 2.0 expect REVISION to read 0x30, so
# none of them is a listed miss. fast/registers makes the checks of lowpower/registers.
FAST_CASES := tests/cases/period-8ns
FAST_PERIOD_NS := 8.0
FAST_TEST ?= registers
FAST_COVERAGE_UNITS ?= adr_ahb_regs adr_revision_bit adr_selftest adr_selftest_port

$(eval $(call RELEASE_BENCH_RULES,FAST,fast,3.0,$(FAST_DIR),$(FAST_SRC),\
	$(ECO_SUITE) $(TAPEOUT_SUITE) $(METALFIX_SUITE) $(LOWPOWER_SUITE) fast,,$(FAST_CASES),$(FAST_PERIOD_NS)))

$(call RELEASE_CASES,fast-cases,$(FAST_SRC),3.0,$(FAST_CASES))
