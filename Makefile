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
FULL_BUILD := $(FLOW_BUILD)
# CI runs the RTL checks once, since both layouts share the RTL. They run beside the two layout
# builds, which split the other threads between them.
CI_LAYOUT_THREADS ?= 6
CI_RTL_THREADS ?= 3
CI_CHECK_THREADS ?= 4
# Free space that CI needs in build/: its rehearsal wrote up to 6.4 GB there.
CI_MIN_FREE_GB ?= 12
CI_STEPS := test-generated test-model test-function test-lanes2 test-layout test-floorplan test-early test-routed test-equiv

# LAYOUT CHECKS
CHECK_DIR := build/checks_layout
CHECK_LAYOUT ?= $(FLOW_BUILD)/6_final.def
CHECK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(CHECK_LAYOUT) CHECK_SCRATCH=$(CHECK_DIR)
# Parasitics are extracted from the routed layout unless a SPEF is named.
CHECK_PARASITICS ?= extract
CLOCK_SPEF ?=
POWER_SPEF ?=

# METAL-ONLY CHANGES
# Both layouts are full-mask builds of the current RTL, so no change list applies by default. A check
# of a metal-only build names its change list, whose spares then count as used: CHANGES=FILE
CHANGES ?=

include tools/tools.mk
include tools/checks_sim.mk
include tools/checks_power.mk

.PHONY: all test $(CI_STEPS) model formal survivors sim sim-lanes2 synth units equiv \
        recover-bad gds views picture compact-picture \
        $(foreach stage,floorplan pdn place cts grt route eco recover finish gds,full-$(stage) compact-$(stage)) \
        check-generated check-generated-layout compact-check-floorplan compact-checks compact-views \
        compact-check-models compact-check-lef compact-check-sdc compact-check-abutment early signoff power-breakdown ir-trace checks check-floorplan check-chains check-spares check-clock check-vt check-abutment check-power check-models check-lef check-sdc clean

all: gds

# FUNCTION
sim:
	$(SIM_ALL)

sim-lanes2:
	$(SIM_LANES2)

# BENCH BAD INPUTS
# Each patch breaks a drop in the cycle of its CLEAR in a copy of the RTL, and the flags run must fail on
# it at both grades. The copies stay in their own folders and never reach synthesis or the layout.
FLAGS_BAD_DIR := build/flags_bad
FLAGS_BAD_CASES := $(patsubst tests/cases/%.patch,%,$(wildcard tests/cases/flags_bad_*.patch))
clk_period = $(shell python3 -c 'import json; print(next(c["period_ns"] for c in json.load(open("$(1)"))["clocks"] if c["port"] == "clk"))')

flags-bad: $(addprefix flags-bad-,$(FLAGS_BAD_CASES))
	@echo "FLAGS BAD INPUTS: the flags run failed on $(words $(FLAGS_BAD_CASES)) patches at both grades"

flags-bad-%: tests/cases/%.patch $(SRAM_MODEL) $(CELL_MODELS)
	rm -rf $(FLAGS_BAD_DIR)/$*
	mkdir -p $(FLAGS_BAD_DIR)/$*
	cp -r rtl $(FLAGS_BAD_DIR)/$*/
	patch -s -p1 -d $(FLAGS_BAD_DIR)/$* < $<
	@for period in $(call clk_period,design.json) $(call clk_period,design_1600.json); do \
	  log=$(FLAGS_BAD_DIR)/$*/flags_$$period.log; \
	  $(call SIM_COPY_RUN,$(FLAGS_BAD_DIR)/$*/rtl) +test=flags +period_ns=$$period > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] || grep -q 'bench fault' $$log || ! grep -q '^ERROR.*against its CLEAR: ' $$log; then \
	    echo "FLAGS BAD INPUT NOT CAUGHT: $* at $$period ns ($$log)"; exit 1; \
	  fi; \
	  echo "$* at $$period ns:"; grep '^ERROR\|^FLAGS .*against its CLEAR\|^BENCH FAIL' $$log; \
	done

