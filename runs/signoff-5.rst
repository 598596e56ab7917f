signoff-5: the record renewed
=============================

``signoff run signoff/saft.toml --record -j 8`` judged the layout of
signoff-4 (commit 736c19c) again, unchanged, and wrote its figures to
``runs/signoff.csv`` in place of those of signoff-3. It took 9 min 21 s and
ended::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS saft: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==========================  ============  ============
Recorded figure             signoff-3     signoff-5
==========================  ============  ============
cell area                   550,288 um2   536,857 um2
wire length                 2.394 m       2.324 m
setup slack                 +0.550 ns     +0.311 ns
hold slack                  +0.104 ns     +0.099 ns
power                       120.5 mW      120.3 mW
==========================  ============  ============

The other thirteen figures are unchanged. Why setup and hold slack fell is
given in signoff-4.

The worst paths of each mode and the worst SRAM input slews that sign-off
lists are those of signoff-4, as ``scripts/signoff_paths.py`` gives them for
this run::

    func setup at ss_100C_1v60
      +0.311 ns  u_trace2.p0_rdata[0]$_DFF_P_ -> u_lane[4].u_unit.product_low_18[15]$_DFF_P_ (core_clk)
          data path 10.83 ns (cells 10.83, wires 0.00; largest sdfxtp_4 u_trace2.p0_rdata[0]$_DFF_P_/Q 1.06), clock skew -0.64 ns, setup time -0.44 ns
      +0.376 ns  u_fit.u_datapath.right[1]$_DFFE_PP_ -> u_fit.u_datapath.u_multiplier.high_low[28]$_DFF_P_ (core_clk)
          data path 11.13 ns (cells 11.13, wires 0.00; largest fa_2 _60314_/SUM 1.19), clock skew -0.49 ns, setup time -0.43 ns
      +0.380 ns  u_lane[2].u_unit.t_tx_15[2]$_DFF_P_ -> u_trace1.u_macro (core_clk)
          data path 11.38 ns (cells 11.38, wires 0.00; largest fa_2 _36003_/SUM 0.93), clock skew -0.43 ns, setup time -0.10 ns
    func hold at ff_n40C_1v95
      +0.099 ns  smp_data[51] -> u_capture_adc.push_data[51]$_DFF_P_ (adc_clk)
          data path 0.17 ns (cells 0.17, wires 0.00; largest clkbuf_2 input12912/X 0.11), input delay 0.00 ns at 0.69 ns, hold time -0.05 ns
      +0.110 ns  smp_data[38] -> u_capture_adc.push_data[38]$_DFF_P_ (adc_clk)
          data path 0.20 ns (cells 0.20, wires 0.00; largest clkbuf_2 input12897/X 0.07), input delay 0.00 ns at 0.69 ns, hold time -0.04 ns
      +0.113 ns  smp_data[29] -> u_capture_adc.push_data[29]$_DFF_P_ (adc_clk)
          data path 0.19 ns (cells 0.19, wires 0.00; largest clkbuf_2 input12887/X 0.13), input delay 0.00 ns at 0.69 ns, hold time -0.05 ns
    shift setup at ss_100C_1v60
      +7.705 ns  u_fifo.storage[1][3]$_DFFE_PP_ -> u_fifo.rd_data[3]$_DFFE_PP_ (path delay)
          data path 4.35 ns (cells 4.35, wires 0.00; largest or3b_2 _39704_/X 1.60), setup time -0.45 ns
      +7.706 ns  u_fifo.storage[1][4]$_DFFE_PP_ -> u_fifo.rd_data[4]$_DFFE_PP_ (path delay)
          data path 4.34 ns (cells 4.34, wires 0.00; largest or4b_2 _39714_/X 2.04), setup time -0.45 ns
      +7.714 ns  u_fifo.storage[1][1]$_DFFE_PP_ -> u_fifo.rd_data[1]$_DFFE_PP_ (path delay)
          data path 4.34 ns (cells 4.34, wires 0.00; largest or4_2 _39681_/X 2.17), setup time -0.45 ns
    shift hold at ff_n40C_1v95
      +0.099 ns  smp_data[51] -> u_capture_adc.push_data[51]$_DFF_P_ (adc_clk)
          data path 0.17 ns (cells 0.17, wires 0.00; largest clkbuf_2 input12912/X 0.11), input delay 0.00 ns at 0.69 ns, hold time -0.05 ns
      +0.110 ns  smp_data[38] -> u_capture_adc.push_data[38]$_DFF_P_ (adc_clk)
          data path 0.20 ns (cells 0.20, wires 0.00; largest clkbuf_2 input12897/X 0.07), input delay 0.00 ns at 0.69 ns, hold time -0.04 ns
      +0.113 ns  smp_data[29] -> u_capture_adc.push_data[29]$_DFF_P_ (adc_clk)
          data path 0.19 ns (cells 0.19, wires 0.00; largest clkbuf_2 input12887/X 0.13), input delay 0.00 ns at 0.69 ns, hold time -0.05 ns
    SRAM inputs with a view limit of their own, func at ss_100C_1v60
      0.332 ns  u_curve1.u_macro/addr0[7]
      0.300 ns  u_curve1.u_macro/addr0[6]
      0.285 ns  u_curve2.u_macro/addr0[7]
