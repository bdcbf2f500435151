Release 1.1 layouts at 689.6 ps
===============================

The routed layouts of release 1.1 (commit cf0fdfd, the development build
whose stage stamps equal those of the clean release run) were timed at the
1.45 GHz grade's period before any change for the grade. ``make GRADE=f145
grade-measure`` reads each level's routed netlist and the flow's
parasitics in OpenSTA at SS, with the grade's functional SDC, which differs
from the level's only in the period (``flow/grade/measure_timing.tcl``).
The top is timed with the partition's timing view, and both levels flat
with the copies that ``check-flat`` writes. ``scripts/grade_classes.py``
sorts every failing endpoint into a class by its start and end points and
splits the worst path of each class.

Summary
-------

=====================  ========  =========  ================
timing at 689.6 ps     WNS (ps)  TNS (ps)   failing endpoints
=====================  ========  =========  ================
``rimd_corr``          -23.1     -1,272.1   170
``rimd_top``           -10.5     -10.5      1
flat                   -23.1     -5,092.4   681
=====================  ========  =========  ================

At 740.7 ps the same layouts have +32.2, +45.2 and +28.0 ps. Flat timing
holds the four partitions' 680 endpoints and one of the top's.

By class
--------

Failing endpoints in one partition, and the worst path of each class:

=====================  =========  ======  ======  ==============  =====  ====  =====================
class                  endpoints  worst   TNS     skew after      cell   wire  cells by Vt
                                  (ps)    (ps)    CRPR (ps)       (ps)   (ps)
=====================  =========  ======  ======  ==============  =====  ====  =====================
lane squarers          50         -23.1   -339    -6.6            576.8  2.3   7 LVT, 5 RVT, 6 SLVT
store read-add-write   38         -22.8   -307    -22.0           551.2  6.2   2 LVT, 3 RVT, 17 SLVT
lane sum over groups   27         -21.0   -270    -11.9           582.1  2.2   7 LVT, 1 RVT, 15 SLVT
sample fan-out tree    30         -20.6   -311    -27.1           549.9  2.1   10 LVT, 1 RVT, 9 SLVT
lane row sums          25         -4.4    -45     -2.6            551.9  5.8   7 RVT, 2 SLVT
stream ports (top)     1          -10.5   -10.5   \-              266.8  14.3  3 LVT, 2 RVT, 1 SLVT
=====================  =========  ======  ======  ==============  =====  ====  =====================

The worst paths by class:

- squarers: ``gen_lane[6].u_lane.sums_i[23]`` to ``magnitude_i[16]``
- store: ``u_store.mem_read_data[24]`` to ``u_store.floor_delta[29]``, the
  subtraction of the old from the new metric for the floor sum
- sum over groups: ``gen_lane[2].u_lane.total_carry[0]`` to ``low_total[24]``
- sample fan-out: ``bc_data_pin[48]`` to ``sample_sum[32]``, the pair sums
  after the pin register
- row sums: ``gen_lane[5].u_lane.symbols[22]`` to ``rows_q[46]``
- stream port: ``seq_tvalid`` to ``u_seq_loader.ready_q``, whose input
  arrives 855.9 ps after the edge (the port budget against the mean
  register arrival)

No endpoint fails in the peak list, at an SRAM input or output, at a
partition pin or at a clock gate. The clock-to-output of the launching
flip-flops is 66 to 77 ps and their setup 23 to 38 ps. By unit, the lanes
hold 102 of the partition's endpoints, the store 38 and the sample pairs
at the partition's own level 30.

Reading
-------

Every failing path is cell delay: wire is under 7 ps and the skew left
after the common path is 3 to 27 ps. The lanes' squarer and row-sum paths
and the sample pairs still hold LVT and RVT cells, which are 15 to 20% and
31 to 39% slower than SLVT at SS. The store's subtraction and the lanes'
accumulator are already mostly SLVT, so Vt alone leaves them less margin.
The grade's plan (the plan, speed grade 1.45 GHz) takes its means from
this table.

The full reports are ``build/f145/measure/build/LEVEL/classes.rpt``; the
same figures came from a first run of the scripts by hand, before the make
target existed.
