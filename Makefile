# ------------------------------------------------------------------
# Makefile : cfr implementation flow
# ------------------------------------------------------------------

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON       := $(or $(PYTHON_EXE),python3)
BUILD        := build/flow
LOGS         := $(BUILD)/logs
REV1         := build/rev1
REV1_BUILD   := $(REV1)/flow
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
# flat macro at seven output loads (about 15 minutes). write-views
# builds nothing first and writes the views of VIEWS_BUILD.
VIEW_CORNERS := ss tt ff
VIEWS_BUILD  ?= $(BUILD)
VIEW_LOGS     = $(VIEWS_BUILD)/logs
VIEW_RUN      = CFR_ROOT=$(CURDIR) CFR_BUILD=$(CURDIR)/$(VIEWS_BUILD) PLATFORM_DIR=$(PLATFORM_DIR) \
                CFR_VIEW=$(1) $(TIME) -o $(VIEW_LOGS)/views_$(1).time \
                $(OPENROAD) flow/views.tcl > $(VIEW_LOGS)/views_$(1).log 2>&1
.PHONY: views write-views
views: $(BUILD)/reports/clock.rpt
	$(MAKE) --no-print-directory write-views

write-views:
	@mkdir -p $(VIEW_LOGS)
	$(call VIEW_RUN,abstract) || { tail -n 20 $(VIEW_LOGS)/views_abstract.log; exit 1; }
	@echo "views abstract: $$(cat $(VIEW_LOGS)/views_abstract.time)"
	failed=0; \
	for view in $(VIEW_CORNERS); do rm -f $(VIEW_LOGS)/views_$$view.time; ( $(call VIEW_RUN,$$view) ) & done; \
	wait; \
	for view in $(VIEW_CORNERS); do \
	  if [ -s $(VIEW_LOGS)/views_$$view.time ] && grep -q "timing view $$view written" $(VIEW_LOGS)/views_$$view.log; then \
	    echo "views $$view: $$(cat $(VIEW_LOGS)/views_$$view.time)"; \
	  else tail -n 20 $(VIEW_LOGS)/views_$$view.log; failed=1; fi; \
	done; \
	exit $$failed
	@ls $(VIEWS_BUILD)/views

# Hand-off SDC of both modes against the flow's own constraints, on the
# final database and SPEF that the views were written from. It builds
# nothing, so the views must already exist.
.PHONY: handoff-sdc-check
handoff-sdc-check:
	PLATFORM_DIR=$(PLATFORM_DIR) $(PYTHON) flow/check_handoff_sdc.py --views $(VIEWS_BUILD)/views \
	  --db $(VIEWS_BUILD)/6_final.odb --spef $(VIEWS_BUILD)/6_final.spef --out $(VIEWS_BUILD)/handoff-sdc

# Leakage at TT and SS, for the datasheet
.PHONY: leakage rev1-leakage
LEAKAGE_RUN   = for corner in tt ss; do $(1) CFR_CORNER=$$corner $(OPENROAD) flow/report_leakage.tcl \
                  > $(2)/logs/leakage_$$corner.log 2>&1 || { tail -n 20 $(2)/logs/leakage_$$corner.log; exit 1; }; \
                  cat $(2)/reports/leakage_$$corner.rpt; done
leakage: $(BUILD)/6_final.odb
	$(call LEAKAGE_RUN,$(FLOW_ENV),$(BUILD))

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

# Continuous integration: the documents, the function checks of release
# 1.1 and revision 1 beside the flow through global placement, then the
# early sign-off and the floorplan check
ci:
	$(MAKE) docs model-test reset-sim rev1-reset-sim
	$(MAKE) -j3 function rev1-function ci-place
	$(MAKE) early ci-check

# The whole sign-off and the project's own checks on a final database,
# with its views written beside the sign-off command, which reads none
# of them. The own check of the views waits for them.
# $(call signoff_run,CONFIG,FLOW,SOURCES)
define signoff_run
	@mkdir -p $(2)/logs
	rm -f $(2)/logs/views.rc
	( $(MAKE) --no-print-directory write-views VIEWS_BUILD=$(2) > $(2)/logs/views.out 2>&1; echo $$? > $(2)/logs/views.rc ) & \
	PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_RECORD=$(RECORD) SIGNOFF_RELEASE=$(RELEASE) \
	  SIGNOFF_VIEWS_RC=$(CURDIR)/$(2)/logs/views.rc flow/signoff.sh $(CURDIR)/build $(SIGNOFF_JOBS) $(1) $(CURDIR)/$(2) $(3); \
	rc=$$?; wait; cat $(2)/logs/views.out; exit $$rc
endef

