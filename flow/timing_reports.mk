# Timing reports on the routed design

ROUTED ?= $(BUILD)/route/$(TOP)
SPEF ?= $(ROUTED).spef
SHIFT_SDC ?= constraints/shift.sdc
EXCEPTIONS_DIR ?= $(BUILD)/exceptions

# count the exceptions at the slow corner and the scan_en paths at both
EXCEPTIONS_SESSIONS := func_slow shift_slow shift_fast flow_slow flow_fast
EXCEPTIONS_SDC_func = $(FUNC_SDC)
EXCEPTIONS_SDC_shift = $(SHIFT_SDC)
EXCEPTIONS_SDC_flow = $(FLOW_SDC)
EXCEPTIONS_REPORTS := $(foreach session,$(EXCEPTIONS_SESSIONS),$(EXCEPTIONS_DIR)/$(session).rpt)

.PHONY: exceptions-report

# report the endpoints under each exception and the scan_en paths
# Read the layout as it stands and never rebuild it, since ROUTED may name another run's layout.
exceptions-report: $(EXCEPTIONS_REPORTS)
	cat $^ > $(EXCEPTIONS_DIR)/exceptions.rpt
	@echo "exceptions-report: $(ROUTED) with $(SPEF), tables in $(EXCEPTIONS_DIR)/exceptions.rpt"
	@grep -h "^summary" $^

$(EXCEPTIONS_DIR)/%.rpt: PNR_LOG = $(BUILD)/logs/exceptions_$*.log
$(EXCEPTIONS_DIR)/%.rpt: FORCE
	@mkdir -p $(@D)
	export EXCEPTIONS_MODE=$(word 1,$(subst _, ,$*)) EXCEPTIONS_CORNER=$(word 2,$(subst _, ,$*)) \
	  EXCEPTIONS_SDC=$(EXCEPTIONS_SDC_$(word 1,$(subst _, ,$*))) ROUTED=$(ROUTED) SPEF=$(SPEF) EXCEPTIONS_REPORT=$@; \
	  $(PNR) scripts/report_exceptions.tcl 2>&1 | tee $(EXCEPTIONS_DIR)/$*.log; exit $${PIPESTATUS[0]}
