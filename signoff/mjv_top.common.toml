# Settings that release 1.0's top and its ECO share

[[mode]]
name = "func"
sdc = ["constraints/mjv_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mjv_top_shift.sdc"]

# The tile's views, written by the tile flow from its last stage
[[macro]]
name = "mjv_tile"
lef = "build/mjv_tile/views/mjv_tile.lef"
gds = "build/mjv_tile/views/mjv_tile.gds"
lib = { slow = "build/mjv_tile/views/mjv_tile_slow.lib", typical = "build/mjv_tile/views/mjv_tile_typical.lib", fast = "build/mjv_tile/views/mjv_tile_fast.lib" }

# No register is wider than 17 bits (the interface specification, Registers), so the read
# data's upper bits are always zero.
[[allow]]
what = "constant_output"
names = ["apb_rdata[17]", "apb_rdata[18]", "apb_rdata[19]", "apb_rdata[20]", "apb_rdata[21]", "apb_rdata[22]", "apb_rdata[23]", "apb_rdata[24]", "apb_rdata[25]", "apb_rdata[26]", "apb_rdata[27]", "apb_rdata[28]", "apb_rdata[29]", "apb_rdata[30]", "apb_rdata[31]"]
reason = "no register has bits 17 to 31, which read as zero"

# Crossings between clk and pclk (Specification of the jet-veto matcher, "APB clock and crossings")
[[crossing]]
scheme = "synchroniser"
from = ["u_band.u_apb.config_req", "u_band.u_apb.read_req", "u_band.u_status.read_ack", "u_band.u_timer.config_ack"]
reason = "request and acknowledge toggles of the configuration and counter-read handshakes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_band.u_reset.u_rst_sync.stage1"]
reason = "the compute side's raw reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_band.u_reset.u_preset_sync.stage1"]
reason = "the APB side's raw reset, released through its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_band.u_reset.clk_reset", "u_band.u_reset.pclk_reset"]
reason = "each side's synchronized reset, seen by the other side through a synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_band.u_apb.image_tile_enable", "u_band.u_apb.image_threshold_track", "u_band.u_apb.image_threshold_jet",
  "u_band.u_apb.image_r2_veto", "u_band.u_apb.image_r2_track", "u_band.u_apb.image_r2_jet",
  "u_band.u_apb.image_min_stations", "u_band.u_apb.g_dead_mask[*].dead_mask", "u_band.u_apb.image_realign"]
reason = "the configuration image stays still while a transfer is open; the compute side loads it on take, which follows the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_band.u_apb.read_select"]
to = ["u_band.u_status.read_value"]
reason = "the counter select stays still while a read is open; the compute side samples the counter once the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_band.u_status.read_value"]
to = ["u_band.u_apb.read_data"]
reason = "the counter value stays still until the APB side takes it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["g_tile[*].u_tile.scan_in"]
reason = "chain inputs, read inside the tile only while scan_en is high; in functional mode its scan multiplexers take the data path"

# Scan ports in shift mode: the tester's budget, 40% of the 10 ns shift cycle each way
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis; scan_en is low in functional operation"
