source $::env(TRK_ROOT)/flow/lib/plan.tcl

# Sizes of the top's outline and grid, derived in the grid plan. The
# channel puts the east column's supply straps on the west column's pitch.
# With the north and south margins and the band chosen, the 1.25:1 outline
# gives the east and west margins.
namespace eval ::trk {
  variable ring 100.0
  variable margin 203.52
  variable channel 19.12
  variable strap_width 20.0
  variable band_strap_width 4.0
  variable outer_rail 50.0
  variable landing 20.0
  variable rail_gap 5.0
  variable edge 4.0
  variable tap_width 40.0
  variable tap_depth 30.0
  variable strap_cut_step 5.88
  variable cut_pitch 1.96
  # A strap's drop onto its TopMetal1 rail holds six columns of cuts on the
  # strap's centre line, not ten across its width: the drop carries a few
  # mA a strap (0.7% of the cuts' limit), and with the cuts out to the
  # strap's edges signoff's ir network split the strap's end from the rest
  # (the grid plan, signoff's network).
  variable drop_width 12.0
}
