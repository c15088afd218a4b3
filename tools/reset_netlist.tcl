set gates $env(RESET_GATES)
file mkdir [file dirname $gates]

# LIBRARIES
# Mapping needs a library even where the run stops before it.
read_liberty $env(RESET_LIBS)

# DESIGN
# Without a top of its own the run takes the slave alone from the folder RESET_RTL.
if {[info exists env(RESET_TOP)]} {
    set top $env(RESET_TOP)
    set files $env(RESET_FILES)
    set resets $env(RESET_INPUTS)
} else {
    set top cmb_axil_slave
    set files [list $env(RESET_RTL)/cmb_sync.sv $env(RESET_RTL)/cmb_axil_slave.sv]
    set resets rst
}

set parameters {}
if {[info exists env(RESET_PARAMETERS)]} {
    foreach parameter $env(RESET_PARAMETERS) {
        lappend parameters -parameter $parameter
    }
}

read_rtl -top $top {*}$parameters $files
set_reset_inputs $resets
set_register_policy keep

# GENERIC GATES
# The flops keep their enables as cell pins here, so the scripts that read the netlist move them into the D cone.
synthesize -dump opt=$gates -stop_after opt
