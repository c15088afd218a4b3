# PATHS
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export FLOW_DIR := flow
export FLOW_BUILD := build/flow
export NETLIST := build/synth/prairie_cmb.v
export FLOW_SDC := constraints/flow.sdc
THREADS ?= 8
STAGE := scripts/run_stage.sh
RTL := $(wildcard rtl/*.sv)

include tools/tools.mk
include tools/checks_sim.mk

.PHONY: all test ci model formal sim synth units equiv equiv-routed floorplan pdn place cts route finish gds picture early signoff checks check-floorplan check-routed clean

all: gds

# FUNCTION
sim:
	$(SIM_ALL)

formal:
	$(MAKE) -f formal/formal.mk formal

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
	$(STAGE) $(FLOW_BUILD)/1.stamp $(FLOW_BUILD)/1_floorplan.odb $(NETLIST) flow/load.tcl flow/settings.tcl flow/floorplan.tcl constraints -- $(PNR) flow/floorplan.tcl $(FLOW_BUILD)/1_floorplan.log

pdn: floorplan
	$(STAGE) $(FLOW_BUILD)/2.stamp $(FLOW_BUILD)/2_pdn.odb $(FLOW_BUILD)/1.stamp flow/pdn.tcl -- $(PNR) flow/pdn.tcl $(FLOW_BUILD)/2_pdn.log

place: pdn
	$(STAGE) $(FLOW_BUILD)/3.stamp $(FLOW_BUILD)/3_place.odb $(FLOW_BUILD)/2.stamp flow/place.tcl flow/scan.tcl -- $(PNR) flow/place.tcl $(FLOW_BUILD)/3_place.log

cts: place
	$(STAGE) $(FLOW_BUILD)/4.stamp $(FLOW_BUILD)/4_cts.odb $(FLOW_BUILD)/3.stamp flow/cts.tcl -- $(PNR) flow/cts.tcl $(FLOW_BUILD)/4_cts.log

route: cts
	$(STAGE) $(FLOW_BUILD)/5.stamp $(FLOW_BUILD)/5_2_route.odb $(FLOW_BUILD)/4.stamp flow/route.tcl -- $(PNR) flow/route.tcl $(FLOW_BUILD)/5_route.log

finish: route
	$(STAGE) $(FLOW_BUILD)/6.stamp $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/5.stamp flow/finish.tcl -- $(PNR) flow/finish.tcl $(FLOW_BUILD)/6_finish.log

gds: finish
	$(STAGE) $(FLOW_BUILD)/gds.stamp $(FLOW_BUILD)/6_final.gds $(FLOW_BUILD)/6.stamp flow/gds_merge.py -- $(PYTHON_EXE) flow/gds_merge.py $(FLOW_BUILD)/6_final.def $(FLOW_BUILD)/6_final.gds

picture:
	PICTURE_DEF=$(FLOW_BUILD)/$(or $(STAGE_DEF),6_final).def PICTURE_PNG=runs/layout.png $(PYTHON_EXE) flow/picture.py

# PROJECT CHECKS
check-floorplan: place
	CHECK_DEF=$(FLOW_BUILD)/1_floorplan.def CHECK_STAGE=floorplan openroad -no_splash -exit scripts/check_floorplan.tcl
	CHECK_DEF=$(FLOW_BUILD)/3_place.def CHECK_STAGE=placed openroad -no_splash -exit scripts/check_floorplan.tcl

# SIGN-OFF
early: place
	signoff run signoff/prairie_cmb.toml --early $(FLOW_BUILD)/3_place.def

signoff: gds
	signoff run signoff/prairie_cmb.toml

clean:
	rm -rf build/synth build/flow
