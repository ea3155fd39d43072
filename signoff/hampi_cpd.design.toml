related_clocks = [["clk", "aclk"]]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "scan_shift"
sdc = ["constraints/scan_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["sim/fakeram7_2048x39.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement"
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "aresetn"
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "scan_in*"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["scan_shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_en"
modes = ["scan_shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "smp_*"
modes = ["scan_shift"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "st_*"
modes = ["scan_shift"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "axi_*"
modes = ["scan_shift"]
input_ns = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name = "irq"
modes = ["scan_shift"]
output_ns = [0.0, 1.000]

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[6]", "axi_wdata[7]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]", "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]", "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]", "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[2]", "axi_wstrb[3]"]
reason = "registers are word-aligned and no field uses write data bits 7:6 or 31:11, so those address, data and strobe bits are never decoded"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "writes answer OKAY or SLVERR and reads always OKAY, so these response bits are always 0"
