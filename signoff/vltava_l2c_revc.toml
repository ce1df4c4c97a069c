include = ["signoff/vltava_l2c.limits.toml", "signoff/feed_points.toml"]
name = "vltava_l2c_revc"
design = "design_revc.json"
patience = 3

# rev B's layout and rev C's output folder; make revc builds the second from the first
[vars]
revb = "build/revb"
revc = "build/revc"

[files]
synth = "$revc/synth/1_synth.v"
def = "$revc/6_final.def"
gds = "$revc/6_final.gds"

# Second metal-only respin: every cell of rev B, and so of rev A, stays where it is, with its base layers, fill
# and the clock tree; only Metal1 and above and their vias change, and the new logic is made of spare cells.
# The start is rev B's final DEF, written in the session of rev B's changes.
[frozen]
start = "$revb/6_final.def"
keep = ["placement", "base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
reason = "rev C is a metal-only respin of rev B on its routed database"

# hold margin at the fast corner, as rev A keeps for its metal-only changes
[[goal]]
figure = "hold_slack_ns"
min = 0.05

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# a cell of another size has other base layers
[[goal]]
figure = "cells_resized"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[allow]]
what = "constant_output"
names = ["m_axi_arlen", "m_axi_awlen", "m_axi_arsize", "m_axi_awsize", "m_axi_arburst", "m_axi_awburst", "m_axi_wstrb",
         "m_axi_arid[3]", "m_axi_awid[3]", "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
         "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
         "s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY or SLVERR; every master transfer is a two-beat 16-byte burst of a whole line with all strobes, fills WRAP and the rest INCR from beat 0, and IDs name one of at most seven line buffers"

[[allow]]
what = "unread_input"
names = ["m_axi_bid[3]", "m_axi_rid[3]", "s_axi_wlast"]
reason = "responses carry the ID that the block gave, whose top bit is 0; write beats are counted from AWLEN, so WLAST adds nothing"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge", "u_ring_node.request", "u_tag_pipe.core_ready"]
reason = "the request and acknowledge flags of the four-phase ring handshake, and the core's ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.first_stage", "u_ring_reset_sync.second_stage"]
modes = ["func"]
reason = "ring reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.first_stage", "u_core_reset_sync.second_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_status", "u_regs.answer_data"]
to = ["u_ring_node.response_status", "u_ring_node.response_data"]
reason = "answer fields are loaded at the clk edge at which the acknowledge rises (for an unlock write, at the edge that performs it, before the take raises the acknowledge) and held until the next request is seen, and the ring node loads them only once its two-flop acknowledge synchronizer shows the flag"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.request_address", "u_ring_node.request_data", "u_ring_node.request_write"]
reason = "request fields are held from before the request rises until the acknowledge has been seen, and the register block reads them only once its request synchronizer shows the flag; the stash fell-back clear of rev B reads them as the overflow log's clear does, and rev C's revision bit 13 as rev B's bit 12; in a ring reset they are not loaded, since the node's own synchronized reset, released two ring_clk edges after ring_rst_n rises, gates the load, so an access performed after a ring reset reads the fields of the request it was raised for"
