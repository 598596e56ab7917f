lane-1: the lanes' index sums placed beside the trace banks
===========================================================

The worst setup endpoints of runs grade-1 and impl-1 are the trace banks'
read selects and addresses, fed by each lane's index sum. In impl-1, after
routing::

    u_lane[2].u_unit.t_rx_15[1] to u_trace1.u_macro/csb0      +0.09 ns
      seven fa_2 carries, 0.48 to 0.88 ns each
      rebuffer20779 (buf_12) 0.30 ns, sram_input15611 (buf_4) 0.30 ns

Each bank's port 0 pins stand on its south edge and port 1 pins on its
north edge, while the time units that feed the lanes are placed in the
corner of the L. Read from the placed database of impl-1, the cells behind
each bank's address and select pins spread up to 2,600 um from the pins
(``u_trace0`` port 0).

``flow/lane_regions.tcl`` finds those cells by query. For each trace bank it
walks back from the ``addr`` and ``csb`` pins of both ports to the registers,
keeps the cells that reach that bank alone (the capture's write address
reaches all three and stays free), and holds them to an inclusive region of
the rows between the bank's halo and the top of the lower arm. Each region
took about 265 cells and 4,700 um2 in 36,800 um2 of rows::

    lane_regions: 268 cells, 4726 um2, of u_trace0's address and select cones in (1656.92 752.06) (2073.46 840.48)

The trial ran with ``LANE_REGIONS=1`` and the setup repair that gives spare
slack to area (run area-1), in an experiment checkout of commit 50ff91f, and
was judged at the detailed placement against the same settings without the
regions:

=============================================  ===========  ============
Figure                                         no regions   lane regions
=============================================  ===========  ============
setup WNS at the start of the repair           -5.031 ns    -2.740 ns
slew and load buffers of the design repair     684          907
buffers of the setup repair, in and out        1,596, 663   2,011, 924
worst endpoint left to the repair              fit, +0.123  ``u_trace0`` csb0, -0.140
trace bank endpoints among the worst ten       1            3
placed cell area                               510,878 um2  514,600 um2
placed utilization                             47.89%       48.24%
=============================================  ===========  ============

Distance is not what binds these paths. Moved beside the banks, the sums
pulled the lanes' transfer registers and select stages away from their
drivers, the design repair buffered 223 more nets, and the read selects
stayed the endpoints that the setup repair could not close within its
margin. The sums' own carry chains, about 5 ns of the 9.1 ns, remain. The
regions add 3,700 um2 of cells against the area bound, so they are not used
(``LANE_REGIONS`` stays 0), and the lanes' sums are restructured instead.
