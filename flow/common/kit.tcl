# ----------------------------------------------------------------------
# kit.tcl                   Kit views for a layout session
# ----------------------------------------------------------------------

proc read_kit {corner} {
  foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(LAYOUT_LIBS_$corner) {
    read_liberty $lib
  }
}
