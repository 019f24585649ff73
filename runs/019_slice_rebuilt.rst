Slice built again on a replaced machine
=======================================

The machine that held the builds of runs records 013 to 017 was replaced,
and no build survived. The slice was built again from the committed files at
commit 2da128c and later (``make slice-place slice-grt``, 8 threads), with
signals on M2 to M6 as in runs record 013.

Every stage up to global route repeats runs record 013 exactly:

============================= ================== ==================
Figure                        Runs record 013    This record
============================= ================== ==================
Placed setup WNS              +3.5 ps            +3.54 ps
Global-route demand, M2       243,903            243,903
Global-route demand, M6       151,341            151,341
Global-route overflow         0                  0
Setup WNS after repair        -72.9 ps           -72.874 ps
Hold WNS after repair         -1.1 ps            -1.122 ps
Cells after global route      81,201             81,201
============================= ================== ==================

The global route needed its overflow iterations again and, with the repair
after it, took 1 h 44 min (6,270 s, peak 3.1 GB)::

    M2    419409   243903   58.15%   0 / 0 / 0
    M6    404109   151341   37.45%   0 / 0 / 0
    Total 2637270  974776   36.96%   0 / 0 / 0
    [INFO GRT-0018] Total wirelength: 699322 um

The detailed route was then started on 14 threads (``make slice-route
NUM_CORES=14``) to gain time, against runs record 013's 8. Its first
iteration ended with the same count as runs record 013's::

    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 100% with 20990 violations.
    [INFO DRT-0199]   Number of violations = 29363.

That iteration took 38 minutes, and 26 GB were in use during the next. The route was stopped during its second iteration, so that the
session's CI check could run on an idle machine, and this build has no
routed slice, GDS or sign-off run. The slice's figures in the README
still come from runs record 013. The slice ECO of runs record 017 has to
run again on a routed build.
