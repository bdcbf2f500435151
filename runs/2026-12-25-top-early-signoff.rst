rimd_top early sign-off
=======================

The early sign-off holds the top's constraints and taps to the limits on the
placed layout::

  signoff run signoff/rimd_top.toml --early build/rimd_top/placed.def \
    -D corr_views=build/rimd_top/standin

It writes to ``build/signoff/rimd_top.early``. The partition's views are
named by the ``corr_views`` variable, which points at the partition build by
default.

The first run failed the ``sdc`` check in both modes::

  fail driver/func: clk, hclk, hresetn and 41 more: driven by BUFx2_ASAP7_75t_R,
    and no [[timing.port]] gives its driver
  fail input_delay/shift: ahb_haddr[10], ... no [[timing.port]] gives input_ns
  fail derate/func: g_part[0].u_corr, ... derated 5%, with a typical view only
    (at least 10% each way)
  note: the design's flow.sdc names constraints/rimd_top.shift.sdc, which the
    main [[mode]] does not list

The locked limits give budgets for the stream, AHB and interrupt ports in
``func`` only. The configuration now also gives the drivers and loads of the
clock, reset and test ports in ``func``, and the budgets of every port in
``shift``, as the two SDCs state them. The design description names only
the ``func`` SDC as the flow's.

The derate item counts an instance as typical-only when its views are equal
at every corner. The partition stand-in had written one view three times,
and a run with the placed partition's views (slow and fast, with the slow
one standing in for the missing typical view) failed the same way. The
stand-in now scales its arcs and its planned insertion delay by corner. The
partition build writes no typical view yet, so the run on the partition's
own views cannot pass this item until it does.

=============  =========================  =========================
check          first run                  after the fixes
=============  =========================  =========================
lock           pass                       pass
placement      pass (taps)                pass (taps)
exceptions     pass                       pass (3 of 3)
constrained    pass                       pass (19 of 19)
sdc            13 of 21 items             21 of 21 items
verdict        SIGNOFF FAIL               SIGNOFF PARTIAL
=============  =========================  =========================

The last run is on the final placement of the placement record, with 58
scan chains (12 a partition). The shift SDC takes the last chain as the
``hclk`` chain and every other one as a ``clk`` chain, so that it follows the
chain count. Its figures::

  PASS  sdc          21 of 21 items passed
  figures: timed_endpoints=30672 exceptions=20 excepted_endpoints=520 max_delays_ns=10.741
  SIGNOFF PARTIAL rimd_top (not signed off): 5 passed

The early run leaves the scan inputs of 11,676 flops undriven, since the top
chains are not stitched yet, and times ``rst_n`` and ``hresetn`` by their
``set_max_delay`` alone. Slack, clock latencies, port budgets against the
mean clock arrival, crossings and the grid are judged only by the whole run.
