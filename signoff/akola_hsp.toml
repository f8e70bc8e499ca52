include = "signoff/akola_hsp.limits.toml"
design = "designs/akola_hsp.json"

[files]
synth = "build/flow/akola_hsp/1_synth.v"
odb = "build/flow/akola_hsp/6_final.odb"
gds = "build/flow/akola_hsp/6_final.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

# the hardened bank, with the views written from its finished database, one corner a session
[[macro]]
name = "hsp_bank"
lef = "build/flow/hsp_bank/hsp_bank.lef"
gds = "build/flow/hsp_bank/6_final.gds"
lib = { slow = "build/flow/hsp_bank/hsp_bank_SS.lib", typical = "build/flow/hsp_bank/hsp_bank_TT.lib", fast = "build/flow/hsp_bank/hsp_bank_FF.lib" }

# scan cells are swapped in and stitched after placement, so the rtl ties scan_out low and reads no scan_in
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are inserted by the flow after placement, and scan_en is low in func"

[[mode]]
name = "func"
sdc = ["constraints/akola_hsp_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/akola_hsp_shift.sdc"]

# the scan ports carry shift data only; in func they get a quarter of the period, as in shift
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.222]
output_ns = [0.0, 0.222]
