Control-net trees
=================

In release 1.0 the synchronized resets and the scan enable were buffered by
``repair_design`` at placement. It built them as chains of
``sg13g2_buf_1``, and a pass after it sized up the first three levels. On
the routed layout of ``release-1`` the ``clk_dsp`` reset reaches its sinks
through 3 to 9 buffers, and the sinks see the edge anywhere from 0.9 to
3.7 ns after the driver (``scripts/control_nets.tcl``, extracted, slow
corner)::

    net rst_dsp_sync_n root _14_/Y
      levels 3 to 9, buffers 757
      latency 0.944 to 3.721 ns, spread 2.777 ns, 4211 sinks timed, latest u_noise.u_iq.bank_low[84]_reg/RESET_B
      worst recovery slack 1.837 ns at u_noise.u_iq.bank_low[149]_reg/RESET_B

At placement the same chains gave the worst ``clk_dsp`` path of the block.
The reset select ``_14_`` (``sg13g2_o21ai_1``) drove 77 fF with a 1.25 ns
slew, and the release then passed six buffers before it reached the
synchronous reset logic of the noise table's write data::

      2    0.077    1.247    0.973    1.486 ^ _14_/Y (sg13g2_o21ai_1)
      4    0.235    0.375    0.503    2.607 ^ fanout11687/X (sg13g2_buf_4)
      ...
      8    0.059    0.377    0.436    4.776 ^ fanout11339/X (sg13g2_buf_1)
     -0.387   slack (VIOLATED)   u_noise.table_wdata[57]_reg/D

The four nets are now built as trees by ``flow/control_trees.tcl`` before
the electrical repair. The design is described in Floorplan and clocking,
section Control nets: groups of at most eight by bisection, buffers at the
centre of their loads, each sized for a 0.5 ns output transition, the same
number of levels for every sink, a ``sg13g2_buf_16`` root and repeaters
every 500 um at most, and a short branch from the root for the clock
controllers' flops and the reset selects.

Runs
----

========  ==========================================================================
Run       Build
========  ==========================================================================
place-5   The placement script as it was before this change (port buffers,
          ``repair_design``, the lifted case analysis on ``scan_en`` and the sizing
          pass), run by hand from a copy in a separate folder, on the same
          ``3_2_spares.odb`` as ``trees-1``.
trees-0   Balanced trees without the branch from the root, through
          ``make global_route``.
trees-1   The committed scripts, ``make place`` and then ``make global_route``
          with ``THREADS=8`` in a separate build folder.
========  ==========================================================================

The spare-cell script changed between ``trees-0`` and ``trees-1``, so their
placements differ slightly outside the trees.

Before, release 1.0 routed
--------------------------

Routed layout of ``release-1`` (``8_final.odb``), extracted with the kit's
rules and capacitance scaled by 1.12, slow corner. Latency counts from the
driver's output (the ``scan_en`` pin for ``scan_en``) to each sink, and the
latest edge counts. Slack is recovery and removal for the resets, setup and
hold at the sinks for ``scan_en``, all in ns.

=======================  =====  ======  =======  ===========  ======  ==========  ========  =========
Net, mode                Sinks  Levels  Buffers  Latency      Spread  Worst slew  Recovery  Removal
                                                                                  or setup  or hold
=======================  =====  ======  =======  ===========  ======  ==========  ========  =========
rst_dsp_sync_n, func     4,211  3-9     757      0.94-3.72    2.78    0.62        +1.84     +1.49
rst_afe_sync_n, func     641    2-6     114      0.70-2.20    1.50    0.85        +15.80    +1.78
rst_ring_sync_n, func    273    0-8     45       0.01-3.11    3.10    1.03        +43.20    +1.91
rst_ring_sync_n, shift   273    0-8     45       0.01-3.11    3.10    1.03        +16.39    +2.47
scan_en, shift           6,164  2-9     1,092    0.85-3.86    3.01    0.85        +2.96     +0.80
=======================  =====  ======  =======  ===========  ======  ==========  ========  =========

After, at placement
-------------------

Placed databases, placement estimate and ideal clocks, slow corner.
``place-5`` is the old flow on the same input, for comparison. The latency
at full depth leaves out the sinks fed from the root (8 of
``rst_dsp_sync_n``, 8 of ``rst_afe_sync_n`` and 5 of ``scan_en``).

=======================  ========  ======  =======  ===========  ======  ===============  ==========  ========  =========
Net, mode                Run       Levels  Buffers  Latency      Spread  At full depth    Worst slew  Recovery  Removal
                                                                                                      or setup  or hold
