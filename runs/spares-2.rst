spares-2: no chain ends at a spare flop
=======================================

Run spares-1's layout was built again from the scan stitch on, with the
stitcher and eco fixes of commit c746959 but one trace-bank clock stage::

    scan_stitch: 1 chains ended at a spare flop, each now ends at its last other flop

Every pin kept its limits after the repair on routed wires, but setup did
not close::

    == routed, extracted wires
      pins over a limit 0, 1 before the repair on routed wires (setup WNS -0.151 ns), after repair rounds: 1 to 0
      hold buffers added 1313, 6829.0 um2; all hold buffers 1.54% of 529477.8 um2 cell area (limit 8.0%)
      slow  setup WNS  -0.151 TNS    -0.151   hold WNS   0.304 TNS     0.000
    u_trace0.u_macro/csb0 (sky130_sram_2kbyte_1rw1r_32x512_8)   15.01   15.16   -0.15 (VIOLATED)
    == after the eco
      slack under its margin: setup WNS -0.150 ns at the slow corner
    Error: eco.tcl, 316 eco: setup WNS -0.150 ns at the slow corner

Diagnosis, from the path and a query of the routed database with the eco
stage's extraction:

- The data path from ``u_lane[0].u_unit.t_tx_15[0]`` to the select is
  9.45 ns in both layouts, cell for cell release 1.3's. The capture clock
  moved: bank 0's clock pin arrived at 15.34 ns (5.34 ns into the cycle)
  against 15.52 ns in release 1.3, while lane 0's register arrived at
  5.68 ns (5.74 ns). The pin came 0.34 ns before the launching register
  (0.22 ns in release 1.3).
- The pin hangs one ``clkbuf_4`` after the parent of its read registers'
  leaf (``sram_late_pattern``). The tree that the tree builder made around
  the spare flops put that parent 0.25 ns earlier.
- The banks' read paths, launched from the falling edge, had 3.25 ns or
  more of setup at ss, and the worst hold into any bank input was +0.099 ns
  at ff (``din0[23]`` of bank 0):

======  ===================  ===================  ============================
Bank    read setup, ss (ns)  select setup (ns)    address setup, port 0 (ns)
======  ===================  ===================  ============================
0       3.755 / 3.405        -0.151 / +0.075      +0.339
1       3.817 / 3.260        +0.403 / +0.525      +0.500
2       3.321 / 3.249        +0.342 / +0.722      +0.208
======  ===================  ===================  ============================

(ports 0 / 1; the eco cannot resize its way out, since every cell of the
path is already at the size the repair chose.)

Fix (commit c746959): each trace bank's clock pin takes two ``clkbuf_4``
stages instead of one (``sram_late_stages 2``), and such a pin may lie up to
0.9 ns after its registers' mean (``sram_late_limit``, 0.6 before). The read
paths give up about 0.3 ns of their 3.25 ns, and the hold into the bank
inputs is repaired on the routed wires as before.
