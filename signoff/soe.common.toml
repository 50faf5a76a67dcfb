[[mode]]
name = "FULL"
sdc = ["constraints/soe_FULL.sdc"]

[[mode]]
name = "REDUCED"
sdc = ["constraints/soe_REDUCED.sdc"]

[[mode]]
name = "SHIFT"
sdc = ["constraints/soe_SHIFT.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# In shift the functional ports are held and sampled by the tester at the shift rate, like the chains.
[[timing.port]]
name = ["pi_*", "fb_*", "lk_*", "rg_*", "st_*"]
modes = ["SHIFT"]
input_ns = [0, 4.0]
output_ns = [0, 4.0]

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
from = ["clk_sel"]
to = ["u_clk_mux.u_sel_sync_hi.stage1_reg", "u_clk_mux.u_sel_sync_lo.stage1_reg"]
reason = "The rate select is asynchronous and is read only by the branch that holds the turn, through a two-flop synchronizer on that branch's falling edge."

[[crossing]]
scheme = "synchroniser"
from = ["st_ack"]
to = ["u_swap_ctrl.u_ack_sync.stage1[*]_reg"]
reason = "Each stop acknowledgment comes from an emulated clock domain and enters a two-flop synchronizer on clk_core beside its pin."

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "link_rst_n", "ring_rst_n"]
modes = ["FULL", "REDUCED"]
to = ["u_core_rst.stage*", "u_link_rst.stage*", "u_ring_rst.stage*", "u_core_ring_rst.stage*", "u_joint_core_rst.stage*", "u_joint_link_rst.stage*", "u_clk_mux.u_rst_sync_hi.stage*", "u_clk_mux.u_rst_sync_lo.stage*"]
reason = "Each reset pin may fall or rise at any time and enters two-stage reset synchronizers: its own domain's, the joint reset of both FIFOs on each side, the core side of the configuration copy, and the two branches of the clock mux. The pin clears only the first stage of each domain synchronizer, whose second stage samples it on the clock, so that the domain enters and leaves reset on a clock edge; the mux branches clear both stages and retime the output on their falling edge."

