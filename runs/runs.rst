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
uncertainty) in func mode, with ideal clocks and placement parasitics, so it
is an estimate until the clock tree and extraction exist. Hold is the worst
of the slow and fast corners. Area is the standard-cell area and its
utilization of the core less the macros and their halos.

=====  ========  ============  =======  =======  =======  ========  =======  ===================  =====================
Run    Level     Stage         WNS ns   TNS ns   Hold ns  Overflow  DRC      Area                 Record
=====  ========  ============  =======  =======  =======  ========  =======  ===================  =====================
Q1     dtp_quad  placement     +0.809   0.000    -0.562   not run   not run  not measured         dtp_quad_place.rst
Q2     dtp_quad  placement     +0.761   0.000    -0.570   not run   not run  55.8% of free core   dtp_quad_place.rst
Q3     dtp_quad  placement     +1.133   0.000    -0.559   not run   not run  141,207 um2, 46.4%   dtp_quad_place.rst
T1     dtp_top   placement     -1.729   -3.458   -0.028   not run   not run  551,750 um2, 37.1%   dtp_top_place.rst
T2     dtp_top   placement     +0.701   0.000    -0.071   not run   not run  551,988 um2, 37.1%   dtp_top_place.rst
=====  ========  ============  =======  =======  =======  ========  =======  ===================  =====================

Global routing and the design rule decks have not been run on any level, so
the overflow and DRC columns hold no figure yet.
