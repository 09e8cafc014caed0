Electrical margins, antenna rounds and scan port buffers
========================================================

The second whole sign-off (``signoff-2``) failed only ``electrical``, on
three items. We took each to its cause and changed the flow from placement
on. Runs ``elec-1`` to ``elec-4`` are ``make THREADS=8 signoff_final`` in a
separate build folder with the earlier clock tree, and ``elec-5`` and
``elec-6`` run the routing stage alone on ``elec-4``'s global route from a
copy of ``flow/detail_route.tcl`` that writes the database even when
antennas remain. The changes then went into the main flow with the rebuilt
clock tree (``run-c`` on), where the sign-off judged them.

Slew and capacitance margin
---------------------------

::

    capacitance/func/slow_1p08V_125C: u_lctl.lane_samples[30]_reg/Q 306.9 fF (at most 300)
    slew/func/slow_1p08V_125C: u_lane[0].u_bank.u_macro/B_DIN[3] 0.6492 ns (at most 0.5952)

The sign-off extracts the layout with the same nominal rules as the views
stage and then multiplies every capacitance by 1.12 at the slow corner (0.88
at the fast one). Via resistance is the technology LEF's in both, and the 5%
derates act on delays, not on slews or loads. The same pin read 275.4 fF at
the typical corner, which is the flow's own view, so it was repaired with 8%
to spare and lost it to the scaling. A load must stay within 1/1.12 of its
limit, a margin of 10.7%. Slew grows with the load and at most as fast, so
it needs the same. We keep 15% for both, because the repairs before routing
see estimated wires, and pass it to every ``repair_design``: placement (both
calls), after the clock tree in each mode before timing repair, after global
routing, and in the ECO.

With the margin, placement repaired 6 slew, 14 fanout and 4 capacitance
violations (887 buffers on 21 nets) and the scan enable tree (1,106 buffers).
After the clock tree, ``repair_design`` found nothing in any of the three
modes, and after global routing it found 1 slew and 2 capacitance violations
(3 buffers). These counts are the same in ``elec-1`` and ``elec-4``.

The SRAM inputs have their own limit of 0.5952 ns at the slow corner, and
the repair does read it. On the placed database that ``elec-1`` started
from, ``report_check_types`` gave ``u_lane[2].u_bank.u_macro/B_DIN[31]`` a
limit of 0.60 ns at 0.554 ns, and ``repair_design -slew_margin 15`` found
exactly that one slew violation and put a buffer on the net.

The hold repair does not. After global routing in ``elec-1``,
``u_lane[2].u_bank.u_macro/A_ADDR[2]`` read 1.264 ns at the slow corner in
a session of our own on the estimated wires. It is driven by ``hold13855``
(``sg13g2_dlygate4sd3_1``), inserted by that stage's hold repair, which
stands 150 um from the pin over a 136 fF wire. The stage's legalization
moved one cell by 155 um, so we take it that the delay cell was first put
at the pin, inside the memory's halo. A ``repair_design`` after the hold
repair in the same stage (``elec-2``) found nothing, since it ran before the
legalization, and was taken out again. The ECO now runs a second
``repair_design`` after its legalization. No run has reached it yet.

Detailed-route stop at DRT-0206
-------------------------------

::

    Error: u_lane\[3\]._2062_ 1 pin not visited #guides = 5
    frPathSeg: begin (1733760 618660 ) end ( 1739520 618660 ) layerNum 6
    INSTTERM: (INST/CELL/TERM/NET) u_lane\[3\]._5473_ sg13g2_a22oi_1 Y u_lane\[3\]._2062_
    [ERROR DRT-0206] checkConnectivity error.

The router log of ``route-3`` shows the stop in the first antenna round, not
in the main routing, which had ended with no violation. That round inserted
16 diodes, and the ``detailed_placement`` after it moved cells by 5.7 um in
all, 3.8 um at most. In ``route-3``'s global-route database the ``Y`` pin of
``u_lane[3]._5473_`` spans x 1733.57 to 1734.07 um and y 616.98 to 619.04
um, so the wire that the router reports as not visited ends exactly on the
pin where it was before that legalization. ``repair_antennas`` checks its
diodes for overlap only against FIRM and LOCKED cells, so a diode could land
on a routed cell, and legalization pushed the cell aside and left its wires
behind. The port buffers only changed where things were placed.

