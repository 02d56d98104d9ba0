.. ------------------------------------------------------------------
.. runs.rst   Table of the implementation runs
.. ------------------------------------------------------------------

===================
Implementation runs
===================

1. Runs
=======

Each run that decided something is listed in the following table, with its
record. Slack is at the slow corner (slow_1p08V_125C, 5% derates, 3% setup
uncertainty) in func mode. At placement it is taken with ideal clocks and
placement parasitics, after the clock tree with propagated clocks and
estimated parasitics, and at sign-off from the sign-off run on extracted
parasitics, worst over both modes. Hold is the worst of the slow and fast
corners. Area is the standard-cell area without fill and its utilization of
the core less the macros and their halos.

===  ========  ============  ========  ========  ========  ========  =======  ==================  =====================
Run  Level     Stage         WNS ns    TNS ns    Hold ns   Overflow  DRC      Area                Record
===  ========  ============  ========  ========  ========  ========  =======  ==================  =====================
Q1   dtp_quad  placement     +0.809    0.000     -0.562    not run   not run  not measured        dtp_quad_place.rst
Q2   dtp_quad  placement     +0.761    0.000     -0.570    not run   not run  55.8% of free core  dtp_quad_place.rst
Q3   dtp_quad  placement     +1.133    0.000     -0.559    not run   not run  141,207 um2, 46.4%  dtp_quad_place.rst
Q4   dtp_quad  sign-off      +0.768    0.000     +0.094    0         0        156,510 um2, 51.4%  dtp_quad_route.rst
Q5   dtp_quad  sign-off      not kept  not kept  not kept  0         not run  156,488 um2, 51.4%  dtp_quad_route.rst
Q6   dtp_quad  sign-off      +0.695    0.000     +0.083    0         0        157,045 um2, 51.6%  dtp_quad_route.rst
Q7   dtp_quad  clock tree    +0.797    0.000     +0.107    not run   not run  156,436 um2, 51.4%  dtp_quad_route.rst
Q7   dtp_quad  global route  +0.766    0.000     +0.084    0         not run  not measured        dtp_quad_route.rst
Q7   dtp_quad  sign-off      +0.619    0.000     +0.087    0         0        157,619 um2, 51.8%  dtp_quad_route.rst
Q8   dtp_quad  sign-off      +0.678    0.000     +0.111    0         0        157,804 um2, 52.2%  dtp_quad_signoff.rst
T1   dtp_top   placement     -1.729    -3.458    -0.028    not run   not run  551,750 um2, 37.1%  dtp_top_place.rst
T2   dtp_top   placement     +0.701    0.000     -0.071    not run   not run  551,988 um2, 37.1%  dtp_top_place.rst
T3   dtp_top   clock tree    +0.362    0.000     +0.092    not run   not run  not measured        dtp_top_route.rst
T3   dtp_top   global route  not run   not run   not run   49        not run  not measured        dtp_top_route.rst
T4   dtp_top   clock tree    +0.677    0.000     +0.145    not run   not run  590,731 um2, 39.7%  dtp_top_route.rst
T4   dtp_top   global route  -0.314    -0.496    -0.152    0         not run  not measured        dtp_top_route.rst
T5   dtp_top   clock tree    +0.665    0.000     +0.145    not run   not run  590,903 um2, 39.7%  dtp_top_route.rst
T5   dtp_top   global route  +0.101    0.000     +0.054    0         not run  not measured        dtp_top_route.rst
T5   dtp_top   sign-off      +0.577    0.000     -1.264    0         not run  596,098 um2, 40.1%  dtp_top_route.rst
T6   dtp_top   sign-off      +0.267    0.000     -1.342    0         0        597,966 um2, 38.8%  dtp_top_signoff.rst
Q9   dtp_quad  sign-off      +0.700    0.000     +0.086    0         0        157,742 um2         dtp_top_closure.rst
T7   dtp_top   clock tree    +0.135    0.000     not kept  not run   not run  not measured        dtp_top_closure.rst
T7   dtp_top   global route  -0.011    -0.014    +0.055    0         not run  not measured        dtp_top_closure.rst
T7   dtp_top   sign-off      -0.449    -2.893    -0.015    0         0        600,096 um2, 38.9%  dtp_top_closure.rst
T8   dtp_top   clock tree    +0.657    0.000     not kept  not run   not run  not measured        dtp_top_closure.rst
T8   dtp_top   global route  -0.011    not kept  +0.035    0         not run  not measured        dtp_top_closure.rst
T8   dtp_top   sign-off      passes    0.000     -0.010    0         not run  not measured        dtp_top_closure.rst
Q10  dtp_quad  sign-off      +0.700    0.000     +0.086    0         0        157,735 um2, 52.2%  signoff_runs.rst
T9   dtp_top   sign-off      +0.395    0.000     +0.073    0         0        600,699 um2, 39.0%  signoff_runs.rst
T10  dtp_top   sign-off      +0.243    0.000     +0.070    0         0        601,127 um2, 39.0%  signoff_runs.rst
T11  dtp_top   sign-off      +0.211    0.000     +0.070    0         0        601,191 um2, 39.0%  signoff_runs.rst
T12  dtp_top   clock tree    +0.344    0.000     not kept  not run   not run  not measured        dtp_top_gates.rst
T12  dtp_top   global route  -0.159    -0.342    +0.037    0         not run  not measured        dtp_top_gates.rst
T13  dtp_top   clock tree    +0.786    0.000     +0.129    not run   not run  596,901 um2, 38.7%  dtp_top_gates.rst
T13  dtp_top   global route  +0.091    0.000     +0.051    0         not run  602,403 um2, 39.1%  dtp_top_gates.rst
T14  dtp_top   clock tree    +0.792    0.000     +0.096    not run   not run  534,941 um2, 34.7%  dtp_top_gates.rst
T14  dtp_top   global route  +0.112    0.000     +0.030    0         not run  540,806 um2, 35.1%  dtp_top_gates.rst
T14  dtp_top   sign-off      +0.523    0.000     +0.070    0         0        541,691 um2, 35.1%  dtp_top_gates.rst
T15  dtp_top   clock tree    +0.792    0.000     +0.146    not run   not run  538,639 um2, 34.9%  dtp_top_gates.rst
T15  dtp_top   global route  +0.108    0.000     +0.032    0         not run  544,498 um2, 35.3%  dtp_top_gates.rst
T15  dtp_top   sign-off      +0.260    0.000     +0.075    0         0        545,090 um2, 35.4%  dtp_top_gates.rst
T16  dtp_top   sign-off      +0.260    0.000     +0.075    0         0        545,089 um2, 35.4%  dtp_top_gates.rst
T17  dtp_top   sign-off      +0.249    0.000     +0.075    0         0        554,058 um2, 36.0%  dtp_top_counter_clear.rst
===  ========  ============  ========  ========  ========  ========  =======  ==================  =====================

