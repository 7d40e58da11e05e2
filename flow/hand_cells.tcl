# Hand-instantiated cells

# Keep the clock gates, clock mux, mode buffers and reset synchronizers
# through the repairs, which would otherwise resize or remove them
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[string match "*u_scan_mode_buffer" $name] || [string match "*u_bist_mode_buffer" $name]
      || [string match "u_ring_clock_mux.*" $name] || [string match "ICG*" $master_name]
      || ([string match "*_reset_sync.*" $name] && [string match "DFFASRHQN*" $master_name])} {
    $inst setDoNotTouch 1
  }
}