# LINK RESET ACROSS AN EDGE
# The slave alone is synthesized to generic gates, and each flop's D input gets a delay of its own from
# one arrival set, so the link reset reaches the registers at different times. The bench sweeps the
# reset across an s_axi_aclk edge. The zero set must pass on any version of the slave, so the version
# before the mend has to fail on the other sets alone.
RESET_SPLIT_DIR := build/reset_split
RESET_SPLIT_BAD := $(RESET_SPLIT_DIR)/bad
RESET_SPLIT_SETS := zero forward mirror

.PHONY: reset-split reset-split-bad

reset-split:
	mkdir -p $(RESET_SPLIT_DIR)
	rm -f $(RESET_SPLIT_DIR)/cmb_axil_slave.gates.v
	$(call RESET_NETLIST_RUN,rtl,$(RESET_SPLIT_DIR)/cmb_axil_slave.gates.v)
	python3 scripts/reset_netlist.py $(RESET_SPLIT_DIR)/cmb_axil_slave.gates.v $(RESET_SPLIT_DIR)/cmb_axil_slave.v
	@failed=; \
	for set in $(RESET_SPLIT_SETS); do \
	  log=$(RESET_SPLIT_DIR)/$$set.log; \
	  $(call SIM_RESET_RUN,$(RESET_SPLIT_DIR)/cmb_axil_slave.v) +arrivals=$$set > $$log 2>&1; status=$$?; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then echo "pass  $$set"; \
	  else echo "FAIL  $$set  ($$log)"; failed="$$failed $$set"; fi; \
	  grep '^FIGURE' $$log; \
	done; \
	test -z "$$failed" || { echo "reset-split failed on the arrival set$$failed"; exit 1; }

reset-split-bad: tests/cases/reset_split_bad.patch
	rm -rf $(RESET_SPLIT_BAD)
	mkdir -p $(RESET_SPLIT_BAD)
	cp -r rtl $(RESET_SPLIT_BAD)/
	patch -s -p1 -d $(RESET_SPLIT_BAD) < $<
	$(call RESET_NETLIST_RUN,$(RESET_SPLIT_BAD)/rtl,$(RESET_SPLIT_BAD)/cmb_axil_slave.gates.v)
	python3 scripts/reset_netlist.py $(RESET_SPLIT_BAD)/cmb_axil_slave.gates.v $(RESET_SPLIT_BAD)/cmb_axil_slave.v
	@for set in $(RESET_SPLIT_SETS); do \
	  log=$(RESET_SPLIT_BAD)/$$set.log; \
	  $(call SIM_RESET_RUN,$(RESET_SPLIT_BAD)/cmb_axil_slave.v) +arrivals=$$set > $$log 2>&1; status=$$?; \
	  errors=$$(grep -c "^ERROR $$set " $$log); \
	  if [ $$set = zero ]; then \
	    if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$log)" != "BENCH PASS" ]; then \
	      echo "RESET SPLIT BAD INPUT: the zero set failed too, so the arrivals are not what failed it ($$log)"; exit 1; \
	    fi; \
	  elif [ $$status -eq 0 ] || ! tail -n 1 $$log | grep -q '^BENCH FAIL' || grep -q 'bench fault' $$log || [ $$errors -eq 0 ]; then \
	    echo "RESET SPLIT BAD INPUT NOT CAUGHT: $$set ($$log)"; exit 1; \
	  fi; \
	  echo "$$set: $$errors ERROR lines"; grep '^SWEEP\|^FIGURE' $$log; \
	done
	@echo "RESET SPLIT BAD INPUT: the bench failed the slave before the mend on every set but zero, and passed it on zero"

# RESET READS
# The whole design is synthesized to generic gates. Every register that reads the Q of a reset synchronizer
# in its D or enable logic must be forced to a constant by that reset, with all its other inputs unknown.
# The slave before the mend must fail on its response registers, which read the link reset as data.
RESET_READS_DIR := build/reset_reads
RESET_READS_BAD := $(RESET_READS_DIR)/bad
RESET_READS_SOURCES := $(addprefix --source ,u_core_reset.rst u_axi_reset.rst u_link_core_reset.rst u_link_axi_reset.rst)
RESET_READS_BAD_REGISTERS := s_axi_bvalid s_axi_bresp s_axi_rvalid s_axi_rresp s_axi_rdata waiting_write

