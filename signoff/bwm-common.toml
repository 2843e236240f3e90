# Loiblpass-BWM sign-off settings shared by every configuration; the modes and the budgets that follow the
# core period stand in each release's own file

# The AXI clock is the core clock divided by two outside, with aligned rising edges
related_clocks = [["clk_core", "clk_axi"]]

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# System count, half a clk_sys period from the counter's own register
[[timing.port]]
name = "sys_count_gray_i*"
input_ns = [0.0, 5.0]

# Scan ports, half a period of the clock that times them
[[timing.port]]
name = "scan_in_i*"
modes = ["func"]
input_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_out_o*"
modes = ["func"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "scan_in_i*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out_o*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[[timing.port]]
name = "irq_o"
modes = ["shift"]
output_ns = [0.0, 0.850]

# Memories
[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en_i = 0 }
ports = ["scan_in_i*", "scan_out_o*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# Unread address bits
[[allow]]
what = "unread_input"
names = [
  "tap_addr_i[0]", "tap_addr_i[1]", "tap_addr_i[2]", "tap_addr_i[3]", "tap_addr_i[4]", "tap_addr_i[5]",
  "tap_addr_i[6]", "tap_addr_i[7]", "tap_addr_i[8]", "tap_addr_i[9]", "tap_addr_i[10]", "tap_addr_i[11]",
  "tap_addr_i[40]", "tap_addr_i[41]", "tap_addr_i[42]", "tap_addr_i[43]", "tap_addr_i[44]", "tap_addr_i[45]",
  "tap_addr_i[46]", "tap_addr_i[47]", "tap_addr_i[48]", "tap_addr_i[49]", "tap_addr_i[50]", "tap_addr_i[51]",
  "tap_addr_i[80]", "tap_addr_i[81]", "tap_addr_i[82]", "tap_addr_i[83]", "tap_addr_i[84]", "tap_addr_i[85]",
  "tap_addr_i[86]", "tap_addr_i[87]", "tap_addr_i[88]", "tap_addr_i[89]", "tap_addr_i[90]", "tap_addr_i[91]",
  "tap_addr_i[120]", "tap_addr_i[121]", "tap_addr_i[122]", "tap_addr_i[123]", "tap_addr_i[124]", "tap_addr_i[125]",
  "tap_addr_i[126]", "tap_addr_i[127]", "tap_addr_i[128]", "tap_addr_i[129]", "tap_addr_i[130]", "tap_addr_i[131]",
  "tap_addr_i[160]", "tap_addr_i[161]", "tap_addr_i[162]", "tap_addr_i[163]", "tap_addr_i[164]", "tap_addr_i[165]",
  "tap_addr_i[166]", "tap_addr_i[167]", "tap_addr_i[168]", "tap_addr_i[169]", "tap_addr_i[170]", "tap_addr_i[171]",
  "tap_addr_i[200]", "tap_addr_i[201]", "tap_addr_i[202]", "tap_addr_i[203]", "tap_addr_i[204]", "tap_addr_i[205]",
  "tap_addr_i[206]", "tap_addr_i[207]", "tap_addr_i[208]", "tap_addr_i[209]", "tap_addr_i[210]", "tap_addr_i[211]",
  "tap_addr_i[240]", "tap_addr_i[241]", "tap_addr_i[242]", "tap_addr_i[243]", "tap_addr_i[244]", "tap_addr_i[245]",
  "tap_addr_i[246]", "tap_addr_i[247]", "tap_addr_i[248]", "tap_addr_i[249]", "tap_addr_i[250]", "tap_addr_i[251]",
  "tap_addr_i[280]", "tap_addr_i[281]", "tap_addr_i[282]", "tap_addr_i[283]", "tap_addr_i[284]", "tap_addr_i[285]",
  "tap_addr_i[286]", "tap_addr_i[287]", "tap_addr_i[288]", "tap_addr_i[289]", "tap_addr_i[290]", "tap_addr_i[291]",
]
reason = "the filters compare addresses at 4 KiB granularity, so bits 11..0 of every tap are never read"

# Byte lanes of the word-aligned registers
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr_i[0]", "s_axi_awaddr_i[1]", "s_axi_araddr_i[0]", "s_axi_araddr_i[1]"]
reason = "every register is 32 bits wide and word aligned, so address bits 1..0 select nothing"

# Responses that are OKAY or SLVERR only
[[allow]]
what = "constant_output"
names = ["s_axi_bresp_o[0]", "s_axi_rresp_o[0]"]
reason = "the slave answers OKAY (0) or SLVERR (2), never EXOKAY or DECERR, so bit 0 of each response is always 0"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches between the clocks of one scan chain hold the shifted bit for half a cycle"

# Asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["reset_core_n_i", "reset_axi_n_i", "reset_sys_n_i"]
reason = "each raw reset enters its own two-stage reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_timestamp.gray_capture_q"]
reason = "Gray count, taken into clk_core only when two synchronized samples agree"
