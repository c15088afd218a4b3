# SCAN AND FOUR-STATE CHECKS
# Needs SIM, RTL_FILES, SRAM_MODEL and CELL_MODELS from tools.mk.
CHECKS_DIR := build/checks_sim
SCAN_NETLIST ?= build/flow/6_final.v
CHECKS_SEED ?= 1
CHECKS_TIMEOUT ?= 600

# The kit models its cells in RVT only. The LVT and SLVT cells get renamed copies of the
# modules, and the UDPs that every file repeats are kept once. Tap and filler cells come
# from the kit's empty modules.
KIT_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELL_MODELS := $(sort $(wildcard $(KIT_CELL_DIR)/asap7sc7p5t_*_RVT_TT_*.v)) $(KIT_CELL_DIR)/empty.v
GATE_MODELS := $(CHECKS_DIR)/asap7_cells.v

$(GATE_MODELS): $(KIT_CELL_MODELS) tools/checks_sim.mk
	mkdir -p $(@D)
	awk '/^primitive/ {skip = seen[$$2]++} !skip {print} /^endprimitive/ {skip = 0}' $(KIT_CELL_MODELS) > $@.tmp
	for vt in L SL; do \
	  sed -n '/^module/,/^endmodule/p' $(KIT_CELL_MODELS) | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" >> $@.tmp; \
	done
	mv $@.tmp $@

# SCAN SHIFT
SCAN_SIM = $(SIM) sim tests/scan/scan_shift_tb.sv $(SCAN_NETLIST) $(SRAM_MODEL) -v $(GATE_MODELS) \
           -nospecify --timescale 1ns/1ps --top scan_shift_tb --seed $(CHECKS_SEED)

# A metal-only build names its change list, whose stitched spare flops then count: CHANGES=FILE
check-scan: $(GATE_MODELS) $(SRAM_MODEL)
	SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHANGES=$(CHANGES) SCAN_LOG=$(CHECKS_DIR)/scan_shift.log SCAN_TIMEOUT=$(CHECKS_TIMEOUT) \
	  SCAN_SIM="$(SCAN_SIM)" tools/scan_shift.sh

# FOUR-STATE RUN
XPROP_RTL_SIM = $(SIM) sim tests/xprop/xprop_tb.sv $(RTL_FILES) $(SRAM_MODEL) -v $(CELL_MODELS) \
                --timescale 1ns/1ps --top xprop_tb --seed $(CHECKS_SEED)
XPROP_NETLIST_SIM = $(SIM) sim tests/xprop/xprop_tb.sv $(SCAN_NETLIST) $(SRAM_MODEL) -v $(GATE_MODELS) \
                    -nospecify --timescale 1ns/1ps --top xprop_tb --seed $(CHECKS_SEED)

check-xprop: $(GATE_MODELS) $(SRAM_MODEL) $(CELL_MODELS)
	XPROP_NETLIST=$(SCAN_NETLIST) XPROP_DIR=$(CHECKS_DIR) XPROP_TIMEOUT=$(CHECKS_TIMEOUT) \
	  XPROP_RTL_SIM="$(XPROP_RTL_SIM)" XPROP_NETLIST_SIM="$(XPROP_NETLIST_SIM)" tools/xprop.sh

.PHONY: check-scan check-xprop