.PHONY: reset-reads reset-reads-bad

reset-reads:
	mkdir -p $(RESET_READS_DIR)
	rm -f $(RESET_READS_DIR)/$(TOP).gates.v
	$(call RESET_DESIGN_RUN,rtl,$(RESET_READS_DIR)/$(TOP).gates.v)
	python3 scripts/reset_reads.py $(RESET_READS_DIR)/$(TOP).gates.v $(RESET_READS_SOURCES) --report $(RESET_READS_DIR)/report.txt

reset-reads-bad: tests/cases/reset_split_bad.patch
	rm -rf $(RESET_READS_BAD)
	mkdir -p $(RESET_READS_BAD)
	cp -r rtl $(RESET_READS_BAD)/
	patch -s -p1 -d $(RESET_READS_BAD) < $<
	$(call RESET_DESIGN_RUN,$(RESET_READS_BAD)/rtl,$(RESET_READS_BAD)/$(TOP).gates.v)
	@log=$(RESET_READS_BAD)/check.log; \
	python3 scripts/reset_reads.py $(RESET_READS_BAD)/$(TOP).gates.v $(RESET_READS_SOURCES) \
	  --report $(RESET_READS_BAD)/report.txt > $$log 2>&1; status=$$?; \
	cat $$log; \
	if [ $$status -ne 1 ] || [ "$$(tail -n 1 $$log)" != "CHECK FAIL" ]; then \
	  echo "RESET READS BAD INPUT NOT CAUGHT: the check did not fail on a violation ($$log)"; exit 1; \
	fi; \
	for register in $(RESET_READS_BAD_REGISTERS); do \
	  if ! grep -q "^VIOLATION u_axil_slave\.$$register\( bits\? [0-9,-]*\)\? reads u_link_axi_reset\.rst " $$log; then \
	    echo "RESET READS BAD INPUT NOT CAUGHT: u_axil_slave.$$register ($$log)"; exit 1; \
	  fi; \
	done
	@echo "RESET READS BAD INPUT: the check failed the slave before the mend on its response registers"

# SYNCHRONIZER RULE
# The whole design is synthesized to generic gates. No register outside the synchronizer wrappers may read
# another clock's register, except a held word loaded under a synchronized enable, nor an asynchronous reset
# input, nor read a reset synchronizer's output other than as a reset, nor copy that output into other
# logic. The power recovery's kept-cell patterns must match exactly the wrappers' flops. The bad inputs are
# the slave of release 2.1, whose link reset synchronizer was written in line, a handshake whose held word
# is loaded under an enable that reads the other clock, and layout settings that leave out the second
# stage's pattern.
SYNC_RULE_DIR := build/sync_rule
SYNC_RULE_BAD := $(SYNC_RULE_DIR)/bad
SYNC_RULE_ARGS = --wrapper cmb_sync --wrapper cmb_reset_sync --async-input rst_n --async-input s_axi_aresetn

.PHONY: sync-rule sync-rule-bad

sync-rule:
	mkdir -p $(SYNC_RULE_DIR)
	rm -f $(SYNC_RULE_DIR)/$(TOP).gates.v
	$(call RESET_DESIGN_RUN,rtl,$(SYNC_RULE_DIR)/$(TOP).gates.v)
	python3 scripts/sync_rule.py $(SYNC_RULE_DIR)/$(TOP).gates.v $(addprefix --rtl ,$(RTL_FILES)) \
	  $(SYNC_RULE_ARGS) --settings flow/settings.tcl

