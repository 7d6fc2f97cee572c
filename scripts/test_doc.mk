# used alone (make -f scripts/test_doc.mk), it takes scan-trace and the scan variables from their own file
ifndef SCAN_OPENROAD
FLOW_BUILD ?= build/flow
include flow/scan.mk
endif

SCAN_TABLE := doc/scan_chains.inc.rst
SCAN_TABLE_RUN ?=
SCAN_TABLE_CASES := tests/cases/scan_table

.PHONY: scan-table scan-table-check scan-table-check-bad

# scan chain table in the test description, from the chains traced on SCAN_DB
scan-table: scan-trace
	test -n "$(SCAN_TABLE_RUN)" || { echo "scan-table needs SCAN_TABLE_RUN=<run and commit that made $(SCAN_DB)>"; exit 1; }
	python3 scripts/scan_table.py $(SCAN_BUILD)/scan_chains.txt --source $(SCAN_DB) --run "$(SCAN_TABLE_RUN)" --out $(SCAN_TABLE)

scan-table-check: scan-trace
	python3 scripts/scan_table.py $(SCAN_BUILD)/scan_chains.txt --source $(SCAN_DB) --run "$(or $(SCAN_TABLE_RUN),run not named)" \
	  --out $(SCAN_BUILD)/scan_chains.inc.rst --compare $(SCAN_TABLE)

# the case's table must match its own chains under another header line, and fail on the same chains with one flop
# moved from chain 4 to chain 5 and on a missing chain description
scan-table-check-bad:
	mkdir -p $(SCAN_BUILD)
	python3 scripts/scan_table.py $(SCAN_TABLE_CASES)/chains.txt --source case --run "another header line" \
	  --out $(SCAN_BUILD)/scan_table_case.inc.rst --compare $(SCAN_TABLE_CASES)/table.inc.rst
	if python3 scripts/scan_table.py $(SCAN_TABLE_CASES)/chains_moved.txt --source case --run "a case" \
	  --out $(SCAN_BUILD)/scan_table_moved.inc.rst --compare $(SCAN_TABLE_CASES)/table.inc.rst > $(SCAN_BUILD)/scan_table_moved.log 2>&1; then \
	  cat $(SCAN_BUILD)/scan_table_moved.log; exit 1; \
	fi
	cat $(SCAN_BUILD)/scan_table_moved.log
	grep -q 'FAIL chain 4: Flops is 8 in $(SCAN_TABLE_CASES)/table.inc.rst, 7 traced' $(SCAN_BUILD)/scan_table_moved.log
	grep -q 'FAIL chain 5: Clock roots in shift order (flops) is LCLK (3), CLK (3), RCLK (2) in $(SCAN_TABLE_CASES)/table.inc.rst, LCLK (3), CLK (4), RCLK (2) traced' $(SCAN_BUILD)/scan_table_moved.log
	test $$(grep -c '^FAIL' $(SCAN_BUILD)/scan_table_moved.log) -eq 5
	rm -f $(SCAN_BUILD)/no_such_chains.txt
	if python3 scripts/scan_table.py $(SCAN_BUILD)/no_such_chains.txt --source case --run "a case" \
	  --out $(SCAN_BUILD)/scan_table_missing.inc.rst --compare $(SCAN_TABLE_CASES)/table.inc.rst > $(SCAN_BUILD)/scan_table_missing.log 2>&1; then \
	  cat $(SCAN_BUILD)/scan_table_missing.log; exit 1; \
	fi
	cat $(SCAN_BUILD)/scan_table_missing.log
	grep -q '^FAIL no chain description at $(SCAN_BUILD)/no_such_chains.txt' $(SCAN_BUILD)/scan_table_missing.log
