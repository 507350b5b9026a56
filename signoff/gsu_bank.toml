include = "signoff/gsu_bank.limits.toml"
design = "designs/gsu_bank.json"

[files]
synth = "build/gsu_bank/results/asap7/gsu_bank/base/1_synth.v"
odb = "build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb"
gds = "build/gsu_bank/results/asap7/gsu_bank/base/6_final.gds"

# Scan flops, clock gate test enables and chains go in after synthesis, so the final netlist is
# compared with the RTL in functional mode with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched by location after global placement"

[[mode]]
name = "func"
sdc = ["flow/gsu_bank/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/gsu_bank/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# The partition is tested where it stands, in the top's bench, which also needs the queue's macro.
[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

# The top never reads rsp_valid, so the partition also has a bench of its own.
[[extra_bench]]
top = "gsu_bank_tb"
files = ["tb/gsu_bank_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3"]

# port budgets of the partition, derived in the plan
[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["rst_n"]
input_ns = [0.02, 0.3]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_valid", "cmd_write", "cmd_line*", "cmd_lanes*", "cmd_offset*", "scan_in*"]
input_ns = [0.02, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["cmd_wdata*"]
input_ns = [0.02, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rsp_*", "scan_out*"]
output_ns = [0.0, 0.6]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["scan_en"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"

# project checks, each seen to fail on a planted fault
[[fault]]
name = "rotated_sram"
build = "DATABASE=build/gsu_bank/results/asap7/gsu_bank/base/3_place.odb openroad -exit -no_init tests/faults/rotate_sram.tcl"
command = "make bank-floorplan-check"
says = "FAIL macro_orientation"
needs = ["build/gsu_bank/results/asap7/gsu_bank/base/3_place.odb"]

# The target check, on a copy of the final database with every cell swapped to SLVT
[[fault]]
name = "slvt_swap"
build = "DATABASE=build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb openroad -threads 4 -exit -no_init tests/faults/swap_slvt.tcl"
command = "make check-targets-bank"
says = "FAIL gsu_bank/slvt_share"
needs = ["build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb", "build/gsu_bank/results/asap7/gsu_bank/base/2_floorplan.odb"]

# The full run's count of the target check, on the same copy: the SLVT share fails and no pending
# row names it, so the step fails, though the file has rows for other target items
[[fault]]
name = "unlisted_target"
build = "DATABASE=build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb openroad -threads 4 -exit -no_init tests/faults/swap_slvt.tcl"
command = "bash scripts/run_step.sh targets make check-targets-bank"
says = "=== targets: FAILED"
needs = ["build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb", "build/gsu_bank/results/asap7/gsu_bank/base/2_floorplan.odb"]

# The scan shift simulation, on a copy of the final netlist with two scan inputs swapped
[[fault]]
name = "swapped_scan_inputs"
build = "tclsh tests/faults/swap_scan_inputs.tcl build/gsu_bank/results/asap7/gsu_bank/base/6_final.v"
command = "bash scripts/scan_shift.sh gsu_bank"
says = "FAILED: scan_out"
needs = ["build/gsu_bank/results/asap7/gsu_bank/base/6_final.v", "build/gsu_bank/results/asap7/gsu_bank/base/6_final.odb"]