# make signoff builds release 1.1 and revision 1 and signs off both. It
# goes on past a failed check and fails at the end. RECORD=1 also renews
# runs/signoff.csv and runs/signoff_rev1.csv. RELEASE=1 applies the
# release bars, in a run of its own after the record. The revision 1
# route runs alone, since the router nearly fills the memory, and the
# sign-off of release 1.1 then runs beside the rest of revision 1.
.PHONY: signoff signoff-release1.1 signoff-rev1
signoff: $(BUILD)/6_final.gds $(BUILD)/reports/clock.rpt $(REV1_BUILD)/7_2_route.odb
	rc=0; \
	( $(MAKE) --no-print-directory signoff-release1.1 > $(LOGS)/signoff_release1.1.out 2>&1; echo $$? > $(LOGS)/signoff_release1.1.rc ) & \
	$(MAKE) --no-print-directory rev1-synth rev1-gds rev1-report || rc=1; \
	wait; cat $(LOGS)/signoff_release1.1.out; \
	[ "$$(cat $(LOGS)/signoff_release1.1.rc)" = 0 ] || rc=1; \
	$(MAKE) --no-print-directory signoff-rev1 || rc=1; \
	exit $$rc

signoff-release1.1: $(BUILD)/6_final.gds $(BUILD)/reports/clock.rpt
	$(call signoff_run,signoff/cfr.toml,$(BUILD),.)

signoff-rev1: rev1-sources $(REV1_BUILD)/1_synth.v $(REV1_BUILD)/6_final.gds $(REV1_BUILD)/reports/clock.rpt
	$(call signoff_run,signoff/cfr_rev1.toml,$(REV1_BUILD),$(REV1))

# ==================================================================
# Revision 1: read and clear, an ECO on release 1.1
# ==================================================================

# The RTL and testbench of release 1.1 stay as they are. Revision 1
# patches copies of them (eco/*.patch), is synthesised on its own for
# the equivalence check, and reaches the layout as gates added to the
# final database of release 1.1 (flow/rev1_eco.tcl).
REV1_RTL      = $(patsubst rtl/%,$(REV1)/rtl/%,$(RTL))
REV1_ENV     := CFR_ROOT=$(CURDIR) CFR_BUILD=$(CURDIR)/$(REV1_BUILD) PLATFORM_DIR=$(PLATFORM_DIR)
REV1_ORFS    := $(CURDIR)/$(REV1_BUILD)/orfs

.PHONY: rev1-sources rev1-synth rev1-logic rev1-eco rev1-fill rev1-gds rev1-report rev1-views rev1-picture
.PHONY: rev1-reset-sim rev1-function

