Placement timing: reset tree and repair
=======================================

Runs ``place-1`` and ``place-2`` (``make place``, real RTL, four lanes,
slow corner, ideal clocks, functional constraints).

``place-1`` ran ``repair_design`` alone. Its worst path started at the dsp
reset synchronizer and ended at the synchronously reset data flop of a lane
bank:

::

    u_rst_dsp.released_n_reg/Q   0.383
    _16_/Y (sg13g2_o21ai_1)      1.655   slew 4.488
    fanout10945/X (sg13g2_buf_1) 3.141
    ... eight levels of sg13g2_buf_1
    u_lane[0].u_bank.write_data[10]_reg/D   8.469   slack -2.089

The fanout repair had built the reset tree out of ``sg13g2_buf_1``, and
nothing repaired timing. ``scan_en`` (6,145 scan-enable pins) was never
buffered at all, because the functional constraints hold it constant.

For ``place-2`` the stage repairs the design twice (the second time with
the ``scan_en`` case analysis lifted, so that it gets a buffer tree), sizes
every buffer under a net of more than 500 loads to ``sg13g2_buf_4``, and
runs ``repair_timing`` with a 0.2 ns setup margin and the move sequence
unbuffer, size up, swap, buffer, clone, split. The stock sequence stalled
at -0.524 ns on the lanes' tap adder and saturation, and this one reached
+0.005 ns in 12 s in a scratch copy. The controllers and the ring clock mux
are packed beside their clock pins for global placement.

=================  ============  ============  ===========  ===========
Run                clk_dsp WNS   clk_dsp TNS   clk_afe WNS  clk_ring WNS
=================  ============  ============  ===========  ===========
``place-1``        -2.089 ns     -940.984 ns   +5.662 ns    +5.640 ns
``place-2``        -0.049 ns     -0.173 ns     +5.677 ns    +5.659 ns
``place-3``        +0.167 ns     0             +5.68 ns     +5.66 ns
=================  ============  ============  ===========  ===========

``place-3`` adds the buffer sizing under the large reset and ``scan_en``
nets, which also mended a -3.7 ns shift-mode path from ``scan_en`` through
the test-mode reset logic into the controllers. Legalization costs about
0.28 ns of the slack that ``repair_timing`` reaches.

The specification's target for the trial netlist, a worst slack no worse
than -0.35 ns on ``clk_dsp`` with the other clocks met, holds from
``place-2`` on. Hold is not judged at placement.
