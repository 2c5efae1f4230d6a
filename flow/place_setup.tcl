# PLACEMENT PRICE
# The layout tool's own settings for the placer's repair and the repairs that
# follow, given by the tool settings.
if {[info exists ::env(PNR_PLACE_HOOK)] && $::env(PNR_PLACE_HOOK) ne ""} {
  source $::env(PNR_PLACE_HOOK)
}
