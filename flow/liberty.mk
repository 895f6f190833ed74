# Kingpost Liberty set
#
# The platform's own lists (its config.mk) name one release of each library
# group, and the flow unpacks those alone, as sign-off reads them; a missing
# file stops the unpack. The kit's folder also holds a fast-corner RVT
# SIMPLE file of release 250407 beside the listed 211120 one, which a glob
# over the folder used to take as well. The two files are the same bytes
# (both name the library asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407), so leaving
# the second out changes no timing: the STA-1111 warnings on XOR, XNOR and HA
# cells come from that fast library itself, which lacks arcs that the slow
# one has. A change here unpacks the set again, and every stage after it
# runs again.
LIBERTY_GROUPS := AO_211120 INVBUF_220122 OA_211120 SIMPLE_211120 SEQ_220123
LIBERTY_VTS := LVT RVT SLVT
LIBERTY_CORNERS := SS TT FF