=======================  ========  ======  =======  ===========  ======  ===============  ==========  ========  =========
rst_dsp_sync_n, func     place-5   2-9     756      1.09-4.51    3.42    3.38-4.51        1.25        +0.41     +2.34
rst_dsp_sync_n, func     trees-1   2-7     607      1.15-2.96    1.81    2.49-2.96        0.66        +2.59     +1.94
rst_afe_sync_n, func     place-5   2-6     114      0.76-2.26    1.50    2.17-2.26        0.87        +16.46    +1.76
rst_afe_sync_n, func     trees-1   2-5     95       0.64-1.99    1.35    1.63-1.99        0.49        +17.05    +1.45
rst_ring_sync_n, func    place-5   0-8     45       0.03-3.12    3.09    3.06-3.12        1.14        +43.25    +1.96
rst_ring_sync_n, func    trees-1   5       43       1.33-1.50    0.18    1.33-1.50        0.50        +45.40    +2.46
rst_ring_sync_n, shift   place-5   0-8     45       0.03-3.12    3.09    3.06-3.12        1.14        +15.83    +3.40
rst_ring_sync_n, shift   trees-1   5       43       1.33-1.50    0.18    1.33-1.50        0.50        +19.43    +2.62
scan_en, shift           place-5   3-9     1,092    1.51-4.40    2.89    4.39-4.40        0.94        +5.17     +1.35
scan_en, shift           trees-1   2-9     889      0.32-3.21    2.89    2.80-3.21        0.91        +6.41     +2.65
=======================  ========  ======  =======  ===========  ======  ===============  ==========  ========  =========

In ``place-5`` only a few sinks sit at the full depth (32 of
``rst_dsp_sync_n``, 8 of ``scan_en``), so its full-depth range says little.
In ``trees-1`` almost every sink does, and they spread by 0.18 to 0.47 ns.
The worst slews of ``trees-1`` are at the inputs of the root branch's
buffers, at the far end of the root's long wire.

Placed timing at the slow corner (``reports/place_timing.txt``, with the
worst reset recovery from ``reports/place_endpoints.txt``):

=============================  ==============================  ==============================
Item                           place-5                         trees-1
=============================  ==============================  ==============================
``clk_dsp`` WNS, TNS           -0.387, -6.628                  +0.086, 0
``clk_afe`` WNS                +5.676                          +5.676
``clk_ring`` WNS               +5.656                          +5.656
Worst ``clk_dsp`` path         reset release to                lane multiplier
                               ``u_noise.table_wdata[57]``     (``product_q[27]``)
That reset path                -0.387                          +0.783
Worst reset recovery           +0.41 at                        +2.59 at
                               ``u_noise.u_iq.bank_low[83]``   ``u_lane[2]...tap[8]``
=============================  ==============================  ==============================

What the repairs did to the trees
---------------------------------

The trees carry no ``dont_touch``. In ``trees-1`` the report after
``flow/place.tcl`` counts exactly the buffers that the builder placed (607,
95, 43 and 889), so neither ``repair_design`` nor the setup repair at
placement touched them. ``repair_design`` found 5 slew, 11 fanout and 5
capacitance violations elsewhere and inserted 20 buffers, against 1,982 in
``place-5``.

After the clock tree, its repairs in three modes and global routing
(``5_1_grt.odb``), the trees of ``trees-1`` have the same buffers, sizes
and levels. Only antenna diodes of the global-routing stage joined them, six on
``rst_dsp_sync_n`` and two on ``scan_en``. In ``trees-0``, without the root branch, the shift-mode
repair after the clock tree had started at -1.924 ns on the bound from
``scan_en`` to the ``clk_dsp`` controller's flops (22.944 ns), which runs
through both trees. It removed a buffer and resized twelve, which left
``rst_dsp_sync_n`` at 5 to 7 levels and widened its spread to 1.6 ns. With
the root branch that group starts at +1.408 ns and the repair has nothing
to do there.

====================================================  ==========  ==========  ==========
Item                                                  release-1   trees-0     trees-1
====================================================  ==========  ==========  ==========
Shift, ``path delay`` group before repair, slow       -1.133      -1.924      +1.408
Func, reset recovery after the CTS repair, slow       +1.246      +0.941      +2.368
Func, reset recovery at global route, worst corner    +1.349      +1.892      +1.607
Func, reset removal at global route, worst corner     +0.580      +0.879      +0.948
Func, ``clk_dsp`` setup at global route, slow         -0.025      -0.011      -0.041
Shift, hold buffers of the CTS repair                 160         205         100
====================================================  ==========  ==========  ==========

The ``clk_dsp`` setup miss at global route is a data path in all three
runs, not a reset path: a lane's taps into its bank's write data register in
``release-1`` and ``trees-1``, and the noise table's read data into its
write data in ``trees-0``. The routed stages of ``release-1`` closed it.

At global route the worst recovery path of ``trees-1`` ends at
``u_noise.square[7]_reg`` through ``rst_dsp_tree_l1_366``, an
``sg13g2_buf_1`` that drives 214 fF with a 1.35 ns slew. Its group joins
six registers south of lane 3's bank with two gates of lane 3 north of it,
180 um away, and the route around the bank is far longer than the
builder's estimate. The slew is within the limit, so no repair acts on it.

Routed figures
--------------

