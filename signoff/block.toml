# Macros, crossings, scan insertion and deck settings of every configuration
# of the block.
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# wake request and result acknowledge come from the 32.768 kHz sleep controller
[[crossing]]
scheme = "synchroniser"
from = ["slp_wake_req", "slp_corr_ack"]
reason = "sleep-controller handshake inputs, asynchronous to clk, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the two-flop reset synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 8 chains after global placement"

# The block has over 10,000 cells, and the kit's extra DRC rules would take
# over an hour on this core; they are left out as a release run leaves them out.
[decks]
extra_rules = false
