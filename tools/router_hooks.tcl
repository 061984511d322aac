# pins that its detailed router could not reach, from its log
# No access point (DRT-0073, DRT-0074): the pin is closed on the first two metals. Walled in
# (DRT-9911): closed on the first three. Returns a dict of INSTANCE/PIN to layers.
proc closed_pins {text} {
  set closed {}
  foreach {- inst pin} [regexp -all -inline {No access point for (\S+)/(\w+) \(} $text] {
    dict set closed $inst/$pin {Metal1 Metal2}
  }
  foreach {- pins} [regexp -all -inline -line {walled in by [^:]*: (.*)$} $text] {
    foreach name $pins {
      dict set closed $name {Metal1 Metal2 Metal3}
    }
  }
  return $closed
}

# Freed released nets are routed first and give way last (-first_nets), so that a changed net
# goes round them where it can.
proc first_nets_args {nets} {
  if {![llength $nets]} {
    return {}
  }
  return [list -first_nets $nets]
}
