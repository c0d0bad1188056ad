include = "signoff/msd_top.limits.toml"
design = "designs/msd_top.json"

[files]
synth = "build/flow/results/asap7/msd_top/base/1_2_yosys.v"
odb = "build/flow/results/asap7/msd_top/base/6_final.odb"
gds = "build/flow/results/asap7/msd_top/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/msd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.sv"]

[[macro]]
name = "msd_tile"
lef = "build/flow/results/asap7/msd_tile/base/msd_tile.lef"
gds = "build/flow/results/asap7/msd_tile/base/6_final.gds"
lib = { slow = "build/flow/results/asap7/msd_tile/base/msd_tile_slow.lib", typical = "build/flow/results/asap7/msd_tile/base/msd_tile_typical.lib", fast = "build/flow/results/asap7/msd_tile/base/msd_tile_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, asserted asynchronously and released through two-flop synchronisers"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset pins are held inactive by the tester"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_request_sync*", "u_reg_port.u_ack_sync*", "u_reset.u_core_to_reg_sync*"]
reason = "four-phase request and acknowledge, and the core reset carried into the register clock"

# Scan
# In the functional mode scan_en is low, so the scan inputs reach no flop
# and the outputs carry flops that nothing outside reads. They keep the
# tester's budget of the shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "one chain enters and leaves the register clock's flops through lockup latches, and the tester pulses both clocks together in shift"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained with the tiles' chains and the lockup latches by the flow after synthesis"
