rimd_corr early sign-off
========================

The early sign-off holds the partition's constraints and taps to the limits
on the placed layout (``make early-corr``, which runs
``signoff run signoff/rimd_corr.toml --early build/rimd_corr/placed.def``),
with ideal clocks and no parasitics.

The first run failed the ``sdc`` check in both modes::

  fail input_delay/func: bc_addr[0], bc_addr[1], bc_addr[2] and 601 more:
    no [[timing.port]] gives input_ns (the SDC has [0, 0.25] ns as written at SS)
  fail driver/func: ... clk: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]]
    gives its driver

The partition's limits lock no port budgets, so the configuration now states
them in a ``[[timing.port]]`` entry that matches the SDC: 0 to 250 ps on
every input and output, BUFx2_ASAP7_75t_R as driver and 4 fF of load. The
clock port had been given a BUFx4 driver, and now takes the same BUFx2 as the
other inputs.

A later run failed ``sdc`` on ``port 'cfg_run' not found``, after the port
left the partition's interface. The port groups of the SDC now go by prefix
(``bc_*``, ``ld_*``, ``cfg_*``), so that a port that is added or removed
within an interface needs no change there.

=============  =========================  ==================
check          first run                  after the fixes
=============  =========================  ==================
lock           pass                       pass
placement      pass (taps)                pass (taps)
exceptions     pass                       pass
constrained    pass                       pass
sdc            12 of 20 items             20 of 20 items
verdict        SIGNOFF FAIL               SIGNOFF PARTIAL
=============  =========================  ==================

PARTIAL is the best verdict that an early run gives. Slack, clock
latencies, legal placement and whether the port budgets count from the
mean clock arrival are judged only by the whole run, after routing.
