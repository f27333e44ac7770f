Top floorplan
=============

top-floorplan-1 took the synthesized top through the outline, the lane array,
the pins and the power grid. The lanes are abstracts of lane-place-2, so their
size is final but their timing views are not.

The core is 3,418.08 x 2,615.76 um (1.31 : 1) and the die 3,458.40 x 2,661.12
um. ``u_lane0`` and ``u_lane1`` stand in R0 on the west side and ``u_lane2``
and ``u_lane3`` in MY on the east side, so all four pin edges face the 320 um
spine. The plain channel between the south and north lane of each column is
20 um. The 232 entries of the pin-order file sit on the south edge at a
1.44 um pitch inside the spine's width.

The grid check passed on VDD and VSS, with TopMetal2 over the lanes joined to
their TopMetal1 pins. The lane abstract first carried an obstruction over its
whole TopMetal1 layer, which kept the top's vias off the lane's supply pins;
the abstract step now removes that obstruction and keeps the others.

Not run yet: placement, scan stitching of the lanes' chains into the top
chains, the clock trees and timing of the top.
