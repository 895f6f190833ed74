# Kingpost Liberty set
#
# The platform's own lists (its config.mk) name one release of each library
# group. The kit's folder holds a second fast-corner release of the RVT
# SIMPLE group (asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407) beside the listed
# 211120 one; a glob over the folder read both at FF, and the later release
# took the XOR, XNOR and HA cells' fast timing with arcs that the slow
# library does not have (STA-1111). Sign-off reads the listed releases, so
# the flow unpacks those alone. A change here unpacks the set again, and
# every stage after it runs again.
LIBERTY_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
LIBERTY_VTS := LVT RVT SLVT
LIBERTY_CORNERS := SS TT FF
