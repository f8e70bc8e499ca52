include = "signoff/hsp_bank.limits.toml"
design = "designs/hsp_bank.json"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan cells are swapped in and stitched after placement, so the rtl ties scan_out low and reads no scan_in
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the flow after placement, and scan_en is low in func"

# the top never lets a fill lag its arrival mark by more than one edge, so held snoops are driven at the bank pins
[[extra_bench]]
top = "hsp_bank_tb"
files = ["tb/hsp_bank_tb.sv"]
plusargs = ["+test=holds"]
timescale = "1ns/1ps"
