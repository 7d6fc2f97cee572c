SCAN_BUILD ?= build/dft
SCAN_RESULTS ?= $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon/base
SCAN_ECO := $(FLOW_BUILD)/results/ihp-sg13g2/lemongrass_tcon/eco_cap/6_final.odb
# the repaired layout once it exists, the flow's own before that
SCAN_FINAL ?= $(or $(wildcard $(SCAN_ECO)),$(SCAN_RESULTS)/6_final.odb)
SCAN_SYNTH ?= $(SCAN_RESULTS)/1_2_yosys.v
# the chains are traced on the final database once it exists, and on the placed one before that
SCAN_DB ?= $(if $(wildcard $(SCAN_FINAL)),$(SCAN_FINAL),$(SCAN_RESULTS)/3_place.odb)
SCAN_OPENROAD := openroad -exit -no_splash -threads 1

.PHONY: scan-check scan-check-bad scan-sim scan-sim-bad xcheck xcheck-bad scan-trace scan-netlist

scan-trace:
	mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/scan_chains.txt
	SCAN_DB=$(SCAN_DB) SCAN_CHAINS=$(SCAN_BUILD)/scan_chains.txt $(SCAN_OPENROAD) scripts/scan_trace.tcl > $(SCAN_BUILD)/scan_trace.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/scan_trace.log; exit 1; }
	grep -q '^chain 5: ' $(SCAN_BUILD)/scan_trace.log || { tail -n 20 $(SCAN_BUILD)/scan_trace.log; exit 1; }

scan-netlist:
	mkdir -p $(SCAN_BUILD)
	rm -f $(SCAN_BUILD)/netlist.v
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_BUILD)/netlist.v $(SCAN_OPENROAD) scripts/scan_netlist.tcl > $(SCAN_BUILD)/scan_netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_BUILD)/scan_netlist.log; exit 1; }
	test -s $(SCAN_BUILD)/netlist.v

scan-check: scan-trace
	python3 scripts/scan_check.py $(SCAN_BUILD)/scan_chains.txt

# a description with one chain cut short must fail on the spread of lengths and on the flops left out
scan-check-bad:
	mkdir -p $(SCAN_BUILD)
	if python3 scripts/scan_check.py tests/cases/scan_chains_short.txt > $(SCAN_BUILD)/scan_check_bad.log; then \
	  cat $(SCAN_BUILD)/scan_check_bad.log; exit 1; \
	fi
	grep 'FAIL chain lengths 5 to 8 differ' $(SCAN_BUILD)/scan_check_bad.log
	grep 'FAIL 45 of 48 flops are on a chain' $(SCAN_BUILD)/scan_check_bad.log

scan-sim: scan-trace scan-netlist
	python3 scripts/scan_shift_sim.py --netlist $(SCAN_BUILD)/netlist.v --chains $(SCAN_BUILD)/scan_chains.txt --work $(SCAN_BUILD)/shift

# the same netlist with chain 2 cut in the middle must fail on chain 2 and pass the other five
scan-sim-bad: scan-trace scan-netlist
	if python3 scripts/scan_shift_sim.py --netlist $(SCAN_BUILD)/netlist.v --chains $(SCAN_BUILD)/scan_chains.txt \
	  --work $(SCAN_BUILD)/shift_bad --break-chain 2 > $(SCAN_BUILD)/scan_sim_bad.log 2>&1; then \
	  cat $(SCAN_BUILD)/scan_sim_bad.log; exit 1; \
	fi
	grep '^FAIL chain 2:' $(SCAN_BUILD)/scan_sim_bad.log
	test $$(grep -c '^PASS chain [01345]:' $(SCAN_BUILD)/scan_sim_bad.log) -eq 5

xcheck:
	mkdir -p $(SCAN_BUILD)
	if [ -f $(SCAN_FINAL) ]; then \
	  SCAN_DB=$(SCAN_FINAL) SCAN_NETLIST=$(SCAN_BUILD)/final.v $(SCAN_OPENROAD) scripts/scan_netlist.tcl \
	    > $(SCAN_BUILD)/scan_netlist_final.log 2>&1 && netlist=$(SCAN_BUILD)/final.v; \
	else \
	  echo "no final database yet, so the synthesized netlist is checked"; netlist=$(SCAN_SYNTH); \
	fi && python3 scripts/xcheck.py --netlist $$netlist --work $(SCAN_BUILD)/xcheck

# the divider that makes PCLK loses its reset, so PCLK and the timing outputs stay unknown
xcheck-bad:
	mkdir -p $(SCAN_BUILD)
	if [ -f $(SCAN_FINAL) ]; then \
	  SCAN_DB=$(SCAN_FINAL) SCAN_NETLIST=$(SCAN_BUILD)/final.v $(SCAN_OPENROAD) scripts/scan_netlist.tcl \
	    > $(SCAN_BUILD)/scan_netlist_final.log 2>&1 && netlist=$(SCAN_BUILD)/final.v; \
	else \
	  netlist=$(SCAN_SYNTH); \
	fi && if python3 scripts/xcheck.py --netlist $$netlist --work $(SCAN_BUILD)/xcheck_bad --unreset pclk_phase \
	  > $(SCAN_BUILD)/xcheck_bad.log 2>&1; then \
	  cat $(SCAN_BUILD)/xcheck_bad.log; exit 1; \
	fi
	grep '^FAIL PCLK unknown' $(SCAN_BUILD)/xcheck_bad.log
