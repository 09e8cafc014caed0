# Release 1.2 on spare cluster 7, beside the centroid's report header and the
# report interface. Each cell line gives a spare's new connections and the RTL
# (rpt_if) that it implements; a move line takes one pin of a placed cell to
# another net. Nets named eco_* are new; a pin left out keeps its tie. A
# register line names the RTL register that a spare flip-flop holds, and a
# reroute line a neighbour that is routed again with the changed nets.

# quiet register and its next state
register u_rpt.quiet_reg spare_7_sdfrbpq_1_0
cell spare_7_sdfrbpq_1_0 sg13g2_sdfrbpq_1 D=eco_quiet_next Q=eco_quiet CLK=clk_dsp_regs_l1_189_net RESET_B=eco_reset_leaf SCE=eco_scan_enable_leaf SCD=u_cent.previous[8]  # quiet
cell spare_7_mux2_1_0 sg13g2_mux2_1 A0=eco_no_pen A1=eco_quiet S=eco_quiet_hold X=eco_quiet_next  # quiet <= hold ? quiet : no_pen
cell spare_7_a21oi_1_1 sg13g2_a21oi_1 A1=eco_accepted A2=eco_valid B1=u_rpt._216_ Y=eco_quiet_hold  # !(accepted && (report_data[63] || overrun))

# no-pen report and the drop
# report_data[60] and [59] are the pen bits gated by the valid bit (pen_y
# itself runs on Metal4). The header_valid flip-flop drives seven loads, so
# its two new ones share one pin through the XOR gate.
cell spare_7_xor2_1_0 sg13g2_xor2_1 A=report_data[63] X=eco_valid  # report_data[63], B stays tied low
cell spare_7_nor2_1_0 sg13g2_nor2_1 A=report_data[60] B=report_data[59] Y=eco_no_pen_axes  # !pen_x && !pen_y
cell spare_7_mux2_1_1 sg13g2_mux2_1 S=eco_valid A1=eco_no_pen_axes X=eco_no_pen  # no_pen, A0 stays tied low
cell spare_7_xnor2_1_0 sg13g2_xnor2_1 A=report_valid Y=eco_report_n  # !report_valid, B stays tied low
cell spare_7_a21oi_1_0 sg13g2_a21oi_1 A1=eco_quiet A2=eco_no_pen B1=eco_report_n Y=eco_accepted  # accepted

# report interface takes accepted where it took report_valid
move u_rpt._227_ B eco_accepted
move u_rpt._367_ B1 eco_accepted
move u_rpt._371_ A eco_accepted

# scan chain: previous[8] -> quiet -> peak[6], quiet on peak[6]'s clock leaf
move u_cent.peak[6]_reg SCD eco_quiet

# reset leaf 452 split by the cluster's buffer (leaf 451 left the router a
# spacing miss at u_cent.right[12]_reg, whose clock wire is held)
cell spare_7_buf_1_0 sg13g2_buf_1 A=rst_dsp_tree_l1_452_net X=eco_reset_leaf  # reset tree leaf
move u_cent.previous[9]_reg RESET_B eco_reset_leaf
move u_cent.previous[10]_reg RESET_B eco_reset_leaf
move u_cent.right[11]_reg RESET_B eco_reset_leaf

# scan enable leaf 663 split by the cluster's inverter pair (leaf 664 runs on
# Metal4)
cell spare_7_inv_1_0 sg13g2_inv_1 A=scan_en_tree_l1_663_net Y=eco_scan_enable_n  # scan enable tree leaf
cell spare_7_inv_1_1 sg13g2_inv_1 A=eco_scan_enable_n Y=eco_scan_enable_leaf
move u_cent.right[8]_reg SCE eco_scan_enable_leaf
move u_cent.right[11]_reg SCE eco_scan_enable_leaf
move u_cent.right[9]_reg SCE eco_scan_enable_leaf

# neighbours routed again, on Metal1 to Metal3 as before
reroute u_cent._434_  # its Metal2 runs over the XOR gate's output pin
