# Scan twin of a plain flop: the twin's master and whether Q needs an inverter

proc scan_twin {master} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(R|L|SL)$} $master -> edge drive vt]} {
    return [list SDF${edge}x${drive}_ASAP7_75t_$vt 0]
  }
  # DFFHQx4 has Q, and every scan flop only QN.
  if {[regexp {^DFF([HL])Qx4_ASAP7_75t_(R|L|SL)$} $master -> edge vt]} {
    return [list SDF${edge}x4_ASAP7_75t_$vt 1]
  }
  return ""
}
