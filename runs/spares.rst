Spare cells
===========

Release 1.0 had no spare cell, so any logic fix after the base layers
needed new masks. Release 1.1 adds 58 clusters of 20 cells after global
placement (``flow/spares.tcl``). The reach, mix and count are derived in
Floorplan and clocking, section Spare cells, and the floorplan check holds
them at placement and on the signed-off layout.

The spares stage of ``release-1.1`` printed, among its lines::

    spare cluster 30 at ( 1582.8,   327.0) um, for u_noise.square_i[3]_reg
    ...
    58 spare clusters, every flip-flop within 184.5 um of one (reach 195 um, less 10 um)

and the floorplan check on the signed-off layout (``make
check-final-floorplan``)::

    PASS spare_cells            58 clusters, 1160 cells, 13891 um2, 1.84% of the standard cell area
    PASS spare_ties             every input on a tie of its cluster, at most 8 a tie, every output open
    PASS spare_kept             all fixed, gates, ties and tie nets dont_touch
    PASS spare_list             1160 spares as listed in build/flow/spares.txt
    PASS spare_spread           6151 flip-flops, worst u_lane[1].g_channel[0].u_channel.ref_value[10]_reg at 186.0 um from the nearest of 58 clusters (reach 195 um)

The first 14 clusters sit at the flip-flop centroids of the 14 units, and
the other 44 were added where a flip-flop was farthest from every cluster.
At placement the spares take 1.98% of the standard-cell area. The placed
figure is 1.84% of the final area because the tree and the repairs add
cells after them.

=========================  ===========  ============
Item                       release-1    release-1.1
=========================  ===========  ============
Spare clusters             none         58
Spare cells                none         1,160 (58 flip-flops)
Spare area                 none         13,891 um2
Worst flip-flop to spare   n/a          186.0 um (reach 195 um)
=========================  ===========  ============

Each spare kept its name, master, place and ties from the spares stage
through the ECO in every build of this release (the list is written at the
spares stage and compared on the final database). No sign-off check needed
an entry for them: structure, crossings, electrical and equivalence passed
with the spares in place. The scan shift simulation leaves the spare
flip-flops out and fails if a chain lists one.

The spares' share of the other figures (cells, utilization, setup, hold,
power, clock insertion and skew) cannot be separated from the rest of
release 1.1, since the four changes were built together. The joint figures
against ``release-1`` are in the Release 1.1 record. The floorplan check's
utilization figure leaves the spares out and prints both (54.7% without,
55.3% with them at placement, against a tolerance of 55%), because the
spares were budgeted on their own share rather than out of the placement
tolerance.

Fault
-----

``make check-floorplan-fault`` now also removes the cluster that the most
flip-flops depend on from a copy of the placed database
(``scripts/drop_spare_cluster.tcl``) and runs the check on it, which fails
with ``FAIL spare_spread`` (the worst flip-flop then lies 259 um from a
cluster). The bank-orientation fault still fails as before.

Not checked
-----------

- The reach rests on lumped wire estimates with the platform's
  capacitance per um, not on routed spares. Release 1.2 used eleven spares
  of cluster 7, with new connections of up to 143 um routed on Metal2 and
  Metal3, and the registers that they feed kept +0.63 ns of setup or more (run
  record Release 1.2). That is one cluster, not a check of the reach.
- The delay table behind the reach was computed in a scratch OpenSTA
  session that is not part of the repository.

Release 1.3
-----------

Release 1.3 is a new layout, so its spares were placed anew: 57 clusters of
20 (1,140 cells), as many as the reach of 195 um needs, with every
flip-flop within 189.0 um of one (``u_noise.table_wdata[38]_reg``, cluster
27). The reach table now comes from ``make spare-reach``
(``scripts/spare_reach.tcl``), which also names for each cluster the nearest
``clk_dsp``, reset and scan enable leaf with room for two more loads. On the
signed-off layout of run ``release-1.3`` (extracted, slow corner) every
cluster has all three:

::

  leaves: clk_dsp 644, reset 718, scan_en 828
  57 clusters, worst flip-flop u_noise.table_wdata[38]_reg at 189.0 um from its nearest, cluster 27 (reach 195 um)
  clusters without a leaf with room within reach: clk_dsp 0, reset 0, scan_en 0, any of them 0
  SPARE REACH PASS: every cluster has a clk_dsp, reset and scan_en leaf with room within reach

A leaf has room when it drives at most six loads and its slew, with two more
flip-flop pins at the end of a wire as long as its distance, stays within
0.22 ns for ``clk_dsp`` (the typical corner's 150 ps at the slow corner) and
0.4 ns for the reset and scan enable trees. The tree builders keep such a
leaf near every cluster (Floorplan and clocking, section Using a spare). In
release 1.2 seven clusters on the south edge had no ``clk_dsp`` leaf with
room and almost no reset or scan enable leaf had room anywhere; those
clusters now get an empty ``clk_dsp`` leaf of the tap's branch, which
toggles with nothing on it.
