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

The spine's width is set by the staging pair, its halos and two logic strips, and its height by the
partitions, so the top region cannot shrink to 52% without narrower strips or a lower north band.
That run has not been made. The top's 43,028 logic cells are also over the 42,000 that the size
check allows.

The picture in ``doc/layout.png`` is of this run. In it the partitions stand in the order u_part0
southwest to u_part3 northeast; the floorplan script has since been changed to the plan's order
(u_part0 northwest, u_part1 northeast, u_part2 southwest, u_part3 southeast), and that run has not
been made either.

Not checked: hold, the clock tree, routing, the shift mode at placement.
