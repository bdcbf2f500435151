A transfer cut by hresetn: host change and new top layouts
===========================================================

The interface specification cancels an AHB transfer that is in its data
phase when ``hresetn`` falls, and says that the transfer has no effect. The
RTL before commit e752ff1 made every write, and the removal of a report
entry by a ``REPORT_HI`` read, at the first data-phase edge, whatever the
pin did then or in the second data-phase cycle, and it launched the
configuration transfer from the synchronized reset alone.

Cause
-----

With the pin falling in the first data-phase cycle, the captured-valid
flip-flop was cleared at the next edge, but the write strobe, gated only by
the synchronized reset, made the write at the same edge. An ``IRQ_EN``
write raised ``irq`` for one ``hclk`` cycle; a ``CTRL`` write of ``RUN``
and ``CLOSE`` marked the configuration pending, and the handshake sent it
at the edge at which ``host_rst_n`` fell. Whether the core took it then
rested on which of two separate synchronizers resolved first, the request
toggle's or the host reset's copy into ``clk``. With the pin falling in the
second data-phase cycle the write had already been made, and the transfer
left one ``hclk`` cycle ahead of the reset, so the core took it every time:
the window was closed and reported, and ``WINDOW_COUNT`` advanced.

Fix
---

The AHB port gives a commit strobe one cycle after each access that has no
error response, at the edge at which the transfer completes, gated by the
pin at the access edge and at that edge. Register writes, the pending and
close marks of the configuration and the removal of a report entry follow
the strobe. A ``REPORT_HI`` read still moves the FIFO's head register on at
the access, so the next entry is ready for a read that follows at once and
every access keeps its one wait state; the entry leaves the read pointer,
and so ``FIFO_LEVEL`` and the free count on the core side, at the commit.
``irq`` allows for a removal at the same edge, so it falls at the same
cycle as before. The handshake sends only while the pin is high, and its
held words load whenever a transfer is ready, so a toggle that sees the pin
differently from them still carries the register values. The last toggle
before a reset now leads ``host_rst_n`` by at least one ``hclk`` period;
the crossing table of the top's sign-off configurations gives the bound and
lists the flip-flops that read the pin. In normal operation a configuration
transfer leaves one ``hclk`` cycle later than before, and the core's free
count sees a removal one ``hclk`` cycle later.

Tests
-----

The top-level bench, which is locked, passed all 12 runs on the new RTL in
the simulator, and sign-off's design, bench, coverage and mutant checks
passed at both levels (``--only lock,design,bench,mutants,coverage``). The
new unit bench ``rimd_host_reset_tb`` (testbench README, unit benches of
the host) gave, with 37 ``clk`` phases and three delays of the host reset's
copy into ``clk`` in each run:

===========  =================================================  ==========
run          RTL of commit b891f29                              e752ff1
===========  =================================================  ==========
``case1``    fails: ``CTRL`` at 13 of 37 phases with 250 ps,    passes
             3 with 50 ps, none with 0 ps; ``IRQ_EN`` and
             ``REPORT_HI`` at every phase and delay
``case2``    fails at every phase and delay, in every transfer  passes
``control``  passes                                             passes
===========  =================================================  ==========

The failures are those of the specification's rule: a transfer with ``RUN``
1 and a close request reaching the core before the reset did, ``irq``
rising with ``IRQ_EN`` 0, and ``rpt_free`` rising before the reset reached
``clk``. Each run takes under a second in the simulator and in Verilator.
The host's older unit bench cleared the write data at the edge that
completes a transfer, a race that the new commit edge exposed; its driver
now holds the data through that edge, and it passes.

Layouts
-------

Only the top's RTL changed, so the partitions rebuilt to the same figures
as before, and the tops were synthesized and laid out again from
floorplan to GDS with unchanged scripts. Figures from the flows' own
reports of the development build (route summary, ``make own-checks``):

=========================  ==================  ==================
figure                     release 1.1 top     top of e752ff1
=========================  ==================  ==================
setup at SS after routing  +43.7 ps            +64.5 ps
hold at FF after routing   +15.3 ps            +12.6 ps
global-route overflow      107 tracks          141 tracks
routed cells               39,736              39,487
hold cells                 3,108               2,839
=========================  ==================  ==================

Flat timing across the boundary read +28.0 ps of setup at SS and +10.2 ps
of hold at FF in ``func`` and +10.7 ps of hold in ``shift``, as before,
since the worst paths lie inside a partition. The ECO revision built on
the new base top with the same patches and scripts: 24 cells added, none
moved, and 15 cells of the old threshold logic removed (13 before, with
other names), which the ECO top's frozen exceptions now list.

1.45 GHz grade
--------------

The grade's levels were laid out again on the new RTL in the development
build. The partition rebuilt to release 1.2's figures. The top's first
layout routed with +36.3 ps of setup and +14.1 ps of hold in the flow and
67 tracks of overflow, but failed sign-off's ``electrical`` check
(``--only``): the setup repair at placement removed 793 buffers, the input
buffer of ``smp_symbol[3]`` among them, so the port met an AND gate::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: smp_symbol[3]

Turning the repairs' buffer removal off kept the buffer but left a chain of
repeaters on a scan input longer than the tree step's scan ordering follows,
which stopped with ``chain 56 has no flops``. The grade's own placement hook
(``flow/grade/rimd_top_detail_place.tcl``) now runs the same repair and
then puts a buffer on any stream, host or reset input whose net meets
anything else; on this layout it added one, on ``smp_symbol[3]``.

=========================  ==================  ==================
figure                     release 1.2 top     grade top, buffer
=========================  ==================  ==================
setup at SS after routing  +16.1 ps            +39.6 ps
hold at FF after routing   +12.6 ps            +14.6 ps
global-route overflow      4 tracks            2 tracks
routed cells               39,593              39,472
SLVT share, routed         7.6%                7.4%
=========================  ==================  ==================

That layout passes sign-off's ``structure``, ``crossings``, ``parasitics``,
``electrical``, ``slack`` and ``corners`` checks (``--only``), and
``make GRADE=f145 grade-checks`` passed on the grade's layouts in the
development build, each bad case failing as it must: flat timing +31.8 ps
of setup at SS, +11.1 ps of hold at FF and +12.5 ps in ``shift``, 3,012
hold cells at the top, and the partition's 68,169 cells still over their
aim. The grade's whole sign-off was not part of this work; it ran in
release 1.4 (run record ``release14-signoff``).
