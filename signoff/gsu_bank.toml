include = "signoff/gsu_bank.limits.toml"
design = "designs/gsu_bank.json"

[files]
synth = "build/gsu_bank/results/asap7/gsu_bank/base/1_synth.v"
odb = "build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb"
gds = "build/gsu_bank/results/asap7/gsu_bank/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gsu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gsu_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]
