include = "signoff/kingpost.limits.toml"
design = "design.json"

# clk_cfg is divided from clk_core, and the SDC times the two together
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# Modes and their constraints
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# SRAM models of the bench
[[macro]]
name = "fakeram_256x64"
model = ["tb/kp_mem_pkg.sv", "tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/kp_mem_pkg.sv", "tb/models/fakeram7_128x64.sv"]

# Admission stress on one bank, a run for each of four banks
[[extra_bench]]
top = "admission_stress_tb"
files = ["tb/kp_mem_pkg.sv", "tests/admission_stress_tb.sv"]
plusargs = ["+bank=0 +seed=1", "+bank=3 +seed=2", "+bank=5 +seed=3", "+bank=7 +seed=4"]

# Power on the peak functional workload. The MBIST workload is run apart with
# -D power_workload=test=mbist.
[vars]
power_workload = "test=workload"

[power]
workload = "$power_workload"
# Sources under the bumps, written by flow/power_sources.py
sources.VDD = [["M9", 29.5, 25.0], ["M9", 23.5, 25.0], ["M9", 17.75, 25.0], ["M9", 29.5, 125.0], ["M9", 23.5, 125.0], ["M9", 17.75, 125.0], ["M9", 82.75, 75.0], ["M9", 77.5, 75.0], ["M9", 71.5, 75.0], ["M9", 131.5, 25.0], ["M9", 125.5, 25.0], ["M9", 119.5, 25.0], ["M9", 131.5, 125.0], ["M9", 125.5, 125.0], ["M9", 119.5, 125.0], ["M9", 179.5, 75.0], ["M9", 173.5, 75.0], ["M9", 167.75, 75.0], ["M9", 232.75, 25.0], ["M9", 227.5, 25.0], ["M9", 221.5, 25.0], ["M9", 232.75, 125.0], ["M9", 227.5, 125.0], ["M9", 221.5, 125.0]]
sources.VSS = [["M9", 32.25, 75.0], ["M9", 26.5, 75.0], ["M9", 20.5, 75.0], ["M9", 80.5, 25.0], ["M9", 74.5, 25.0], ["M9", 68.5, 25.0], ["M9", 80.5, 125.0], ["M9", 74.5, 125.0], ["M9", 68.5, 125.0], ["M9", 128.5, 75.0], ["M9", 122.5, 75.0], ["M9", 117.25, 75.0], ["M9", 182.25, 25.0], ["M9", 176.5, 25.0], ["M9", 170.5, 25.0], ["M9", 182.25, 125.0], ["M9", 176.5, 125.0], ["M9", 170.5, 125.0], ["M9", 230.5, 75.0], ["M9", 224.5, 75.0], ["M9", 218.5, 75.0]]
# End of the sources

# Clock and reset ports, driven by the DPU's BUFx4 like every other input
[[timing.port]]
name = "clk_core"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "clk_cfg"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "tck"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_core_n"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_cfg_n"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "trst_n"
modes = ["func", "mbist", "shift", "capture"]
driver = "BUFx4_ASAP7_75t_R"

# Scan added in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "The flow swaps the functional flops for SDFH scan flops after the power grid and stitches the 16 chains after global placement, so scan_in and scan_out are wired only in the layout, where the RTL ties scan_out low. Outside test the top holds scan_en and scan_mode low, which gives every scan flop its functional input and keeps the reset synchronizers in the path."

# Lockup latches of the chains
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "A DLLx1 lockup latch sits wherever a chain passes from the clk_cfg flops to the clk_core flops. It passes the bit while its clock is low, so the bit reaches the next flop half a cycle after the launching edge and the skew between the two trees can't cause a hold miss in shift."

# AXI4-Lite bits that the register map never uses
[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "The register file answers only OKAY (0b00) and SLVERR (0b10), so bit 0 of each response is always 0."

[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "Registers are 32 bits at word-aligned addresses, so address bits [1:0] are ignored, as the interface specification states."

# TAP to MBIST controller
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.u_run.*"]
to = ["u_mbist.u_run_sync.*"]
reason = "RUN is a level that the TAP changes only in Update-DR and holds for many core cycles. The controller takes it through its own two-flop synchronizer and starts a run on the synchronized rising edge."

# MBIST status to the TAP
[[crossing]]
scheme = "synchroniser"
from = ["mbist_done_reg", "mbist_busy_reg"]
to = ["u_tap.u_done_sync.*", "u_tap.u_busy_sync.*"]
reason = "DONE and BUSY are levels of the MBIST controller, and each enters tck through its own two-flop synchronizer in the TAP."

[[crossing]]
scheme = "qualified"
from = ["mbist_fail_any_reg", "mbist_fail_mask*", "mbist_cycles*"]
reason = "FAIL, the failing-macro mask and the cycle count are cleared when a run starts, which clears DONE in the same cycle, change during the run while DONE is 0, and take their last values at the edge at which DONE rises. A core reset clears DONE and leaves them alone. A run starts only after an Update-DR of RUN, at least two tck cycles before the next Capture-DR, so the synchronized DONE is 0 by then. The TAP loads the fields into its data register only while the synchronized DONE is 1, so they are held whenever they are read."

# Reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["func", "mbist"]
reason = "Each reset is asserted asynchronously and released through a two-flop synchronizer of its own domain (u_core_reset_sync, u_cfg_reset_sync, u_tap_reset_sync). The raw resets otherwise reach only the AND gates on the readies and outgoing valids, which drop a handshake at once. The last stage of the core and cfg synchronizers reaches the same gates, ahead of the reset fanout, and holds them closed until the logic leaves reset."

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_cfg_n", "trst_n"]
modes = ["shift", "capture"]
reason = "With scan_mode high the reset synchronizers are bypassed and each reset port drives its domain's registers directly, so that the tester controls the resets from the ports."

# Hand-off views committed for the top level, rebuilt by make handoff
[[rebuilt]]
committed = "handoff/kingpost.lef"
built = "build/handoff/kingpost.lef"

[[rebuilt]]
committed = "handoff/kingpost_func_*.lib"
built = "build/handoff/kingpost_func_*.lib"

# The bench must fail on release 1.2's RTL, so that its checks of the RTL
# mends are seen to catch the defects. make fault-patches writes the patch
# from the files of rtl/ that have changed since release 1.2.
[[fault]]
patch = "tests/faults/rtl_as_released.patch"
fails = "bench"

# The bench must fail when Exit1-IR with TMS low leads to Pause-DR, which
# tap_reset's scans through the pause states see at the ports
[[fault]]
patch = "tests/faults/tap_pause_ir.patch"
fails = "bench:run/test=tap_reset"
