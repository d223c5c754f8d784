include = "signoff/bbfb.limits.toml"
design = "design.json"
patience = 4.0

[files]
synth = "build/bbfb/1_synth.v"
odb = "build/bbfb/8_final.odb"
gds = "build/bbfb/8_final.gds"

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/common/model/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/common/model/fakeram7_128x64.sv"]

[[macro]]
name = "bbfb_lane"
lef = "build/bbfb_lane/bbfb_lane.lef"
gds = "build/bbfb_lane/8_final.gds"
lib = { slow = "build/bbfb_lane/bbfb_lane_ss.lib", typical = "build/bbfb_lane/bbfb_lane_tt.lib", fast = "build/bbfb_lane/bbfb_lane_ff.lib" }

[[mode]]
name = "func"
sdc = ["flow/constraints/bbfb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/bbfb_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after synthesis; the functional mode holds the shift enable low"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[crossing]]
scheme = "other"
from = ["u_lane_*.scan_out", "u_register_port.ack_cfg"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is read only in shift mode; in functional mode nothing samples it and the SDC false-paths it"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.sampled_req", "u_register_port.ack", "u_register_port.cfg_running"]
reason = "request (sampled on cfg_clk), acknowledge and running flag of the register port handshake, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "cfg_rst_n"]
to = ["u_core_reset_sync.stage", "u_cfg_reset_sync.stage"]
modes = ["func"]
reason = "each reset is asserted asynchronously and released through the synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "adc_rst_n_*", "dac_rst_n_*"]
to = ["u_lane_*.core_rst_n", "u_lane_*.adc_rst_n", "u_lane_*.dac_rst_n"]
modes = ["func"]
reason = "each lane releases its resets through synchronizers of its own, which the lane's sign-off checks"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.sampled_we", "u_register_port.sampled_addr", "u_register_port.sampled_wdata", "u_register_port.read_data"]
reason = "the sampled command leaves its cfg_clk registers at the same edge as the sampled request, and the core loads it only on the synchronized request, two core edges after the first synchronizer flop takes it, while the constraints bound its delay to one core period; the host holds it until the acknowledge; read data is held while the acknowledge is high and taken only on the synchronized acknowledge"
