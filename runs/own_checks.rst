.. ------------------------------------------------------------------
.. own_checks.rst   The project's own sign-off checks on Q8 and T6
.. ------------------------------------------------------------------

===============================
Own sign-off checks, Q8 and T6
===============================

1. Runs
=======

The project's own checks cover what the sign-off command does not measure.
They were run with ``make BUILD=build/q52 <check>`` on the routed partition
of run Q8 and the routed top of run T6, which is built on it. Each check has
a bad case that it must reject (``make <check>-bad``), and each was seen to
fail on it. The results are given in the following table.

================  =======================================================  ======
Check             Figure                                                   Result
================  =======================================================  ======
four-state        0 of 16,087 control output samples unknown from reset    PASS
                  on, top RTL in Icarus
quad-utilization  52.2%, 157,804 um2 of cells over 302,403 um2 of core     PASS
                  less the SRAMs and halos
clock-insertion   slow: 3.009 ns latest of 10,378 core_clk sinks, skew     PASS
                  0.479 ns, SRAM clock pins within 0.060 ns of their
                  registers. fast: 1.303 ns, 0.188 ns, 0.028 ns
scan-shift        16 chains, 10,765 flops, 256 pattern bits each, on the   PASS
                  routed netlists of both levels
stops-netlist     41,174 core cycles, every stream word as the model       PASS
                  gives it, on the routed netlists of both levels
flat-timing       func: setup +0.346 ns, hold -0.097 ns (slow) and         FAIL
                  -0.099 ns (fast). shift: hold -1.343 ns, removal
                  -0.046 ns
================  =======================================================  ======

2. Flat timing
==============

Linked flat, the partitions' result paths into the top's collector miss
hold by up to 0.099 ns::

    FAIL flat timing func slow: setup +0.346 ns, hold -0.097 ns, recovery +3.541 ns, removal +0.787 ns
    FAIL flat timing func fast: setup +3.688 ns, hold -0.099 ns, recovery +6.437 ns, removal +0.282 ns

The top's hold repair sees these paths through the partition's timing view,
which gives the partition's clock-to-output at its port, so the short wire
beyond it is judged with more margin than it has. The shift-mode misses
(-1.343 ns hold, -0.046 ns removal) have the cause of the top's shift-mode
hold misses: in shift mode the hclk and link_clk trees arrive about 1.5 ns
ahead of the core tree. Both are in the pending list.

3. Unchecked
============

Nets that cross a partition edge carry only their driver side's
parasitics, since the two SPEF files are not joined at the partition pin,
so boundary paths leave out the far side's wire. The stop run uses cell
models made from the typical Liberty, and a model of ``sg13g2_slgcp_1``
written for it, since Verilator cannot run the kit's flop models.
