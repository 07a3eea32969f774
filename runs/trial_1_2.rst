..
   ============================================================================
   trial_1_2.rst
   Whole sign-off run ahead of release 1.2
   ============================================================================

==================================================
Run trial_1_2: make signoff ahead of release 1.2
==================================================

1. Setup
========

``SIGNOFF_JOBS=8 make signoff``, without ``--record``, on a clean clone of
63e6eb6 with an empty build folder. That commit holds the AU-4 row enable
change (ea7b650) and the bench of release 1.1, not the bench's new tests. The
machine ran other work beside it for most of the run, with a load of 15 to
16 on its 15 cores. The layout took 520 s and the sign-off command
11,999 s. The run is not a release run and its figures are not recorded in
``runs/signoff.csv``.

2. Result
=========

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 2560 s
     fail port_buffers: 1 ports meet logic with no buffer or pad between: event_ready
   PASS  slack        36 of 36 items passed, 2577 s
   FAIL  gatesim      9 of 14 items passed, 11978 s
     fail final/test=collisions: fails from seed1, seed2, seed3, ones: no verdict
       after 20 minutes
     fail final/test=burst: ... not run, since test=collisions.seed1 had timed out
   FAIL  record       25 of 26 items passed, 0 s
     fail wire_length_um: 6.0651e+05, recorded as 6.4119e+05 (within 1.28e+04)
   SIGNOFF FAIL ptr_analyzer (not signed off): 23 passed; failed: gatesim,
     electrical, record; open: bench, coverage, mutants

Setup was +108.8 ps at func SS (release 1.1: +110.9 ps) and hold +11.6 ps at
func FF (+12.8 ps). Power was 66.6 mW (66.7 mW), with 82,988 cells placed
(83,166). The own checks up to ``scan_gate_bad`` passed. The run was then
stopped in the latency step, so that the layout could be rebuilt with the
fix below.

3. Port buffer of event_ready
=============================

Global placement replaced the port buffer of ``event_ready`` by an inverter
pair. Setup repair then removed 495 buffers and inverters, and among them
the inverter on the port net, so that the port met two gates directly.
Release 1.1 had kept it by chance.

The first fix held every port net. It kept the inverter, but hold repair
could then not place its buffers on input port nets, and the repair stage
ended with hold at -60.8 ps slow and -40.9 ps fast. That fix was dropped.

The repair stage now holds the buffer or inverter on each port net instead
(``flow/repair.tcl``). Rebuilt from the repair stage on this run's build,
``event_ready`` keeps its inverter, and every port net of the repair
stage's DEF meets only a buffer or an inverter. The figures before the fix
are those of the same layout built at ea7b650.

The table gives the flow's own figures before and after the fix.

=================================  ================  ================
Figure                             before the fix    with the fix
=================================  ================  ================
repair: setup WNS slow (ps)        +4.2              +0.8
repair: hold WNS slow / fast (ps)  +28.9 / +10.0     +29.0 / +9.9
repair: buffers removed            495               507
final: setup WNS slow (ps)         +30.8             +27.9
final: hold WNS slow / fast (ps)   +37.9 / +13.0     +38.1 / +13.0
detailed routing violations        0                 0
``event_ready`` port net           two gates         its inverter
=================================  ================  ================

In the final stage's DEF every one of the 307 port nets meets only a
buffer or an inverter. The worst setup path of the flow's own report is a
bounded path to the elastic buffers' scan enable pins, as before.

4. Gate-level time-out
======================

The collision run on the final netlist gave no verdict from any of its four
starts, and the three runs after it were not started. In run
``release_1_1_run2`` the same run on the same bench passed, with twelve jobs
and no other work on the machine. The cause was not established: the load
beside this run, and its fewer jobs, are the differences seen. The release
run is therefore started alone on the machine, with the jobs of
``release_1_1_run2``.

5. Not checked
==============

The fixed layout was rebuilt from the repair stage to the final stage
(2 min 29 s from the global route on) but not judged by the sign-off
command, so the electrical check has not been seen to pass on it.
The record check fails because the layout changed and the run did not
record, as expected. The own checks from ``latency`` on were not run.
