First placement of the top
==========================

The top was synthesized with the partition as a black box and placed with the partition's
abstract and its slow, typical and fast timing views, each written in an OpenROAD session of its
own. The four partitions are 222.0 x 167.4 um each, so the die came out at 531.4 x 362.3 um
(1.47:1) with an 85.1 um spine, a 15 um north band and a 10 um channel between the rows.

Timing met at the slow corner before the clock tree, with 20.1 ps to spare on a register path into
the core side of the handshake::

    Startpoint: u_regs.index[2]$_DFF_P_
    Endpoint: u_handshake.bucket_bits[0]$_SDFFE_PN0P_
    worst slack max 20.1
    tns max 0.0

The floorplan check failed on utilization::

    utilization 0.476 (target 0.52, tolerance 0.03)
    FAIL utilization 0.476 is not within 0.03 of 0.52

The outline is sized from the area at 52% and the 1.5:1 aspect, which asks for a north band of 8 um.
The band's floor of 15 um then added about 3,700 um2. A narrower logic strip in the spine (T2, 2 um
instead of 10) changed nothing, because the aspect, not the strip, sets the spine's width. T3 lowers
the band's floor to 8 um::

    floorplan: spine 85.1 um wide, north band 8.0 um high, 1.50:1
    utilization 0.522 (target 0.52, tolerance 0.03)
    PASS floorplan of sce_top
    worst slack max 27.5

==================  ======  ======  ======
figure              T1      T2      T3
==================  ======  ======  ======
north band (um)     15.0    15.0    8.0
utilization         47.6%   47.7%   52.2%
WNS (ps)            +20.1   +14.6   +27.5
==================  ======  ======  ======

The top's 43,028 logic cells are over the 42,000 that the size check allows, in all three runs.

T1 placed the partitions in the order u_part0 southwest to u_part3 northeast. T2 and T3 use the
plan's order (u_part0 northwest, u_part1 northeast, u_part2 southwest, u_part3 southeast). The
picture in ``doc/layout.png`` was of T3 at the time.

Not checked: hold, the clock tree, routing, the shift mode at placement.
