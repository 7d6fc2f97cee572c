FLOW_BUILD ?= build/flow
VIEWS_DIR ?= $(FLOW_BUILD)/views
VIEWS_LOGS ?= $(VIEWS_DIR)/logs
VIEWS_CASES ?= $(FLOW_BUILD)/cases
VIEWS_OPENROAD := openroad -exit -no_splash -threads 1
VIEWS_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# the sealed and filled layout and the sign-off run that read it
VIEWS_RESULTS := $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon/eco_cap
VIEWS_ODB ?= $(VIEWS_RESULTS)/6_final.odb
VIEWS_GDS ?= $(VIEWS_RESULTS)/lemongrass_tcon.gds
VIEWS_SIGNOFF ?= $(or $(SIGNOFF_OUT),build/signoff/full)
VIEWS_CONFIG ?= $(or $(SIGNOFF_CONFIG),signoff/lemongrass_tcon.toml)
VIEWS_SDC ?= $(shell sed -n 's/^sdc = \[\(.*\)\]$$/\1/p' $(VIEWS_CONFIG) | tr -d '",')
VIEWS_FUNC_SDC ?= $(filter %/func.sdc,$(VIEWS_SDC))

# Liberty of each sign-off corner, paired as the sign-off configuration pairs them
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_STDCELL_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
VIEWS_IO_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib
VIEWS_SRAM_DIR ?= $(FLOW_BUILD)/platform
VIEWS_SRAM := RM_IHPSG13_1P_2048x64_c2_bm_bist
VIEWS_LIBS_slow_1p08V_125C := $(VIEWS_STDCELL_DIR)/sg13g2_stdcell_slow_1p08V_125C.lib \
  $(VIEWS_IO_DIR)/sg13g2_io_slow_1p08V_3p0V_125C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_slow_1p08V_125C.lib
VIEWS_LIBS_typ_1p20V_25C := $(VIEWS_STDCELL_DIR)/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(VIEWS_IO_DIR)/sg13g2_io_typ_1p2V_3p3V_25C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_typ_1p20V_25C.lib
# the SRAM has no fast view at -40 C, so its -55 C view stands in, as in sign-off
VIEWS_LIBS_fast_1p32V_m40C := $(VIEWS_STDCELL_DIR)/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $(VIEWS_IO_DIR)/sg13g2_io_fast_1p32V_3p6V_m40C.lib $(VIEWS_SRAM_DIR)/$(VIEWS_SRAM)_fast_1p32V_m55C.lib

VIEWS_FILES := lemongrass_tcon.gds lemongrass_tcon.lef lemongrass_tcon.v lemongrass_tcon.pg.v pad_list.rst \
  $(foreach corner,$(VIEWS_CORNERS),lemongrass_tcon_$(corner).lib lemongrass_tcon_$(corner).spef) \
  $(foreach sdc,$(VIEWS_SDC),lemongrass_tcon_$(notdir $(sdc)))

# scan views; a generated chain table joins this list
VIEWS_SCAN := $(VIEWS_DIR)/scan_chains.txt

VIEWS_LIBERTY_STEPS := $(addprefix views-liberty-,$(VIEWS_CORNERS))

.PHONY: views views-inputs views-gds views-lef views-liberty $(VIEWS_LIBERTY_STEPS) views-netlist views-spef views-sdc \
  views-pads views-scan views-bad

# $(call views_need,FILE)
views_need = test -f $(1) || { echo "views: $(1) is missing"; exit 1; }

# $(call views_signed,FILE): the file must hash to one of the inputs that the sign-off run recorded
views_signed = $(call views_need,$(1)); \
  grep -q "\"$$(sha256sum $(1) | cut -d ' ' -f 1)\"" $(VIEWS_SIGNOFF)/report.json \
  || { echo "views: $(1) is not the file that the sign-off run in $(VIEWS_SIGNOFF) read"; exit 1; }

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc views-pads views-scan
	@echo "views of $(VIEWS_ODB) and the sign-off run in $(VIEWS_SIGNOFF):"
	@cd $(VIEWS_DIR) && ls -l $(VIEWS_FILES) $(notdir $(VIEWS_SCAN))

