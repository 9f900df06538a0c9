include = ["signoff/cistus48.limits.toml", "signoff/power_sources.toml"]
design = "build/cistus48/design.json"
patience = 3

[files]
synth = "build/cistus48/synth/cistus48.v"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, taken through the two-stage reset synchronizer; the shift mode only shifts the chains, is not searched for crossings and bypasses no reset"

# PORT ELECTRICALS AND THE OTHER MODE'S BUDGETS
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "syn_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "cor_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

# UNUSED PORT BITS
[[allow]]
what = "unread_input"
names = ["syn_data[120]", "syn_data[121]", "syn_data[122]", "syn_data[123]", "syn_data[124]", "syn_data[125]"]
reason = "no syndrome packet type uses bits 125:120; the interface note gives them as ignored"

# REGISTER PAIRING
[[retimed]]
registers = ["u_predecoder.u_partial_sums.*"]
reason = "the register check names the generate-block registers stored by the array entry they drive and cannot pair them; the equivalence check proves the routed netlist equal to the RTL"
