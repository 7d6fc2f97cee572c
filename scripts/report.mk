REPORT_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon
AREA_LAST ?= eco_cap
REPAIR_ODB ?= $(REPORT_RESULTS)/$(AREA_LAST)/6_final.odb

.PHONY: area-growth repair-breakdown repair-breakdown-bad

# cell count and area by class, from synthesis to the database of stage AREA_LAST
area-growth:
	AREA_RESULTS=$(REPORT_RESULTS) AREA_LAST=$(AREA_LAST) openroad -exit -no_splash -threads 1 scripts/area_growth.tcl

# design repair buffers by cause, with the source nets of their trees
repair-breakdown:
	REPAIR_ODB=$(REPAIR_ODB) openroad -exit -no_splash -threads 1 scripts/repair_breakdown.tcl

# a floorplan database has no repair buffers and must fail
repair-breakdown-bad:
	mkdir -p $(FLOW_BUILD)/cases
	if REPAIR_ODB=$(REPORT_RESULTS)/base/2_1_floorplan.odb \
	  openroad -exit -no_splash -threads 1 scripts/repair_breakdown.tcl > $(FLOW_BUILD)/cases/repair_breakdown_bad.log; then \
	  cat $(FLOW_BUILD)/cases/repair_breakdown_bad.log; exit 1; \
	fi
	grep '^Error: no buffer of a known repair class in ' $(FLOW_BUILD)/cases/repair_breakdown_bad.log

# hold slack of the flow's estimates against sign-off's extraction on the flow's own routed layout, which sets the
# hold margins of the repair stages
CORR_VARIANT ?= base
CORR_ODB ?= $(REPORT_RESULTS)/$(CORR_VARIANT)/6_final.odb
CORR_SPEF ?= $(FLOW_BUILD)/signoff/parasitics_$(CORR_VARIANT)/parasitics
CORR_OUT ?= $(FLOW_BUILD)/reports/hold_correlation
CORR_CASES := $(foreach mode,func shift,$(foreach estimate,placement global_route,$(foreach corner,fast slow,$(mode)-$(estimate)-$(corner))))
CORR_RUN = SRAM_LIB_DIR=$(abspath $(FLOW_BUILD)/platform) CONSTRAINTS_DIR=$(abspath constraints) FLOW_DIR=$(abspath flow) \
  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 CORR_ODB=$(CORR_ODB) CORR_SPEF=$(CORR_SPEF) \
  openroad -exit -no_splash -threads 2 scripts/hold_correlation.tcl

.PHONY: hold-correlation hold-correlation-bad $(addprefix hold-correlation-,$(CORR_CASES))

hold-correlation: $(addprefix hold-correlation-,$(CORR_CASES))
	cat $(foreach case,$(CORR_CASES),$(CORR_OUT)/$(case).log) | grep -A2 '^mode '

$(addprefix hold-correlation-,$(CORR_CASES)): hold-correlation-%:
	mkdir -p $(CORR_OUT)
	CORR_MODE=$(word 1,$(subst -, ,$*)) CORR_ESTIMATE=$(word 2,$(subst -, ,$*)) CORR_CORNER=$(word 3,$(subst -, ,$*)) \
	  CORR_OUT=$(CORR_OUT)/$*.txt $(CORR_RUN) > $(CORR_OUT)/$*.log 2>&1 || { tail -n 5 $(CORR_OUT)/$*.log; exit 1; }
	grep -q '^extracted slack under' $(CORR_OUT)/$*.log

# an estimate that the flow does not make must fail
hold-correlation-bad:
	mkdir -p $(FLOW_BUILD)/cases
	if CORR_MODE=func CORR_ESTIMATE=ideal CORR_CORNER=fast CORR_OUT=$(FLOW_BUILD)/cases/hold_correlation_bad.txt $(CORR_RUN) \
	  > $(FLOW_BUILD)/cases/hold_correlation_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/cases/hold_correlation_bad.log; exit 1; \
	fi
	grep '^Error: CORR_ESTIMATE is ideal, not placement or global_route.' $(FLOW_BUILD)/cases/hold_correlation_bad.log

# worst setup and hold slack at the link inputs, the ring pins and the east outputs, from the final database and
# the parasitics of the sign-off run in PORT_SIGNOFF, one session a corner
PORT_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff/full)
PORT_ODB ?= $(REPORT_RESULTS)/eco_cap/6_final.odb
PORT_RUN = PORT_ODB=$(PORT_ODB) SRAM_LIB_DIR=$(FLOW_BUILD)/platform openroad -exit -no_splash -threads 1 scripts/port_timing.tcl

.PHONY: port-timing port-timing-bad

port-timing:
	PORT_SDC=constraints/func.sdc PORT_SPEF=$(PORT_SIGNOFF)/parasitics $(PORT_RUN) > $(FLOW_BUILD)/port_timing.log 2>&1 \
	  || { cat $(FLOW_BUILD)/port_timing.log; exit 1; }
	grep '^port_timing ' $(FLOW_BUILD)/port_timing.log

# constraints without the east outputs' delays leave those pins untimed, which must fail
port-timing-bad:
	mkdir -p $(FLOW_BUILD)/cases
	grep -v 'set_output_delay -clock PCLK' constraints/func.sdc > $(FLOW_BUILD)/cases/func_no_east_delay.sdc
	if PORT_SDC=$(FLOW_BUILD)/cases/func_no_east_delay.sdc PORT_SPEF=$(PORT_SIGNOFF)/parasitics $(PORT_RUN) \
	  > $(FLOW_BUILD)/cases/port_timing_bad.log 2>&1; then \
	  cat $(FLOW_BUILD)/cases/port_timing_bad.log; exit 1; \
	fi
	grep '^Error: no setup path at east_outputs' $(FLOW_BUILD)/cases/port_timing_bad.log