sync-rule-bad: tests/cases/sync_rule_bad.patch sync-rule
	rm -rf $(SYNC_RULE_BAD)
	mkdir -p $(SYNC_RULE_BAD)
	cp -r rtl $(SYNC_RULE_BAD)/
	patch -s -p1 -d $(SYNC_RULE_BAD) < $<
	$(call RESET_DESIGN_RUN,$(SYNC_RULE_BAD)/rtl,$(SYNC_RULE_BAD)/$(TOP).gates.v)
	@log=$(SYNC_RULE_BAD)/rtl.log; \
	python3 scripts/sync_rule.py $(SYNC_RULE_BAD)/$(TOP).gates.v \
	  $(addprefix --rtl $(SYNC_RULE_BAD)/,$(RTL_FILES)) $(SYNC_RULE_ARGS) --settings flow/settings.tcl > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 1 ] || [ "$$(tail -n 1 $$log)" != "CHECK FAIL" ] || \
	   ! grep -q '^VIOLATION u_axil_slave\.link_meta copies u_link_axi_reset\.rst, .* read it: u_axil_slave\.link_down$$' $$log; then \
	  echo "SYNC RULE BAD INPUT NOT CAUGHT: the slave of release 2.1 ($$log)"; exit 1; \
	fi
	rm -rf $(SYNC_RULE_BAD)/rtl
	cp -r rtl $(SYNC_RULE_BAD)/
	patch -s -p1 -d $(SYNC_RULE_BAD) < tests/cases/sync_rule_cross_bad.patch
	$(call RESET_DESIGN_RUN,$(SYNC_RULE_BAD)/rtl,$(SYNC_RULE_BAD)/$(TOP).cross.gates.v)
	@log=$(SYNC_RULE_BAD)/cross.log; \
	python3 scripts/sync_rule.py $(SYNC_RULE_BAD)/$(TOP).cross.gates.v \
	  $(addprefix --rtl $(SYNC_RULE_BAD)/,$(RTL_FILES)) $(SYNC_RULE_ARGS) --settings flow/settings.tcl > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 1 ] || [ "$$(tail -n 1 $$log)" != "CHECK FAIL" ] || \
	   ! grep -q '^VIOLATION u_request_cdc\.dst_data\[0\] (clk) reads a register of s_axi_aclk outside a synchronizer$$' $$log; then \
	  echo "SYNC RULE BAD INPUT NOT CAUGHT: a held word loaded under an enable of the other clock ($$log)"; exit 1; \
	fi
	sed 's/ \*\.out_sync\$$\*//' flow/settings.tcl > $(SYNC_RULE_BAD)/settings.tcl
	@! cmp -s flow/settings.tcl $(SYNC_RULE_BAD)/settings.tcl || { echo "SYNC RULE BAD INPUT: the settings did not change"; exit 1; }
	@log=$(SYNC_RULE_BAD)/settings.log; \
	python3 scripts/sync_rule.py $(SYNC_RULE_DIR)/$(TOP).gates.v $(addprefix --rtl ,$(RTL_FILES)) \
	  $(SYNC_RULE_ARGS) --settings $(SYNC_RULE_BAD)/settings.tcl > $$log 2>&1; \
	status=$$?; cat $$log; \
	if [ $$status -ne 1 ] || [ "$$(tail -n 1 $$log)" != "CHECK FAIL" ] || \
	   ! grep -q '^VIOLATION u_axil_slave\.u_link_sync\.out_sync.* no kept-cell pattern' $$log; then \
	  echo "SYNC RULE BAD INPUT NOT CAUGHT: settings without the second stage's pattern ($$log)"; exit 1; \
	fi
	@echo "SYNC RULE BAD INPUT: the check failed the slave of release 2.1, the handshake with an enable of the other clock and the settings without a pattern"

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

# FULL-MASK LAYOUT
# The full-mask flow builds the current RTL in release 1.0's outline into build/flow (make gds, the
# prairie_cmb view), and in the compact derivative's outline into build/compact (make compact-gds).
COMPACT_BUILD := build/compact
RECOVER_ACTIVITY ?=
RECOVER_CHANGES ?=

# Stages of one full-mask build: $(1) target prefix, $(2) build folder, $(3) outline.
# Power recovery may price its changes with sign-off's workload activity (RECOVER_ACTIVITY=FILE)
# and take changes made by hand (RECOVER_CHANGES=FILE); it runs without either.
define LAYOUT_STAGES
$(1)floorplan: synth
	$$(STAGE) $(2)/1.stamp $(2)/1_floorplan.odb $$(NETLIST) flow/load.tcl flow/settings.tcl flow/outline_$(3).tcl flow/floorplan.tcl flow/pins_release10.txt constraints -- \
	  env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/floorplan.tcl $(2)/1_floorplan.log

