include = "signoff/gsu.limits.toml"
design = "designs/gsu.json"

[files]
synth = "build/gsu/results/asap7/gsu/base/1_synth.v"
odb = "build/gsu/results/asap7/gsu/base/6_final.odb"
gds = "build/gsu/results/asap7/gsu/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/gsu/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gsu/shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "gsu_bank"
lef = "build/gsu_bank/views/gsu_bank.lef"
gds = "build/gsu_bank/results/asap7/gsu_bank/base/6_final.gds"
lib = { slow = "build/gsu_bank/views/gsu_bank_ss.lib", typical = "build/gsu_bank/views/gsu_bank_tt.lib", fast = "build/gsu_bank/views/gsu_bank_ff.lib" }

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through gsu_reset_sync"
