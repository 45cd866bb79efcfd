TOP_BUILD = build/ftb_top
TOP_THREADS = 8
BANK_VIEWS ?= build/ftb_bank/views
TOP_BANK_VIEWS = $(BANK_VIEWS)/ftb_bank.lef $(BANK_VIEWS)/ftb_bank_slow.lib $(BANK_VIEWS)/ftb_bank_fast.lib
TOP_BANK_LATENCY = $(BANK_VIEWS)/ftb_bank_slow.latency $(BANK_VIEWS)/ftb_bank_fast.latency
# The bank's views with its derates in the check arcs (flow/views/derate.tcl),
# which the third round, the final stage and the sign-off read. The stages
# before them read the views as write_timing_model wrote them, since their
# databases were built on those; a top built on the derated views from
# synthesis on has not been run.
TOP_BANK_DERATED = $(BANK_VIEWS)/derated/ftb_bank.lef $(BANK_VIEWS)/derated/ftb_bank_slow.lib $(BANK_VIEWS)/derated/ftb_bank_fast.lib

TOP_SYNTH_V = $(TOP_BUILD)/synth/ftb_top.v
TOP_FLOORPLAN_ODB = $(TOP_BUILD)/floorplan/ftb_top.odb
TOP_PDN_ODB = $(TOP_BUILD)/pdn/ftb_top.odb
TOP_PLACE_ODB = $(TOP_BUILD)/place/ftb_top.odb
TOP_CTS_ODB = $(TOP_BUILD)/cts/ftb_top.odb
TOP_GRT_ODB = $(TOP_BUILD)/grt/ftb_top.odb
TOP_ROUTE_ODB = $(TOP_BUILD)/route/ftb_top.odb
TOP_ECO_ODB = $(TOP_BUILD)/eco/ftb_top.odb
TOP_ECO2_ODB = $(TOP_BUILD)/eco2/ftb_top.odb
TOP_ECO3_ODB = $(TOP_BUILD)/eco3/ftb_top.odb
TOP_ECO4_ODB = $(TOP_BUILD)/eco4/ftb_top.odb
TOP_ECO5_ODB = $(TOP_BUILD)/eco5/ftb_top.odb
TOP_ECO6_ODB = $(TOP_BUILD)/eco6/ftb_top.odb
TOP_FINAL_ODB = $(TOP_BUILD)/final/ftb_top.odb
TOP_GDS = $(TOP_BUILD)/final/ftb_top.gds
BANK_FINAL ?= build/ftb_bank/final

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-grt top-route top-eco top-eco2 top-eco3 top-eco4 top-eco5 top-eco6 top-final
.PHONY: top-pin-order top-report FORCE

top-synth: $(TOP_SYNTH_V)
top-floorplan: $(TOP_FLOORPLAN_ODB)
top-pdn: $(TOP_PDN_ODB)
top-place: $(TOP_PLACE_ODB)
top-cts: $(TOP_CTS_ODB)
top-grt: $(TOP_GRT_ODB)
top-route: $(TOP_ROUTE_ODB)
top-eco: $(TOP_ECO_ODB)
top-eco2: $(TOP_ECO2_ODB)
top-eco3: $(TOP_ECO3_ODB)
top-eco4: $(TOP_ECO4_ODB)
top-eco5: $(TOP_ECO5_ODB)
top-eco6: $(TOP_ECO6_ODB)
top-final: $(TOP_GDS)

