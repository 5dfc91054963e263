# ------------------------------------------------------------------
# Makefile : cfr implementation flow
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       := $(or $(PYTHON_EXE),python3)
BUILD        := build/flow
LOGS         := $(BUILD)/logs
STAMPS       := $(BUILD)/stamps
THREADS      := 8

# Extra sources, such as stand-ins for modules not yet written
EXTRA_RTL    ?=
RTL          := $(sort $(wildcard rtl/*.sv)) $(EXTRA_RTL)

# The platform sets DONT_USE_CELLS itself, so it only takes effect
# from the command line. DFFHQx4 has no scan twin, and synthesis maps
# to LVT alone.
DONT_USE     := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* *_ASAP7_75t_R

OPENROAD     := openroad -no_init -no_splash -threads $(THREADS) -exit
TIME         := /usr/bin/time -f "%e s, %M kB"
FLOW_ENV     := CFR_ROOT=$(CURDIR) CFR_BUILD=$(CURDIR)/$(BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
COMMON       := flow/settings.tcl flow/setup.tcl flow/wire_rc.tcl constraints/cfr_func.sdc

.PHONY: all synth floorplan pins pdn scan gplace repair place check ci-place ci-check cts groute route eco eco-route fill gds report clean FORCE
all: check

# ==================================================================
# Stage runner
# ==================================================================

# $(call stage,NAME,SCRIPT[,ENV]): one OpenROAD session, log and time
define stage
	@mkdir -p $(LOGS)
	$(FLOW_ENV) $(3) $(TIME) -o $(LOGS)/$(1).time $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -n 30 $(LOGS)/$(1).log; exit 1; }
	@echo "$(1): $$(cat $(LOGS)/$(1).time)"
endef

# $(call stamp,NAME,INPUTS,UPSTREAM): content stamp of a stage
define stamp
$(STAMPS)/$(1): FORCE | $(3)
	@flow/stamp.sh $$@ "$(1)" $(2) $(3)
endef

# ==================================================================
# Synthesis
# ==================================================================

ORFS_WORK    := $(CURDIR)/$(BUILD)/orfs
ORFS_RESULTS := $(ORFS_WORK)/results/asap7/cfr/base
ORFS_ARGS    := -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
                FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(ORFS_WORK) NUM_CORES=$(THREADS) \
                VERILOG_FILES="$(abspath $(RTL))" DONT_USE_CELLS="$(DONT_USE)"

$(STAMPS)/synth: FORCE
	@flow/stamp.sh $@ "$(DONT_USE) $(RTL)" $(RTL) flow/config.mk constraints/cfr_func.sdc

$(BUILD)/1_synth.odb: $(STAMPS)/synth
	rm -rf $(ORFS_WORK)
	@mkdir -p $(LOGS)
	$(TIME) -o $(LOGS)/synth.time $(MAKE) $(ORFS_ARGS) synth > $(LOGS)/synth.log 2>&1 \
	  || { tail -n 30 $(LOGS)/synth.log; exit 1; }
	cp $(ORFS_RESULTS)/1_2_yosys.v $(BUILD)/1_synth.v
	cp $(ORFS_RESULTS)/1_synth.odb $@
	cp $(ORFS_WORK)/reports/asap7/cfr/base/synth_stat.txt $(LOGS)/synth_stat.txt
	@echo "synth: $$(cat $(LOGS)/synth.time)"

# The netlist is copied with the database
$(BUILD)/1_synth.v: $(BUILD)/1_synth.odb ;

synth: $(BUILD)/1_synth.odb

# ==================================================================
# Floorplan, pins, power grid
# ==================================================================

$(eval $(call stamp,floorplan,flow/floorplan.tcl $(COMMON),$(BUILD)/1_synth.odb $(BUILD)/1_synth.v))
$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call stage,floorplan,flow/floorplan.tcl)
floorplan: $(BUILD)/2_floorplan.odb

$(eval $(call stamp,pins,flow/io_pins.tcl $(COMMON),$(BUILD)/2_floorplan.odb))
$(BUILD)/2_pins.odb: $(STAMPS)/pins
	$(call stage,pins,flow/io_pins.tcl)
pins: $(BUILD)/2_pins.odb

$(eval $(call stamp,pdn,flow/pdn.tcl $(COMMON),$(BUILD)/2_pins.odb))
$(BUILD)/3_pdn.odb: $(STAMPS)/pdn
	$(call stage,pdn,flow/pdn.tcl)
pdn: $(BUILD)/3_pdn.odb

# ==================================================================
# Scan and placement
# ==================================================================

$(eval $(call stamp,scan,flow/scan_swap.tcl $(COMMON),$(BUILD)/3_pdn.odb))
$(BUILD)/4_1_scan.odb: $(STAMPS)/scan
	$(call stage,scan,flow/scan_swap.tcl)
scan: $(BUILD)/4_1_scan.odb

$(eval $(call stamp,gplace,flow/global_place.tcl flow/scan_stitch.tcl $(COMMON),$(BUILD)/4_1_scan.odb))
$(BUILD)/4_2_gplace.odb: $(STAMPS)/gplace
	$(call stage,gplace,flow/global_place.tcl)
gplace: $(BUILD)/4_2_gplace.odb

$(eval $(call stamp,repair,flow/repair_place.tcl $(COMMON),$(BUILD)/4_2_gplace.odb))
$(BUILD)/4_3_repair.odb: $(STAMPS)/repair
	$(call stage,repair,flow/repair_place.tcl)
repair: $(BUILD)/4_3_repair.odb

$(eval $(call stamp,place,flow/detail_place.tcl $(COMMON),$(BUILD)/4_3_repair.odb))
$(BUILD)/4_place.odb: $(STAMPS)/place
	$(call stage,place,flow/detail_place.tcl)
place: $(BUILD)/4_place.odb

# Legal placement of the global placement, for CI
$(eval $(call stamp,ci_place,flow/detail_place.tcl $(COMMON),$(BUILD)/4_2_gplace.odb))
$(BUILD)/4_ci_place.odb: $(STAMPS)/ci_place
	$(call stage,ci_place,flow/detail_place.tcl,CFR_PLACE_INPUT=4_2_gplace CFR_PLACE_OUTPUT=4_ci_place)
ci-place: $(BUILD)/4_ci_place.odb

# ==================================================================
# Floorplan and scan check
# ==================================================================

check: $(BUILD)/4_place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/4_place.def

ci-check: $(BUILD)/4_ci_place.odb
	$(PYTHON) flow/check_floorplan.py --settings flow/settings.tcl --platform $(PLATFORM_DIR) \
	  --floorplan $(BUILD)/2_floorplan.def --placed $(BUILD)/4_ci_place.def

# ==================================================================
# Clock tree, routing, fill, GDS
# ==================================================================

$(eval $(call stamp,cts,flow/cts.tcl $(COMMON),$(BUILD)/4_place.odb))
$(BUILD)/5_cts.odb: $(STAMPS)/cts
	$(call stage,cts,flow/cts.tcl)
cts: $(BUILD)/5_cts.odb

$(eval $(call stamp,groute,flow/groute.tcl $(COMMON),$(BUILD)/5_cts.odb))
$(BUILD)/5_2_groute.odb: $(STAMPS)/groute
	$(call stage,groute,flow/groute.tcl)
groute: $(BUILD)/5_2_groute.odb

$(eval $(call stamp,droute,flow/droute.tcl $(COMMON),$(BUILD)/5_2_groute.odb))
$(BUILD)/5_3_route.odb: $(STAMPS)/droute
	$(call stage,droute,flow/droute.tcl)
route: $(BUILD)/5_3_route.odb

# Threshold swaps on extracted parasitics
$(eval $(call stamp,eco,flow/eco.tcl flow/eco_apply.tcl $(COMMON),$(BUILD)/5_3_route.odb))
$(BUILD)/5_4_eco.odb: $(STAMPS)/eco
	$(call stage,eco,flow/eco.tcl)
	$(call stage,eco_apply,flow/eco_apply.tcl)
eco: $(BUILD)/5_4_eco.odb

# Buffers, resizing and an incremental route where the swaps leave a
# miss or less than 5 ps of setup margin. Otherwise 5_4_eco is passed
# on unchanged.
$(eval $(call stamp,eco_route,flow/eco_route.tcl $(COMMON),$(BUILD)/5_4_eco.odb))
$(BUILD)/5_5_eco_route.odb: $(STAMPS)/eco_route
	$(call stage,eco_route,flow/eco_route.tcl)
eco-route: $(BUILD)/5_5_eco_route.odb

$(eval $(call stamp,final,flow/final.tcl $(COMMON),$(BUILD)/5_5_eco_route.odb))
$(BUILD)/6_final.odb: $(STAMPS)/final
	$(call stage,final,flow/final.tcl,CFR_FINAL_INPUT=5_5_eco_route)
$(BUILD)/6_final.def: $(BUILD)/6_final.odb ;
fill: $(BUILD)/6_final.odb

$(eval $(call stamp,gds,flow/gds.sh,$(BUILD)/6_final.def))
$(BUILD)/6_final.gds: $(STAMPS)/gds
	@mkdir -p $(LOGS)
	$(TIME) -o $(LOGS)/gds.time flow/gds.sh $(CURDIR)/$(BUILD) $(FLOW_HOME) > $(LOGS)/gds.log 2>&1 \
	  || { tail -n 30 $(LOGS)/gds.log; exit 1; }
	@echo "gds: $$(cat $(LOGS)/gds.time)"
gds: $(BUILD)/6_final.gds

# Extraction, clock insertion and skew, timing excerpts
$(eval $(call stamp,report,flow/report.tcl flow/clock_report.tcl $(COMMON),$(BUILD)/6_final.odb))
$(BUILD)/reports/clock.rpt: $(STAMPS)/report
	$(call stage,report,flow/report.tcl)
report: $(BUILD)/reports/clock.rpt

# Hand-off views in build/flow/views: abstract LEF, netlist, pin
# order and SDC, then Liberty and SPEF of each corner in a session
# of its own. The corners run side by side, since each one times the
# flat macro at seven output loads (about 15 minutes).
VIEW_CORNERS := ss tt ff
VIEW_RUN      = $(FLOW_ENV) CFR_VIEW=$(1) $(TIME) -o $(LOGS)/views_$(1).time \
                $(OPENROAD) flow/views.tcl > $(LOGS)/views_$(1).log 2>&1
.PHONY: views
views: $(BUILD)/reports/clock.rpt
	@mkdir -p $(LOGS)
	$(call VIEW_RUN,abstract) || { tail -n 20 $(LOGS)/views_abstract.log; exit 1; }
	@echo "views abstract: $$(cat $(LOGS)/views_abstract.time)"
	failed=0; \
	for view in $(VIEW_CORNERS); do rm -f $(LOGS)/views_$$view.time; ( $(call VIEW_RUN,$$view) ) & done; \
	wait; \
	for view in $(VIEW_CORNERS); do \
	  if [ -s $(LOGS)/views_$$view.time ] && grep -q "timing view $$view written" $(LOGS)/views_$$view.log; then \
	    echo "views $$view: $$(cat $(LOGS)/views_$$view.time)"; \
	  else tail -n 20 $(LOGS)/views_$$view.log; failed=1; fi; \
	done; \
	exit $$failed
	@ls $(BUILD)/views

clean:
	rm -rf $(BUILD)

FORCE:

# ==================================================================
# Verification and sign-off
# ==================================================================

SIGNOFF      := signoff run signoff/cfr.toml
SIGNOFF_JOBS := 8

.PHONY: cases model-test bench function early ci docs signoff

cases:
	$(PYTHON) model/generate_cases.py

model-test:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/cfr_model.py tests/cases/*

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Bench, coverage and mutants need only the sources
function:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/function

early: $(BUILD)/4_ci_place.odb
	$(SIGNOFF) --early $(BUILD)/4_ci_place.odb --out build/signoff/early

# The documents and run records parse without a docutils warning. The
# system Python carries docutils (apt package python3-docutils).
DOCS_PYTHON  := /usr/bin/python3
docs:
	$(DOCS_PYTHON) doc/check_rst.py doc/*.rst runs/*.rst

# Continuous integration: the documents, the function checks beside the
# flow through global placement, then the early sign-off and the
# floorplan check
ci:
	$(MAKE) docs model-test reset-sim
	$(MAKE) -j2 function ci-place
	$(MAKE) early ci-check

# The whole sign-off and the project's own checks on the final
# database. It goes on past a failed check and fails at the end.
# make signoff RECORD=1 also renews runs/signoff.csv. RELEASE=1 applies
# the release bars, in a run of its own after the record.
# The views are written beside the sign-off command, which reads none of
# them; the own check of the views waits for them.
signoff: $(BUILD)/6_final.gds $(BUILD)/reports/clock.rpt
	@mkdir -p $(LOGS)
	rm -f $(LOGS)/views.rc
	( $(MAKE) --no-print-directory views > $(LOGS)/views.out 2>&1; echo $$? > $(LOGS)/views.rc ) & \
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RECORD=$(RECORD) SIGNOFF_RELEASE=$(RELEASE) \
	  SIGNOFF_VIEWS_RC=$(CURDIR)/$(LOGS)/views.rc flow/signoff.sh $(CURDIR)/build $(SIGNOFF_JOBS); \
	rc=$$?; wait; cat $(LOGS)/views.out; exit $$rc

# ==================================================================
# Reset and scan simulations
# ==================================================================

# Placed database for the scan shift simulation. Neither target
# builds the flow, so the database must already exist.
SCAN_DB      ?= $(BUILD)/4_place.odb

.PHONY: reset-sim scan-sim

reset-sim:
	tests/reset/run_reset.sh build/reset

scan-sim:
	$(PYTHON) tests/scan/run_scan.py --db $(SCAN_DB) --out build/scan
