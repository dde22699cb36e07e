source $::env(TRK_ROOT)/flow/lib/plan.tcl

# The east and west ring margins carry the vertical supply current of the
# west slices and of the south east slice, and are sized in the grid plan.
namespace eval ::trk {
  variable margin 200.0
}
