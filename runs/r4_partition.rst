Partition run R4
================

R4 builds the partition again from R3's placed database, in R3's clone and build folder, with
commit ``a507223``: ``make views-part gds-part ROUTE_THREADS=8``. Every stage up to placement read
``inputs unchanged``. Two changes from R3:

* Hold margin 10 ps (R3: 22 ps). With the clock layer's RC, R3's hold stage read -6.9 ps at FF
  after legalization and the partition's sign-off -6.7 ps, so the estimate now tracks sign-off.
  On R3's clock-tree database 16,666 endpoints lay under 22 ps at FF and 3,816 under 10 ps.
* The clock-tree views come from the hold stage's database. The top is not built again in R4, so
  this change is not yet exercised at the top.

=========================================  ==================  ==================
figure                                     R3                  R4
=========================================  ==================  ==================
hold buffers at the tree stage (SS)        2,618               807
FF hold stage: endpoints, buffers          16,666, 17,049      5,401, 5,649
FF hold after the stage                    -6.9 ps             +1.5 ps
global route, setup before repair          -97.7 ps            -104.6 ps
global route, setup and TNS after repair   -30.1 ps, -498 ps   -24.8 ps, -254 ps
global route, hold at SS after repair      +24.9 ps            +11.0 ps
=========================================  ==================  ==================

Setup repair at global route again stopped short of its margin (``RSZ-0062``).
