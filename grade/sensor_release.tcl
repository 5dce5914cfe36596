# ---------------------------------------------------------------------------
# sensor_release.tcl    Skid registers released after global placement
# ---------------------------------------------------------------------------

# The skid registers fill their rows from the core edge, so repair buffers
# that land among them can only be legalized if the registers may move a
# few sites too. Their places have steered global placement by now.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match {u_ingress.skid_word*} [$inst getName]] && [$inst getPlacementStatus] eq "FIRM" } {
    $inst setPlacementStatus PLACED
    incr released
  }
}
utl::info FLW 935 "Sensor registers: $released cells released after global placement."
