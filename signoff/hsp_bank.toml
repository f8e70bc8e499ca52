include = "signoff/hsp_bank.limits.toml"
design = "designs/hsp_bank.json"

[files]
synth = "build/flow/hsp_bank/1_synth.v"
odb = "build/flow/hsp_bank/6_final.odb"
gds = "build/flow/hsp_bank/6_final.gds"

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

# the bank answers snoops with RspIHitI (0x4), RspSHitSE (0x1) and RspIHitSE (0x5) only
[[allow]]
what = "constant_output"
names = ["rsp_opcode[1]", "rsp_opcode[3]"]
reason = "the port carries the link's 4-bit response opcode, and the three responses a bank sends (0x1, 0x4, 0x5) all have bits 1 and 3 at zero"

# the top never lets a fill lag its arrival mark by more than one edge, so held snoops are driven at the bank pins,
# and so are the snoop streams against a refetch, the order of a held snoop against a new one, the marks
# that hold a snoop and the refetch picker with its fetch_ credits held back
[[extra_bench]]
top = "hsp_bank_tb"
files = ["tb/hsp_bank_tb.sv"]
plusargs = ["+test=holds", "+test=refetch", "+test=order", "+test=marks", "+test=picker"]
timescale = "1ns/1ps"

[[mode]]
name = "func"
sdc = ["constraints/hsp_bank_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hsp_bank_shift.sdc"]

# bank port budgets, derived in the flow chapter from the spine's register placement
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
modes = ["shift"]
input_ns = [0.0, 1.3]
output_ns = [0.0, 1.3]

[[timing.port]]
name = "*"
input_ns = [0.015, 0.195]
output_ns = [-0.025, 0.125]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 11.0
