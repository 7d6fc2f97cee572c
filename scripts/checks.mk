CHECKS_BUILD ?= build/ownchk
CHECKS_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon/base
CHECKS_ECO := $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon/eco_cap
# the repaired final database once it exists, then the flow's own, then the placed one
CHECKS_DB ?= $(or $(wildcard $(CHECKS_ECO)/6_final.odb),$(wildcard $(CHECKS_RESULTS)/6_final.odb),$(CHECKS_RESULTS)/3_place.odb)
CHECKS_OPENROAD := openroad -exit -no_splash -threads 1
PLATFORM_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
STDCELL_LIBERTY := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib

.PHONY: pad-list pad-list-check pad-list-check-bad bist-cell-check bist-cell-check-bad supply-current supply-current-bad

# pad list
pad-list:
	PAD_DB=$(CHECKS_DB) PAD_LIST=doc/pad_list.rst $(CHECKS_OPENROAD) scripts/pad_list.tcl

pad-list-check:
	mkdir -p $(CHECKS_BUILD)
	PAD_DB=$(CHECKS_DB) PAD_LIST=$(CHECKS_BUILD)/pad_list.rst $(CHECKS_OPENROAD) scripts/pad_list.tcl

# LCLK and PIX[3] swapped and the north IOVSS pad removed must fail on the count, the pair and both sides
pad-list-check-bad:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/pad_ring_wrong.odb
	PAD_DB=$(CHECKS_DB) PAD_BAD_DB=$(CHECKS_BUILD)/pad_ring_wrong.odb $(CHECKS_OPENROAD) tests/cases/pad_ring_wrong.tcl
	if PAD_DB=$(CHECKS_BUILD)/pad_ring_wrong.odb $(CHECKS_OPENROAD) scripts/pad_list.tcl > $(CHECKS_BUILD)/pad_list_bad.log; then \
	  cat $(CHECKS_BUILD)/pad_list_bad.log; exit 1; \
	fi
	cat $(CHECKS_BUILD)/pad_list_bad.log
	grep -q 'FAIL 72 pads, not 73' $(CHECKS_BUILD)/pad_list_bad.log
	grep -q 'FAIL north side has 0 IOVSS pads, not 1' $(CHECKS_BUILD)/pad_list_bad.log
	grep -q 'FAIL LCLK is on the east side, not the west side' $(CHECKS_BUILD)/pad_list_bad.log
	grep -q 'FAIL PIX\[3\] is on the west side, not the east side' $(CHECKS_BUILD)/pad_list_bad.log

# macro pins and their registers
bist-cell-check:
	BIST_DB=$(CHECKS_DB) BIST_LIBERTY=$(STDCELL_LIBERTY) $(CHECKS_OPENROAD) scripts/bist_cell_check.tcl

# gates fed by a BIST register in front of band 3's A_DOUT[5] capture and band 6's A_ADDR[3] must fail those two pins only
bist-cell-check-bad:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/bist_gate_insert.odb
	BIST_DB=$(CHECKS_DB) BIST_BAD_DB=$(CHECKS_BUILD)/bist_gate_insert.odb $(CHECKS_OPENROAD) tests/cases/bist_gate_insert.tcl
	if BIST_DB=$(CHECKS_BUILD)/bist_gate_insert.odb BIST_LIBERTY=$(STDCELL_LIBERTY) \
	  $(CHECKS_OPENROAD) scripts/bist_cell_check.tcl > $(CHECKS_BUILD)/bist_cell_bad.log; then \
	  cat $(CHECKS_BUILD)/bist_cell_bad.log; exit 1; \
	fi
	cat $(CHECKS_BUILD)/bist_cell_bad.log
	grep -q 'g_band\[3\].u_macro.u_sram A_DOUT\[5\] reaches dout_mask (sg13g2_and2_1, its fan-in reaches the BIST engines)' $(CHECKS_BUILD)/bist_cell_bad.log
	grep -q 'g_band\[6\].u_macro.u_sram A_ADDR\[3\] is driven through addr_force (sg13g2_or2_1, its fan-in reaches the BIST engines)' $(CHECKS_BUILD)/bist_cell_bad.log
	test $$(grep -c '^FAIL .* A_' $(CHECKS_BUILD)/bist_cell_bad.log) -eq 2

# supply current in the straps, vias and supply pads, from a sign-off out folder
SUPPLY_DEF ?= $(or $(wildcard $(CHECKS_ECO)/6_final.def),$(CHECKS_RESULTS)/6_final.def)
SUPPLY_LEFS := --tech-lef $(PLATFORM_LEF)/sg13g2_tech.lef --lef $(PLATFORM_LEF)/sg13g2_stdcell.lef \
  --lef $(PLATFORM_LEF)/sg13g2_io.lef --lef $(PLATFORM_LEF)/bondpad_70x70.lef \
  --lef $(PLATFORM_LEF)/RM_IHPSG13_1P_2048x64_c2_bm_bist.lef

