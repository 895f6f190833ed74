# Kingpost: drop repeated global-route guides
#
# Each session that reads a database with global routes and routes some nets
# again writes their guides on top of those it read. In run route-fourth
# they doubled from session to session, to 5.96 million after the first hold
# pass on the fixed routes, of which 5.06 million repeated another guide of
# the same net in every field, and the detailed router's database grew to
# 3.1 GB. A guide here is dropped only when the same net has another with the
# same layer, via layer, box and flags, so the routes themselves are kept.
proc drop_repeated_guides {block label} {
  set kept 0
  set dropped 0
  foreach net [$block getNets] {
    set seen [dict create]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set via [$guide getViaLayer]
      set key [list [[$guide getLayer] getName] \
        [expr {$via eq "NULL" ? "-" : [$via getName]}] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
      if {[dict exists $seen $key]} {
        odb::dbGuide_destroy $guide
        incr dropped
      } else {
        dict set seen $key 1
        incr kept
      }
    }
  }
  puts "guides $label: $kept kept, $dropped repeated ones dropped"
  return $dropped
}