# build/rev1 is a source tree of its own: the patched RTL, testbench
# and reset simulation, with release 1.1's file list. Files are
# rewritten only where their content changes.
rev1-sources:
	@rm -rf $(REV1)/patched && mkdir -p $(REV1)/patched/tests
	@cp -r rtl tb design.json $(REV1)/patched/
	@cp -r tests/reset $(REV1)/patched/tests/
	@for change in eco/*.patch; do patch -s -p1 -d $(REV1)/patched < $$change || exit 1; done
	@for part in rtl tb tests; do rsync -rc --delete $(REV1)/patched/$$part/ $(REV1)/$$part/ || exit 1; done
	@rsync -c $(REV1)/patched/design.json $(REV1)/design.json
	@rm -rf $(REV1)/patched

$(REV1_BUILD)/stamps/synth: rev1-sources
	@flow/stamp.sh $@ "$(DONT_USE) $(REV1_RTL)" $(REV1_RTL) flow/config.mk constraints/cfr_func.sdc

# Synthesis of revision 1 with the settings of release 1.1
$(REV1_BUILD)/1_synth.v: $(REV1_BUILD)/stamps/synth
	rm -rf $(REV1_ORFS)
	@mkdir -p $(REV1_BUILD)/logs
	$(TIME) -o $(REV1_BUILD)/logs/synth.time $(MAKE) -f $(FLOW_HOME)/Makefile \
	  DESIGN_CONFIG=$(CURDIR)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(REV1_ORFS) \
	  NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(REV1_RTL))" DONT_USE_CELLS="$(DONT_USE)" \
	  synth > $(REV1_BUILD)/logs/synth.log 2>&1 || { tail -n 30 $(REV1_BUILD)/logs/synth.log; exit 1; }
	cp $(REV1_ORFS)/results/asap7/cfr/base/1_2_yosys.v $@
	cp $(REV1_ORFS)/reports/asap7/cfr/base/synth_stat.txt $(REV1_BUILD)/logs/synth_stat.txt
	@echo "rev1 synth: $$(cat $(REV1_BUILD)/logs/synth.time)"
rev1-synth: $(REV1_BUILD)/1_synth.v

# Gates of revision 1, mapped alone
$(eval $(call stamp,rev1_logic,eco/rev1_logic.v flow/rev1_logic.sh flow/eco_cells.py,))
$(REV1_BUILD)/rev1_logic.tcl: $(STAMPS)/rev1_logic
	flow/rev1_logic.sh $(REV1_BUILD) $(PLATFORM_DIR)
rev1-logic: $(REV1_BUILD)/rev1_logic.tcl

# Gates placed and routed on release 1.1's final database, with the
# extraction of its report stage
$(BUILD)/6_final.spef: $(BUILD)/reports/clock.rpt ;
$(eval $(call stamp,rev1_eco,flow/rev1_eco.tcl $(COMMON),$(BUILD)/6_final.odb $(BUILD)/6_final.spef $(REV1_BUILD)/rev1_logic.tcl))
$(REV1_BUILD)/7_2_route.odb: $(STAMPS)/rev1_eco
	@mkdir -p $(REV1_BUILD)/logs
	$(REV1_ENV) CFR_ECO_START=$(CURDIR)/$(BUILD)/6_final.odb CFR_ECO_SPEF=$(CURDIR)/$(BUILD)/6_final.spef \
	  $(TIME) -o $(REV1_BUILD)/logs/rev1_eco.time $(OPENROAD) flow/rev1_eco.tcl > $(REV1_BUILD)/logs/rev1_eco.log 2>&1 \
	  || { tail -n 30 $(REV1_BUILD)/logs/rev1_eco.log; exit 1; }
	@echo "rev1 eco: $$(cat $(REV1_BUILD)/logs/rev1_eco.time)"
rev1-eco: $(REV1_BUILD)/7_2_route.odb

# SLVT swaps of new gates on paths that the extraction finds short
$(eval $(call stamp,rev1_swap,flow/rev1_extract.tcl flow/rev1_swap.tcl $(COMMON),$(REV1_BUILD)/7_2_route.odb))
$(REV1_BUILD)/7_3_swap.odb: $(STAMPS)/rev1_swap
	$(REV1_ENV) $(OPENROAD) flow/rev1_extract.tcl > $(REV1_BUILD)/logs/rev1_extract.log 2>&1 \
	  || { tail -n 30 $(REV1_BUILD)/logs/rev1_extract.log; exit 1; }
	$(REV1_ENV) $(TIME) -o $(REV1_BUILD)/logs/rev1_swap.time $(OPENROAD) flow/rev1_swap.tcl \
	  > $(REV1_BUILD)/logs/rev1_swap.log 2>&1 || { tail -n 30 $(REV1_BUILD)/logs/rev1_swap.log; exit 1; }
	@grep '^rev1_swap' $(REV1_BUILD)/logs/rev1_swap.log

$(eval $(call stamp,rev1_final,flow/final.tcl $(COMMON),$(REV1_BUILD)/7_3_swap.odb))
$(REV1_BUILD)/6_final.odb: $(STAMPS)/rev1_final
	$(REV1_ENV) CFR_FINAL_INPUT=7_3_swap $(TIME) -o $(REV1_BUILD)/logs/final.time $(OPENROAD) flow/final.tcl \
	  > $(REV1_BUILD)/logs/final.log 2>&1 || { tail -n 30 $(REV1_BUILD)/logs/final.log; exit 1; }
	@echo "rev1 final: $$(cat $(REV1_BUILD)/logs/final.time)"
$(REV1_BUILD)/6_final.def: $(REV1_BUILD)/6_final.odb ;
rev1-fill: $(REV1_BUILD)/6_final.odb

$(eval $(call stamp,rev1_gds,flow/gds.sh,$(REV1_BUILD)/6_final.def))
$(REV1_BUILD)/6_final.gds: $(STAMPS)/rev1_gds
	$(TIME) -o $(REV1_BUILD)/logs/gds.time flow/gds.sh $(CURDIR)/$(REV1_BUILD) $(FLOW_HOME) > $(REV1_BUILD)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(REV1_BUILD)/logs/gds.log; exit 1; }
	@echo "rev1 gds: $$(cat $(REV1_BUILD)/logs/gds.time)"
rev1-gds: $(REV1_BUILD)/6_final.gds

$(eval $(call stamp,rev1_report,flow/report.tcl flow/clock_report.tcl $(COMMON),$(REV1_BUILD)/6_final.odb))
$(REV1_BUILD)/reports/clock.rpt: $(STAMPS)/rev1_report
	$(REV1_ENV) $(TIME) -o $(REV1_BUILD)/logs/report.time $(OPENROAD) flow/report.tcl \
	  > $(REV1_BUILD)/logs/report.log 2>&1 || { tail -n 30 $(REV1_BUILD)/logs/report.log; exit 1; }
	@echo "rev1 report: $$(cat $(REV1_BUILD)/logs/report.time)"
rev1-report: $(REV1_BUILD)/reports/clock.rpt

rev1-views: $(REV1_BUILD)/reports/clock.rpt
	$(MAKE) --no-print-directory write-views VIEWS_BUILD=$(REV1_BUILD)

rev1-leakage: $(REV1_BUILD)/6_final.odb
	$(call LEAKAGE_RUN,$(REV1_ENV),$(REV1_BUILD))

# The committed picture of revision 1: its gates in black over the
# units of release 1.1 (runs/rev1_gates.png)
rev1-picture: $(REV1_BUILD)/6_final.odb
	klayout -zz -r flow/layout_picture.py -rd def=$(REV1_BUILD)/6_final.def \
	  -rd out=runs/rev1_gates.png -rd "highlight=^rev1_" -rd "highlight_label=revision 1 gates"

rev1-reset-sim: rev1-sources
	tests/reset/run_reset.sh build/rev1/reset $(REV1)

# Function checks of revision 1 need only the patched sources
rev1-function: rev1-sources
	signoff run signoff/cfr_rev1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out build/signoff/rev1_function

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
