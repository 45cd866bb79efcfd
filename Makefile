SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
JOBS ?= 4

include flow/bank/bank.mk
include flow/top/top.mk
include model/model.mk
include flow/common/scan.mk
include scripts/checks.mk
include flow/views/views.mk

.PHONY: help bench bench-bank early early-bank early-top picture ci signoff signoff-bank signoff-top
.PHONY: signoff-targets signoff-flat signoff-xcheck signoff-scan

help:
	@echo "make ci            landing checks (bench, bank through global placement, early sign-off, floorplan check)"
	@echo "make model         Murphi models of the protocol and the issue pipeline"
	@echo "make bank-place    bank partition through detailed placement"
	@echo "make top-place     top level through detailed placement"
	@echo "make signoff       every level through sign-off"
	@echo "make views         hand-off views of both levels under build/views"

# FUNCTION
bench:
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS) --only lock,design,bench,mutants,coverage --out build/ci/top_function

bench-bank:
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS) --only lock,design,bench --out build/ci/bank_function

# EARLY SIGN-OFF
early: early-bank early-top

early-bank: bank-gpl
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS) --early build/ftb_bank/4_gpl.odb --out build/ci/bank_early

# The top's early check reads its synthesized netlist against an abstract of
# the globally placed bank, so CI needs no routed bank.
EARLY_TOP = build/ci/top_synth
EARLY_TOP_V = $(EARLY_TOP)/results/asap7/ftb_top/base/1_2_yosys.v
EARLY_BANK_VIEWS = build/ci/bank_views
EARLY_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
EARLY_KIT = $(FLOW_HOME)/platforms/asap7

early-top: bank-gpl
	@mkdir -p $(EARLY_BANK_VIEWS)
	EARLY_DB=build/ftb_bank/4_gpl.odb EARLY_LEF=$(EARLY_BANK_VIEWS)/ftb_bank.lef \
	  openroad -exit -no_init -no_splash scripts/early_bank_lef.tcl > build/ci/early_bank_lef.log 2>&1
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	  WORK_HOME=$(CURDIR)/$(EARLY_TOP) NUM_CORES=$(JOBS) \
	  VERILOG_FILES="$(addprefix $(CURDIR)/,$(EARLY_RTL))" SYNTH_BLACKBOXES=ftb_bank \
	  ADDITIONAL_LEFS=$(EARLY_KIT)/lef/fakeram_256x128.lef ADDITIONAL_LIBS=$(EARLY_KIT)/lib/NLDM/fakeram_256x128.lib \
	  DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*" $(CURDIR)/$(EARLY_TOP_V)
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS) -D bank_views=$(EARLY_BANK_VIEWS) --early $(EARLY_TOP_V) --out build/ci/top_early

# LANDING CHECKS
ci:
	bash scripts/ci_checks.sh

# SIGN-OFF
# Each level's command run, then the project's own checks on the final
# databases and netlists. Every step runs even when one before it failed, and
# the target fails at the end if any did.
SIGNOFF_STEPS = signoff-bank signoff-top signoff-targets signoff-flat signoff-xcheck signoff-scan

signoff: bank-views top-final
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and every own check passed"

signoff-bank: bank-final
	$(SIGNOFF) run signoff/ftb_bank.toml -j $(JOBS)

signoff-top: top-final
	$(SIGNOFF) run signoff/ftb_top.toml -j $(JOBS)

signoff-targets:
	$(MAKE) --no-print-directory design-targets \
	  TARGETS_BANK_DB=build/ftb_bank/final/ftb_bank.odb TARGETS_TOP_DB=build/ftb_top/final/ftb_top.odb

signoff-flat:
	$(MAKE) --no-print-directory flat-timing

signoff-xcheck:
	$(MAKE) --no-print-directory reset-xcheck \
	  XCHECK_NETLIST="build/ftb_top/final/ftb_top.v build/ftb_bank/final/ftb_bank.v"

signoff-scan:
	$(MAKE) --no-print-directory scan-sim-bank \
	  SCAN_BANK_NETLIST=build/ftb_bank/final/ftb_bank.v SCAN_BANK_CHAINS=build/ftb_bank/4_gpl.chains
	$(MAKE) --no-print-directory scan-sim-top \
	  SCAN_TOP_NETLIST=build/ftb_top/final/ftb_top.v SCAN_TOP_CHAINS=build/ftb_top/place/ftb_top.chains \
	  SCAN_BANK_NETLIST=build/ftb_bank/final/ftb_bank.v SCAN_BANK_CHAINS=build/ftb_bank/4_gpl.chains
	$(MAKE) --no-print-directory scan-capture-top \
	  SCAN_TOP_NETLIST=build/ftb_top/final/ftb_top.v SCAN_TOP_CHAINS=build/ftb_top/place/ftb_top.chains \
	  SCAN_BANK_NETLIST=build/ftb_bank/final/ftb_bank.v SCAN_BANK_CHAINS=build/ftb_bank/4_gpl.chains

# LAYOUT PICTURES
# PICTURE_DB names the database, PICTURE_PNG the picture.
picture:
	@mkdir -p build/pictures
	PICTURE_DB=$(PICTURE_DB) PICTURE_BOXES=build/pictures/$(notdir $(PICTURE_PNG)).boxes \
	  openroad -exit -no_init -no_splash scripts/layout_boxes.tcl > build/pictures/$(notdir $(PICTURE_PNG)).log 2>&1
	$(PYTHON_EXE) scripts/layout_picture.py build/pictures/$(notdir $(PICTURE_PNG)).boxes $(PICTURE_PNG) 600
