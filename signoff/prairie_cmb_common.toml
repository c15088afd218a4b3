# Macros, power window, scan insertion, crossings and listed structure, the same for every
# grade and for metal-only builds
[[macro]]
name = "fakeram_256x64"

[power]
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location in the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "both resets assert asynchronously and release through a two-stage reset synchronizer"

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "s_axi_araddr[0]",
  "s_axi_araddr[1]",
  "s_axi_awaddr[0]",
  "s_axi_awaddr[1]",
  "s_axi_wdata[4]",
  "s_axi_wdata[5]",
  "s_axi_wdata[6]",
  "s_axi_wdata[7]",
  "s_axi_wdata[8]",
  "s_axi_wdata[9]",
  "s_axi_wdata[10]",
  "s_axi_wdata[11]",
  "s_axi_wdata[12]",
  "s_axi_wdata[13]",
  "s_axi_wdata[14]",
  "s_axi_wdata[15]",
  "s_axi_wdata[16]",
  "s_axi_wdata[17]",
  "s_axi_wdata[18]",
  "s_axi_wdata[19]",
  "s_axi_wdata[20]",
  "s_axi_wdata[21]",
  "s_axi_wdata[22]",
  "s_axi_wdata[23]",
  "s_axi_wdata[24]",
  "s_axi_wdata[25]",
  "s_axi_wdata[26]",
  "s_axi_wdata[27]",
  "s_axi_wdata[28]",
  "s_axi_wdata[29]",
  "s_axi_wdata[30]",
  "s_axi_wdata[31]",
  "s_axi_wstrb[1]",
  "s_axi_wstrb[2]",
  "s_axi_wstrb[3]",
]
reason = "registers are word aligned, and every writable bit lies in data bits 3 to 0 of byte lane 0"

# CROSSINGS BETWEEN THE CLOCKS
# Each handshake toggle and the core-ready flag reach a two-flop synchronizer, whose
# flops the link reset clears; the link reset is itself released through a reset synchronizer.
[[crossing]]
scheme = "synchroniser"
from = ["u_request_cdc.src_toggle", "u_answer_cdc.src_toggle", "u_csr.core_ready"]
gated_by = ["u_link_core_reset.rst", "u_link_axi_reset.rst"]
reason = "request and answer toggles of the register handshake, and the flag that the core is out of reset"

[[crossing]]
scheme = "qualified"
from = ["u_request_cdc.src_held", "u_answer_cdc.src_held"]
to = ["u_request_cdc.dst_data", "u_answer_cdc.dst_data"]
reason = "held request and answer words, captured only after their toggle has passed the synchronizer"
