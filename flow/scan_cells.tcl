# scan twin of a flop master: {twin inverted}, or an empty list
# SDFH has only QN, so a twin of a flop with Q needs an inverter behind it.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 1]
  }
  if {[regexp {^DFFLQNx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFLx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFLQx([0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> drive vt]} {
    return [list SDFLx${drive}_ASAP7_75t_$vt 1]
  }
  return {}
}

proc is_flop {master} {
  regexp {^(DFF|SDF)} [$master getName]
}
