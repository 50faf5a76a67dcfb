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

# layout pictures of the placed trial, committed under runs/
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

.PHONY: pictures
pictures: build/soe/3_place.odb
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial.png PICTURE_PIXELS=700 $(PICTURE)
	PICTURE_ODB=$< PICTURE_PNG=$(CURDIR)/runs/place_trial_small.png PICTURE_PIXELS=280 $(PICTURE)
