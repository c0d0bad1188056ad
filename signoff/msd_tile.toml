include = "signoff/msd_tile.limits.toml"
design = "designs/msd_tile.json"

[files]
synth = "build/flow/results/asap7/msd_tile/base/1_2_yosys.v"
odb = "build/flow/results/asap7/msd_tile/base/6_final.odb"
gds = "build/flow/results/asap7/msd_tile/base/6_final.gds"

# The tile alone behind the top's lane tap, against the model's cases
[[extra_bench]]
top = "msd_tile_tb"
files = [
  "rtl/top/msd_lane_tap.sv",
  "tb/cells/ICGx1_ASAP7_75t_R.sv",
  "tb/tile/msd_tile_tb.sv",
]
timescale = "1ns/1ps"
plusargs = ["+test=model", "+test=backpressure", "+test=abort", "+test=flush", "+test=reset",
            "+test=plan +case=abort_sweep"]

[[mode]]
name = "func"
sdc = ["constraints/msd_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/msd_tile.shift.sdc"]

# Tile budgets, derived from the top's timing in the functional constraints
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.020, 0.600]
output_ns = [0.0, 0.600]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# The patch height is 11 or 9 rows, so only bit 1 of fetch_rows ever
# changes. The port keeps four bits because the interface gives the field
# as a row count.
[[allow]]
what = "constant_output"
names = ["fetch_rows[0]", "fetch_rows[2]", "fetch_rows[3]"]
reason = "the patch height is 11 or 9, so bits 0, 2 and 3 of the row count never change"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained by the flow after synthesis"

# The flow's deck drops from its 18 nm M2 and M3 spacing checks every marker
# that touches an edge of 36 nm or less, so a wire's end under 18 nm from
# another wire goes unseen. This own deck measures every gap under 18 nm on
# M2 and M3 (items own/metal_space/M2.S.1 and M3.S.1); make tile-metal-space
# and top-metal-space run it over the whole die.
[decks]
own = ["scripts/checks/metal_space.drc"]
