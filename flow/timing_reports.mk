# Timing reports on the routed design

SHIFT_SDC ?= constraints/shift.sdc
EXCEPTIONS_DIR ?= $(BUILD)/exceptions

# count the exceptions at the slow corner and the scan_en paths at both
EXCEPTIONS_SESSIONS := func_slow shift_slow shift_fast flow_slow flow_fast
EXCEPTIONS_SDC_func = $(FUNC_SDC)
EXCEPTIONS_SDC_shift = $(SHIFT_SDC)
EXCEPTIONS_SDC_flow = $(FLOW_SDC)

# Report the endpoints under each exception and the scan_en paths of one layout, as
# $(call EXCEPTIONS_RULES,TARGET,LAYOUT,FOLDER,CONSTRAINTS) with LAYOUT the routed database without its
# suffix and CONSTRAINTS the folder of the release's func.sdc, shift.sdc and flow.sdc, where they are
# not those of release 1.0.
# The reports read the layout as it stands and never rebuild it.
define EXCEPTIONS_RULES
.PHONY: $(1)

$(1): $(foreach session,$(EXCEPTIONS_SESSIONS),$(3)/$(session).rpt)
	cat $$^ > $(3)/exceptions.rpt
	@echo "exceptions-report: $(2) with $(2).spef, tables in $(3)/exceptions.rpt"
	@grep -h "^summary" $$^

$(3)/%.rpt: PNR_LOG = $$(BUILD)/logs/exceptions_$$*.log
$(3)/%.rpt: FORCE
	@mkdir -p $$(@D)
	export EXCEPTIONS_MODE=$$(word 1,$$(subst _, ,$$*)) EXCEPTIONS_CORNER=$$(word 2,$$(subst _, ,$$*)) \
	  EXCEPTIONS_SDC=$(if $(4),$(4)/$$(word 1,$$(subst _, ,$$*)).sdc,$$(EXCEPTIONS_SDC_$$(word 1,$$(subst _, ,$$*)))) ROUTED=$(2) SPEF=$(2).spef EXCEPTIONS_REPORT=$$@; \
	  $$(PNR) scripts/report_exceptions.tcl 2>&1 | tee $(3)/$$*.log; exit $$$${PIPESTATUS[0]}
endef

# release 1.0
$(eval $(call EXCEPTIONS_RULES,exceptions-report,$(ROUTED),$(EXCEPTIONS_DIR)))
