impl-1: the first layout built for the 100 MHz grade
====================================================

The layout was built once with the 100 MHz grade's variables (``GRADE``
defaults to ``saft_100mhz``), from synthesis at high effort to the finished
GDS, at commit 50ff91f, with four threads::

    make synth count place gds clock-report PNR_THREADS=4 SYNTH_THREADS=4

Two changes came from run grade-1. Synthesis maps at high effort, which left
one failing endpoint fewer and 1.5% less cell area than medium effort there.
The reset inputs' delays count from the bare clock edge. Before, they counted
from the mean clock arrival, and the reset bounds failed by construction::

    core_rst_n to u_adc_reset_sync.stage2 (RESET_B)    slack -1.300 (grade-1)
    input external delay 4.00, data arrival 5.83, max_delay 10.00   slack +4.15 (impl-1, routed)

Sign-off's timing, electrical, clock and power groups were run on the
database in both configurations (``--only slack,electrical,clocks,power,goals``
for ``signoff/saft.toml`` and ``--only slack,electrical,clocks`` for
``signoff/saft_100mhz.toml``). Every item of those groups passed. The goals
group ended in error only on the bench figures, which that run did not
measure.

.. list-table::
   :header-rows: 1

   * - Figure
     - impl-1
     - Limit or goal
   * - setup WNS at ss, 100 MHz, sign-off
     - +0.087 ns
     - at least 0
   * - setup WNS at ss, 80 MHz, sign-off
     - +1.694 ns
     - at least 0
   * - hold WNS, sign-off
     - +0.103 ns
     - at least 0
   * - logic power at 80 MHz
     - 22.30 mW
     - at most 22.76 mW
   * - clock power at 80 MHz
     - 7.24 mW
     - at most 7.40 mW
   * - core_clk mean insertion and skew at ss
     - 4.733 ns, 0.437 ns
     -
   * - hold buffers
     - 1.48% of the cell area
     - at most 8%
   * - placed cell area
     - 514,283 um2, 48.21%
     - 44 to 48% (aim 47.5%)
   * - gcell edges over the adjusted capacity at global route
     - 445, by 550 tracks (none short of real tracks)
     -

The worst setup path after routing is the read select of trace bank 1,
``u_lane[2].u_unit.t_rx_15[1]`` to ``u_trace1.u_macro/csb0`` at +0.09 ns,
9.1 ns of data in 24 stages. Seven of them are full adders of the lane's
index sum (``fa_2`` COUT 0.73 to 0.88 ns each), and the two buffers ahead of
the pin take 0.6 ns. Next come the decoder's ``z_min`` registers (+0.18 ns)
and the time units' tangent products (+0.20 ns).

Timing closed in both grades, but the placed cell area is 2,249 um2 over the
window's 48% edge, and the floorplan check fails on it. Run area-1 takes the
area from the placement repair.
