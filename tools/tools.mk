tools_default_goal := $(.DEFAULT_GOAL)

# TOOLS
SYNTH := gatesyn
SIM := poppy
PNR_TOOL := laypnr
EQUIV := eqcheck

# DESIGN
design_list = $(shell python3 -c 'import json; design = json.load(open("design.json")); print(" ".join($(1)))')
TOP := $(call design_list,[design["top"]])
RTL_FILES := $(call design_list,design["files"])
BENCH_TOP := $(call design_list,[design["bench"]["top"]])
BENCH_FILES := $(call design_list,design["bench"]["files"])
LANES ?= 4

# LIBRARIES
# Slow corner in LVT and SLVT, with the SRAM last because the first library sets the units
ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT,\
             $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz)) \
             $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib) \
           $(ASAP7_LIB_DIR)/fakeram_256x64.lib

# SYNTHESIS
SYNTH_DIR := build/synth
SYNTH_ENV = env SYNTH_TOP=$(TOP) SYNTH_FILES="$(RTL_FILES)" SYNTH_LIBS="$(SS_LIBS)" \
            SYNTH_SDC=constraints/layout.sdc SYNTH_PARAMETERS=LANES=$(LANES) SYNTH_THREADS=4
SYNTH_RUN = $(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR) $(SYNTH) tools/synth.tcl
SYNTH_UNITS_RUN = $(SYNTH_ENV) SYNTH_OUT=$(SYNTH_DIR)/units SYNTH_UNITS=1 $(SYNTH) tools/synth.tcl

# Generic gates of the slave
RESET_NETLIST_RUN = env RESET_RTL=$(1) RESET_GATES=$(2) RESET_LIBS="$(SS_LIBS)" $(SYNTH) tools/reset_netlist.tcl

# Generic gates of the whole design: $(call RESET_DESIGN_RUN,FOLDER,GATES) for the folder that holds the RTL
RESET_DESIGN_RUN = env RESET_TOP=$(TOP) RESET_FILES="$(patsubst rtl/%,$(1)/%,$(RTL_FILES))" \
                   RESET_PARAMETERS=LANES=$(LANES) RESET_INPUTS="rst_n s_axi_aresetn" \
                   RESET_GATES=$(2) RESET_LIBS="$(SS_LIBS)" $(SYNTH) tools/reset_netlist.tcl

# EQUIVALENCE
# The checker refuses paths through links, so it works in the real build folder.
EQUIV_ENV = env EQUIV_TOP=$(TOP) EQUIV_FILES="$(RTL_FILES)" EQUIV_LIBS="$(SS_LIBS)" \
            EQUIV_PARAMETERS=LANES=$(LANES) EQUIV_STAGES=$(SYNTH_DIR)/stages
EQUIV_RUN = $(EQUIV_ENV) tools/equiv/check.sh synth $(SYNTH_DIR)/$(TOP).v $(realpath build)/equiv/synth

# SIMULATION
# The kit's SRAM model ORs each write into the old word, so the bench runs on a copy that overwrites.
# The kit models its cells in RVT only, so the clock gate's model is renamed to the LVT cell.
SIM_DIR := build/sim
SRAM_MODEL := $(SIM_DIR)/fakeram_256x64.v
CELL_MODELS := $(SIM_DIR)/asap7_seq_lvt.v
SEED ?= 1
SIM_RUN = $(SIM) sim $(RTL_FILES) $(SRAM_MODEL) -v $(CELL_MODELS) $(BENCH_FILES) -I tb --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED)
SIM_ALL = $(MAKE) --no-print-directory $(SRAM_MODEL) $(CELL_MODELS) && \
          SIM_DIR=$(SIM_DIR) SIM_RUN="$(SIM_RUN)" tools/bench.sh

# The two-lane bench sets LANES on the design, so it runs here and not in sign-off's bench.
SIM_LANES2_RUN = $(SIM) sim $(RTL_FILES) $(SRAM_MODEL) -v $(CELL_MODELS) tb/prairie_cmb_l2_tb.sv -I tb --timescale 1ns/1ps --top prairie_cmb_l2_tb --seed $(SEED)
SIM_LANES2 = $(MAKE) --no-print-directory $(SRAM_MODEL) $(CELL_MODELS) && \
             SIM_DIR=$(SIM_DIR)/lanes2 SIM_RUN="$(SIM_LANES2_RUN)" BENCH_PLUSARGS="+test=workload +test=masks" tools/bench.sh

# The bench on a patched copy of the RTL: $(call SIM_COPY_RUN,FOLDER) for the folder that holds the copy
SIM_COPY_RUN = $(SIM) sim $(patsubst rtl/%,$(1)/%,$(RTL_FILES)) $(SRAM_MODEL) -v $(CELL_MODELS) $(BENCH_FILES) -I tb --timescale 1ns/1ps --top $(BENCH_TOP) --seed $(SEED)

# Link reset sweep on the slave's netlist
SIM_RESET_RUN = $(SIM) sim $(1) tb/cmb_axil_reset_tb.sv --timescale 1ns/100fs --top cmb_axil_reset_tb --seed $(SEED)

$(SRAM_MODEL): $(FLOW_HOME)/platforms/asap7/verilog/fakeram_256x64.v
	mkdir -p $(@D)
	sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' $< > $@
	grep -q 'mem\[addr_in\] <= wd_in;' $@

# The revision field's tie cells come from the kit's file of simple cells.
$(CELL_MODELS): $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
                $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
	mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $@.tmp
	sed -n '/^module TIE/,/^endmodule/p' $(word 2,$^) | sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' >> $@.tmp
	grep -q '^module TIEHIx1_ASAP7_75t_L' $@.tmp && grep -q '^module TIELOx1_ASAP7_75t_L' $@.tmp
	mv $@.tmp $@

# LAYOUT
# Each stage runs as: $(PNR) SCRIPT LOG
PNR = env PNR_THREADS=$(THREADS) tools/pnr.sh
# Timing settings of the router's own that the hand-off views need
export ROUTER_TIMING_TCL := tools/router_timing.tcl

.DEFAULT_GOAL := $(tools_default_goal)
