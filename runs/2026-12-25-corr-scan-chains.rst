rimd_corr scan chain length
===========================

The partition has ten scan chains (``scan_in[9:0]``, ``scan_out[9:0]``),
and a chain may hold at most 1,500 flops. The first RTL had 12,885
registers, 1,289 a chain. The current RTL has 16,424, so the chains that the
flow stitches after global placement hold 1,643 flops each, and the
floorplan check fails::

  FAIL  chain 0: 1643 flops, ends at scan_out[0], limit 1500
  ...
  FAIL  chain 9: 1637 flops, ends at scan_out[9], limit 1500
  pass  16424 of 16424 scan flops on a chain

The stitch itself is sound: every scan flop is on exactly one chain, each
chain runs from ``scan_in[k]`` to ``scan_out[k]``, and the placed netlist with
``scan_en`` held low was proved equal to the RTL.

==========================  =========  ===========
chains                      per chain  within 1,500
==========================  =========  ===========
10 (the current ports)      1,643      no
11                          1,494      yes, 6 to spare
12                          1,369      yes
==========================  =========  ===========

Ten chains hold at most 15,000 flops, so either the partition gets 12 scan
ports (11 leave no room for the registers that a later change adds), or its
register count falls below 15,000. The flow takes the chain count from
``SCAN_CHAINS`` in ``flow/rimd_corr/config.mk``.
