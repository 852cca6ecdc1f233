# Modes, macros, supplies, allowed items, crossings, scan and the setup goal: the part of
# sign-off's configuration that release 1.1's layout and its write-through ECO share

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["model/fakeram7_256x32.sv"]

# Feed points, written by scripts/bump_sources.py
[power]
sources.VDD = [
    ["M9", 25.00, 14.00], ["M9", 25.00, 17.00], ["M9", 25.00, 20.00], ["M9", 25.00, 23.00],
    ["M9", 25.00, 26.00], ["M9", 75.00, 14.00], ["M9", 75.00, 17.00], ["M9", 75.00, 20.00],
    ["M9", 75.00, 23.00], ["M9", 75.00, 26.00], ["M9", 125.00, 14.00], ["M9", 125.00, 17.00],
    ["M9", 125.00, 20.00], ["M9", 125.00, 23.00], ["M9", 125.00, 26.00], ["M9", 175.00, 14.00],
    ["M9", 175.00, 17.00], ["M9", 175.00, 20.00], ["M9", 175.00, 23.00], ["M9", 175.00, 26.00],
    ["M9", 225.00, 14.00], ["M9", 225.00, 17.00], ["M9", 225.00, 20.00], ["M9", 225.00, 23.00],
    ["M9", 225.00, 26.00], ["M9", 25.00, 64.00], ["M9", 25.00, 67.00], ["M9", 25.00, 70.00],
    ["M9", 25.00, 73.00], ["M9", 25.00, 76.00], ["M9", 75.00, 64.00], ["M9", 75.00, 67.00],
    ["M9", 75.00, 70.00], ["M9", 75.00, 73.00], ["M9", 75.00, 76.00], ["M9", 125.00, 64.00],
    ["M9", 125.00, 67.00], ["M9", 125.00, 70.00], ["M9", 125.00, 73.00], ["M9", 125.00, 76.00],
    ["M9", 175.00, 64.00], ["M9", 175.00, 67.00], ["M9", 175.00, 70.00], ["M9", 175.00, 73.00],
    ["M9", 175.00, 76.00], ["M9", 225.00, 64.00], ["M9", 225.00, 67.00], ["M9", 225.00, 70.00],
    ["M9", 225.00, 73.00], ["M9", 225.00, 76.00], ["M9", 25.00, 114.00], ["M9", 25.00, 117.00],
    ["M9", 25.00, 120.00], ["M9", 25.00, 123.00], ["M9", 25.00, 126.00], ["M9", 75.00, 114.00],
    ["M9", 75.00, 117.00], ["M9", 75.00, 120.00], ["M9", 75.00, 123.00], ["M9", 75.00, 126.00],
    ["M9", 125.00, 114.00], ["M9", 125.00, 117.00], ["M9", 125.00, 120.00], ["M9", 125.00, 123.00],
    ["M9", 125.00, 126.00], ["M9", 175.00, 114.00], ["M9", 175.00, 117.00], ["M9", 175.00, 120.00],
    ["M9", 175.00, 123.00], ["M9", 175.00, 126.00], ["M9", 225.00, 114.00], ["M9", 225.00, 117.00],
    ["M9", 225.00, 120.00], ["M9", 225.00, 123.00], ["M9", 225.00, 126.00], ["M9", 25.00, 164.00],
    ["M9", 25.00, 167.00], ["M9", 25.00, 170.00], ["M9", 25.00, 173.00], ["M9", 25.00, 176.00],
    ["M9", 75.00, 164.00], ["M9", 75.00, 167.00], ["M9", 75.00, 170.00], ["M9", 75.00, 173.00],
    ["M9", 75.00, 176.00], ["M9", 25.00, 214.00], ["M9", 25.00, 217.00], ["M9", 25.00, 220.00],
    ["M9", 25.00, 223.00], ["M9", 25.00, 226.00], ["M9", 75.00, 214.00], ["M9", 75.00, 217.00],
    ["M9", 75.00, 220.00], ["M9", 75.00, 223.00], ["M9", 75.00, 226.00], ["M9", 25.00, 264.00],
    ["M9", 25.00, 267.00], ["M9", 25.00, 270.00], ["M9", 25.00, 273.00], ["M9", 25.00, 276.00],
    ["M9", 75.00, 264.00], ["M9", 75.00, 267.00], ["M9", 75.00, 270.00], ["M9", 75.00, 273.00],
    ["M9", 75.00, 276.00], ["M9", 25.00, 314.00], ["M9", 25.00, 317.00], ["M9", 25.00, 320.00],
    ["M9", 25.00, 323.00], ["M9", 25.00, 326.00], ["M9", 75.00, 314.00], ["M9", 75.00, 317.00],
    ["M9", 75.00, 320.00], ["M9", 75.00, 323.00], ["M9", 75.00, 326.00],
]
sources.VSS = [
    ["M9", 50.00, 39.00], ["M9", 50.00, 42.00], ["M9", 50.00, 45.00], ["M9", 50.00, 48.00],
    ["M9", 50.00, 51.00], ["M9", 100.00, 39.00], ["M9", 100.00, 42.00], ["M9", 100.00, 45.00],
    ["M9", 100.00, 48.00], ["M9", 100.00, 51.00], ["M9", 150.00, 39.00], ["M9", 150.00, 42.00],
    ["M9", 150.00, 45.00], ["M9", 150.00, 48.00], ["M9", 150.00, 51.00], ["M9", 200.00, 39.00],
    ["M9", 200.00, 42.00], ["M9", 200.00, 45.00], ["M9", 200.00, 48.00], ["M9", 200.00, 51.00],
    ["M9", 50.00, 89.00], ["M9", 50.00, 92.00], ["M9", 50.00, 95.00], ["M9", 50.00, 98.00],
    ["M9", 50.00, 101.00], ["M9", 100.00, 89.00], ["M9", 100.00, 92.00], ["M9", 100.00, 95.00],
    ["M9", 100.00, 98.00], ["M9", 100.00, 101.00], ["M9", 150.00, 89.00], ["M9", 150.00, 92.00],
    ["M9", 150.00, 95.00], ["M9", 150.00, 98.00], ["M9", 150.00, 101.00], ["M9", 200.00, 89.00],
    ["M9", 200.00, 92.00], ["M9", 200.00, 95.00], ["M9", 200.00, 98.00], ["M9", 200.00, 101.00],
    ["M9", 50.00, 139.00], ["M9", 50.00, 142.00], ["M9", 50.00, 145.00], ["M9", 50.00, 148.00],
    ["M9", 50.00, 151.00], ["M9", 100.00, 139.00], ["M9", 100.00, 142.00], ["M9", 100.00, 145.00],
    ["M9", 100.00, 148.00], ["M9", 100.00, 151.00], ["M9", 150.00, 139.00], ["M9", 150.00, 142.00],
    ["M9", 150.00, 145.00], ["M9", 150.00, 148.00], ["M9", 150.00, 151.00], ["M9", 200.00, 139.00],
    ["M9", 200.00, 142.00], ["M9", 200.00, 145.00], ["M9", 200.00, 148.00], ["M9", 200.00, 151.00],
    ["M9", 50.00, 189.00], ["M9", 50.00, 192.00], ["M9", 50.00, 195.00], ["M9", 50.00, 198.00],
    ["M9", 50.00, 201.00], ["M9", 100.00, 189.00], ["M9", 100.00, 192.00], ["M9", 100.00, 195.00],
    ["M9", 100.00, 198.00], ["M9", 100.00, 201.00], ["M9", 50.00, 239.00], ["M9", 50.00, 242.00],
    ["M9", 50.00, 245.00], ["M9", 50.00, 248.00], ["M9", 50.00, 251.00], ["M9", 100.00, 239.00],
    ["M9", 100.00, 242.00], ["M9", 100.00, 245.00], ["M9", 100.00, 248.00], ["M9", 100.00, 251.00],
    ["M9", 50.00, 289.00], ["M9", 50.00, 292.00], ["M9", 50.00, 295.00], ["M9", 50.00, 298.00],
    ["M9", 50.00, 301.00], ["M9", 100.00, 289.00], ["M9", 100.00, 292.00], ["M9", 100.00, 295.00],
    ["M9", 100.00, 298.00], ["M9", 100.00, 301.00], ["M9", 50.00, 339.00], ["M9", 50.00, 342.00],
    ["M9", 50.00, 345.00], ["M9", 50.00, 348.00], ["M9", 50.00, 351.00], ["M9", 100.00, 339.00],
    ["M9", 100.00, 342.00], ["M9", 100.00, 345.00], ["M9", 100.00, 348.00], ["M9", 100.00, 351.00],
]
# End of feed points