The antenna round (``repair_routed_antennas``, used by
``flow/detail_route.tcl`` and ``flow/eco.tcl``) now locks every routed cell
before ``repair_antennas`` and again before legalization, so only the new
diodes move. In every antenna round of ``elec-1`` to ``elec-6``, with both
kinds of port buffer in, legalization moved nothing else (0.0 um) and the
router never stopped with DRT-0206.

Antenna rounds
--------------

Each routing stage repeats antenna repair, legalization, fill and detailed
routing up to three times while ``check_antennas`` finds a violation, and
the stage fails if one remains. In ``elec-1`` the rounds took the count from
8 to 2, 1 and 1, and the route stage failed as intended:

::

    Net: clknet_1_1__leaf_u_lane\[0\].g_channel\[0\].u_channel.clk
      Pin:   u_lane\[0\].u_bank.u_macro/A_CLK (RM_IHPSG13_2P_256x32_c2_bm_bist)
        Layer: Metal3
          Cumulative area ratio:  201.44
          Required ratio:  200.00 (Cumulative area) (VIOLATED)
    Error: detail_route.tcl, 20 1 antenna violations remain after 3 rounds

Each of the last two rounds added a diode to this net, and the required
ratio stayed at 200. An ``sg13g2_antennanp`` has 2.02 um2 of diffusion, which
would raise it above 3,200, so no diode reached the pin's Metal3 node. Two
tries missed the cause. A ratio margin of 30% on the global-route repair
(``elec-2``) found the same 91, 53, 80 diodes, 2 and 0 violations as without
it, since the kit's metal layers have only cumulative ratios. Routing each
diode's net again whole (``elec-3``, ``elec-4``) changed nothing, because
``repair_antennas`` had already left those nets without wires. Both were
taken out again. ``elec-3`` was stopped from outside the flow during its
second round.

