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
from = ["request", "acknowledge", "engaged"]
reason = "register-port request into clk, and acknowledge and engaged into rclk, each through a vpr_sync two-flop synchronizer"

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["cand_data[25]"]
reason = "reserved bit of the result beat, always 0 (interface description, Candidate stream)"

# COVERAGE
[[coverage.exclude]]
module = "vpr_bow"
text = ["default: phase_next = SWEEP;"]
reason = "phase_t names seven of the eight codes of phase, which resets to SWEEP and is loaded only from phase_next, always one of the seven, so no code reaches the default arm"

[[coverage.exclude]]
module = "vpr_index"
text = ["default: state_next = IDLE;"]
reason = "state_t names eleven of the sixteen codes of state, which resets to IDLE and is loaded only from state_next, always a named state, so no code reaches the default arm"

[[coverage.exclude]]
module = "vpr_quantizer"
text = ["assign pick_level2 = &wait_level2"]
reason = "the two feature slots never wait for level 2 at once: a slot waits only when its level-1 fold lands while the other slot is issuing reads, and the other slot has already left its own wait, because the end of every pass starts a waiting level 2 first"

[[coverage.exclude]]
module = "vpr_quantizer"
text = ["assign pick_level1 = &wait_level1"]
reason = "a slot waits for level 1 only while the other slot is loaded and issuing or blocking it, and that slot is released only after its level-2 reads, by which time the waiting slot has started, so neither both slots nor one slot and a feature being taken into the other wait for level 1 together"