$(1)pdn: $(1)floorplan
	$$(STAGE) $(2)/2.stamp $(2)/2_pdn.odb $(2)/1.stamp flow/pdn.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/pdn.tcl $(2)/2_pdn.log

$(1)place: $(1)pdn
	$$(STAGE) $(2)/3.stamp $(2)/3_place.odb $(2)/2.stamp flow/place.tcl flow/scan.tcl flow/spares.tcl flow/spare_units.txt -- \
	  env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/place.tcl $(2)/3_place.log

$(1)cts: $(1)place
	$$(STAGE) $(2)/4.stamp $(2)/4_cts.odb $(2)/3.stamp flow/cts.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/cts.tcl $(2)/4_cts.log

$(1)grt: $(1)cts
	$$(STAGE) $(2)/5_1.stamp $(2)/5_1_grt.odb $(2)/4.stamp flow/grt.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/grt.tcl $(2)/5_1_grt.log

$(1)route: $(1)grt
	$$(STAGE) $(2)/5.stamp $(2)/5_2_route.odb $(2)/5_1.stamp flow/route.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/route.tcl $(2)/5_route.log

$(1)eco: $(1)route
	$$(STAGE) $(2)/5_3.stamp $(2)/5_3_eco.odb $(2)/5.stamp flow/eco.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/eco.tcl $(2)/5_3_eco.log

$(1)recover: $(1)eco
	$$(STAGE) $(2)/5_4.stamp $(2)/5_4_recover.odb $(2)/5_3.stamp flow/recover.tcl $$(RECOVER_ACTIVITY) $$(RECOVER_CHANGES) -- \
	  env RECOVER_ACTIVITY=$$(RECOVER_ACTIVITY) RECOVER_CHANGES=$$(RECOVER_CHANGES) FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/recover.tcl $(2)/5_4_recover.log

$(1)finish: $(1)recover
	$$(STAGE) $(2)/6.stamp $(2)/6_final.def $(2)/5_4.stamp flow/finish.tcl -- env FLOW_BUILD=$(2) FLOW_OUTLINE=$(3) $$(PNR) flow/finish.tcl $(2)/6_finish.log

$(1)gds: $(1)finish
	$$(STAGE) $(2)/gds.stamp $(2)/6_final.gds $(2)/6.stamp flow/gds_merge.py -- $$(PYTHON_EXE) flow/gds_merge.py $(2)/6_final.def $(2)/6_final.gds
endef

$(eval $(call LAYOUT_STAGES,full-,$(FULL_BUILD),release10))
$(eval $(call LAYOUT_STAGES,compact-,$(COMPACT_BUILD),compact))

# RELEASE LAYOUT
# The prairie_cmb view is the full-mask build in release 1.0's outline.
gds: full-gds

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

# The compact derivative's views, under names of their own; the cell inside stays prairie_cmb.
COMPACT_VIEWS_DIR := build/compact_views
COMPACT_VIEW := prairie_cmb_compact
COMPACT_SDC_GRADES := 1500:prairie_cmb_compact 1600:prairie_cmb_compact_1600
COMPACT_LAYOUT ?= $(COMPACT_BUILD)/6_final.def
COMPACT_SIGNOFF_RUN_1500 ?= build/signoff/prairie_cmb_compact
COMPACT_SIGNOFF_RUN_1600 ?= build/signoff/prairie_cmb_compact_1600
COMPACT_FLOW_ENV = VIEW_NAME=$(COMPACT_VIEW) FLOW_BUILD=$(COMPACT_BUILD) FLOW_OUTLINE=compact VIEWS_DIR=$(COMPACT_VIEWS_DIR)
COMPACT_CHECK_ENV = env PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DEF=$(COMPACT_LAYOUT) VIEW_NAME=$(COMPACT_VIEW)