The database of ``elec-5`` shows the cause. The net joins a ``sg13g2_buf_16``
above lane 0's bank (x 377.6, y 934.3) to the bank's ``A_CLK`` on its lower
edge (x 376.1, y 785.1), and the route runs round the bank. Its three diodes
stand at x 388 to 391, y 934 to 941, beside the buffer and 150 um from the
pin. ``repair_antennas`` puts a bank pin's diode in the bank's halo, and
legalization may not move it into lane 0's fence, which holds the free
sites below the bank, so it went to the far side. In ``elec-6`` each new
diode joined the group of the nearest cell that it protects (for a bank, its
lane's group) before legalization. The diodes did join ``lane0`` but stayed
where they were, marked FIRM by ``repair_antennas`` at x 388 to 391, y 934
to 941, and the rounds again ended with 8, 2, 1 and 1 violations. That
change was taken out. The next step is to move a new diode that protects a
bank pin to the free sites in its lane's fence, just below the halo under
the pin, before legalization. Until then the routing stage fails on this
net.

Scan port buffers
-----------------

``scan_stitch.tcl`` now names each chain's AND gate ``scan_out_gate_N`` and
puts an ``sg13g2_buf_1`` (``scan_out_buffer_N``) at the ``scan_out[N]`` pin.
``place.tcl`` inserts an ``sg13g2_buf_4`` at the ``scan_clk`` pin after
``buffer_ports``. ``insert_buffer`` appends a number to the name given, so
the cell is ``scan_clk_buffer`` followed by a number. In ``elec-4``'s
global-route database ``scan_clk`` drives only ``scan_clk_buffer10777``, and
each ``scan_out[N]`` is driven by its ``scan_out_buffer_N``. The sign-off's
``port_buffers`` item has not judged it yet. ``make check-floorplan`` on
``elec-1``'s placement passed every item, with chains of 745, 745, 745, 745,
744, 745, 1,263 and 403 flops, all 6,135 scan flops.

In the main flow
----------------

With the rebuilt clock tree, ``run-c`` routed with no antenna violation
after the first round, so the bank clock net of ``elec-1`` to ``elec-6``
did not come back: the tree's leaf buffer now sits beside the bank's clock
pin. The sign-off of ``run-c`` passed ``routing``, ``antenna`` and
``port_buffers`` and no slew item failed, but three capacitance items did:

::

    capacitance/func/slow_1p08V_125C: 3 pins over; worst fanout14023/X 392.4 fF (at most 300),
      u_lctl.lane_samples[24]_reg/Q 325.2 fF (at most 300)

``fanout14023`` was a ``sg13g2_buf_1`` that the ECO's ``repair_design``
added. The ECO reads the SPEF of the routed layout, which holds no wires
for the nets of new buffers, so the repair sized them as bare pins: this
one drove loads from lane 0 to lane 3, 2 mm apart. The same buffers made
the setup misses of ``run-c`` (-0.216 ns, a lane-controller clear through
two ``sg13g2_buf_1`` at 1.2 ns each) and the shift recovery miss (-0.844 ns,
``scan_en`` into the controller flops). Since ``run-e`` the electrical
repair runs only in the functional ECO rounds and repeats, with setup
sizing, on the placement estimate of every net, and the shift round only
sizes and adds hold buffers. ``run-e`` met setup and hold everywhere.

The two flop outputs that were left (``u_lctl.lane_samples[24]_reg/Q``
324.9 fF, ``[26]`` 302.9 fF) sit below lane 1's bank and feed the lane above
it, so the route runs round the bank. ``repair_design`` finds them on the
SPEF (4 capacitance violations in a session of our own on ``run-e``'s
layout) but inserts nothing: without estimated wires it cannot buffer a
net. A third ECO round on the rerouted wires changed nothing for the same
reason. The ECO now lists the drivers over 85% of the kit's 300 fF output
limit on the extracted wires and gives each the next drive strength of its
cell (``sg13g2_sdfrbpq_1`` to ``_2``, whose limit is 0.6 pF). On
``run-e``'s layout that changed three flops and two buffers.

The clean run ``signoff-3`` then failed on two other items. An SRAM output
(``u_noise.u_table.u_macro/A_DOUT[48]``) drove 68.4 fF against its own
limit of 64 fF, and 15 endpoints missed setup by up to 53 ps at the slow
corner. Both came from the ECO reading the nominal SPEF, while the sign-off
scales capacitance by 1.12 at the slow corner and 0.88 at the fast one. The
ECO now reads a scaled copy for each corner, and an SRAM output still over
its limit gets a ``sg13g2_buf_4`` at the pin. On ``signoff-3``'s layout its
first round found exactly those 15 setup endpoints (-0.057 ns) and closed
them (+0.016 ns). ``signoff-4`` (the ECO rerun on ``signoff-3``'s routed
build) passed every electrical and slack item and failed only because the
pending list still named the electrical rows. ``signoff-5``, the same
layout with the list emptied, is the record below.

Results
-------

====================================  ===============  ==================  ==================  ==================  ==================
Item                                  Before           ``elec-4``          ``run-c``           ``run-e``           ``signoff-5``
====================================  ===============  ==================  ==================  ==================  ==================
Worst load, slow (sign-off)           306.9 fF         not reached         392.4 fF            324.9 fF            within limit
Worst SRAM input slew, slow           0.649 ns         not reached         within limit        within limit        within limit
Scan ports without a buffer           9                0, not judged       0                   0                   0
DRT-0206                              ``route-3``      none                none                none                none
Antennas left after routing           2 (``eco-3``)    1, stage failed     0                   0                   0
Placement WNS, ``clk_dsp`` (ns)       -0.049           -0.080              not kept            not kept            -0.145
Global-route WNS, ``clk_dsp`` (ns)    not kept         -0.041              -0.049              -0.049              -0.017
====================================  ===============  ==================  ==================  ==================  ==================

The "before" column is ``signoff-2`` for the first three rows, and the run
named in the row or ``place-4`` for the others. ``run-c`` to ``run-e`` and
``signoff-5`` carry the rebuilt clock tree.

Not checked
-----------

- Whether the 15% margin holds before routing. We did not compare the
  estimated loads with the extracted ones.
- The bank clock antenna of ``elec-1`` was not fixed at its cause. It went
  away with the rebuilt tree, which puts a leaf buffer beside each bank
  clock pin.
