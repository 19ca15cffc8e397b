include = "signoff/csie.limits.toml"
design = "design.json"
patience = 3

# release 1.2: a new layout of the corrected RTL with gated SRAM clocks, on the floorplan, pins and abstract of
# release 1.1
[files]
synth = "build/synth/csie.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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

# hand-off views, written by make handoff
[[rebuilt]]
committed = "views/csie.lef"
built = "build/handoff/csie.lef"

[[rebuilt]]
committed = "views/csie_ss.lib"
built = "build/handoff/csie_ss.lib"

[[rebuilt]]
committed = "views/csie_ff.lib"
built = "build/handoff/csie_ff.lib"

[[rebuilt]]
committed = "views/csie_pins.csv"
built = "build/handoff/csie_pins.csv"

# decode run of the testbench over the whole address map; an extra bench counts for the mutants and coverage checks
# but not at a release
[[extra_bench]]
top = "csie_tb"
files = ["tb/csie_tb.sv"]
plusargs = ["+test=decode"]
timescale = "1ns/1ps"
