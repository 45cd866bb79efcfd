CHECKS_BUILD := build/checks
CHECKS_OPENROAD := openroad -exit -no_init -no_splash -threads 4
CHECKS_MK := $(lastword $(MAKEFILE_LIST))

.PHONY: own-checks own-checks-bad
.PHONY: reset-xcheck reset-xcheck-bad
.PHONY: flat-timing flat-timing-netlists flat-timing-place flat-timing-bad
.PHONY: design-targets design-targets-bank design-targets-top design-targets-tree design-targets-routed design-targets-bad

own-checks: reset-xcheck flat-timing design-targets

own-checks-bad: reset-xcheck-bad flat-timing-bad design-targets-bad

# FOUR-STATE RESET CHECK
# XCHECK_NETLIST names the top's and the bank's netlists to simulate in
# place of the RTL.
XCHECK_NETLIST ?=

reset-xcheck:
	XCHECK_TAG=$(if $(XCHECK_NETLIST),netlist,rtl) bash scripts/reset_xcheck.sh $(XCHECK_NETLIST)

# The return tracker without the reset of its next state must leave
# rd0_valid and rd1_valid unknown, and the readies, which wait for room in
# the return buffers.
XCHECK_BAD_RTL = $(patsubst rtl/ftb_return_tracker.v,$(CHECKS_BUILD)/cases/ftb_return_tracker.v,$(shell jq -r '.files[]' design.json))

reset-xcheck-bad:
	@mkdir -p $(CHECKS_BUILD)/cases $(CHECKS_BUILD)/xcheck
	sh tests/cases/unreset_tracker.sh $(CHECKS_BUILD)/cases/ftb_return_tracker.v
	@if XCHECK_TAG=unreset_tracker bash scripts/reset_xcheck.sh $(XCHECK_BAD_RTL) > $(CHECKS_BUILD)/xcheck/unreset_tracker.out 2>&1; then \
	  cat $(CHECKS_BUILD)/xcheck/unreset_tracker.out; echo "reset_xcheck passed a return tracker without reset"; exit 1; \
	fi
	grep "FAIL" $(CHECKS_BUILD)/xcheck/unreset_tracker.out
	@grep -q "FAIL, .* on rd0_valid rd1_valid rq0_ready rq1_ready$$" $(CHECKS_BUILD)/xcheck/unreset_tracker.out
	@echo "reset_xcheck rejected the return tracker without reset, as it should"

# FLAT TIMING
# The inputs are the sign-off runs' final netlists and parasitics. The
# bank's netlist and SPEF serve all eight instances.
FLAT_TOP_OUT ?= build/signoff/ftb_top
FLAT_BANK_OUT ?= build/signoff/ftb_bank
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_BANK_OUT)/layout/final.v
FLAT_SPEF_SLOW ?= SS
FLAT_SPEF_FAST ?= FF
FLAT_PARASITICS ?= spef
FLAT_CLOCKS ?= propagated
FLAT_MODES ?= func bist shift
FLAT_CORNERS ?= slow fast
FLAT_RUN ?= signoff

flat-timing:
	@mkdir -p $(CHECKS_BUILD)/flat/$(FLAT_RUN)
	@failed=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    spef=$(FLAT_SPEF_SLOW); [ $$corner = fast ] && spef=$(FLAT_SPEF_FAST); \
	    log=$(CHECKS_BUILD)/flat/$(FLAT_RUN)/$${mode}_$$corner.log; \
	    FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_PARASITICS=$(FLAT_PARASITICS) FLAT_CLOCKS=$(FLAT_CLOCKS) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	    FLAT_TOP_SPEF=$(FLAT_TOP_OUT)/parasitics/$$spef.spef FLAT_BANK_SPEF=$(FLAT_BANK_OUT)/parasitics/$$spef.spef \
	    FLAT_REPORTS=$(CHECKS_BUILD)/flat/$(FLAT_RUN) \
	    timeout 3600 sta -no_init -exit scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	    grep "^flat_timing:" $$log || tail -n 5 $$log; \
	  done; \
	done; \
	if [ $$failed -ne 0 ]; then echo "flat timing failed in $$failed runs, logs in $(CHECKS_BUILD)/flat/$(FLAT_RUN)"; exit 1; fi

# Netlists of the placed levels with wires estimated from placement and
# ideal clocks, to try the script before any level is routed.
FLAT_PLACE := $(CHECKS_BUILD)/flat/place

