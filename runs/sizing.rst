Lane count at the first synthesis
=================================

The lane count is the one sizing knob of the block. We synthesized the full
design with four lanes (``flow/synth.tcl``, slow corner, each unit kept as
its own module through mapping) and counted the cells per unit.

=====================  ======  =========  ============  =========
Unit                   Cells   Buffers    Without buf.  Area um2
=====================  ======  =========  ============  =========
``correlator``         3,979   183        3,796         74,855
``lms_lane`` (each)    3,438   162        3,276         50,963
``ref_hist``           495     35         460           16,050
``lane_ctl``           648     16         632           19,254
``ring_if``            1,481   81         1,400         30,923
``afe_rx``             1,763   109        1,654         57,829
``exc_seq``            1,493   74         1,419         36,075
``tbl_port``           419     38         381           7,109
``rpt_if``             354     21         333           10,086
``centroid``           1,406   54         1,352         23,909
``noise_est``          4,809   223        4,586         88,031
``occ`` (each)         21      0          21            582
top level              37      0          37            425
total, four lanes      30,615  1,476      29,139        569,562
=====================  ======  =========  ============  =========

Lane 0 maps to 3,392 cells and the other three to 3,438 each (the table
gives the larger figure). We have not traced where the difference comes
from.

A fifth lane would add one ``lms_lane`` (3,438 cells) and widen the lane
controller's sample and clean buses by 24 bits each, about 34,100 cells in
all. We did not build the five-lane variant, so that figure is an estimate
from the four-lane count. Four lanes come to 30,615 cells, 385 from the
planned 31,000, against about 3,100 for five, so ``N_LANES`` stays at 4.

Scan adds 89,022 um2 of flip-flop area (6,135 scan flip-flops) and the
seven SRAMs 577,224 um2. At 53% utilization this gives a core of
1,879.20 x 1,243.62 um and a die of 1,899.45 x 1,266.30 um (3:2), with
52.9% utilization at the start of the floorplan.
