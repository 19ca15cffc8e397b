include = "signoff/csie16.limits.toml"
design = "design_csie16.json"
patience = 3

# csie16: the estimator at 16 lanes, a hard macro of its own built from csie's RTL and flow, with views of its own
[files]
synth = "build/csie16/synth/csie16.v"
def = "build/csie16/pnr/final.def"
gds = "build/csie16/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

# scan is stitched by the layout flow after the first global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan; the RTL ties scan_out low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "asynchronous resets at the pins, each into its own two-stage synchronizer"

# the slave answers only OKAY (0) and SLVERR (2), as the interface document gives
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so bit 0 of each response is always 0"

# registers are 32-bit words, AXI protection is not decoded, and no register field has bit 31
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awprot", "s_axi_arprot", "s_axi_wdata[31]"]
reason = "address bits 1:0 and the protection bits are ignored by the interface document, and bit 31 of every register reads 0 and is never stored"

# hand-off views, written by make csie16-handoff
[[rebuilt]]
committed = "views/csie16.lef"
built = "build/csie16/handoff/csie16.lef"

[[rebuilt]]
committed = "views/csie16_ss.lib"
built = "build/csie16/handoff/csie16_ss.lib"

[[rebuilt]]
committed = "views/csie16_ff.lib"
built = "build/csie16/handoff/csie16_ff.lib"

[[rebuilt]]
committed = "views/csie16_pins.csv"
built = "build/csie16/handoff/csie16_pins.csv"

# decode run of the testbench over the whole address map; an extra bench counts for the mutants and coverage checks
# but not at a release
[[extra_bench]]
top = "csie_tb"
files = ["tb/csie_tb.sv"]
plusargs = ["+test=decode"]
defines = ["CSIE_DUT_CSIE16"]
timescale = "1ns/1ps"
