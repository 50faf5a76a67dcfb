SIGNOFF ?= signoff
CONFIG := signoff/soe.toml

.PHONY: all test ci bench early signoff lock

all: place

-include flow/flow.mk
-include model/murphi/murphi.mk
-include scripts/checks.mk

lock:
	$(SIGNOFF) lock

bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench

test: ci

ci:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants
	$(MAKE) ci-flow
	$(SIGNOFF) run $(CONFIG) --early build/soe/3_place.odb
	$(MAKE) check-floorplan

signoff:
	$(SIGNOFF) run $(CONFIG)
