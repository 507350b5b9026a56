include = ["signoff/gsu.limits.toml", "signoff/gsu.bumps.toml"]
design = "designs/gsu.json"

[files]
synth = "build/gsu/results/asap7/gsu/base/1_synth.v"
odb = "build/gsu/results/asap7/gsu/base/6_final.odb"
gds = "build/gsu/results/asap7/gsu/base/6_final.gds"

# Scan flops, clock gate test enables and chains go in after synthesis, so the final netlist is
# compared with the RTL in functional mode with the scan enable low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and stitched by location after global placement"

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

# inputs that the specification leaves unread
[[allow]]
what = "unread_input"
names = ["haddr[0]", "haddr[1]", "htrans[0]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]", "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "req_base[12]", "req_base[13]", "req_base[14]", "req_base[15]"]
reason = "registers are word-aligned and taken whole, htrans[0] only tells SEQ from NONSEQ, hwdata bits 30 to 17 belong to no register, and element addresses are taken modulo 4096 so the base's top four bits drop out"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset is asserted asynchronously and released through gsu_reset_sync"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["shift"]
reason = "in shift mode the core reset still reaches only its synchronizer"

# Each domain's reset is the asynchronous reset of a gsu_reset_sync in the other domain, hresetn as
# sampled by an hclk register.
[[crossing]]
scheme = "reset"
from = ["u_regs.u_ahb.ahb_reset_n"]
to = ["u_regs.u_core.u_ahb_reset_sync*"]
reason = "the AHB reset, registered in hclk, is asserted in clk at once and released through gsu_reset_sync u_ahb_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync.sync_rst_n"]
to = ["u_regs.u_ahb.u_core_reset_sync*"]
reason = "the core's synchronized reset is asserted in hclk at once and released through gsu_reset_sync u_core_reset_sync"

# register handshakes between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.bound_request", "u_regs.u_ahb.clear_request", "u_regs.u_ahb.snapshot_ack", "u_regs.u_core.snapshot_request"]
reason = "toggle requests and acknowledges, each through a gsu_sync two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_ahb.u_core_release_sync.sync_rst_n", "u_regs.u_core.u_ahb_release_sync.sync_rst_n"]
reason = "each release synchronizer's output enters the other domain only at the first flop of a gsu_sync (u_regs.u_core.u_ahb_reset_ack_sync, u_regs.u_ahb.u_core_reset_ack_sync)"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_ahb.bound_data"]
to = ["u_regs.u_core.bound"]
reason = "the bound is held in hclk from its request toggle until the acknowledge, and the core takes it on the synchronized toggle"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_core.snapshot_fault_valid", "u_regs.u_core.snapshot_fault_tag", "u_regs.u_core.snapshot_fault_lane", "u_regs.u_core.snapshot_fault_index", "u_regs.u_core.snapshot_count", "u_regs.u_core.snapshot_clear_echo", "u_regs.u_core.snapshot_bound_echo"]
reason = "the snapshot is held in clk from its request toggle until the acknowledge, and the AHB side takes it on the synchronized toggle"

# The scan inputs are read only through the chains, which functional mode holds off with scan_en.
# Into a partition they meet its timing model, where the case analysis on scan_en cannot follow.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_bank*.scan_in"]
modes = ["func"]
reason = "scan inputs are not read in functional mode, in which scan_en holds every chain off"

# Port entries beside the specification's, which cover the functional mode: drivers of the clocks, resets and
# scan enable, the scan ports' load in functional mode, and in shift mode the functional ports at their own budgets.
[[timing.port]]
name = ["clk", "hclk", "rst_n", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["req_*", "st_*"]
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hrdata*", "hresp"]
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# The bump feed points are written by the power grid script at each floorplan.
[[rebuilt]]
committed = "signoff/gsu.bumps.toml"
built = "build/gsu/reports/asap7/gsu/base/bumps.toml"

# The four-state check of the control outputs after reset, on a copy whose store buffer count has no reset
[[fault]]
patch = "tests/faults/store_count_reset.patch"
command = "bash scripts/xcheck.sh rtl"
says = "st_ready is unknown"

# Flat timing, on a copy of the top's netlist with a delay chain on one partition return
[[fault]]
name = "delayed_bank_return"
build = "tclsh tests/faults/delay_bank_return.tcl build/signoff/gsu/layout/final.v"
command = "make flat-timing"
says = "FAIL func/SS/setup/partition_to_spine"
needs = ["build/signoff/gsu/layout/final.v", "build/signoff/gsu/parasitics/SS.spef", "build/signoff/gsu/parasitics/FF.spef",
         "build/signoff/gsu_bank/layout/final.v", "build/signoff/gsu_bank/parasitics/SS.spef", "build/signoff/gsu_bank/parasitics/FF.spef"]
