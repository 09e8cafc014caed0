# Memories, scan and crossings, the same for every release and grade. The
# modes are in each grade's configuration, with the grade's setting.

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into eight chains after placement, so the RTL ties scan_out low and leaves scan_in unread"

# Resets, in functional mode
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_afe_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous assertion, release through the domain's own sync_bit"

# Resets, in test mode
[[crossing]]
scheme = "other"
from = ["rst_dsp_n"]
modes = ["shift", "capture"]
reason = "in test mode every domain takes rst_dsp_n directly, with its synchronizer bypassed and rst_afe_n and rst_ring_n deselected, and the tester holds rst_dsp_n steady through shift and capture"

# Capture triggers, synchronized on each controller's raw clock
[[crossing]]
scheme = "synchroniser"
from = ["tst_trig_dsp", "tst_trig_afe"]
reason = "outside pins, each into its controller's two-stage trigger synchronizer"

# Sample FIFO, afe to dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.*"]
to = ["u_rx.g_write_gray_sync*", "u_rx.u_write_request_sync.*", "u_rx.u_write_ack_sync.*"]
reason = "Gray write pointer and the clear handshake of the sample FIFO, each bit through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_rx.entry_*"]
reason = "FIFO words, written before the write pointer that covers them moves and read only behind the synchronized pointer"

# Sample FIFO and memory-clear status, dsp to afe
[[crossing]]
scheme = "synchroniser"
from = ["u_rx.*", "u_lctl.*"]
to = ["u_rx.g_read_gray_sync*", "u_rx.u_read_request_sync.*", "u_rx.u_read_ack_sync.*", "u_rx.u_ready_sync.*"]
reason = "Gray read pointer, the clear handshake and dsp_ready, each bit through sync_bit"

# Settings, ring to afe
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_seq.u_request_sync.*", "u_seq.u_ring_reset_sync.*"]
reason = "four-phase settings request and the ring reset flag, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.settings_data*"]
to = ["u_seq.shadow*"]
reason = "settings copy without reset, loaded under a flip-flop one edge before the request rises, so held from the request until the acknowledge and through a ring reset; captured when the synchronized request is seen"

# Settings, afe to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_seq.*"]
to = ["u_ring.u_settings_ack_sync.*", "u_ring.u_shadow_valid_sync.*"]
reason = "settings acknowledge and shadow status, each through sync_bit"

# Table access, ring to dsp
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.*"]
to = ["u_tbl.u_req_sync.*"]
reason = "four-phase table request through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_ring.tbl_sel*", "u_ring.tbl_addr*"]
to = ["u_tbl.*"]
reason = "table select and address, a copy without reset of TBL_CTRL's fields loaded under a flip-flop one edge before the request rises, so held from the request until the acknowledge and through a ring reset; captured when the synchronized request is seen"

# Table access and memory-clear status, dsp to ring
[[crossing]]
scheme = "synchroniser"
from = ["u_tbl.*", "u_lctl.*"]
to = ["u_ring.u_table_ack_sync.*", "u_ring.u_ready_sync.*"]
reason = "four-phase table acknowledge and dsp_ready, each through sync_bit"

[[crossing]]
scheme = "qualified"
from = ["u_tbl.tbl_data*"]
to = ["u_ring.table_word*"]
reason = "table word held while the acknowledge is high, captured when the synchronized acknowledge is seen"
