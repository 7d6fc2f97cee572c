REPORT_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon
AREA_LAST ?= eco

.PHONY: area-growth

# cell count and area by class, from synthesis to the database of stage AREA_LAST
area-growth:
	AREA_RESULTS=$(REPORT_RESULTS) AREA_LAST=$(AREA_LAST) openroad -exit -no_splash -threads 1 scripts/area_growth.tcl
