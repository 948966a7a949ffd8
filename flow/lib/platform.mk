# The platform assigns these after a block's settings, so the flow gives them on the command line.
# DFFHQx4 is kept out of mapping because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
MAKE_TRACKS := $(CURDIR)/flow/lib/make_tracks.tcl