# Reserved bits of the response and flush words are driven low.
[[allow]]
what = "constant_output"
names = [
    "host_rsp_data[40]", "host_rsp_data[41]", "host_rsp_data[42]", "host_rsp_data[43]", "host_rsp_data[44]",
    "host_rsp_data[45]", "host_rsp_data[46]", "host_rsp_data[47]", "host_rsp_data[48]", "host_rsp_data[49]",
    "host_rsp_data[50]", "host_rsp_data[51]", "host_rsp_data[52]", "host_rsp_data[53]", "host_rsp_data[54]",
    "host_rsp_data[55]", "host_rsp_data[56]", "host_rsp_data[57]", "host_rsp_data[58]", "host_rsp_data[59]",
    "host_rsp_data[60]", "host_rsp_data[61]", "host_rsp_data[62]", "host_rsp_data[63]", "be_rsp_data[40]",
    "be_rsp_data[41]", "be_rsp_data[42]", "be_rsp_data[43]", "be_rsp_data[44]", "be_rsp_data[45]",
    "be_rsp_data[46]", "be_rsp_data[47]", "be_rsp_data[48]", "be_rsp_data[49]", "be_rsp_data[50]",
    "be_rsp_data[51]", "be_rsp_data[52]", "be_rsp_data[53]", "be_rsp_data[54]", "be_rsp_data[55]",
    "be_rsp_data[56]", "be_rsp_data[57]", "be_rsp_data[58]", "be_rsp_data[59]", "be_rsp_data[60]",
    "be_rsp_data[61]", "be_rsp_data[62]", "be_rsp_data[63]", "flush_data[61]", "flush_data[62]",
    "flush_data[63]"
]
reason = "reserved bits of the response and flush words, 0 by the interface definition"