The first routed layouts with the trees were the integration runs of
release 1.1 (Release 1.1 record). In ``int-4`` the ECO's first functional
round undid part of the work: ``repair_design`` counts the antenna diodes on
a net as loads, so a leaf with eight sinks and a diode broke its fanout
limit of 8, and it hung the eight sinks on a new ``sg13g2_buf_1`` (the
sign-off counts no diode and sees eight). Seven leaves of
``rst_dsp_sync_n`` gained a level that way, and a few leaf groups that
straddle a bank drove their long routes with over 1 ns of slew::

    net rst_dsp_sync_n root _14_/Y
      levels 1 to 9, buffers 610
      latency 0.428 to 4.187 ns, spread 3.759 ns, 4217 sinks timed, latest u_lctl.lane_samples[38]_reg/RESET_B
      worst slew 1.120 ns at u_lane[3]._3438_/B

The ECO now keeps the trees' nets out of ``repair_design`` and gives a
tree buffer the next size where its loads see more than the trees' 0.5 ns
on the extracted wires (``flow/eco.tcl``). ``int-5`` is that ECO on the
same routed layout, and release 1.1 (``release-1.1``) is the same commit
built again from an empty folder. ``make control-nets`` on ``int-5``,
extracted, capacitance scaled by 1.12, slow corner:

=======================  ========  =====  ======  =======  ===========  ======  ===============  ==========  ========  =========
Net, mode                Run       Sinks  Levels  Buffers  Latency      Spread  At full depth    Worst slew  Recovery  Removal
                                                                                                             or setup  or hold
=======================  ========  =====  ======  =======  ===========  ======  ===============  ==========  ========  =========
rst_dsp_sync_n, func     int-4     4,217  1-9     610      0.43-4.19    3.76    3.63-4.19 (12)   1.12        +1.09     +2.82
rst_dsp_sync_n, func     int-5     4,219  1-7     607      0.43-2.84    2.41    2.27-2.84        0.49        +2.56     +2.82
rst_afe_sync_n, func     int-5     641    2-5     95       0.59-1.78    1.19    1.53-1.78        0.46        +17.14    +2.26
rst_ring_sync_n, func    int-5     273    5       43       1.33-1.46    0.13    1.33-1.46        0.45        +45.49    +2.35
rst_ring_sync_n, shift   int-5     273    5       43       1.33-1.46    0.13    1.33-1.46        0.45        +18.88    +2.93
scan_en, shift           int-4     6,157  2-9     889      0.36-3.83    3.47    2.46-3.83        1.02        +4.15     +2.10
scan_en, shift           int-5     6,157  2-9     889      0.36-3.21    2.85    2.46-3.21        0.48        +4.15     +2.11
=======================  ========  =====  ======  =======  ===========  ======  ===============  ==========  ========  =========

The full depth of ``int-5`` holds 4,207 of the ``rst_dsp_sync_n`` sinks,
633 of ``rst_afe_sync_n`` and 6,149 of ``scan_en``. The rest hang on the
short branch from the root (the controllers' flops and the reset
selects), and they set the lower end of the latency range, so the spread
over all sinks is mostly that branch. Against ``release-1`` the worst slew
of each net falls from 0.62, 0.85, 1.03 and 0.85 ns to 0.49, 0.46, 0.45 and
0.48 ns, the latest reset arrives 0.9 to 1.7 ns earlier, and the worst
recovery slack of ``clk_dsp`` rises from +1.84 to +2.56 ns. The spread over
all sinks shrinks for the three resets. For ``scan_en`` it stays about the
same (3.01 against 2.85 ns), since the pin sits at the north-west corner and
its root branch is short, while the full depth spreads by 0.75 ns.

The report script
-----------------

``scripts/control_nets.tcl`` fails with a ``FAIL`` line and exit code 1
when a net is missing or has no sinks, or when a section cannot be filled
(no arrival, slew or slack at the sinks, or tree pins without parasitics).
On the placed database of ``trees-1``, given ``scan_en`` in functional mode,
where it is held at 0, and the output net ``rpt_valid``, it stopped as
expected::

    FAIL scan_en: no arrival at any sink
    FAIL scan_en: no setup slack at its sinks
    FAIL scan_en: no hold slack at its sinks
    FAIL rpt_valid: no sinks

The ``release-1`` figures above came from running the script by hand on
the release 1.0 database, with the parasitics that the functional session
extracted read again in the shift session, as ``make control-nets`` does.
The ``int-4`` and ``int-5`` figures came from ``make control-nets``.

Not checked
-----------

- The figures of ``trees-1`` are estimates from placement or global
  routing. The routed ones come from ``int-4`` and ``int-5``.
- Removal is reported at the slow corner only. The fast corner, where
  removal is tightest, was seen only in the global-route summary above.
- The leaf groups are cut by position alone, and a group can straddle a
  bank, as ``rst_dsp_tree_l1_366`` does. The ECO now sizes such a leaf up
  on its routed wires, but keeping each leaf group inside one lane region,
  or on one side of a bank, was not tried.
- A leaf net with an antenna diode drives nine pins. The sign-off counts
  eight, and the ECO keeps ``repair_design`` off the trees' nets, but the
  builder does not leave room for the diode.
- The capture mode was not reported by the script. Its resets are the
  functional ones, and its slacks after the clock tree are in the
  clock-tree stage's reports.