views-inputs:
	@test -f $(VIEWS_SIGNOFF)/report.json || { echo "views: no sign-off report in $(VIEWS_SIGNOFF)"; exit 1; }
	@$(call views_signed,$(VIEWS_ODB))
	@$(call views_signed,$(VIEWS_GDS))
	mkdir -p $(VIEWS_DIR) $(VIEWS_LOGS)

views-gds: views-inputs
	cp $(VIEWS_GDS) $(VIEWS_DIR)/lemongrass_tcon.gds
	@echo "wrote $(VIEWS_DIR)/lemongrass_tcon.gds"

views-lef: views-inputs
	rm -f $(VIEWS_DIR)/lemongrass_tcon.lef
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_LEF=$(VIEWS_DIR)/lemongrass_tcon.lef $(VIEWS_OPENROAD) scripts/view_lef.tcl \
	  > $(VIEWS_LOGS)/lef.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/lef.log; exit 1; }
	grep -q '^END lemongrass_tcon' $(VIEWS_DIR)/lemongrass_tcon.lef
	@echo "wrote $(VIEWS_DIR)/lemongrass_tcon.lef"

# one session a corner, because with several corners loaded every model gets the slow delays
views-liberty: $(VIEWS_LIBERTY_STEPS)

$(VIEWS_LIBERTY_STEPS): views-liberty-%: views-inputs
	@test -n "$(VIEWS_LIBS_$*)" || { echo "views: no libraries for corner $*"; exit 1; }
	@test -n "$(VIEWS_FUNC_SDC)" || { echo "views: $(VIEWS_CONFIG) names no func SDC"; exit 1; }
	@for file in $(VIEWS_LIBS_$*) $(VIEWS_SIGNOFF)/parasitics/$*.spef; do $(call views_need,$$file); done
	@$(call views_signed,$(VIEWS_FUNC_SDC))
	rm -f $(VIEWS_DIR)/lemongrass_tcon_$*.lib
	VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" VIEWS_ODB=$(VIEWS_ODB) VIEWS_SDC=$(VIEWS_FUNC_SDC) \
	  VIEWS_SPEF=$(VIEWS_SIGNOFF)/parasitics/$*.spef VIEWS_LIBERTY=$(VIEWS_DIR)/lemongrass_tcon_$*.lib \
	  $(VIEWS_OPENROAD) scripts/view_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 \
	  || { tail -n 20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }
	grep -q 'cell ("*lemongrass_tcon"*)' $(VIEWS_DIR)/lemongrass_tcon_$*.lib
	@echo "wrote $(VIEWS_DIR)/lemongrass_tcon_$*.lib"

# the final netlist is the one sign-off wrote and simulated, and the one with supply pins is written again from
# the same database, because sign-off's leaves out the supply pads, corners and pad fillers
views-netlist: views-inputs
	@$(call views_need,$(VIEWS_SIGNOFF)/layout/final.v)
	cp $(VIEWS_SIGNOFF)/layout/final.v $(VIEWS_DIR)/lemongrass_tcon.v
	@echo "wrote $(VIEWS_DIR)/lemongrass_tcon.v"
	rm -f $(VIEWS_DIR)/lemongrass_tcon.pg.v
	VIEWS_ODB=$(VIEWS_ODB) VIEWS_NETLIST=$(VIEWS_DIR)/lemongrass_tcon.pg.v $(VIEWS_OPENROAD) scripts/view_netlist.tcl \
	  > $(VIEWS_LOGS)/netlist.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/netlist.log; exit 1; }
	grep -q '^ *sg13g2_IOPadVdd ' $(VIEWS_DIR)/lemongrass_tcon.pg.v
	@echo "wrote $(VIEWS_DIR)/lemongrass_tcon.pg.v"

