set rtl $env(RESET_RTL)
set gates $env(RESET_GATES)
file mkdir [file dirname $gates]

# LIBRARIES
# Mapping needs a library even where the run stops before it.
read_liberty $env(RESET_LIBS)

# DESIGN
read_rtl -top cmb_axil_slave $rtl/cmb_sync.sv $rtl/cmb_axil_slave.sv
set_reset_inputs rst
set_register_policy keep

# GENERIC GATES
# The flops keep their enables as cell pins here, so the sweep's netlist script moves them into the D cone.
synthesize -dump opt=$gates -stop_after opt
