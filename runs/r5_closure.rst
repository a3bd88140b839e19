Closure run R5 (stopped at detailed route)
==========================================

R5 is ``make -k -j4 signoff ROUTES=side-by-side SIGNOFF_FLAGS=--record`` on a clean clone of
``761d0e7`` with build/ empty. It was stopped in the partition's detailed route (third
iteration) and the top's second round of setup repair at global route, once a trial had shown
timing-driven placement to reach the partition's global route 27 ps better (run R6). Two detailed
routes of each level side by side would have needed about 106 GB, against 47 GB of memory and
32 GB of swap. Its figures through global route stand here; no R5 database was routed or signed
off.

Changes from R3 and R4 (``flow/README.rst``):

* M5 stripe pairs at each row end with more than 2 um of rail to its first pair, and at the top a
  supply grid that keeps 1.08 um from the partitions.
* A ``grt_hold`` stage: hold at FF again, FF alone loaded, on the global routes.
* ``repair_design`` at global route with 30% of slew margin (20% before).
* Two rounds of setup repair at global route.

The partition's placement is R4's: the stages up to placement do not read the supply grid's M5
stripes, and the hold stage again found 5,401 endpoints and put 5,649 buffers in.

=================================================  ====================  ====================
figure                                             R4 (partition)        R5
=================================================  ====================  ====================
partition, placement after repair                  +12.6 ps              +12.6 ps
partition, clock tree after repair                 +19.1 ps              +19.1 ps
partition, global route before repair              -104.6 ps             -104.3 ps
partition, after the first round of repair         -24.8 ps, -254 ps     -5.4 ps, -18.6 ps
partition, after the second round                  --                    +9.6 ps, TNS 0
partition, ``grt_hold``: FF hold before and after  --                    -16.4 ps (832), +9.8 ps
partition, ``grt_hold`` buffers                    --                    843
top, clock tree after repair                       +2.5 ps (R3)          +2.5 ps
top, FF hold stage: endpoints, buffers, after      7,055, 9,430 (R3)     7,045, 9,424, -6.4 ps
top, global route before repair                    -187.3 ps (R3)        -209.6 ps
top, after the first round of repair               +8.9 ps (R3)          -13.0 ps, -405 ps
=================================================  ====================  ====================

The first round of repair at the partition's global route reached -5.4 ps where R4 stopped at
-24.8 ps; the wider slew margin of ``repair_design`` ahead of it is the only change on that path.
The partition's detailed route had gone from 26,507 to 6,416 violations in its first two
iterations when it was stopped.

The supply-grid change is judged by the command's own IR script on the routed databases of R4 and
R3 with the grid built again (signal wires removed, the instances' powers of the sign-off run):
the partition read 0.30% on both rails against 0.861% and 0.889%, and the top 1.89% on VDD and
1.82% on VSS against 2.26% and 1.91%. These are estimates on databases that were not routed with
the new grid; R6 gives the routed figures.