# the parasitics that sign-off extracted and timed
views-spef: views-inputs
	@for corner in $(VIEWS_CORNERS); do $(call views_need,$(VIEWS_SIGNOFF)/parasitics/$$corner.spef); done
	for corner in $(VIEWS_CORNERS); do \
	  cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/lemongrass_tcon_$$corner.spef || exit 1; \
	  echo "wrote $(VIEWS_DIR)/lemongrass_tcon_$$corner.spef"; \
	done

views-sdc: views-inputs
	@test -n "$(VIEWS_SDC)" || { echo "views: $(VIEWS_CONFIG) names no SDC"; exit 1; }
	@for sdc in $(VIEWS_SDC); do $(call views_signed,$$sdc); done
	for sdc in $(VIEWS_SDC); do \
	  cp $$sdc $(VIEWS_DIR)/lemongrass_tcon_$$(basename $$sdc) || exit 1; \
	  echo "wrote $(VIEWS_DIR)/lemongrass_tcon_$$(basename $$sdc)"; \
	done

views-pads: views-inputs
	rm -f $(VIEWS_DIR)/pad_list.rst
	PAD_DB=$(VIEWS_ODB) PAD_LIST=$(VIEWS_DIR)/pad_list.rst $(VIEWS_OPENROAD) scripts/pad_list.tcl \
	  > $(VIEWS_LOGS)/pad_list.log 2>&1 || { tail -n 20 $(VIEWS_LOGS)/pad_list.log; exit 1; }
	@echo "wrote $(VIEWS_DIR)/pad_list.rst"

views-scan: $(VIEWS_SCAN)

$(VIEWS_DIR)/scan_chains.txt: views-inputs
	rm -f $@
	$(VIEWS_MAKE) scan-trace SCAN_DB=$(VIEWS_ODB) SCAN_BUILD=$(VIEWS_LOGS)/scan
	cp $(VIEWS_LOGS)/scan/scan_chains.txt $@
	@echo "wrote $@"

# a sign-off folder without a report, and a func SDC changed after the run, must both stop the views
views-bad:
	mkdir -p $(VIEWS_CASES)
	rm -rf $(VIEWS_CASES)/views_no_run $(VIEWS_CASES)/views
	mkdir -p $(VIEWS_CASES)/views_no_run
	if $(VIEWS_MAKE) views VIEWS_SIGNOFF=$(VIEWS_CASES)/views_no_run VIEWS_DIR=$(VIEWS_CASES)/views \
	  > $(VIEWS_CASES)/views_no_run.log 2>&1; then \
	  cat $(VIEWS_CASES)/views_no_run.log; exit 1; \
	fi
	cat $(VIEWS_CASES)/views_no_run.log
	grep -q 'views: no sign-off report in $(VIEWS_CASES)/views_no_run' $(VIEWS_CASES)/views_no_run.log
	sed 's/-max 4.4 /-max 4.0 /' $(VIEWS_FUNC_SDC) > $(VIEWS_CASES)/func.sdc
	grep -q -- '-max 4.0 ' $(VIEWS_CASES)/func.sdc
	if $(VIEWS_MAKE) views-sdc VIEWS_SDC=$(VIEWS_CASES)/func.sdc VIEWS_DIR=$(VIEWS_CASES)/views \
	  > $(VIEWS_CASES)/views_changed_sdc.log 2>&1; then \
	  cat $(VIEWS_CASES)/views_changed_sdc.log; exit 1; \
	fi
	cat $(VIEWS_CASES)/views_changed_sdc.log
	grep -q 'views: $(VIEWS_CASES)/func.sdc is not the file that the sign-off run' $(VIEWS_CASES)/views_changed_sdc.log
	test ! -e $(VIEWS_CASES)/views/lemongrass_tcon_func.sdc
