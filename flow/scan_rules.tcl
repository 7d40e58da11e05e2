# Scan cell rules shared by the hooks

# Flops that keep their master: the TAP's, the reset synchronizers' and the
# scan exit hold with its synchronizer, which must keep the core held after
# scan mode whatever the last load left
proc scan_excluded {inst} {
  set name [$inst getName]
  return [expr {[string match "u_tap.*" $name] || [string match "*_reset_sync.*" $name]
    || [string match "u_test_hold.u_scan_mode_sync.*" $name] || [string match "u_test_hold.scan_exit_hold*" $name]}]
}

# Scan twin of a plain flop master, or an empty string
proc scan_master_name {master_name} {
  if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return "SDFHx${drive}_$suffix"
  }
  return ""
}

proc is_scan_flop {inst} {
  return [string match "SDFH*" [[$inst getMaster] getName]]
}
