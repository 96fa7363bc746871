# Keep-outs of the release 1.2 route, in database units (1000 per um)
# Rows 1 and 2 were written by make eco-keepouts (flow/eco_check.py --markers
# --keepouts) from the router markers of run r15 that release 1.1 lacks: two
# corner-spacing markers on M3 at x 95.742 um, 10 nm wider on every side.
# Row 3 is not generated: it closes the M3 track at x 54.297 um over the VIA23
# of spare_42_tiehi_0_net, where run r15 left four end-of-line markers on one
# M2 wire between a VIA12 and that VIA23, 54 nm apart. Keep-outs at those M2
# markers touched the VIA12 at the pin and stalled the router (run r15), so the
# list moves the via instead (run r16: 0 new markers).
layer,xl,yl,xh,yh
M3,95732,153247,95770,153269
M3,95732,150979,95770,151007
M3,54288,111646,54306,111713
