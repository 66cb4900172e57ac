[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by placement after synthesis, and functional mode holds scan_en and scan_mode low"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["request", "acknowledge"]
reason = "register-port request into clk and acknowledge into rclk, each through a vpr_sync two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rrst_n"]
modes = ["func"]
reason = "each reset pin reaches only the first stage of its vpr_reset_sync in every domain that it resets"

[[crossing]]
scheme = "qualified"
from = ["request_address", "request_data", "request_write"]
gated_by = ["u_regs.request_sync"]
reason = "held by the rclk side while reg_req is high, and copied into the core only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["read_data"]
gated_by = ["u_regport.acknowledge_sync"]
reason = "held by the core while its acknowledge is high, and loaded into reg_rdata only under the synchronized acknowledge"