# CONTENT STAMPS
# A stage reruns only when the content of one of its inputs changes. The
# stamp is rewritten only when the digest differs, so its time moves with the
# content and not with a checkout or a touch.
TOP_BANK_UNITS = ftb_bank ftb_sram ftb_collar ftb_read_xbar ftb_halo_aligner ftb_return_buffer ftb_bist_engine
TOP_RTL = $(filter-out $(TOP_BANK_UNITS:%=rtl/%.v),$(sort $(wildcard rtl/*.v)))
TOP_COMMON = $(sort $(wildcard flow/common/*.tcl))

TOP_SYNTH_INPUTS = $(TOP_RTL) constraints/ftb_top.sdc flow/top/config.mk $(BANK_VIEWS)/ftb_bank.lef $(BANK_VIEWS)/ftb_bank_slow.lib
TOP_FLOORPLAN_INPUTS = $(TOP_SYNTH_V) constraints/ftb_top.sdc $(TOP_BANK_VIEWS) $(TOP_COMMON) \
	flow/top/setup.tcl flow/top/checks.tcl flow/top/plan.tcl flow/top/rows.tcl flow/top/pins.tcl flow/top/floorplan.tcl
TOP_PDN_INPUTS = $(TOP_FLOORPLAN_ODB) $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/pdn.tcl
TOP_PLACE_INPUTS = $(TOP_PDN_ODB) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/rows.tcl flow/top/place.tcl
TOP_CTS_INPUTS = $(TOP_PLACE_ODB) $(TOP_BANK_LATENCY) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/clock.tcl flow/top/cts.tcl
TOP_GRT_INPUTS = $(TOP_CTS_ODB) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/grt.tcl
TOP_ROUTE_INPUTS = $(TOP_GRT_ODB) $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/route.tcl
TOP_ECO_INPUTS = $(TOP_ROUTE_ODB) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/clock.tcl flow/top/names.tcl flow/top/eco_steps.tcl flow/top/eco.tcl
TOP_ECO2_INPUTS = $(TOP_ECO_ODB) constraints/ftb_top.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/clock.tcl flow/top/names.tcl flow/top/rows.tcl flow/top/eco_steps.tcl flow/top/eco2.tcl
TOP_ECO3_INPUTS = $(TOP_ECO2_ODB) $(TOP_BANK_DERATED) constraints/ftb_top.sdc constraints/ftb_top_func.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/eco_steps.tcl flow/top/eco3_extract.tcl flow/top/eco3_swaps.tcl flow/top/eco3.tcl
TOP_ECO4_INPUTS = $(TOP_ECO3_ODB) $(TOP_BUILD)/eco2/drc.rpt $(TOP_BANK_DERATED) constraints/ftb_top.sdc constraints/ftb_top_func.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/eco_steps.tcl flow/top/eco4.tcl
TOP_ECO5_INPUTS = $(TOP_ECO4_ODB) $(TOP_BUILD)/eco4/drc.rpt $(TOP_BANK_DERATED) constraints/ftb_top.sdc constraints/ftb_top_func.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/eco_steps.tcl flow/top/eco3_swaps.tcl flow/top/eco5_extract.tcl flow/top/eco5.tcl
TOP_ECO6_INPUTS = $(TOP_ECO5_ODB) $(TOP_BUILD)/eco5/eco5.spef $(TOP_BANK_DERATED) constraints/ftb_top.sdc constraints/ftb_top_func.sdc $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/eco_steps.tcl flow/top/eco3_swaps.tcl flow/top/eco6.tcl
TOP_FINAL_INPUTS = $(TOP_ECO6_ODB) $(TOP_BANK_DERATED) $(TOP_COMMON) flow/top/setup.tcl flow/top/checks.tcl flow/top/names.tcl flow/top/final.tcl
TOP_GDS_INPUTS = $(TOP_FINAL_ODB) $(BANK_FINAL)/ftb_bank.gds $(BANK_VIEWS)/ftb_bank.lef

define top_stamp
	@mkdir -p $(@D)
	@sha256sum $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(TOP_BUILD)/stamps/synth.sha256: $(TOP_SYNTH_INPUTS) FORCE
	$(call top_stamp,$(TOP_SYNTH_INPUTS))

$(TOP_BUILD)/stamps/floorplan.sha256: $(TOP_FLOORPLAN_INPUTS) FORCE
	$(call top_stamp,$(TOP_FLOORPLAN_INPUTS))

$(TOP_BUILD)/stamps/pdn.sha256: $(TOP_PDN_INPUTS) FORCE
	$(call top_stamp,$(TOP_PDN_INPUTS))

$(TOP_BUILD)/stamps/place.sha256: $(TOP_PLACE_INPUTS) FORCE
	$(call top_stamp,$(TOP_PLACE_INPUTS))

$(TOP_BUILD)/stamps/cts.sha256: $(TOP_CTS_INPUTS) FORCE
	$(call top_stamp,$(TOP_CTS_INPUTS))

$(TOP_BUILD)/stamps/grt.sha256: $(TOP_GRT_INPUTS) FORCE
	$(call top_stamp,$(TOP_GRT_INPUTS))

$(TOP_BUILD)/stamps/route.sha256: $(TOP_ROUTE_INPUTS) FORCE
	$(call top_stamp,$(TOP_ROUTE_INPUTS))

$(TOP_BUILD)/stamps/eco.sha256: $(TOP_ECO_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO_INPUTS))

$(TOP_BUILD)/stamps/eco2.sha256: $(TOP_ECO2_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO2_INPUTS))

$(TOP_BUILD)/stamps/eco3.sha256: $(TOP_ECO3_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO3_INPUTS))

$(TOP_BUILD)/stamps/eco4.sha256: $(TOP_ECO4_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO4_INPUTS))

$(TOP_BUILD)/stamps/eco5.sha256: $(TOP_ECO5_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO5_INPUTS))

$(TOP_BUILD)/stamps/eco6.sha256: $(TOP_ECO6_INPUTS) FORCE
	$(call top_stamp,$(TOP_ECO6_INPUTS))

$(TOP_BUILD)/stamps/final.sha256: $(TOP_FINAL_INPUTS) FORCE
	$(call top_stamp,$(TOP_FINAL_INPUTS))

$(TOP_BUILD)/stamps/gds.sha256: $(TOP_GDS_INPUTS) FORCE
	$(call top_stamp,$(TOP_GDS_INPUTS))

# BANK VIEWS
# The bank's abstract and timing views come from its own flow.
ifeq ($(BANK_VIEWS),build/ftb_bank/views)
$(TOP_BANK_VIEWS) $(TOP_BANK_LATENCY) $(TOP_BANK_DERATED): | bank-views
endif
ifeq ($(BANK_FINAL),build/ftb_bank/final)
$(BANK_FINAL)/ftb_bank.gds: | bank-final
endif

# SYNTHESIS
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
	WORK_HOME=$(CURDIR)/$(TOP_BUILD)/orfs \
	BANK_VIEWS=$(abspath $(BANK_VIEWS)) \
	NUM_CORES=$(TOP_THREADS) \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*"
TOP_ORFS_RESULTS = $(TOP_BUILD)/orfs/results/asap7/ftb_top/base

$(TOP_SYNTH_V): $(TOP_BUILD)/stamps/synth.sha256
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	@mkdir -p $(@D)
	cp $(TOP_ORFS_RESULTS)/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/ftb_top/base/synth_stat.txt $(@D)/synth_stat.txt

# PLACE AND ROUTE STAGES
# Each stage is one OpenROAD session that reads the previous database and
# writes its own, with its log and reports beside it.
define top_stage
	@mkdir -p $(@D)
	@echo "top: $(1) started, log in $(@D)/$(1).log"
	@TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) \
	openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/$(1).tcl > $(@D)/$(1).log 2>&1 \
	|| { tail -n 40 $(@D)/$(1).log; echo "top: $(1) failed"; exit 1; }
	@grep -E '^top:' $(@D)/$(1).log || true
endef

$(TOP_FLOORPLAN_ODB): $(TOP_BUILD)/stamps/floorplan.sha256
	$(call top_stage,floorplan)

$(TOP_PDN_ODB): $(TOP_BUILD)/stamps/pdn.sha256
	$(call top_stage,pdn)

$(TOP_PLACE_ODB): $(TOP_BUILD)/stamps/place.sha256
	$(call top_stage,place)

$(TOP_CTS_ODB): $(TOP_BUILD)/stamps/cts.sha256
	$(call top_stage,cts)

$(TOP_GRT_ODB): $(TOP_BUILD)/stamps/grt.sha256
	$(call top_stage,grt)

$(TOP_ROUTE_ODB): $(TOP_BUILD)/stamps/route.sha256
	$(call top_stage,route)

# The last setup, hold and slew misses are repaired on the routed database
# with its extracted parasitics, and only the changed nets are routed again.
$(TOP_ECO_ODB): $(TOP_BUILD)/stamps/eco.sha256
	$(call top_stage,eco)

# A second round repairs on the ECO's own extracted routes, which its
# detailed route had drawn anew.
$(TOP_ECO2_ODB): $(TOP_BUILD)/stamps/eco2.sha256
	$(call top_stage,eco2)

# A third round gives the last failing paths SLVT cells of their own
# footprints, on the second round's extracted routes, and draws no wire.
$(TOP_ECO3_ODB): $(TOP_BUILD)/stamps/eco3.sha256
	$(call top_stage,eco3_extract)
	$(call top_stage,eco3)

# A fourth round gives the hold misses that are left delay cells on their
# own branch of the path, and routes them with the nets of the second
# round's last router violations.
$(TOP_BUILD)/eco2/drc.rpt: $(TOP_ECO2_ODB)

$(TOP_ECO4_ODB): $(TOP_BUILD)/stamps/eco4.sha256
	$(call top_stage,eco4)

# A fifth round delays port registers ahead of the clock's mean, repeats
# crossing wires with slow loads, takes setup paths off hold delay cells
# where hold allows, gives the cells of the last failing paths SLVT or
# other sizes, and routes
# the changed nets.
$(TOP_BUILD)/eco4/drc.rpt: $(TOP_ECO4_ODB)

$(TOP_ECO5_ODB): $(TOP_BUILD)/stamps/eco5.sha256
	$(call top_stage,eco5_extract)
	$(call top_stage,eco5)

# A sixth round gives the paths that the fifth round's route left short
# SLVT cells of their own footprints, on that route's extraction, and draws
# no wire.
$(TOP_BUILD)/eco5/eco5.spef: $(TOP_ECO5_ODB)

$(TOP_ECO6_ODB): $(TOP_BUILD)/stamps/eco6.sha256
	$(call top_stage,eco6)

$(TOP_FINAL_ODB): $(TOP_BUILD)/stamps/final.sha256
	$(call top_stage,final)

# GDS
# The kit's cells stream from their own GDS and each bank from the bank's
# final GDS. The memories inside the bank have none, and stay empty.
TOP_KIT = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_KIT)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavor,R L SL,$(TOP_KIT)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	$(abspath $(BANK_VIEWS)/ftb_bank.lef)
TOP_STREAMS = $(foreach flavor,R L SL,$(TOP_KIT)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	$(BANK_FINAL)/ftb_bank.gds

$(TOP_GDS): $(TOP_BUILD)/stamps/gds.sha256
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(TOP_KIT)/KLayout/asap7.lyt \
	  --output $(@D)/klayout.lyt \
	  --lef-files $(TOP_LEFS) \
	  --reference-dir $(@D)
	env GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
	  -rd design_name=ftb_top \
	  -rd in_def=$(@D)/ftb_top.def \
	  -rd in_files="$(TOP_STREAMS)" \
	  -rd seal_file= \
	  -rd out_file=$@ \
	  -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1 \
	  || { tail -n 20 $(@D)/gds.log; echo "top: gds failed"; exit 1; }
	@grep -E '^\[(ERROR|WARNING)\]' $(@D)/gds.log || true

# REPORTS
# Timing of one stage's database in every mode, each in its own session:
# placement and the tree on the placement estimate, the routed stages on
# their extracted parasitics.
TOP_REPORT_STAGE ?= place
top-report: $(TOP_BUILD)/$(TOP_REPORT_STAGE)/ftb_top.odb
	@for mode in func bist shift; do \
	  SIGNOFF_MODE=$$mode TOP_STAGE=$(TOP_REPORT_STAGE) TOP_BUILD=$(TOP_BUILD) BANK_VIEWS=$(BANK_VIEWS) \
	  openroad -no_init -no_splash -threads $(TOP_THREADS) -exit flow/top/report.tcl \
	    > $(TOP_BUILD)/$(TOP_REPORT_STAGE)/report_$$mode.log 2>&1 \
	  || { tail -n 40 $(TOP_BUILD)/$(TOP_REPORT_STAGE)/report_$$mode.log; exit 1; }; \
	  grep -E '^top:' $(TOP_BUILD)/$(TOP_REPORT_STAGE)/report_$$mode.log; \
	done

# PIN ORDER
# The compute array's copy of the south-edge order, from the same plan as the
# pin script.
top-pin-order:
	tclsh flow/top/pin_order.tcl $(BANK_VIEWS)/ftb_bank.lef > doc/pin_order.rst
