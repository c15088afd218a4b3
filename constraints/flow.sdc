source constraints/layout.sdc

# The layout flow leaves the scan enable free, so the scan inputs of the flops are timed
# beside their data inputs and get hold repair too. Sign-off times the two modes apart.
unset_case_analysis [get_ports scan_en]

# The scan enable is static in functional mode and shifts at 200 MHz, where sign-off's
# shift mode times it. Here it would only draw repair onto its buffer tree at 1.5 GHz.
set_false_path -from [get_ports scan_en]
