spares-1: first layout with spare cells
=======================================

The spare stage (``scripts/spares.py plan`` and ``flow/spares.tcl``, stage
``4_spares`` after global placement) was built into the flow, and the layout
was built for the 100 MHz grade at four threads from the synthesized netlist
of release 1.3, with the working tree that became commit c746959 less the two
fixes below::

    make place gds views clock-report PNR_THREADS=4 SYNTH_THREADS=4

The plan found six channels and placed 21 full and 22 small clusters::

    channel  row    (693.00 2.72) (2111.86 28.96)
    channel  row    (2.76 1456.54) (1039.82 1481.44)
    channel  row    (2.76 1918.94) (1039.82 1933.92)
    channel  column (1149.54 2.72) (1164.96 752.06)
    channel  column (1621.50 2.72) (1636.92 752.06)
    channel  column (2093.46 2.72) (2111.86 752.06)
    bulk registers 6393, full clusters 21, farthest bulk register 182.1 um
    small clusters 22
    spare area 3786.1 um2 of a budget of 5333.7 um2 (full 122.62, small 55.05 um2)

The placed design held every spare limit (``make spares``: 47.03% with
spares, 46.68% without, farthest bulk register 183 um from a full cluster,
farthest channel register 158 um from a small one). The layout then stopped
in the eco stage::

    == routed, before the eco
      pins over a limit 3, rows within 2% of a limit 3
      slow  slew         scan_out[8]                                2.6811 limit   1.5000 (178.7%)
      slow  slew         spare_s12_sdfxtp_2_0/Q                     2.5542 limit   1.5000 (170.3%)
      slow  capacitance  spare_s12_sdfxtp_2_0/Q                     0.3272 limit   0.1941 (168.6%)
      slack under its margin: setup WNS -0.071 ns at the slow corner, hold WNS 0.013 ns at the fast corner
    Error: eco.tcl, 174 Invalid method. ... (class Port, asked for instance)

Diagnosis:

- Chain 8 ended, in placement order, at the spare flop of small cluster s12
  above the top curve row, whose output then drove the whole wire to
  ``scan_out[8]`` on the west edge. A spare flop is held from resizing, and
  the repairs on routed wires leave the output net of a held cell alone, so
  nothing buffered it. A design register at the end of a chain is buffered
  as any other.
- The eco stage asked the port ``scan_out[8]`` for its instance: its row
  finder returned an output port as if it were a driver pin.
- The worst setup endpoint was ``u_trace0`` csb0, the lanes' read select
  into trace bank 0, as in release 1.3, at -0.071 ns after the repair on
  routed wires (release 1.3: +0.100 ns).

Fixes (commit c746959): the stitcher moves trailing spare flops ahead of
the chain's last other flop (or ahead of a synchroniser pair), and the eco
stage takes the driver on an output port's net. The select was left to the
next run.

=========================================  ==============  ==================
Figure                                     release 1.3     spares-1
=========================================  ==============  ==================
placed utilization                         46.90%          47.03%
gcell edges over the adjusted capacity     1,146           1,445
setup WNS at global route, 10 ns           -0.115 ns       -0.212 ns
setup WNS routed, 10 ns                    +0.100 ns       -0.071 ns
pins over a limit, routed                  0               3 (one net)
hold buffers                               1,159, 1.54%    1,597, 1.78%
eco stage                                  nothing to do   stopped
=========================================  ==============  ==================

Release 1.3's figures are those of its rebuild in run rebuild-3, which
repeats run release-5. The same build was run twice, with equal results.
