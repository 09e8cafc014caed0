Clock tree of clk_dsp
=====================

Runs ``cts-1`` to ``cts-10`` (``flow/cts.tcl``), judged with the placement
estimate of the wires and the platform's clock wire RC, at the slow corner
in functional mode. The limits are 2.7 ns of insertion from the pin,
controller included, and 0.6 ns of skew.

The stock tree builder missed badly. In ``cts-1`` it moved the controller's
output mux (``u_occ_dsp.u_bypass``) and the ring clock mux into the middle
of their sinks. With the controllers held in place (``cts-2``), latency
balancing chained 40 ``sg13g2_buf_16`` onto the controller's own flip-flops
and 20 more after the bypass mux (CTS-0036, 204 delay buffers). Listing the
nets to build (``cts-4``) removed the delay buffers, but the mux then drove
1.3 mm of wire to the first buffer (0.53 + 0.88 ns).

From ``cts-5`` on the dsp trunk is our own: four ``sg13g2_buf_16`` at
510 um spacing from the controller at the north-west corner, south to the
band under the north row, east, and down the centre column to a tap at the
core centre, on Metal4 and Metal5 with a double-width rule, held as
``dont_touch``. The tree builder then builds only below the tap and below
the five clock gates. The noise estimator's gate (``sg13g2_slgcp_1``, one
size only) drove 0.13 pF of wire to the first buffer at the noise table,
so ``cts-10`` places each gate at the centre of its flip-flops and the
first macro buffer beside its gate.

==========  ===============  ==============  ============================
Run         Insertion (ns)   Register skew   Note
==========  ===============  ==============  ============================
``cts-1``   6.42             3.06            stock, muxes moved
``cts-2``   6.70             3.06            204 delay buffers
``cts-4``   3.95             1.94            nets listed, no delay buffers
``cts-5``   3.47             1.30            own trunk
``cts-10``  2.93             0.76            gates at their flip-flops
==========  ===============  ==============  ============================

With the SRAM clock pins counted the skew of ``cts-10`` is 1.52 ns, since
the banks are clocked 1.42 to 2.32 ns after the pin. ``clk_afe`` has 1.30 ns
of insertion and ``clk_ring`` 1.83 ns. Both ``clk_dsp`` figures still miss
their limits and stand as open items. These are placement estimates, and
the final figures come from the routed layout.
