# Cells kept out of synthesis. The platform sets DONT_USE_CELLS itself, so
# the list is passed on the command line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*
