Route-23: the current RTL to global route
=========================================

Route-23 is the committed flow on the RTL of commit 89fc5dc, which adds to
route-22's RTL the shared divider's new order (the magnitude ahead of both
background reciprocals), the dropped carrier reciprocal between the carrier
loop's gain steps (design review, rows V30 and V31), and an apply index
whose constant bits are no longer registered. Its synthesis has 67,585
cells and 473,036 um2, 21 cells fewer than route-22's. The stages up to
the global route ran at four threads from a clean clone while route-22's
sign-off shared the machine.

==============================  ==============  ==============
figure                          route-22        route-23
==============================  ==============  ==============
setup after global placement    -533.78 ns      -528.83 ns
setup placed                    -9.64 ns        -6.82 ns
setup after the tree            -1.38 ns        -1.88 ns
hold after the tree             +0.05 ns        +0.049 ns
global routing overflow         6,315           6,253
setup after the repair at GRT   -3.13 ns        -3.40 ns
TNS after the repair at GRT     -1,293 ns       -1,246 ns
hold after the repair at GRT    -0.09 ns        -0.12 ns
==============================  ==============  ==============

The global route overflows within 1% of route-22's, whose ten detailed
routing passes ended at 7,068 router violations. The figure after global
placement is the flow's report before any repair.

Not run yet: detailed routing, the final database and GDS, sign-off, the
ECO scripts on it and the views. The saved global route is kept for the
next step.