compact-views: compact-gds
	mkdir -p $(COMPACT_VIEWS_DIR)
	$(COMPACT_FLOW_ENV) $(PNR) flow/views.tcl $(COMPACT_VIEWS_DIR)/views.log
	for corner in SS TT FF; do \
	  $(COMPACT_FLOW_ENV) VIEW_CORNER=$$corner $(PNR) flow/views_lib.tcl $(COMPACT_VIEWS_DIR)/views_$$corner.log || exit 1; \
	done
	for grade in $(COMPACT_SDC_GRADES); do \
	  for mode in func shift; do \
	    $(COMPACT_FLOW_ENV) CMB_GRADE=$${grade%%:*} VIEW_MODE=$$mode VIEW_SDC=$(COMPACT_VIEWS_DIR)/$${grade#*:}_$$mode.sdc \
	      sta -no_splash -exit flow/views_sdc.tcl > $(COMPACT_VIEWS_DIR)/views_$${grade%%:*}_$$mode.log 2>&1 || exit 1; \
	  done; \
	done

picture:
	PICTURE_DEF=$(FLOW_BUILD)/6_final.def PICTURE_CHANGES= PICTURE_PNG=runs/layout.png $(PYTHON_EXE) flow/picture.py

compact-picture:
	PICTURE_DEF=$(COMPACT_BUILD)/6_final.def PICTURE_CHANGES= PICTURE_PNG=runs/layout_compact.png $(PYTHON_EXE) flow/picture.py

# PROJECT CHECKS
# The clock and power checks judge each grade in GRADES, each in a folder of its own.
GRADES ?= 1500 1600
CHECK_THREADS ?= 4

check-floorplan: gds
	$(CHECK_ENV) CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) CHECK_DEF=$(FLOW_BUILD)/3_place.def CHECK_STAGE=placed CHECK_PLACE_LOG=$(FLOW_BUILD)/3_place.log openroad -no_splash -exit scripts/check_floorplan.tcl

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

# The compact views against the compact layout, and its abstract against release 1.4's (the same ports,
# edges, layers and order; south and north pins may move along their edge).
compact-check-models:
	$(COMPACT_CHECK_ENV) CHECK_SCRATCH=build/check_models_compact MODELS_DIR=$(COMPACT_VIEWS_DIR) sta -no_splash -exit scripts/check_models.tcl

compact-check-lef:
	$(COMPACT_CHECK_ENV) CHECK_LEF=$(COMPACT_VIEWS_DIR)/$(COMPACT_VIEW).lef CHECK_REFERENCE_LEF=$(VIEWS_DIR)/prairie_cmb.lef \
	  CHECK_RELEASE10=edges openroad -python -no_splash scripts/check_lef_view.py

compact-check-sdc:
	$(COMPACT_CHECK_ENV) CHECK_SCRATCH=build/check_sdc_views_compact MODELS_DIR=$(COMPACT_VIEWS_DIR) SDC_GRADES="$(COMPACT_SDC_GRADES)" \
	  SIGNOFF_RUN_1500=$(COMPACT_SIGNOFF_RUN_1500) SIGNOFF_RUN_1600=$(COMPACT_SIGNOFF_RUN_1600) sta -no_splash -exit scripts/check_sdc_views.tcl

compact-check-abutment:
	$(COMPACT_CHECK_ENV) openroad -python -no_splash scripts/check_abutment.py
	$(COMPACT_CHECK_ENV) CHECK_LEF=$(COMPACT_VIEWS_DIR)/$(COMPACT_VIEW).lef openroad -python -no_splash scripts/check_abutment.py

# The spare check exempts the spares that a metal-only change list uses (CHANGES, none by default).
check-spares:
	$(CHECK_ENV) python3 scripts/spare_distance.py --check 16
	$(CHECK_ENV) python3 scripts/check_spares.py $(CHECK_LAYOUT) flow/spare_units.txt flow/settings.tcl $(if $(CHANGES),--changes $(CHANGES))

checks: gds
	$(MAKE) check-floorplan check-chains check-scan check-xprop check-clock check-vt check-abutment check-power check-spares

# GENERATED FILES
# Each committed file that a script writes is written again into the build folder and compared.
# The release 1.0 pin table and the release 1.2 fingerprint come from layouts that no target
# rebuilds, so they are not compared here.
GENERATED := build/generated
design_1600.json: design.json scripts/grade_design.py
	python3 scripts/grade_design.py

