# Modes, memories, scan, crossings and coverage, shared by release 1.2's and the ECO's sign-off

# Modes

[[mode]]
name = "func"
sdc = ["flow/mps_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/mps_shift.sdc"]

# Memories

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

# Scan

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flops and stitches the nine chains after synthesis, so the RTL ties scan_out low"

# Resets

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin clears only the first stage of u_core_reset, at once, and the second stage, which has no clear, asserts the core reset at the next clk edge and releases it on the second"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "the ring reset pin clears only the first stage of u_ring_reset, at once, and the second stage, which has no clear, asserts the ring reset at the next ring_clk edge and releases it on the second"

# Ring crossing

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_ring.core_reset_seen", "u_ring.ring_reset_flag"]
reason = "request and reset handshake levels from the ring node, each into its own mps_sync in u_ring.u_crossing"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.u_crossing.acknowledge", "u_ring.u_crossing.core_reset_flag", "u_ring.u_crossing.ring_reset_seen"]
reason = "acknowledge and reset handshake levels from the core side, each into its own mps_sync in u_ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring.request_write", "u_ring.request_address", "u_ring.request_wdata"]
reason = "the request fields are held while the request is up and are loaded on the core side only when the synchronized request is taken"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_crossing.answer_status", "u_ring.u_crossing.answer_data"]
reason = "the answer is held while the acknowledge is up and is loaded on the ring side only when the synchronized acknowledge is seen"

# Coverage

[[coverage.exclude]]
module = "mps_cancel"
text = ["if (start) begin"]
reason = "the cancel unit's clock gate opens on busy or start, so in IDLE its registers see an edge only together with start"

[[coverage.exclude]]
module = "mps_regs"
text = ["else if (write_enable) begin"]
reason = "the settings' clock gate opens only for a write or in reset, so these registers never see an edge without either"

[[coverage.exclude]]
module = "mps_ring_crossing"
text = ["default: begin"]
reason = "the state register is only ever loaded with the three named states, so the fourth code cannot occur"

[[coverage.exclude]]
module = "mps_reset_sync"
text = ["test_mode ? rst_n_in"]
reason = "test_mode is 0 in functional mode; the bypass serves scan shift, which tests/scan/run.sh simulates on the stitched netlist"
