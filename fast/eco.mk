# Release 3.0 sources: the release 2.0 sources with the patches of fast/ applied to a copy. The RTL
# patch also sets the constraints' core period of 8.0 ns in the copy, since the committed constraints
# stay those of releases 1.0 to 2.0.

FAST_DIR := build/fast
FAST_PATCHES := $(LOWPOWER_PATCHES) $(wildcard fast/rtl.patch fast/tb.patch)

$(call RELEASE_SOURCES,FAST_,fast)