# glitch-free clock mux
[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.turn_hi_reg", "u_clk_mux.turn_lo_reg"]
to = ["u_clk_mux.u_turn_sync_lo.stage1_reg", "u_clk_mux.u_turn_sync_hi.stage1_reg"]
reason = "The turn toggle of one branch reaches the other branch through a two-stage synchronizer on that branch's falling edge."

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_mux.park_lo_reg", "u_clk_mux.park_ack_hi_reg"]
to = ["u_clk_mux.u_park_sync_hi.stage1_reg", "u_clk_mux.u_park_ack_sync_lo.stage1_reg"]
reason = "The park request of the pll_lo branch and the acknowledge of the pll_hi branch each reach the other branch through a two-stage synchronizer on that branch's falling edge."

# asynchronous fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_egress_fifo.wr_gray[*]_reg", "u_egress_fifo.rd_gray[*]_reg", "u_host_fifo.wr_gray[*]_reg", "u_host_fifo.rd_gray[*]_reg"]
to = ["u_egress_fifo.u_wr_gray_sync.stage1[*]_reg", "u_egress_fifo.u_rd_gray_sync.stage1[*]_reg", "u_host_fifo.u_wr_gray_sync.stage1[*]_reg", "u_host_fifo.u_rd_gray_sync.stage1[*]_reg"]
reason = "Gray pointers of the egress and host FIFOs cross in two-flop synchronizers."

[[crossing]]
scheme = "qualified"
from = ["u_egress_fifo.storage[*]_reg"]
to = ["u_credit_sync.lk_tx_data[*]_reg", "u_credit_sync.lk_tx_last_reg", "u_credit_sync.lk_tx_vc[*]_reg", "u_credit_sync.open[*]_reg", "u_credit_sync.sent[*]_reg", "u_credit_sync.sent_gray[*]_reg"]
reason = "Egress FIFO words are written on clk_core and read on clk_link only while the synchronized write pointer shows them written. The read word also selects the VC whose sent count and open-packet flag are updated."

[[crossing]]
scheme = "qualified"
from = ["u_host_fifo.storage[*]_reg"]
to = ["u_force_rx.flit_data[*]_reg", "u_force_rx.expect_header_reg", "u_force_rx.flit_last_reg"]
reason = "Host FIFO words are written on clk_link and read on clk_core by the force parser only while the synchronized write pointer shows them written."

# credit counts and link-clear flag
[[crossing]]
scheme = "synchroniser"
from = ["u_credit_sync.sent_gray[*]_reg", "u_credit_sync.returned_gray[*]_reg"]
to = ["u_credit_sync.u_sent_sync.stage1[*]_reg", "u_credit_sync.u_returned_sync.stage1[*]_reg"]
reason = "The per-VC sent and returned counts cross to clk_core as 6-bit Gray codes in two-flop synchronizers."

[[crossing]]
scheme = "synchroniser"
from = ["u_credit_sync.link_busy_reg"]
to = ["u_credit_sync.u_busy_sync.stage1_reg"]
reason = "The link-busy flag holds the core side of the credits in reset. It passes a two-flop synchronizer and then two more core flops before it releases egress_rst_n."

[[crossing]]
scheme = "synchroniser"
from = ["u_joint_core_rst.stage2_reg"]
to = ["u_force_rx.u_joint_sync.stage1_reg"]
reason = "The core side of the joint reset is synchronized to clk_link, where it holds lk_rx_ready low until both sides are out of reset."

# register ring copy handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request_reg", "u_regs.acknowledge_core_reg"]
to = ["u_regs.u_req_sync.stage1_reg", "u_regs.u_ack_sync.stage1_reg"]
reason = "The configuration copy runs a toggle request from clk_ring and a toggle acknowledgment from clk_core, each through a two-flop synchronizer."

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold[*]_reg"]
to = ["u_regs.ring_frame_number[*]_reg", "u_regs.ring_shadow_full_reg", "u_regs.ring_active_count[*]_reg", "u_regs.ring_swap_count[*]_reg", "u_regs.ring_stamp_errors[*]_reg", "u_regs.ring_force_drops[*]_reg"]
reason = "The RO status is held in status_hold on clk_core and loaded on clk_ring when the synchronized acknowledgment completes a round."

# power and drop
# The window leaves out bring-up and the egress tail, and keeps the part of the workload run in
# which egress sends a flit every link cycle while frames arrive at ingress.
[power]
workload = "test=workload"
from_ns = 500
to_ns = 3200
corner = "TT"

# The chip's grid must contact every M9 strap of both rails at y = 19.12, 69.12 and 119.12 um,
# 50 um apart along the strap and centred on the die's height, the same rows for VDD and VSS.
# Each contact is taken as a point on its strap, three to a strap.
[power.sources]
VDD = [
  ["M9", 7.74, 19.12], ["M9", 7.74, 69.12], ["M9", 7.74, 119.12],
  ["M9", 29.34, 19.12], ["M9", 29.34, 69.12], ["M9", 29.34, 119.12],
  ["M9", 50.94, 19.12], ["M9", 50.94, 69.12], ["M9", 50.94, 119.12],
  ["M9", 72.54, 19.12], ["M9", 72.54, 69.12], ["M9", 72.54, 119.12],
  ["M9", 94.14, 19.12], ["M9", 94.14, 69.12], ["M9", 94.14, 119.12],
  ["M9", 115.74, 19.12], ["M9", 115.74, 69.12], ["M9", 115.74, 119.12],
  ["M9", 137.34, 19.12], ["M9", 137.34, 69.12], ["M9", 137.34, 119.12],
  ["M9", 158.94, 19.12], ["M9", 158.94, 69.12], ["M9", 158.94, 119.12],
  ["M9", 180.54, 19.12], ["M9", 180.54, 69.12], ["M9", 180.54, 119.12]
]
VSS = [
  ["M9", 4.54, 19.12], ["M9", 4.54, 69.12], ["M9", 4.54, 119.12],
  ["M9", 26.14, 19.12], ["M9", 26.14, 69.12], ["M9", 26.14, 119.12],
  ["M9", 47.74, 19.12], ["M9", 47.74, 69.12], ["M9", 47.74, 119.12],
  ["M9", 69.34, 19.12], ["M9", 69.34, 69.12], ["M9", 69.34, 119.12],
  ["M9", 90.94, 19.12], ["M9", 90.94, 69.12], ["M9", 90.94, 119.12],
  ["M9", 112.54, 19.12], ["M9", 112.54, 69.12], ["M9", 112.54, 119.12],
  ["M9", 134.14, 19.12], ["M9", 134.14, 69.12], ["M9", 134.14, 119.12],
  ["M9", 155.74, 19.12], ["M9", 155.74, 69.12], ["M9", 155.74, 119.12],
  ["M9", 177.34, 19.12], ["M9", 177.34, 69.12], ["M9", 177.34, 119.12],
  ["M9", 198.94, 19.12], ["M9", 198.94, 69.12], ["M9", 198.94, 119.12]
]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "Synthesis ties the clock gates' test enable to scan_en, the floorplan step swaps the flip-flops for SDFHx1 scan flops with SE on scan_en, and global placement stitches the eight chains from scan_in to scan_out, which the RTL ties low. With scan_en low every scan flop takes D and every clock gate follows its enable."