FLAT_PLACED_BANK_DB ?= build/ftb_bank/5_place.odb
FLAT_PLACED_TOP_DB ?= build/ftb_top/place/ftb_top.odb

flat-timing-netlists:
	@mkdir -p $(FLAT_PLACE)
	PLACED_DB=$(FLAT_PLACED_BANK_DB) PLACED_OUT=$(FLAT_PLACE)/bank \
	  $(CHECKS_OPENROAD) scripts/placed_netlist.tcl > $(FLAT_PLACE)/bank.log 2>&1
	PLACED_DB=$(FLAT_PLACED_TOP_DB) PLACED_OUT=$(FLAT_PLACE)/top \
	  $(CHECKS_OPENROAD) scripts/placed_netlist.tcl > $(FLAT_PLACE)/top.log 2>&1

flat-timing-place: flat-timing-netlists
	$(MAKE) --no-print-directory -f $(CHECKS_MK) flat-timing FLAT_RUN=place \
	  FLAT_TOP_OUT=$(FLAT_PLACE)/top FLAT_BANK_OUT=$(FLAT_PLACE)/bank \
	  FLAT_SPEF_SLOW=estimated FLAT_SPEF_FAST=estimated FLAT_CLOCKS=ideal

# A missing SPEF must stop the run by name, a bank with its clock pin open
# must stop it on check_setup, and a top whose buffers are all slow hold
# buffers must fail on negative slack.
FLAT_BAD := $(CHECKS_BUILD)/flat/bad
FLAT_BAD_RUN = FLAT_BANK_NETLIST=$(FLAT_PLACE)/bank/layout/final.v FLAT_REPORTS=$(FLAT_BAD)/$(1) \
  sta -no_init -exit scripts/flat_timing.tcl > $(FLAT_BAD)/$(1).log 2>&1

flat-timing-bad: flat-timing-netlists
	@mkdir -p $(FLAT_BAD) $(CHECKS_BUILD)/cases
	sh tests/cases/unclocked_bank.sh $(FLAT_PLACE)/top/layout/final.v $(CHECKS_BUILD)/cases/ftb_top_unclocked_bank.v
	sh tests/cases/slow_top_buffers.sh $(FLAT_PLACE)/top/layout/final.v $(CHECKS_BUILD)/cases/ftb_top_slow_buffers.v
	@if FLAT_TOP_NETLIST=$(FLAT_PLACE)/top/layout/final.v \
	    FLAT_TOP_SPEF=$(CHECKS_BUILD)/cases/missing.spef FLAT_BANK_SPEF=$(CHECKS_BUILD)/cases/missing.spef \
	    $(call FLAT_BAD_RUN,missing_spef); then \
	  echo "flat_timing ran without its SPEF"; exit 1; \
	fi
	@if FLAT_TOP_NETLIST=$(CHECKS_BUILD)/cases/ftb_top_unclocked_bank.v FLAT_PARASITICS=none FLAT_CLOCKS=ideal \
	    $(call FLAT_BAD_RUN,unclocked_bank); then \
	  echo "flat_timing passed a bank without clock"; exit 1; \
	fi
	@if FLAT_TOP_NETLIST=$(CHECKS_BUILD)/cases/ftb_top_slow_buffers.v FLAT_PARASITICS=none FLAT_CLOCKS=ideal \
	    $(call FLAT_BAD_RUN,slow_buffers); then \
	  echo "flat_timing passed a top whose buffers are hold buffers"; exit 1; \
	fi
	grep -h "^flat_timing: FAIL" $(FLAT_BAD)/missing_spef.log $(FLAT_BAD)/unclocked_bank.log $(FLAT_BAD)/slow_buffers.log
	@grep -q "FLAT_TOP_SPEF names .*missing.spef, which does not exist" $(FLAT_BAD)/missing_spef.log
	@grep -q "check_setup reports problems" $(FLAT_BAD)/unclocked_bank.log
	@grep -q "^flat_timing: FAIL, negative slack" $(FLAT_BAD)/slow_buffers.log
	@echo "flat_timing rejected the missing SPEF, the unclocked bank and the slow top, as it should"

# DESIGN TARGETS
# Every item at the slow corner, then the clock table again at the fast one.
TARGETS_BANK_DB ?= build/ftb_bank/5_place.odb
TARGETS_TOP_DB ?= build/ftb_top/place/ftb_top.odb

