Release attempt R1
==================

We started release 1.0 on a new machine (15 cores, 47 GB, no swap) from a clean clone of commit
``7edc003`` with ``build/`` an empty link, as ``make -j4 signoff SIGNOFF_FLAGS="--release
--record"``, at 14:13 UTC. It did not finish. The partition's detailed route was killed by the
kernel's out-of-memory killer at 16:00 while the top's detailed route ran beside it, so no level
reached sign-off, and we stopped the top's detailed route at 16:48.

Stage times
-----------

=========================  ====================  ====================
stage                      partition             top
=========================  ====================  ====================
synthesis                  274 s                 130 s
floorplan, grid, placement 525 s                 659 s
clock tree                 292 s                 592 s
global route with repair   2,218 s               1,817 s
detailed route             killed after 52 min   stopped at 88 min
=========================  ====================  ====================

The top's floorplan started at 14:28, once the partition's placed views existed, and its clock
tree at 14:39, once the clock-tree views existed.

Repeatability
-------------

The partition repeated P11b exactly where we could read it: after the clock tree setup +11.62 ps
and hold +12.68 ps, at global route -63.32 ps before repair and +8.03 ps after, as in P11b. The
top's clock tree gave +8.09 ps and +12.61 ps, as T7 (+8.1 and +12.6). So a rebuild from committed
files reproduces the runs behind the README up to global route at eight threads.

Out of memory
-------------

The kernel's log reads::

    Out of memory: Killed process 11246 (openroad.bin) total-vm:29439680kB, anon-rss:28395540kB

The partition's router was at its first optimization iteration with 28.4 GB, and the top's router
held about 20 GB. Both had run side by side for P11b and T7 on the earlier machine, with nothing
else running. This time a hold trial (below) and the bench runs of the mutant work also ran. The
Makefile now orders the top's detailed route after the partition's (``route-top: | route-part``).
Measured from this attempt, the chain then takes about 55 minutes to the partition's global route,
113 minutes for its detailed route (P11b), 101 for the top's (T7), 15 for final and GDS, and
about 90 for the top's sign-off with ``-j 10`` beside the own checks, so 6 h 15 min in all. That
is longer than a working session with room to land, so release 1.0 has still not been run. The
partition's router peaking at 29 GB for 80,746 cells is the first thing to look at.

Hold at FF on the clock-tree database
-------------------------------------

On the attempt's partition clock-tree database (equal to P11b's), we ran hold repair in a session
of its own with only the FF Liberty loaded, placement parasitics, and the flow's 15 ps margin, on
three threads. Each earlier try at FF hold repair was on a routed database and made no move.

=====================  =====================  =====================
                       before                 after
=====================  =====================  =====================
worst hold at FF       -22.2 ps               +0.7 ps
hold TNS at FF         -3,203.2 ps            0
endpoints              10,417                 --
hold buffers added     --                     10,603 (+3.9% area)
run time               --                     138 s
=====================  =====================  =====================

Repair converged in 138 s, so the stall is particular to routed databases. Most endpoints are
SRAM address, enable and write-data pins, which need 50 ps of hold. We did not read setup at SS
after it, route it, or check the extra cells against the density. 10,603 buffers is eight
times the 1,315 that the SS repair adds, so the next step is this repair as a stage of the flow
between the clock tree and global route, judged at global route for setup and congestion.

Not run
-------

Sign-off of either level, flat timing, the own checks, ``make handoff`` and CI were not run on
this attempt.
