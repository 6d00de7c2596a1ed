.. ---------------------------------------------------------------------------
.. r32_run.rst: sign-off of the final testbench on R30's layout
.. ---------------------------------------------------------------------------

===========================================================================
R32: Sign-off of the final testbench on R30's layout
===========================================================================

R32 is ``make signoff THREADS=10`` at c97d83d, in a fresh clone whose
``build/`` folder was a copy of R30's, with the simulation and report
folders removed. The top's and the lane's stages were all up to date by
content, so no layout stage reran, and the run signed off R30's databases
with the final testbench. It ran from 19:02 to 20:18, beside a
``make wq-depths`` run.

Changes since R31
=================

- The testbench cases of the RTL mends, with the MAC sink failing any cycle
  in which ``egr_tready`` is high and ``egr_tvalid`` low inside a frame.
  The sign-off bench holds twelve runs at most within 40 s of simulation, so
  the gain cases follow the ``config`` run, the egress and frame cases the
  ``mtu`` run, and the reset release cases the ``resets`` run. The two
  start-up runs at full load are too long for it and run in ``make
  bench-startup``, in CI and in ``make signoff``.
- A full reset in the testbench restarts the expected ``ecpriSeqid`` at 0.
- ``make egress-rate`` and ``make bench-startup`` among the project's checks.
- ``runs/signoff.csv`` renewed from R31 (e8b3caf).

Results
=======

Both levels pass::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS txs: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The layout figures are R31's (``r31_run.rst``). The top's twelve bench
runs took 32.0 s of RTL simulation, and every one passed on the
synthesized and the final netlist from three random starts and from all
ones. The figures that the testbench moved are listed below.

===================================  ==============  ==============
Figure (sign-off)                    R31             R32
===================================  ==============  ==============
Top mutants caught (control)         93.3% (80%)     93.3% (85%)
Top line and branch coverage         98.3%, 96.6%    98.3%, 96.6%
Lane mutants caught (control)        96.7% (95%)     96.7% (95%)
Top RTL simulation, twelve runs (s)  21.0            32.0
===================================  ==============  ==============

The reset release cases caught the mutant of lane 3's port reset copy
that survived in R31. Five mutants survive at the top and two at the lane;
the README gives the reason each is taken as equivalent, or out of reach.

The project's checks on R32:

======================================  ====================================  ======
Check                                   R32                                   Result
======================================  ====================================  ======
Start-up runs (``bench-startup``)       2 of 2                                pass
Egress rate with a backlog              1 to 4 PRBs 60.50% to 92.14%          miss
Scheduled offsets                       as R31, five read-loop pins           miss
Idle power, top, slot run               27.1% (2.431 of 8.960 mW)             miss
Reset data, four-state reset, scan      pass                                  pass
Flat timing, clock tree, clock slew     as R31                                pass
Cell share, IR sum, views check         as R31                                pass
======================================  ====================================  ======

What was not run
================

No layout stage ran in R32, and no release run was made on this build.
``make wq-depths`` ran beside it on the same commit in another clone:
depths 3 to 6 pass every run, start-up and slot runs included, and depth
2 fails ``test=review`` as before.