# Fields that no operation of that port or register uses.
[[allow]]
what = "unread_input"
names = [
    "host_req_data[63]", "be_req_data[63]", "be_req_data[43]", "be_req_data[44]", "be_req_data[45]",
    "be_req_data[46]", "be_req_data[47]", "be_req_data[48]", "be_req_data[49]", "be_req_data[50]",
    "be_req_data[51]", "be_req_data[52]", "be_req_data[53]", "be_req_data[54]", "be_req_data[55]",
    "be_req_data[56]", "be_req_data[57]", "be_req_data[58]", "be_req_data[59]", "be_req_data[60]",
    "be_req_data[61]", "be_req_data[62]", "csr_wdata[14]", "csr_wdata[15]", "csr_wdata[16]", "csr_wdata[17]",
    "csr_wdata[18]", "csr_wdata[19]", "csr_wdata[20]", "csr_wdata[21]", "csr_wdata[22]", "csr_wdata[23]",
    "csr_wdata[24]", "csr_wdata[25]", "csr_wdata[26]", "csr_wdata[27]", "csr_wdata[28]", "csr_wdata[29]",
    "csr_wdata[30]", "csr_wdata[31]"
]
reason = "reserved request bit, stream and slot fields that back-end operations do not carry, and register write data above the widest register (14 bits)"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stages"]
modes = ["func"]
reason = "core reset pin into its own synchronizer, asynchronous assert and synchronous release"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_register_reset.stages"]
modes = ["func"]
reason = "register-side reset pin into its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_on_register_side.stages"]
modes = ["func"]
reason = "core reset pin into the register side's own synchronizer on reg_clk, asynchronous assert and synchronous release; its output gates csr_ack from the assertion until the second reg_clk edge after the release, by which edge the register side's flops have cleared"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["g_bank*", "u_stream_table.*", "u_flush_queue.*", "u_release_queue.*", "u_crossbar.*", "u_host_port.*",
      "u_back_end_port.*", "u_csr.cfg*", "u_csr.g_quota*", "u_csr.core_ack_q", "sweep_done"]
modes = ["func"]
reason = "core reset assertion into the flops on clk: the synchronizer asserts at once and every flop behind it resets synchronously at the next clk edge, so a flop may take the assertion one cycle late; the ready and valid outputs are gated by the pin and by the synchronizer until those flops have cleared, so no transfer completes before, and the release is synchronous"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
to = ["u_csr.request_q", "u_csr.ack_q"]
modes = ["func"]
reason = "either reset pin into the register side's request and acknowledge flops on reg_clk: with test_mode at 0 they see only the outputs of the register side's two synchronizers, which assert at once with their pin, so each flop clears at the next reg_clk edge or, with that edge too close, at the one after; both synchronizers hold until the second reg_clk edge after the release and gate csr_ack until then, so no access completes before the flops have cleared. The pins also reach these flops through the synchronizers' test-mode bypass, which synthesis built into the gates that clear them and which test_mode at 0 blocks"

# Register port crossing
[[crossing]]
scheme = "synchroniser"
from = ["u_csr.request_q", "u_csr.core_ack_q"]
reason = "four-phase request and acknowledge, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_csr.address_q", "u_csr.write_q", "u_csr.wdata_q"]
reason = "held by the register side from before the request rises until the acknowledge returns; the core uses them only behind the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_csr.core_rdata_q"]
to = ["u_csr.rdata_q"]
reason = "read data held by the core until the request falls; the register side loads it only behind the synchronized acknowledge"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the 16 chains are stitched after global placement; the RTL ties scan_out low"

# Setup margin at the slow corner, against the flow-to-sign-off spread
[[goal]]
figure = "setup_slack_ns"
min = 0.015