The Q5 sign-off run was stopped after its timing checks, and its slack
figures were not kept. T3 stopped on overflow at global route before any
timing was taken there, and T4 was taken past the slack gate of global
route by hand and stopped during antenna repair. The hold figure of T5 is
its shift mode (func: -0.016 ns), and its design rule decks had not ended
when the row was written. T6 is the top built by make on the partition of
run Q8. Its hold figure is its shift mode (func: -0.002 ns).

Q9 to T11 were made in this order, T7 in ``build/``, T8 in a trial folder,
Q10 with T9 and T10 by ``make signoff`` on clean checkouts, and T11 by
``make signoff`` from a copy of T10's build, with the changed ECO stage. T7's
sign-off row is its routed database before the ECO stage. T8's sign-off run was
stopped during its design rule decks, so its setup row gives only that
every setup item passed, and its hold figure is shift mode at the fast
corner. The utilization of T7 to T11 is taken over the free core of T6.

The release run R4, a ``make signoff`` of commit 72378a0 from an empty build
folder, rebuilt Q10 and T11 byte for byte, so they have no rows of their
own (Release 1.0, section 2).

T12 to T16 carry the queue entry gates of release 1.1 and were built on
Q10's partition. T12's clock tree hold was overwritten by T13's run, and
T12 stopped at the slack gate of global route. T13 was stopped in detailed
routing. T15's sign-off run failed on capacitance at two flops and passed
every other check, and its area is given to the five figures that the run
printed. T16 is T15's routed database through the changed ECO
stage. The utilization of T12 to T16 is taken over the free core of T6, as
for T7 to T11.

The release runs R6 and R7, ``make signoff`` of commits a02c322 and
293fd4e from empty build folders, rebuilt Q10 and T16 byte for byte, so
they have no rows of their own (Release 1.1, section 2, and Release 1.2,
section 2).

T17 is the counter read-and-clear ECO of release 1.3 on T16's routed
database, rebuilt by make in the same build folder. Its area is
sign-off's cell area of the ECO database, and its utilization is taken
over the free core of T6, as for T16.
