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
