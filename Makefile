# PATHS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export NETLIST := build/synth/prairie_cmb.v
export FLOW_SDC := constraints/flow.sdc
VIEWS_DIR := build/views
THREADS ?= 8
STAGE := scripts/run_stage.sh
RTL := $(wildcard rtl/*.sv)
CI_STEPS := test-model test-function test-lanes2 test-layout test-floorplan test-early test-routed test-equiv

# LAYOUT CHECKS
CHECK_DIR := build/checks_layout
CHECK_LAYOUT ?= $(FLOW_BUILD)/6_final.def
CHECK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_LAYOUT) CHECK_SCRATCH=$(CHECK_DIR)
# Parasitics are extracted from the routed layout unless a SPEF is named.
CHECK_PARASITICS ?= extract
CLOCK_SPEF ?=
POWER_SPEF ?=

include tools/tools.mk
include tools/checks_sim.mk
include tools/checks_power.mk

.PHONY: all test $(CI_STEPS) model formal survivors sim sim-lanes2 synth units equiv equiv-routed \
        eco-metal eco-metal-views metal-synth metal-case metal-tests metal-bad \
        floorplan pdn place cts grt route eco recover recover-bad finish gds views picture \
        early signoff power-breakdown ir-trace checks check-floorplan check-chains check-spares check-clock check-vt check-abutment check-power check-models check-lef check-sdc clean

all: gds

# FUNCTION
sim:
	$(SIM_ALL)

sim-lanes2:
	$(SIM_LANES2)

formal:
	$(MAKE) -f formal/formal.mk formal

survivors:
	$(MAKE) -f formal/survivors.mk survivors

model:
	$(MAKE) -f model/murphi/model.mk model

# SYNTHESIS
synth:
	$(STAGE) build/synth/stamp $(NETLIST) $(RTL) design.json tools/synth.tcl constraints -- $(SYNTH_RUN)

units:
	$(SYNTH_UNITS_RUN)

# EQUIVALENCE
equiv: synth
	$(EQUIV_RUN)

equiv-routed: finish
	$(EQUIV_ROUTED_RUN)

# LAYOUT
floorplan: synth
	$(STAGE) $(FLOW_BUILD)/1.stamp $(FLOW_BUILD)/1_floorplan.odb $(NETLIST) flow/load.tcl flow/settings.tcl flow/floorplan.tcl flow/pins_release10.txt constraints -- $(PNR) flow/floorplan.tcl $(FLOW_BUILD)/1_floorplan.log

pdn: floorplan
	$(STAGE) $(FLOW_BUILD)/2.stamp $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/1.stamp flow/pdn.tcl -- $(PNR) flow/pdn.tcl $(FLOW_BUILD)/2_pdn.log

place: pdn
	$(STAGE) $(FLOW_BUILD)/3.stamp $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/2.stamp flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spare_units.txt -- $(PNR) flow/place.tcl $(FLOW_BUILD)/3_place.log

cts: place
	$(STAGE) $(FLOW_BUILD)/4.stamp $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/3.stamp flow/cts.tcl -- $(PNR) flow/cts.tcl $(FLOW_BUILD)/4_cts.log

grt: cts
	$(STAGE) $(FLOW_BUILD)/5_1.stamp $(FLOW_BUILD)/5_1_grt.odb $(FLOW_BUILD)/4.stamp flow/grt.tcl -- $(PNR) flow/grt.tcl $(FLOW_BUILD)/5_1_grt.log

route: grt
	$(STAGE) $(FLOW_BUILD)/5.stamp $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/5_1.stamp flow/route.tcl -- $(PNR) flow/route.tcl $(FLOW_BUILD)/5_route.log

eco: route
	$(STAGE) $(FLOW_BUILD)/5_3.stamp $(FLOW_BUILD)/5_3_eco.odb $(FLOW_BUILD)/5.stamp flow/eco.tcl -- $(PNR) flow/eco.tcl $(FLOW_BUILD)/5_3_eco.log

# Power recovery may price its changes with sign-off's workload activity (RECOVER_ACTIVITY=FILE)
# and take changes made by hand (RECOVER_CHANGES=FILE); it runs without either.
RECOVER_ACTIVITY ?=
RECOVER_CHANGES ?=
RECOVER_ENV = env RECOVER_ACTIVITY=$(RECOVER_ACTIVITY) RECOVER_CHANGES=$(RECOVER_CHANGES)
recover: eco
	$(STAGE) $(FLOW_BUILD)/5_4.stamp $(FLOW_BUILD)/5_4_recover.odb $(FLOW_BUILD)/5_3.stamp flow/recover.tcl $(RECOVER_ACTIVITY) $(RECOVER_CHANGES) -- $(RECOVER_ENV) $(PNR) flow/recover.tcl $(FLOW_BUILD)/5_4_recover.log

finish: recover
	$(STAGE) $(FLOW_BUILD)/6.stamp $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/5_4.stamp flow/finish.tcl -- $(PNR) flow/finish.tcl $(FLOW_BUILD)/6_finish.log

gds: finish
	$(STAGE) $(FLOW_BUILD)/gds.stamp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6.stamp flow/gds_merge.py -- $(PYTHON_EXE) flow/gds_merge.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds

# HAND-OFF VIEWS
# Each Liberty model comes from a session with its corner alone, and each SDC from one with its mode and
# grade alone. The 1.5 GHz SDCs keep the names of release 1.0.
SDC_GRADES := 1500:prairie_cmb 1600:prairie_cmb_1600
# check-sdc holds the shift SDCs to the sign-off run of their grade on the same layout.
SIGNOFF_RUN_1500 ?= build/signoff/prairie_cmb
SIGNOFF_RUN_1600 ?= build/signoff/prairie_cmb_1600
views: gds
	mkdir -p $(VIEWS_DIR)
	VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl $(VIEWS_DIR)/views.log
	for corner in SS TT FF; do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEW_CORNER=$$corner $(PNR) flow/views_lib.tcl $(VIEWS_DIR)/views_$$corner.log || exit 1; \
	done
	for grade in $(SDC_GRADES); do \
	  for mode in func shift; do \
	    CMB_GRADE=$${grade%%:*} VIEWS_DIR=$(VIEWS_DIR) VIEW_MODE=$$mode VIEW_SDC=$(VIEWS_DIR)/$${grade#*:}_$$mode.sdc \
	      sta -no_splash -exit flow/views_sdc.tcl > $(VIEWS_DIR)/views_$${grade%%:*}_$$mode.log 2>&1 || exit 1; \
	  done; \
	done

picture:
	PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_PNG=runs/layout.png $(PYTHON_EXE) flow/picture.py

# PROJECT CHECKS
# The clock and power checks judge each grade in GRADES, each in a folder of its own.
GRADES ?= 1500 1600
CHECK_THREADS ?= 4

check-floorplan: place
	$(CHECK_ENV) CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_BUILD)/3_place.def CHECK_STAGE=placed openroad -no_splash -exit scripts/check_floorplan.tcl

# The chains of a routed layout (CHECK_LAYOUT), with the spare flops that a change list stitches: CHANGES=FILE
check-chains:
	$(CHECK_ENV) CHECK_STAGE=routed CHECK_CHANGES=$(CHANGES) openroad -no_splash -exit scripts/check_floorplan.tcl

check-clock:
	@failed=; \
	for grade in $(GRADES); do \
	  $(CHECK_ENV) CHECK_SCRATCH=$(CHECK_DIR)/grade_$$grade CMB_GRADE=$$grade CLOCK_PARASITICS=$(CHECK_PARASITICS) CLOCK_SPEF=$(CLOCK_SPEF) \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/check_clock_tree.tcl || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "check-clock failed at grade$$failed"; exit 1; }

check-vt:
	$(CHECK_ENV) python3 scripts/check_vt.py

check-abutment:
	$(CHECK_ENV) openroad -python -no_splash scripts/check_abutment.py

check-power:
	@failed=; \
	for grade in $(GRADES); do \
	  power_dir=$(CHECK_DIR)/grade_$$grade/power; \
	  $(MAKE) --no-print-directory power-activity CMB_GRADE=$$grade POWER_DIR=$$power_dir && \
	  $(CHECK_ENV) CMB_GRADE=$$grade POWER_DIR=$$power_dir POWER_PARASITICS=$(CHECK_PARASITICS) POWER_SPEF=$(POWER_SPEF) \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/idle_power.tcl || failed="$$failed $$grade"; \
	done; \
	test -z "$$failed" || { echo "check-power failed at grade$$failed"; exit 1; }

check-models:
	$(CHECK_ENV) CHECK_SCRATCH=build/check_models MODELS_DIR=$(VIEWS_DIR) sta -no_splash -exit scripts/check_models.tcl

check-lef:
	$(CHECK_ENV) CHECK_LEF=$(VIEWS_DIR)/prairie_cmb.lef openroad -python -no_splash scripts/check_lef_view.py

check-sdc:
	$(CHECK_ENV) CHECK_SCRATCH=build/check_sdc_views MODELS_DIR=$(VIEWS_DIR) SDC_GRADES="$(SDC_GRADES)" \
	  SIGNOFF_RUN_1500=$(SIGNOFF_RUN_1500) SIGNOFF_RUN_1600=$(SIGNOFF_RUN_1600) sta -no_splash -exit scripts/check_sdc_views.tcl

# The spare check exempts the spares that a metal-only change list uses: CHANGES=FILE
CHANGES ?=
check-spares:
	$(CHECK_ENV) python3 scripts/spare_distance.py --check 16
	$(CHECK_ENV) python3 scripts/check_spares.py $(CHECK_LAYOUT) flow/spare_units.txt flow/settings.tcl $(if $(CHANGES),--changes $(CHANGES))

checks: gds
	$(MAKE) check-floorplan check-chains check-scan check-xprop check-clock check-vt check-abutment check-power check-spares

# POWER BREAKDOWN
# Splits each grade's sign-off power by class, unit and hold-buffer endpoint, on the sign-off run's
# own copy of the layout, parasitics and activity.
BREAKDOWN_RUNS ?= build/signoff
power-breakdown:
	for grade in $(SDC_GRADES); do \
	  run=$(BREAKDOWN_RUNS)/$${grade#*:}; \
	  PLATFORM_DIR=$(PLATFORM_DIR) BREAKDOWN_DEF=$$run/layout/final.def BREAKDOWN_RUN=$$run \
	    BREAKDOWN_OUT=build/power_breakdown/grade_$${grade%%:*} \
	    openroad -no_splash -threads $(CHECK_THREADS) -exit scripts/power_breakdown.tcl || exit 1; \
	done

# IR-DROP TRACE
# Worst point of each rail, and each instance's share of its drop, for two sign-off runs of one grade.
IR_OLD_RUN ?=
IR_NEW_RUN ?= build/signoff/prairie_cmb
ir-trace:
	@test -n "$(IR_OLD_RUN)" || { echo "ir-trace needs IR_OLD_RUN, a sign-off run of the earlier layout"; exit 1; }
	scripts/ir_trace/trace.sh build/ir_trace $(IR_OLD_RUN) $(IR_OLD_RUN)/layout/final.def \
	  $(IR_NEW_RUN) $(IR_NEW_RUN)/layout/final.def $(CHECK_THREADS)

# SIGN-OFF
early: place
	signoff run signoff/prairie_cmb.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/early
	signoff run signoff/prairie_cmb_1600.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/early-1600

# Both grades judge the one layout, each into its own folder (build/signoff/NAME).
signoff: gds
	signoff run signoff/prairie_cmb.toml -j $(THREADS)
	signoff run signoff/prairie_cmb_1600.toml -j $(THREADS)
	$(MAKE) checks views
	$(MAKE) check-models check-lef check-sdc

# METAL-ONLY ECO
# make eco-metal CHANGE=FILE METAL_BUILD=FOLDER rewires the routed base in metal and vias alone, into
# a folder of its own. The base must match the committed fingerprint of the release.
BASE ?= build/flow
FINGERPRINT ?= flow/fingerprint_release13.txt
METAL_BUILD ?=
CHANGE ?=
METAL_ENV = env ECO_BASE=$(BASE) ECO_BUILD=$(METAL_BUILD) ECO_CHANGES=$(CHANGE)

eco-metal: THREADS = 4
eco-metal:
	@test -n "$(CHANGE)" -a -n "$(METAL_BUILD)" -a -n "$(FINGERPRINT)" || { echo "eco-metal needs CHANGE, METAL_BUILD and FINGERPRINT"; exit 1; }
	@for folder in $(BASE) $(FLOW_BUILD); do \
	  test "$$(realpath -m $(METAL_BUILD))" != "$$(realpath -m $$folder)" || { echo "eco-metal: METAL_BUILD must not be $$folder"; exit 1; }; \
	done
	mkdir -p $(METAL_BUILD)
	rm -f $(METAL_BUILD)/6_final* $(METAL_BUILD)/eco_metal* $(METAL_BUILD)/eco_nets.txt $(METAL_BUILD)/eco_*.def
	python3 scripts/fingerprint.py check $(BASE)/6_final.def $(FINGERPRINT) || \
	  { echo "eco-metal: $(BASE)/6_final.def is not the base that $(FINGERPRINT) records"; exit 1; }
	$(METAL_ENV) ECO_STEP=patch $(PNR) flow/eco_metal.tcl $(METAL_BUILD)/eco_metal_patch.log
	$(METAL_ENV) $(PNR) flow/eco_metal_route.tcl $(METAL_BUILD)/eco_metal_route.log
	python3 scripts/eco_metal_nets.py splice $(METAL_BUILD)/eco_patched.def $(METAL_BUILD)/eco_routed.def \
	  $(METAL_BUILD)/eco_nets.txt $(METAL_BUILD)/eco_spliced.def
	$(METAL_ENV) ECO_STEP=finish $(PNR) flow/eco_metal.tcl $(METAL_BUILD)/eco_metal_finish.log
	python3 scripts/eco_metal_nets.py compare $(BASE)/6_final.def $(METAL_BUILD)/6_final.def \
	  $(METAL_BUILD)/eco_nets.txt $(METAL_BUILD)/eco_metal.rpt $(METAL_BUILD)/eco_metal_drc.rpt $(METAL_BUILD)/6_final_drc.rpt
	python3 scripts/fingerprint.py check $(METAL_BUILD)/6_final.def $(FINGERPRINT) || \
	  { echo "eco-metal: the result's base layers differ from $(FINGERPRINT)"; exit 1; }
	$(PYTHON_EXE) flow/gds_merge.py $(METAL_BUILD)/6_final.def $(METAL_BUILD)/6_final.gds

# The views scripts read FLOW_BUILD; -o gds keeps make from rebuilding the flow into that folder.
eco-metal-views:
	@test -e $(METAL_BUILD)/6_final.gds || { echo "run make eco-metal first"; exit 1; }
	$(MAKE) views -o gds THREADS=4 FLOW_BUILD=$(METAL_BUILD) VIEWS_DIR=$(METAL_BUILD)/views

# The RTL of a change, patched in the build folder, is synthesized there for the equivalence check.
PATCH ?=
metal-synth:
	@test -n "$(PATCH)" -a -n "$(METAL_BUILD)" || { echo "metal-synth needs PATCH and METAL_BUILD"; exit 1; }
	rm -rf $(METAL_BUILD)/rtl $(METAL_BUILD)/synth
	mkdir -p $(METAL_BUILD)
	cp -r rtl $(METAL_BUILD)/rtl
	patch -d $(METAL_BUILD) -p1 --no-backup-if-mismatch < $(PATCH)
	$(METAL_SYNTH_RUN)

# TEST CHANGES
# Each change in tests/cases (eco_NAME.txt with its RTL patch eco_NAME.patch) is built on the base
# into build/metal/NAME and judged at both grades, each run with its own folder. Outside CI.
METAL_CASES := revision spare
METAL_CHECKS := frozen,equiv,structure,crossings,placement,routing,grid,timing,lvs,drc
METAL_CHECKS_1600 := frozen,timing

metal-case:
	@test -n "$(CASE)" || { echo "metal-case needs CASE"; exit 1; }
	$(MAKE) eco-metal CHANGE=tests/cases/eco_$(CASE).txt METAL_BUILD=build/metal/$(CASE)
	$(MAKE) metal-synth PATCH=tests/cases/eco_$(CASE).patch METAL_BUILD=build/metal/$(CASE)
	$(MAKE) check-spares CHECK_LAYOUT=build/metal/$(CASE)/6_final.def CHANGES=tests/cases/eco_$(CASE).txt
	signoff run signoff/prairie_cmb_metal.toml -D metal=build/metal/$(CASE) --only $(METAL_CHECKS) -j $(THREADS) \
	  --out build/signoff/metal_$(CASE)
	signoff run signoff/prairie_cmb_metal_1600.toml -D metal=build/metal/$(CASE) --only $(METAL_CHECKS_1600) -j $(THREADS) \
	  --out build/signoff/metal_$(CASE)_1600
	$(MAKE) eco-metal-views METAL_BUILD=build/metal/$(CASE)

metal-tests:
	for name in $(METAL_CASES); do $(MAKE) metal-case CASE=$$name || exit 1; done

# Each bad input must stop the stage: a change list that resizes a cell, and a base with one cell moved.
metal-bad:
	! $(MAKE) eco-metal CHANGE=tests/cases/eco_bad_resize.txt METAL_BUILD=build/metal/bad_resize
	mkdir -p build/metal/bad_base
	awk '!moved && /\+ PLACED \( [0-9]+ [0-9]+ \)/ { match($$0, /\( [0-9]+ /); x = substr($$0, RSTART + 2, RLENGTH - 3); \
	  sub(/\( [0-9]+ /, "( " x + 54 " "); moved = 1 } { print }' $(BASE)/6_final.def > build/metal/bad_base/6_final.def
	! cmp -s $(BASE)/6_final.def build/metal/bad_base/6_final.def
	! $(MAKE) eco-metal CHANGE=tests/cases/eco_revision.txt METAL_BUILD=build/metal/bad_moved BASE=build/metal/bad_base
	@echo "METAL BAD INPUTS: both stopped the stage"

# The power recovery's own check must stop the stage on a hand change that breaks the margin.
# It runs on the routed base in a folder of its own.
RECOVER_BAD := build/recover_bad
recover-bad: eco
	mkdir -p $(RECOVER_BAD)
	rm -f $(RECOVER_BAD)/5_4_recover*
	ln -sf $(realpath $(FLOW_BUILD))/5_3_eco.odb $(RECOVER_BAD)/5_3_eco.odb
	! env FLOW_BUILD=$(RECOVER_BAD) RECOVER_CHANGES=tests/cases/recover_bad.txt $(PNR) flow/recover.tcl $(RECOVER_BAD)/5_4_recover.log
	grep -q '^CHECK FAIL' $(RECOVER_BAD)/5_4_recover.rpt
	test ! -e $(RECOVER_BAD)/5_4_recover.odb
	@echo "RECOVER BAD INPUT: the check stopped the stage"

# CONTINUOUS INTEGRATION
# The function checks, the layout at full size through detailed routing and fill, the
# constraints on the placed layout, the layout checks of sign-off, and equivalence.
test:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

test-model:
	python3 -m pytest -q model/test_cmb_ref.py

test-function:
	signoff run signoff/prairie_cmb.toml -j $(THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function

test-lanes2:
	$(MAKE) sim-lanes2

test-layout:
	$(MAKE) gds

test-floorplan:
	$(MAKE) check-floorplan

test-early:
	signoff run signoff/prairie_cmb.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/ci-early
	signoff run signoff/prairie_cmb_1600.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/ci-early-1600

test-routed:
	signoff run signoff/prairie_cmb.toml -j $(THREADS) --only placement,macros,grid,routing,slack,constrained,sdc,exceptions --out build/signoff/ci-layout
	signoff run signoff/prairie_cmb_1600.toml -j $(THREADS) --only slack,constrained,sdc,exceptions --out build/signoff/ci-layout-1600

# The project's checker finds no partner for the registers behind the tree's copies of the local
# clock gates in the routed netlist, so CI proves the synthesized netlist, and sign-off's own
# check judges the routed one.
test-equiv:
	$(MAKE) equiv
	signoff run signoff/prairie_cmb.toml -j $(THREADS) --only equiv --out build/signoff/ci-equiv

clean:
	rm -rf build/synth build/flow build/views
