BANK_BUILD := build/ftb_bank
BANK_STAGE := sh flow/common/stage.sh
BANK_OPENROAD := openroad -exit -no_init -threads 4
BANK_COMMON := flow/common/kit.tcl flow/common/checks.tcl flow/common/scan.tcl
BANK_NETLIST := $(BANK_BUILD)/orfs/results/asap7/ftb_bank/base/1_2_yosys.v
BANK_MODES := func bist shift

# DFFHQx4 has no scan twin, and the LVT and SLVT cells are kept for
# repair. The list replaces the platform's, so it repeats it.
BANK_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_R *_ASAP7_75t_L *_ASAP7_75t_SL
BANK_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/bank/config.mk NUM_CORES=4 DONT_USE_CELLS="$(BANK_DONT_USE)"
BANK_RTL = $(patsubst $(CURDIR)/%,%,$(shell $(BANK_ORFS) -s print-VERILOG_FILES | sed 's/^VERILOG_FILES: //'))

.PHONY: bank-synth bank-floorplan bank-pdn bank-gpl bank-place bank-reports bank-views
.PHONY: bank-check bank-check-gpl bank-check-bad bank-check-flow bank-orfs-synth

# SYNTHESIS
bank-synth:
	@mkdir -p $(BANK_BUILD)/logs $(BANK_BUILD)/reports
	$(BANK_STAGE) $(BANK_BUILD)/1_synth.stamp $(BANK_NETLIST) \
	  flow/bank/config.mk $(BANK_RTL) -- \
	  $(MAKE) --no-print-directory -f flow/bank/bank.mk bank-orfs-synth BANK_DONT_USE="$(BANK_DONT_USE)"

bank-orfs-synth:
	$(BANK_ORFS) clean_synth
	$(BANK_ORFS) synth

# FLOORPLAN AND GRID
bank-floorplan: bank-synth
	$(BANK_STAGE) $(BANK_BUILD)/2_floorplan.stamp $(BANK_BUILD)/2_floorplan.odb \
	  $(BANK_BUILD)/1_synth.stamp flow/bank/floorplan.tcl flow/bank/grid.tcl $(BANK_COMMON) -- \
	  $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/2_floorplan.log flow/bank/floorplan.tcl

bank-pdn: bank-floorplan
	$(BANK_STAGE) $(BANK_BUILD)/3_pdn.stamp $(BANK_BUILD)/3_pdn.odb \
	  $(BANK_BUILD)/2_floorplan.stamp flow/bank/pdn.tcl flow/bank/grid.tcl $(BANK_COMMON) -- \
	  $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/3_pdn.log flow/bank/pdn.tcl

# PLACEMENT
bank-gpl: bank-pdn
	$(BANK_STAGE) $(BANK_BUILD)/4_gpl.stamp $(BANK_BUILD)/4_gpl.odb \
	  $(BANK_BUILD)/3_pdn.stamp flow/bank/gpl.tcl constraints/ftb_bank.sdc $(BANK_COMMON) -- \
	  $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/4_gpl.log flow/bank/gpl.tcl

bank-place: bank-gpl
	$(BANK_STAGE) $(BANK_BUILD)/5_place.stamp $(BANK_BUILD)/5_place.odb \
	  $(BANK_BUILD)/4_gpl.stamp flow/bank/place.tcl constraints/ftb_bank.sdc $(BANK_COMMON) -- \
	  $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/5_place.log flow/bank/place.tcl

bank-reports: bank-place
	for mode in $(BANK_MODES); do \
	  $(BANK_STAGE) $(BANK_BUILD)/reports/5_place_$$mode.stamp $(BANK_BUILD)/reports/5_place_$$mode.rpt \
	    $(BANK_BUILD)/5_place.stamp flow/bank/report.tcl constraints/ftb_bank.sdc $(BANK_COMMON) -- \
	    env BANK_STAGE=5_place SIGNOFF_MODE=$$mode \
	    $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/5_place_$$mode.log flow/bank/report.tcl || exit 1; \
	done

# VIEWS
# One session a corner, since with both loaded the fast view would get the
# slow clock-to-output.
bank-views: bank-place
	@mkdir -p $(BANK_BUILD)/views
	$(BANK_STAGE) $(BANK_BUILD)/views/ftb_bank.stamp $(BANK_BUILD)/views/ftb_bank.lef \
	  $(BANK_BUILD)/5_place.stamp flow/bank/views.tcl flow/bank/grid.tcl constraints/ftb_bank.sdc $(BANK_COMMON) -- \
	  env BANK_VIEW=lef $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/views_lef.log flow/bank/views.tcl
	for corner in slow fast; do \
	  $(BANK_STAGE) $(BANK_BUILD)/views/ftb_bank_$$corner.stamp $(BANK_BUILD)/views/ftb_bank_$$corner.lib \
	    $(BANK_BUILD)/5_place.stamp flow/bank/views.tcl constraints/ftb_bank.sdc $(BANK_COMMON) -- \
	    env BANK_VIEW=$$corner $(BANK_OPENROAD) -log $(BANK_BUILD)/logs/views_$$corner.log flow/bank/views.tcl || exit 1; \
	done

# FLOORPLAN CHECK
bank-check: bank-place
	env CHECK_DB=$(BANK_BUILD)/5_place.odb $(BANK_OPENROAD) scripts/check_floorplan.tcl

bank-check-gpl: bank-gpl
	env CHECK_DB=$(BANK_BUILD)/4_gpl.odb $(BANK_OPENROAD) scripts/check_floorplan.tcl

# The check must reject a database with one memory turned, on its
# orientation item.
bank-check-bad: bank-gpl
	@mkdir -p $(BANK_BUILD)/cases
	$(BANK_OPENROAD) -log $(BANK_BUILD)/logs/turned_macro.log tests/cases/turned_macro.tcl
	if env CHECK_DB=$(BANK_BUILD)/cases/turned_macro.odb $(BANK_OPENROAD) scripts/check_floorplan.tcl \
	    > $(BANK_BUILD)/logs/check_turned_macro.log 2>&1; then \
	  echo "check_floorplan passed a database with a turned memory"; exit 1; \
	fi
	grep "^FAIL" $(BANK_BUILD)/logs/check_turned_macro.log
	grep -q "^FAIL macro_orientation" $(BANK_BUILD)/logs/check_turned_macro.log
	@echo "check_floorplan rejected the turned memory, as it should"

# The flow's own checks must stop on a name that matches nothing, an
# unconstrained endpoint, overlapping macros and a floating supply pin,
# each with its own message.
BANK_FLOW_CASES := \
  unmatched_name:warnings.while.reading \
  unconstrained:check_setup.reports \
  overlap:overlaps \
  supply:supply.pins.are.not.connected

bank-check-flow: bank-pdn
	@mkdir -p $(BANK_BUILD)/cases
	for entry in $(BANK_FLOW_CASES); do \
	  case=$${entry%%:*}; message=$${entry#*:}; log=$(BANK_BUILD)/logs/case_$$case.log; \
	  if env FLOW_CASE=$$case $(BANK_OPENROAD) tests/cases/flow_checks.tcl > $$log 2>&1; then \
	    echo "the flow's checks passed the case $$case"; exit 1; \
	  fi; \
	  grep -q "^Error: .*$$message" $$log || { echo "the case $$case failed for another reason, see $$log"; exit 1; }; \
	  echo "the flow's checks stopped on the case $$case, as they should"; \
	done
