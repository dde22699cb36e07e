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
  # The kit requires a slit in any TopMetal1 or TopMetal2 shape wider than
  # 30 um (Slt.c in its extra rules). The rails are therefore drawn as
  # strips of at most 22.5 um with 5 um slots between them: the outer rail
  # as two strips, and the inner rail as the same two strips under them
  # and the landing. Bridges of bridge_width join the strips of a rail.
  # A tap pad spans the outermost strip and the edge margin, so it is
  # edge + 22.5 um deep.
  variable rail_strips 2
  variable rail_slot 5.0
  variable bridge_width 20.0
  variable slit_width 30.0
  variable strap_cut_step 5.88
  variable cut_pitch 1.96
  # A strap's drop onto its TopMetal1 rail holds six columns of cuts on the
  # strap's centre line, not ten across its width: the drop carries a few
  # mA a strap (0.7% of the cuts' limit), and with the cuts out to the
  # strap's edges signoff's ir network split the strap's end from the rest
  # (the grid plan, signoff's network).
  variable drop_width 12.0
}