supply-current:
	test -n "$(OUT)" || { echo "supply-current needs OUT=<sign-off out folder>"; exit 1; }
	python3 scripts/supply_current.py $(OUT) --def $(SUPPLY_DEF) $(SUPPLY_LEFS)

# the clean grid must pass, and one Metal5 segment over its limit and an unknown column layout must fail
SUPPLY_CASES := tests/cases/supply_current
supply-current-bad:
	mkdir -p $(CHECKS_BUILD)
	python3 scripts/supply_current.py $(SUPPLY_CASES)/clean --def $(SUPPLY_CASES)/grid.def $(SUPPLY_LEFS)
	if python3 scripts/supply_current.py $(SUPPLY_CASES)/over_limit --def $(SUPPLY_CASES)/grid.def $(SUPPLY_LEFS) \
	  > $(CHECKS_BUILD)/supply_over_limit.log; then \
	  cat $(CHECKS_BUILD)/supply_over_limit.log; exit 1; \
	fi
	cat $(CHECKS_BUILD)/supply_over_limit.log
	grep -q 'VDD Metal5 segment (335.0, 700.0)-(600.0, 700.0): 12.000 mA over 8.000 mA' $(CHECKS_BUILD)/supply_over_limit.log
	test $$(grep -c '^FAIL' $(CHECKS_BUILD)/supply_over_limit.log) -eq 1
	if python3 scripts/supply_current.py $(SUPPLY_CASES)/unknown_layout --def $(SUPPLY_CASES)/grid.def $(SUPPLY_LEFS) \
	  > $(CHECKS_BUILD)/supply_unknown_layout.log; then \
	  cat $(CHECKS_BUILD)/supply_unknown_layout.log; exit 1; \
	fi
	cat $(CHECKS_BUILD)/supply_unknown_layout.log
	grep -q 'are not the recognised layout' $(CHECKS_BUILD)/supply_unknown_layout.log
	grep -q '^supply current: cannot run' $(CHECKS_BUILD)/supply_unknown_layout.log

# the kit's recommended rule TM2.bR on the final GDS with seal ring and fill: no TopMetal2 space under 5.0 um
# beside a line wider than 5.0 um over a parallel run of more than 50.0 um
.PHONY: topmetal2-space-check topmetal2-space-check-bad
TOPMETAL2_GDS ?= $(CHIP_GDS)

topmetal2-space-check:
	mkdir -p $(CHECKS_BUILD)
	klayout -zz -r scripts/topmetal2_wide_space.py -rd input=$(TOPMETAL2_GDS) -rd top=lemongrass_tcon \
	  -rd report=$(CHECKS_BUILD)/topmetal2_wide_space.txt

# the case's two pairs that break the rule must give one marker each, and its three pairs that meet it none
topmetal2-space-check-bad:
	mkdir -p $(CHECKS_BUILD)
	rm -f $(CHECKS_BUILD)/topmetal2_wide_space_case.gds $(CHECKS_BUILD)/topmetal2_wide_space_case.txt
	klayout -zz -r tests/cases/topmetal2_wide_space.py -rd output=$(CHECKS_BUILD)/topmetal2_wide_space_case.gds
	if klayout -zz -r scripts/topmetal2_wide_space.py -rd input=$(CHECKS_BUILD)/topmetal2_wide_space_case.gds \
	  -rd report=$(CHECKS_BUILD)/topmetal2_wide_space_case.txt > $(CHECKS_BUILD)/topmetal2_wide_space_bad.log; then \
	  cat $(CHECKS_BUILD)/topmetal2_wide_space_bad.log; exit 1; \
	fi
	cat $(CHECKS_BUILD)/topmetal2_wide_space_bad.log
	grep -q 'FAIL TM2.bR: 2 markers in topmetal2_wide_space' $(CHECKS_BUILD)/topmetal2_wide_space_bad.log
	grep -qx 'MARKER TM2.bR space 2.00 um over 200.00 um at (100.00, 11.00) in topmetal2_wide_space' \
	  $(CHECKS_BUILD)/topmetal2_wide_space_case.txt
	grep -qx 'MARKER TM2.bR space 2.00 um over 200.00 um at (100.00, 105.00) in topmetal2_wide_space' \
	  $(CHECKS_BUILD)/topmetal2_wide_space_case.txt
	test $$(wc -l < $(CHECKS_BUILD)/topmetal2_wide_space_case.txt) -eq 2
