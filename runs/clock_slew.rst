Clock-path transition on the release-1 layout
=============================================

The constraints now hold every pin of every clock path to 0.4 ns (Floorplan
and clocking, section Clock transition limit), and the clock check measures
it. Run ``slew-0`` is that check on the release-1 database, before any change
to the layout::

    CHECK_DIR=... tclsh scripts/clock_tree_check.tcl 8_final.odb

It ran the nine sessions (three modes, three corners, extracted parasitics
with the capacitance scaled as the sign-off scales it) in 71 s and failed, with
these among its lines::

    func slow clk_ring: 2 pins over 0.4 ns, worst 0.8648 ns at wire12803/A
    capture slow scan_clk: 6 pins over 0.4 ns, worst 0.8648 ns at wire12803/A
    capture typ scan_clk: 3 pins over 0.4 ns, worst 0.5554 ns at u_occ_afe.u_scan_gate/CLK
    capture fast scan_clk: 1 pin over 0.4 ns, worst 0.4185 ns at u_occ_afe.u_scan_gate/CLK
    CLOCKS FAIL: 8 transition misses in clk_ring, scan_clk, 71 s

Insertion delay and skew were unchanged and within their limits.

Cause
-----

Both misses are in the clock entries, ahead of the trees. The ring mux
(``u_ring_mux.u_mux``, ``sg13g2_mux2_2``) sits at the ``clk_ring`` pin on the
west edge and drives the net ``clk_ring_root`` alone, 1,417 um of route to the
repair buffer ``wire12803`` in the west lane pair, which then feeds the ring
tree's root buffer. The ``scan_clk`` port buffer (``scan_clk_buffer10818``,
``sg13g2_buf_4``) drives the mux, the ``occ_dsp`` scan gate beside it and the
``occ_afe`` scan gate on the south edge, 2,088 um of route in all. Neither
cell is strong enough for its net. Nothing limited these nets before, since
Liberty allows 2.5 ns at these pins and the constraints had no clock-path
limit. The sign-off does not apply the new limit either: a timing-only
sign-off of the same database with the new constraints passes its electrical
check (28 of 28 items) with the ring mux at 0.83 ns.

==========================  ==================================  ==========  =============  =====
Net                         Driver                              Route (um)  Wire cap (pF)  Loads
==========================  ==================================  ==========  =============  =====
``clk_ring_root``           ``u_ring_mux.u_mux`` (mux2_2)       1,417       0.24           1
``scan_clk_buffered10817``  ``scan_clk_buffer10818`` (buf_4)    2,088       0.38           3
==========================  ==================================  ==========  =============  =====

Route length and capacitance are OpenROAD's ``report_wire_length`` and
``report_net`` on the release-1 database with the slow-corner parasitics.

Before, slow corner
-------------------

Each tree is a clock of the mode, traced from its port through the netlist.
Pins counts every cell pin on the way (the port is measured but not counted),
and sinks the flip-flop and SRAM clock pins among them. Slews are in ns.

========  ============  =====  =====  =====  =====================================  ====
Mode      Tree          Pins   Sinks  Worst  Worst pin                              Over
========  ============  =====  =====  =====  =====================================  ====
func      ``clk_dsp``   6006   4488   0.232  ``clk_dsp_regs_l3_0/A``                0
func      ``clk_afe``   1767   1271   0.151  ``clkbuf_0_clk_afe_root/A``            0
func      ``clk_ring``  559    403    0.865  ``wire12803/A``                        2
capture   ``clk_dsp``   6006   4488   0.232  ``clk_dsp_regs_l3_0/A``                0
capture   ``clk_afe``   1767   1271   0.151  ``clkbuf_0_clk_afe_root/A``            0
capture   ``scan_clk``  563    403    0.865  ``wire12803/A``                        6
shift     ``scan_clk``  8314   6146   0.865  ``wire12803/A``                        6
shift     ``clk_dsp``   11     8      0.075  ``u_occ_dsp.trigger_last_reg/CLK``     0
shift     ``clk_afe``   11     8      0.079  ``u_occ_afe.trigger_last_reg/CLK``     0
========  ============  =====  =====  =====  =====================================  ====

In shift mode ``clk_dsp`` and ``clk_afe`` clock only their controllers' own
flip-flops. The pins over the limit at the slow corner, rise and fall:

=================================  ==================  =====  =====
Pin                                Cell                Rise   Fall
=================================  ==================  =====  =====
``scan_clk_buffer10818/X``         ``sg13g2_buf_4``    0.620  0.511
``u_occ_dsp.u_scan_gate/CLK``      ``sg13g2_lgcp_1``   0.620  0.512
``u_ring_mux.u_mux/A1``            ``sg13g2_mux2_2``   0.622  0.515
``u_occ_afe.u_scan_gate/CLK``      ``sg13g2_lgcp_1``   0.788  0.709
``u_ring_mux.u_mux/X``             ``sg13g2_mux2_2``   0.834  0.696
``wire12803/A``                    ``sg13g2_buf_16``   0.865  0.732
=================================  ==================  =====  =====

