SIGNOFF_CONFIG := signoff/lemongrass_tcon.toml
CI_CHECKS ?= lock,design,bench,coverage,mutants
SIGNOFF_JOBS ?= 8

.PHONY: all ci bench model early signoff clean

all: place

-include flow/Makefile.inc
-include flow/scan.mk
-include scripts/checks.mk
-include scripts/test_doc.mk
-include scripts/views.mk
-include scripts/report.mk

# sign-off checks that need only the sources
bench:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_CHECKS) -j $(SIGNOFF_JOBS) --out build/signoff/bench

# protocol models, outside CI
model:
	$(MAKE) -C model

ci:
	bash scripts/ci.sh

clean:
	rm -rf build/flow build/signoff build/ci
