include = "signoff/msd_top.limits.toml"
design = "designs/msd_top.json"
# The top reads twelve tiles flat: every tool gets four times its time-out
patience = 4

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
reason = "reset pins, each synchronised to its own clock for assertion and release by a two-flop synchroniser, and each port close flag by a two-flop synchroniser of its own"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "in shift mode the reset pins are held inactive by the tester"

# Register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.cross_req", "u_regs.cross_ack"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.cross_we", "u_reg_port.cross_addr", "u_reg_port.cross_wdata"]
to = ["u_regs.we_q", "u_regs.addr_q", "u_regs.wdata_q"]
reason = "the register port holds the access while its request is up, and the core takes it on the synchronised request's rising edge"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cross_rdata"]
to = ["u_reg_port.reg_rdata"]
reason = "the core holds the read data while its acknowledge is up, and the register port takes it on the synchronised acknowledge"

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
from = ["scan_in"]
to = ["u_tile_*.scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en is held low, so the chains that enter the tiles from the scan inputs reach no flop's data input"

[[crossing]]
scheme = "other"
from = ["scan_lockup_*"]
modes = ["shift"]
reason = "one chain enters and leaves the register clock's flops through lockup latches, and the tester pulses both clocks together in shift"

# Port bits that the interface leaves unused (doc/interface.rst)
[[allow]]
what = "unread_input"
names = ["cand_data[111]", "cand_data[112]", "cand_data[113]", "cand_data[114]", "cand_data[115]", "cand_data[116]", "cand_data[117]",
         "cand_data[118]", "cand_data[119]", "cand_data[120]", "cand_data[121]", "cand_data[122]", "cand_data[123]", "cand_data[124]"]
reason = "candidate beat bits [124:111] carry no field in any beat type"

[[allow]]
what = "unread_input"
names = ["ref_data[120]", "ref_data[121]", "ref_data[122]", "ref_data[123]", "ref_data[124]", "ref_data[125]", "ref_data[126]", "ref_data[127]"]
reason = "a reference row beat carries twelve 10-bit samples in [119:0], and [127:120] are ignored"

[[allow]]
what = "unread_input"
names = ["src_data[80]", "src_data[81]", "src_data[82]", "src_data[83]", "src_data[84]", "src_data[85]", "src_data[86]", "src_data[87]",
         "src_data[88]", "src_data[89]", "src_data[90]", "src_data[91]", "src_data[92]", "src_data[93]", "src_data[94]", "src_data[95]",
         "src_data[96]", "src_data[97]", "src_data[98]", "src_data[99]", "src_data[100]", "src_data[101]", "src_data[102]", "src_data[103]",
         "src_data[104]", "src_data[105]", "src_data[106]", "src_data[107]", "src_data[108]", "src_data[109]", "src_data[110]", "src_data[111]",
         "src_data[112]", "src_data[113]", "src_data[114]", "src_data[115]", "src_data[116]", "src_data[117]", "src_data[118]", "src_data[119]",
         "src_data[120]", "src_data[121]", "src_data[122]", "src_data[123]", "src_data[124]", "src_data[125]", "src_data[126]", "src_data[127]"]
reason = "a source beat carries eight 10-bit samples in [79:0], and the header's fields lie in [3:0]"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "register addresses are byte addresses of 32-bit registers, so bits [1:0] are ignored"

[[allow]]
what = "unread_input"
names = ["reg_wdata[12]", "reg_wdata[13]", "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]",
         "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the widest writable field is a 12-bit threshold, CTRL takes bits 0, 1 and 8, and a counter is cleared by a write of any value"

[[allow]]
what = "constant_output"
names = ["dec_data[14]", "dec_data[15]",
         "dec_data[38]", "dec_data[39]", "dec_data[40]", "dec_data[41]", "dec_data[42]", "dec_data[43]", "dec_data[44]", "dec_data[45]",
         "dec_data[46]", "dec_data[47]", "dec_data[48]", "dec_data[49]", "dec_data[50]", "dec_data[51]", "dec_data[52]", "dec_data[53]",
         "dec_data[54]", "dec_data[55]", "dec_data[56]", "dec_data[57]", "dec_data[58]", "dec_data[59]", "dec_data[60]", "dec_data[61]",
         "dec_data[62]", "dec_data[63]"]
reason = "decision word bits [15:14] and [63:38] carry no field and are 0"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain changes clock"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chained with the tiles' chains and the lockup latches by the flow after synthesis"

# The flow's deck drops from its 18 nm M2 and M3 spacing checks every marker
# that touches an edge of 36 nm or less, so a wire's end under 18 nm from
# another wire goes unseen. This own deck measures every gap under 18 nm on
# M2 and M3 (items own/metal_space/M2.S.1 and M3.S.1); make tile-metal-space
# and top-metal-space run it over the whole die.
[decks]
own = ["scripts/checks/metal_space.drc"]
