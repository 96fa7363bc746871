# Keep-outs of the ECO route, in database units (1000 per um)
# Rows 1 to 3 are those of release 1.2 (run record r16). Rows 4 and 5 are the
# boxes of the router markers that development routes of release 1.3 left in
# the window of the change, 10 nm wider on every side, as make eco-keepouts
# writes them (run record r17): on spare_54_tielo_0_net, a 39 nm M3 stub at
# x 55.881 um between a VIA23 and a VIA34, whose two enclosures the router's
# check reads as facing line ends of one net, and then end-of-line markers of
# eco_credit_off_vote_n on M4.
layer,xl,yl,xh,yh
M3,95732,153247,95770,153269
M3,95732,150979,95770,151007
M3,54288,111646,54306,111713
M3,55862,150745,55900,150773
M4,114859,151622,114911,151666