In ``func`` only the last two carry a clock (``clk_ring``). The ring mux's
output slew is set by its load, so it stays at 0.83 ns whatever its input.

Worst slew of each tree by corner, in ns:

========  ============  =====  =====  =====
Mode      Tree          Slow   Typ    Fast
========  ============  =====  =====  =====
func      ``clk_dsp``   0.232  0.163  0.130
func      ``clk_afe``   0.151  0.094  0.062
func      ``clk_ring``  0.865  0.528  0.335
capture   ``clk_dsp``   0.232  0.163  0.130
capture   ``clk_afe``   0.151  0.094  0.062
capture   ``scan_clk``  0.865  0.555  0.418
shift     ``scan_clk``  0.865  0.555  0.418
shift     ``clk_dsp``   0.075  0.049  0.034
shift     ``clk_afe``   0.079  0.051  0.035
========  ============  =====  =====  =====

The fault run (``-slew_scale 0.1``, 0.04 ns) failed as it must, with 25
transition misses in all four clocks. Only ``clk_dsp`` and ``clk_afe`` in
shift mode at the fast corner stayed under 0.04 ns.

After
-----

The clock tree stage now puts an ``sg13g2_buf_16`` beside the ring mux once
the tree is built (the tree builder skips a net that a buffer already
drives), the ``scan_clk`` port buffer is an ``sg13g2_buf_16``, and an
``sg13g2_buf_8`` halfway along the 2 mm branch feeds ``occ_afe``'s scan gate
(``flow/cts.tcl``, settings ``clock_entry_buffer`` and
``port_clock_buffer``). At the placement estimate of the clock tree stage
the mux output fell to 0.10 ns and the ``scan_clk`` buffer's output to
0.08 ns. On the routed layout of release 1.1 (``int-5``, the same commit
as ``release-1.1``), checked the same way:

========  ============  =====  =====  ==============  ==============  ======================================
Mode      Tree          Pins   Sinks  Before, slow    After, slow     Worst pin after
========  ============  =====  =====  ==============  ==============  ======================================
func      ``clk_dsp``   6000   4488   0.232           0.233           ``clk_dsp_regs_l3_0/A``
func      ``clk_afe``   1773   1271   0.151           0.165           ``clkbuf_0_clk_afe_root/A``
func      ``clk_ring``  565    403    0.865           0.148           ``wire10841/A``
capture   ``clk_dsp``   6000   4488   0.232           0.233           ``clk_dsp_regs_l3_0/A``
capture   ``clk_afe``   1773   1271   0.151           0.165           ``clkbuf_0_clk_afe_root/A``
capture   ``scan_clk``  571    403    0.865           0.232           ``u_occ_afe.u_scan_gate/CLK``
shift     ``scan_clk``  8322   6146   0.865           0.233           ``clk_dsp_regs_l3_0/A``
shift     ``clk_dsp``   11     8      0.075           0.081           ``u_occ_dsp.trigger_last_reg/CLK``
shift     ``clk_afe``   11     8      0.079           0.078           ``u_occ_afe.pulse_count[1]_reg/CLK``
========  ============  =====  =====  ==============  ==============  ======================================

Pin counts are those of the new layout, which has the two entry buffers
and the repeater. The worst slew after, by corner, in ns:

========  ============  =====  =====  =====
Mode      Tree          Slow   Typ    Fast
========  ============  =====  =====  =====
func      ``clk_dsp``   0.233  0.166  0.127
func      ``clk_afe``   0.165  0.105  0.069
func      ``clk_ring``  0.148  0.116  0.095
capture   ``scan_clk``  0.232  0.167  0.133
shift     ``scan_clk``  0.233  0.167  0.133
========  ============  =====  =====  =====

::

    CLOCKS PASS: insertion within 2.7 ns, skew within 0.6 ns clk_dsp and 0.8 ns clk_afe, in func and
    capture at three corners; every clock pin within the SDC's transition limit in all modes and corners, 72 s

The ring's insertion at the slow corner fell from 1.90 to 1.32 ns in
``func`` and from 2.59 to 1.51 ns for ``scan_clk`` in capture, since the
long wires of both entries are now driven by strong buffers. In shift
``scan_clk`` reaches the ``clk_dsp`` sinks 2.33 ns after its pin at the
slow corner. The ``clk_dsp`` and ``clk_afe`` trees were not changed by
this work, and their small differences come from the new placement.
