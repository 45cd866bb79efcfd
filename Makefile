SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 4

include flow/bank/bank.mk
include flow/top/top.mk
include model/model.mk
include flow/common/scan.mk
include scripts/checks.mk

.PHONY: help bench bench-bank early early-bank early-top picture ci signoff signoff-bank signoff-top

help:
	@echo "make ci            landing checks (bench, bank through global placement, early sign-off, floorplan check)"
	@echo "make model         Murphi models of the protocol and the issue pipeline"
	@echo "make bank-place    bank partition through detailed placement"
	@echo "make top-place     top level through detailed placement"
	@echo "make signoff       every level through sign-off"

# FUNCTION
bench:
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/ci/top_function

bench-bank:
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS) --only lock,design,bench --out build/ci/bank_function

# EARLY SIGN-OFF
early: early-bank early-top

early-bank: bank-gpl
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS) --early build/ftb_bank/4_gpl.odb --out build/ci/bank_early

early-top: top-synth
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS) --early $(TOP_SYNTH_V) --out build/ci/top_early

# LANDING CHECKS
ci:
	bash scripts/ci_checks.sh

# SIGN-OFF
signoff: signoff-bank signoff-top

signoff-bank: bank-final
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS)

signoff-top: top-final signoff-bank
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS)

# LAYOUT PICTURES
# PICTURE_DB names the database, PICTURE_PNG the picture.
picture:
	@mkdir -p build/pictures
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/pictures/$(notdir $(PICTURE_PNG)).boxes \
	  openroad -exit -no_init -no_splash scripts/layout_boxes.tcl > build/pictures/$(notdir $(PICTURE_PNG)).log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(notdir $(PICTURE_PNG)).boxes $(PICTURE_PNG) 600