define run_targets
	@mkdir -p $(CHECKS_BUILD)/targets
	@failed=0; \
	for corner in slow fast; do \
	  items=; [ $$corner = fast ] && items=clock; \
	  log=$(CHECKS_BUILD)/targets/$(1)_$$corner.log; \
	  TARGETS_DB=$(2) TARGETS_CORNER=$$corner TARGETS_ITEMS=$$items \
	  $(CHECKS_OPENROAD) scripts/check_design_targets.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	  grep -E "^(check_design_targets|ok|FAIL|note|     )|Error" $$log; \
	done; \
	test $$failed -eq 0
endef

# Both levels are checked even when the bank fails, and the target fails at
# the end if either did. In the first clean make signoff the bank's memory
# clock miss stopped make before the top's check.
design-targets:
	@failed=""; \
	for level in bank top; do \
	  $(MAKE) --no-print-directory -f $(CHECKS_MK) design-targets-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "design-targets: failed:$$failed"; exit 1; fi

design-targets-bank:
	$(call run_targets,ftb_bank,$(TARGETS_BANK_DB))

design-targets-top:
	$(call run_targets,ftb_top,$(TARGETS_TOP_DB))

# A plain clock tree on a copy of the placed top, built only to read the
# clock table before the top's flow has a tree stage.
design-targets-tree:
	@mkdir -p $(CHECKS_BUILD)/cases
	TREE_LEVEL=ftb_top TREE_CASE=plain $(CHECKS_OPENROAD) tests/cases/clock_tree.tcl \
	  > $(CHECKS_BUILD)/cases/ftb_top_tree_plain.log 2>&1
	$(MAKE) --no-print-directory -f $(CHECKS_MK) design-targets-top TARGETS_TOP_DB=$(CHECKS_BUILD)/cases/ftb_top_tree_plain.odb

# A stock tree and a short route on a copy of the placed bank, to try the
# extraction that the clock item uses on routed databases. The route takes
# about half an hour, and the stock tree fails the memory clock rule.
design-targets-routed:
	@mkdir -p $(CHECKS_BUILD)/cases
	TREE_LEVEL=ftb_bank TREE_CASE=routed $(CHECKS_OPENROAD) tests/cases/clock_tree.tcl \
	  > $(CHECKS_BUILD)/cases/ftb_bank_tree_routed.log 2>&1
	$(MAKE) --no-print-directory -f $(CHECKS_MK) design-targets-bank TARGETS_BANK_DB=$(CHECKS_BUILD)/cases/ftb_bank_tree_routed.odb

# The broken top has a wide channel, APB and lane pins on the wrong edge or
# column, an abstract that blocks M6 and routing allowed to M8. The broken
# bank has a third of its cells in SLVT and memory 1 clocked late.
TARGETS_TOP_FAILS := channels pin_sides lane_columns pin_order m6_reserved routing_layers
TARGETS_BANK_FAILS := vt_mix memory_clock

design-targets-bad:
	@mkdir -p $(CHECKS_BUILD)/cases $(CHECKS_BUILD)/targets
	$(CHECKS_OPENROAD) tests/cases/top_targets_broken.tcl > $(CHECKS_BUILD)/cases/top_targets_broken.log 2>&1
	TREE_LEVEL=ftb_bank TREE_CASE=broken $(CHECKS_OPENROAD) tests/cases/clock_tree.tcl \
	  > $(CHECKS_BUILD)/cases/ftb_bank_tree_broken.log 2>&1
	@for case in top:top_targets_broken bank:ftb_bank_tree_broken; do \
	  level=$${case%%:*}; name=$${case#*:}; log=$(CHECKS_BUILD)/targets/$$name.log; \
	  if TARGETS_DB=$(CHECKS_BUILD)/cases/$$name.odb TARGETS_CORNER=fast $(CHECKS_OPENROAD) scripts/check_design_targets.tcl > $$log 2>&1; then \
	    echo "check_design_targets passed $$name"; exit 1; \
	  fi; \
	  grep "^FAIL" $$log; \
	  expected="$(TARGETS_TOP_FAILS)"; [ $$level = bank ] && expected="$(TARGETS_BANK_FAILS)"; \
	  for item in $$expected; do \
	    grep -q "^FAIL $$item " $$log || { echo "check_design_targets did not fail $$item on $$name, see $$log"; exit 1; }; \
	  done; \
	done
	@echo "check_design_targets rejected both broken databases on every broken item, as it should"