check-generated:
	python3 scripts/grade_design.py --check
	rm -rf $(GENERATED) && mkdir -p $(GENERATED)/cases
	python3 model/gen_cases.py $(GENERATED)/cases > $(GENERATED)/cases.log
	@for case in $(GENERATED)/cases/*.hex; do \
	  cmp $$case tests/cases/$$(basename $$case) || { echo "check-generated: tests/cases/$$(basename $$case) differs from model/gen_cases.py"; exit 1; }; \
	done
	python3 formal/survivors/lead_spread.py $(GENERATED)/lead_spread.svh
	cmp $(GENERATED)/lead_spread.svh formal/survivors/lead_spread.svh
	@echo "GENERATED PASS: the grade's design description, the bench cases and the survivors' table"

# The fingerprints of both layouts' base layers are written from the routed layouts. A later
# metal-only release checks its base against them.
FINGERPRINT := flow/fingerprint_release22.txt
COMPACT_FINGERPRINT := flow/fingerprint_compact22.txt
check-generated-layout: gds compact-gds
	mkdir -p $(GENERATED)
	python3 scripts/fingerprint.py write $(FLOW_BUILD)/6_final.def $(GENERATED)/$(notdir $(FINGERPRINT))
	cmp $(GENERATED)/$(notdir $(FINGERPRINT)) $(FINGERPRINT)
	python3 scripts/fingerprint.py write $(COMPACT_BUILD)/6_final.def $(GENERATED)/$(notdir $(COMPACT_FINGERPRINT))
	cmp $(GENERATED)/$(notdir $(COMPACT_FINGERPRINT)) $(COMPACT_FINGERPRINT)
	@echo "GENERATED PASS: both layouts' fingerprints"

# COMPACT DERIVATIVE CHECKS
# The same checks on the compact layout, in folders of their own; it has no change list.
COMPACT_CHECKS := FLOW_OUTLINE=compact CHECK_LAYOUT=$(COMPACT_BUILD)/6_final.def CHECK_DIR=build/checks_compact CHANGES= \
                  SCAN_NETLIST=$(COMPACT_BUILD)/6_final.v POWER_NETLIST=$(COMPACT_BUILD)/6_final.v

compact-check-floorplan: compact-gds
	$(CHECK_ENV) FLOW_OUTLINE=compact CHECK_DEF=$(COMPACT_BUILD)/1_floorplan.def CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl
	$(CHECK_ENV) FLOW_OUTLINE=compact CHECK_DEF=$(COMPACT_BUILD)/3_place.def CHECK_STAGE=placed CHECK_PLACE_LOG=$(COMPACT_BUILD)/3_place.log \
	  openroad -no_splash -exit scripts/check_floorplan.tcl

compact-checks: compact-gds
	$(MAKE) compact-check-floorplan
	$(MAKE) check-chains check-scan check-xprop check-clock check-vt check-abutment check-power check-spares $(COMPACT_CHECKS)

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
early: full-place compact-place
	signoff run signoff/prairie_cmb.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/early
	signoff run signoff/prairie_cmb_1600.toml --early $(FLOW_BUILD)/3_place.def --out build/signoff/early-1600
	signoff run signoff/prairie_cmb_compact.toml --early $(COMPACT_BUILD)/3_place.def --out build/signoff/early-compact
	signoff run signoff/prairie_cmb_compact_1600.toml --early $(COMPACT_BUILD)/3_place.def --out build/signoff/early-compact-1600

# Both views at both grades, each level into its own folder (build/signoff/NAME).
# SIGNOFF_FLAGS=--release holds every level to the release bars.
SIGNOFF_FLAGS ?=
signoff: gds compact-gds synth
	signoff run signoff/prairie_cmb.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/prairie_cmb_1600.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/prairie_cmb_compact.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	signoff run signoff/prairie_cmb_compact_1600.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) checks views
	$(MAKE) check-models check-lef check-sdc
	$(MAKE) compact-checks compact-views
	$(MAKE) compact-check-models compact-check-lef compact-check-sdc compact-check-abutment

# The power recovery's own check must stop the stage on a hand change that breaks the margin.
# It runs on the routed layout in a folder of its own.
RECOVER_BAD := build/recover_bad
recover-bad: full-eco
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
# The RTL steps run one after another beside the layout builds, and the four layout
# steps start together once both layouts are built. Each step writes build/ci/STEP.log,
# shown when it ends, and a line with its result, time and start in build/ci/steps.txt.
# CI first checks that build/ has the free space it needs, and ends with the last lines
# of each failed step's log.
CI_DIR := build/ci
CI_LEVELS := prairie_cmb prairie_cmb_1600 prairie_cmb_compact prairie_cmb_compact_1600

test:
	rm -rf $(CI_DIR)
	mkdir -p $(CI_DIR)
	scripts/ci_space.sh build $(CI_MIN_FREE_GB)
	$(MAKE) --no-print-directory -j 8 $(addprefix ci-,$(CI_STEPS))
	@first=$$(sort -k4 -n $(CI_DIR)/steps.txt | awk 'NR == 1 {print $$4}'); \
	echo "step             result  start (s)  time (s)"; \
	sort -k4 -n $(CI_DIR)/steps.txt | awk -v first=$$first '{printf "%-16s %-7s %9d %9d\n", $$1, $$2, $$4 - first, $$3}'; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if grep -q "^$$step passed " $(CI_DIR)/steps.txt; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	for step in $(CI_STEPS); do \
	  if ! grep -q "^$$step passed " $(CI_DIR)/steps.txt; then \
	    echo "--- the last lines of $(CI_DIR)/$$step.log:"; tail -n 25 $(CI_DIR)/$$step.log; fi; \
	done; \
	echo "test: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-%:
	@CI_DIR=$(CI_DIR) scripts/ci_step.sh $*

ci-test-model: ci-test-generated
ci-test-function: ci-test-model
ci-test-lanes2: ci-test-function
ci-test-floorplan ci-test-early ci-test-routed ci-test-equiv: ci-test-layout

test-generated:
	$(MAKE) check-generated

test-model:
	python3 -m pytest -q model/test_cmb_ref.py

test-function:
	signoff run signoff/prairie_cmb.toml -j $(CI_RTL_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/ci-function
	$(MAKE) flags-bad
	$(MAKE) reset-split reset-split-bad reset-reads reset-reads-bad sync-rule-bad

test-lanes2:
	$(MAKE) sim-lanes2

# The two layouts build side by side.
test-layout:
	$(MAKE) synth
	$(MAKE) -j 2 gds compact-gds THREADS=$(CI_LAYOUT_THREADS)

test-floorplan:
	$(MAKE) check-floorplan check-chains check-generated-layout
	$(MAKE) compact-check-floorplan
	$(MAKE) check-chains $(COMPACT_CHECKS)

# Each level's run writes its own folder and log, and the four run side by side.
early_layout = $(if $(findstring compact,$(1)),$(COMPACT_BUILD),$(FLOW_BUILD))/3_place.def
ROUTED_CHECKS := placement,macros,grid,routing,slack,constrained,sdc,exceptions
ROUTED_CHECKS_1600 := slack,constrained,sdc,exceptions
routed_checks = $(if $(findstring _1600,$(1)),$(ROUTED_CHECKS_1600),$(ROUTED_CHECKS))

test-early:
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-early-,$(CI_LEVELS))

test-routed:
	$(MAKE) --no-print-directory -j 4 $(addprefix ci-routed-,$(CI_LEVELS))

ci-early-%:
	signoff run signoff/$*.toml --early $(call early_layout,$*) --out build/signoff/ci-early-$* > build/signoff/ci-early-$*.log 2>&1; \
	  status=$$?; cat build/signoff/ci-early-$*.log; exit $$status

ci-routed-%:
	signoff run signoff/$*.toml -j $(CI_CHECK_THREADS) --only $(call routed_checks,$*) --out build/signoff/ci-routed-$* \
	  > build/signoff/ci-routed-$*.log 2>&1; status=$$?; cat build/signoff/ci-routed-$*.log; exit $$status

# CI proves the synthesized netlist, and sign-off's own check judges the routed one.
test-equiv:
	$(MAKE) equiv
	signoff run signoff/prairie_cmb.toml -j $(CI_CHECK_THREADS) --only equiv --out build/signoff/ci-equiv
	signoff run signoff/prairie_cmb_compact.toml -j $(CI_CHECK_THREADS) --only equiv --out build/signoff/ci-equiv-compact

clean:
	rm -rf build/synth build/flow build/compact build/views build/compact_views
